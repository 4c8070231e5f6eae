// Overlay lane

module ovp_lane
  import ovp_pkg::*;
(
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,
  input  logic [2:0]    ring_node,

  // ingress window beats
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_last,
  input  logic [127:0]  in_data,

  // map-cache lookup link
  output logic          lookup_req_valid,
  input  logic          lookup_req_ready,
  output logic [139:0]  lookup_req_key,
  input  logic          lookup_rsp_valid,
  input  logic          lookup_rsp_hit,
  input  logic [7:0]    lookup_rsp_template,
  input  logic [23:0]   lookup_rsp_instance,

  // egress window beats
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_last,
  output logic [127:0]  out_data,
  output logic [31:0]   out_meta,
  output logic [7:0]    out_length,
  output logic [2:0]    out_status,

  // register ring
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
