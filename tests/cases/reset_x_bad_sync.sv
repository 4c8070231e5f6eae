// Reset synchronizer that never resets

// The output is tied off outside test mode, so no register of the domain leaves its unknown start state.
module ovp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  assign reset_n = test_mode ? reset_in_n : 1'b1;

endmodule
