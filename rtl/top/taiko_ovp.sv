// Taiko-OVP top level

module taiko_ovp
  import ovp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out,

  // ingress, lane i in slice i (west)
  input  logic [3:0]    in_valid,
  output logic [3:0]    in_ready,
  input  logic [3:0]    in_last,
  input  logic [511:0]  in_data,

  // egress, lane i in slice i (east)
  output logic [3:0]    out_valid,
  input  logic [3:0]    out_ready,
  output logic [3:0]    out_last,
  output logic [511:0]  out_data,
  output logic [127:0]  out_meta,
  output logic [31:0]   out_length,
  output logic [11:0]   out_status,

  // register ring (north)
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_ack,
  input  logic [2:0]    ring_in_node,
  input  logic [7:0]    ring_in_address,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_ack,
  output logic [2:0]    ring_out_node,
  output logic [7:0]    ring_out_address,
  output logic [31:0]   ring_out_data
);

endmodule
