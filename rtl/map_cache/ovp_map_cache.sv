// Map-cache

module ovp_map_cache
  import ovp_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,
  input  logic [2:0]    ring_node,

  // lookup links, lane i in slice i
  input  logic [3:0]    lookup_req_valid,
  output logic [3:0]    lookup_req_ready,
  input  logic [559:0]  lookup_req_key,
  output logic [3:0]    lookup_rsp_valid,
  output logic [3:0]    lookup_rsp_hit,
  output logic [31:0]   lookup_rsp_template,
  output logic [95:0]   lookup_rsp_instance,

  // egress feedthroughs, lane 0 in slice 0 and lane 2 in slice 1
  input  logic [1:0]    feedthrough_in_valid,
  output logic [1:0]    feedthrough_in_ready,
  input  logic [1:0]    feedthrough_in_last,
  input  logic [255:0]  feedthrough_in_data,
  input  logic [63:0]   feedthrough_in_meta,
  input  logic [15:0]   feedthrough_in_length,
  input  logic [5:0]    feedthrough_in_status,
  output logic [1:0]    feedthrough_out_valid,
  input  logic [1:0]    feedthrough_out_ready,
  output logic [1:0]    feedthrough_out_last,
  output logic [255:0]  feedthrough_out_data,
  output logic [63:0]   feedthrough_out_meta,
  output logic [15:0]   feedthrough_out_length,
  output logic [5:0]    feedthrough_out_status,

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
