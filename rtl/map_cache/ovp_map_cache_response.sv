// Lookup response

module ovp_map_cache_response
  import ovp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 test_mode,

  input  logic [3:0]                           read_lane,
  input  logic [3:0]                           way_hit,
  input  logic [3:0][TEMPLATE_INDEX_BITS-1:0]  way_template,
  input  logic [3:0][INSTANCE_BITS-1:0]        way_instance,

  output logic [3:0]                           response_valid,
  output logic [3:0]                           response_hit,
  output logic [4*TEMPLATE_INDEX_BITS-1:0]     response_template,
  output logic [4*INSTANCE_BITS-1:0]           response_instance,

  output logic                                 count_lookup,
  output logic                                 count_hit
);

  logic [3:0] compare_lane;
  logic [3:0] way_select;
  logic any_hit;
  logic [TEMPLATE_INDEX_BITS-1:0] selected_template;
  logic [INSTANCE_BITS-1:0] selected_instance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_lane <= '0;
    end else begin
      compare_lane <= read_lane;
    end
  end

  // take the lowest hitting way
  assign way_select[0] = way_hit[0];
  assign way_select[1] = way_hit[1] & ~way_hit[0];
  assign way_select[2] = way_hit[2] & ~(way_hit[1] | way_hit[0]);
  assign way_select[3] = way_hit[3] & ~(way_hit[2] | way_hit[1] | way_hit[0]);
  assign any_hit = way_hit != '0;

  always_comb begin
    selected_template = '0;
    selected_instance = '0;
    for (int way = 0; way < 4; way++) begin
      selected_template = selected_template | (way_template[way] & {TEMPLATE_INDEX_BITS{way_select[way]}});
      selected_instance = selected_instance | (way_instance[way] & {INSTANCE_BITS{way_select[way]}});
    end
  end

  // drive each lane's response for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= '0;
      response_hit <= '0;
    end else begin
      response_valid <= compare_lane;
      response_hit <= compare_lane & {4{any_hit}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic result_clk;
    logic [TEMPLATE_INDEX_BITS-1:0] template_index;
    logic [INSTANCE_BITS-1:0] instance_id;

    ovp_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (compare_lane[lane]),
      .test_mode (test_mode),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      template_index <= selected_template;
      instance_id <= selected_instance;
    end

    assign response_template[lane*TEMPLATE_INDEX_BITS +: TEMPLATE_INDEX_BITS] = template_index;
    assign response_instance[lane*INSTANCE_BITS +: INSTANCE_BITS] = instance_id;
  end

  assign count_lookup = compare_lane != '0;
  assign count_hit = count_lookup & any_hit;

endmodule
