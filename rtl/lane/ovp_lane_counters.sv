// Lane status counters

module ovp_lane_counters (
  input  logic            clk,
  input  logic            reset_n,

  // window leaving
  input  logic            count_fire,
  input  logic [2:0]      count_status,

  output logic [6:0][31:0] count
);

  logic [6:0] event_q;

  // register the event to keep the egress handshake off the adders
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_q <= 7'd0;
    end else begin
      for (int s = 0; s < 7; s++) begin
        event_q[s] <= count_fire & (count_status == 3'(s));
      end
    end
  end

  // Count windows by status, wrapping at 32 bits. The carry into the upper half is
  // taken from a register, so both halves add in parallel and the count changes in
  // one cycle. This holds because a window leaves at most once every eight cycles.
  logic [6:0] low_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      low_full <= 7'd0;
    end else begin
      for (int s = 0; s < 7; s++) begin
        if (event_q[s]) begin
          count[s][15:0] <= count[s][15:0] + 16'd1;
          count[s][31:16] <= count[s][31:16] + 16'(low_full[s]);
        end
        low_full[s] <= &count[s][15:0];
      end
    end
  end

endmodule
