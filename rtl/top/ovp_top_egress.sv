// Top egress staging

module ovp_top_egress (
  input  logic          clk,
  input  logic          reset_n,

  // lane egress, lanes 0 and 2 after the map-cache feedthroughs
  input  logic [3:0]    lane_valid,
  output logic [3:0]    lane_ready,
  input  logic [3:0]    lane_last,
  input  logic [511:0]  lane_data,
  input  logic [127:0]  lane_meta,
  input  logic [31:0]   lane_length,
  input  logic [11:0]   lane_status,

  // east pins
  output logic [3:0]    out_valid,
  input  logic [3:0]    out_ready,
  output logic [3:0]    out_last,
  output logic [511:0]  out_data,
  output logic [127:0]  out_meta,
  output logic [31:0]   out_length,
  output logic [11:0]   out_status
);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic         middle_valid;
    logic         middle_ready;
    logic [171:0] middle_beat;

    // slice at the lane
    ovp_register_slice #(
      .WIDTH (172)
    ) u_lane_slice (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (lane_valid[lane]),
      .in_ready  (lane_ready[lane]),
      .in_data   ({lane_last[lane], lane_status[3*lane +: 3], lane_length[8*lane +: 8], lane_meta[32*lane +: 32], lane_data[128*lane +: 128]}),
      .out_valid (middle_valid),
      .out_ready (middle_ready),
      .out_data  (middle_beat)
    );

    // slice at the pins
    ovp_register_slice #(
      .WIDTH (172)
    ) u_pin_slice (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (middle_valid),
      .in_ready  (middle_ready),
      .in_data   (middle_beat),
      .out_valid (out_valid[lane]),
      .out_ready (out_ready[lane]),
      .out_data  ({out_last[lane], out_status[3*lane +: 3], out_length[8*lane +: 8], out_meta[32*lane +: 32], out_data[128*lane +: 128]})
    );
  end

endmodule
