// Reset synchronizer

module ovp_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n
);

  logic synced_n;

  // sample the raw pin in two flops
  ovp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .in  (reset_in_n),
    .out (synced_n)
  );

  // bypass in test mode so the pin controls every reset during scan
  assign reset_n = test_mode ? reset_in_n : synced_n;

endmodule
