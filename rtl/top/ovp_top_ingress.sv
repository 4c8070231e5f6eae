// Top ingress staging

module ovp_top_ingress (
  input  logic          clk,
  input  logic          reset_n,

  // west pins
  input  logic [3:0]    in_valid,
  output logic [3:0]    in_ready,
  input  logic [3:0]    in_last,
  input  logic [511:0]  in_data,

  // lane ingress ports
  output logic [3:0]    lane_valid,
  input  logic [3:0]    lane_ready,
  output logic [3:0]    lane_last,
  output logic [511:0]  lane_data
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         middle_valid;
    logic         middle_ready;
    logic [128:0] middle_beat;

    // slice at the pins
    ovp_register_slice #(
      .WIDTH (129)
    ) u_pin_slice (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (in_valid[lane]),
      .in_ready  (in_ready[lane]),
      .in_data   ({in_last[lane], in_data[128*lane +: 128]}),
      .out_valid (middle_valid),
      .out_ready (middle_ready),
      .out_data  (middle_beat)
    );

    // slice at the lane
    ovp_register_slice #(
      .WIDTH (129)
    ) u_lane_slice (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (middle_valid),
      .in_ready  (middle_ready),
      .in_data   (middle_beat),
      .out_valid (lane_valid[lane]),
      .out_ready (lane_ready[lane]),
      .out_data  ({lane_last[lane], lane_data[128*lane +: 128]})
    );
  end

endmodule
