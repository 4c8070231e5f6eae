// Register slice with registered ready

module ovp_register_slice #(
  parameter int WIDTH = 8,
  parameter int CLEARED_BITS = 1
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             advance;

  assign advance = out_ready || !out_valid;

  // ready falls only when the skid register holds a beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= skid_valid || (in_valid && in_ready);
        skid_valid <= 1'b0;
        in_ready <= 1'b1;
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
        in_ready <= 1'b0;
      end
    end
  end

  // move the beats
  // Only the top CLEARED_BITS bits of the output word are reset, so control bits such as last are known after reset without a reset on the whole word.
  localparam int HELD_BITS = WIDTH - CLEARED_BITS;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_data[WIDTH-1:HELD_BITS] <= '0;
    end else if (advance && skid_valid) begin
      out_data[WIDTH-1:HELD_BITS] <= skid_data[WIDTH-1:HELD_BITS];
    end else if (advance && in_valid) begin
      out_data[WIDTH-1:HELD_BITS] <= in_data[WIDTH-1:HELD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && skid_valid) begin
      out_data[HELD_BITS-1:0] <= skid_data[HELD_BITS-1:0];
    end else if (advance && in_valid) begin
      out_data[HELD_BITS-1:0] <= in_data[HELD_BITS-1:0];
    end
    if (!advance && in_ready && in_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
