// Two-flop synchronizer

module ovp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= in;
    out <= first_stage;
  end

endmodule
