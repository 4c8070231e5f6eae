// Reset synchronizer

module ovp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

endmodule
