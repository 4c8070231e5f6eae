// Register ring node with table command crossing

module ovp_ring_node
  import ovp_pkg::*;
#(
  parameter logic [3:0] KIND = KIND_LANE,
  parameter int STAGE_WORDS = 8
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          test_mode,
  input  logic [2:0]    ring_node,

  // ring, ring_clk domain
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
  output logic [31:0]   ring_out_data,

  // table commands, clk domain
  output logic                       command_valid,
  output logic [3:0]                 command_opcode,
  output logic [3:0]                 command_table,
  output logic [7:0]                 command_index,
  output logic [32*STAGE_WORDS-1:0]  command_data,
  input  logic                       command_done,
  input  logic                       command_error,
  input  logic [32*STAGE_WORDS-1:0]  command_read_data
);

endmodule
