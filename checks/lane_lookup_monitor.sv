// Lookup latency at the lane and map-cache pins

package lane_lookup_log;

  longint lane_requests [4][$];
  longint lane_responses [4][$];
  longint cache_requests [4][$];
  longint cache_responses [4][$];
  int     lanes_seen = 0;

endpackage

module lane_lookup_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] ring_node,
  input logic       lookup_req_valid,
  input logic       lookup_req_ready,
  input logic       lookup_rsp_valid
);

  longint cycle = 0;
  int     lane;

  assign lane = int'(ring_node) - 1;

  // record the edges of every request and response at the lane's pins
  always @(posedge clk) begin
    cycle++;
    if (lookup_req_valid === 1'b1 && lookup_req_ready === 1'b1)
      lane_lookup_log::lane_requests[lane].push_back(cycle);
    if (lookup_rsp_valid === 1'b1)
      lane_lookup_log::lane_responses[lane].push_back(cycle);
  end

endmodule

module cache_lookup_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] lookup_req_valid,
  input logic [3:0] lookup_req_ready,
  input logic [3:0] lookup_rsp_valid
);

  longint cycle = 0;
  int     low_edges = 0;
  bit     cut = 0;

  // record the same at the map-cache's pins, one slice for each lane
  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      if (lookup_req_valid[lane] === 1'b1 && lookup_req_ready[lane] === 1'b1)
        lane_lookup_log::cache_requests[lane].push_back(cycle);
      if (lookup_rsp_valid[lane] === 1'b1)
        lane_lookup_log::cache_responses[lane].push_back(cycle);
    end
    low_edges = rst_n === 1'b0 ? low_edges + 1 : 0;
    if (low_edges == 4 && cycle > 100)
      cut = 1;
  end

  // pair the n-th request with the n-th response at each end, since responses return in order
  final begin
    for (int lane = 0; lane < 4; lane++) begin
      int lane_worst;
      int cache_worst;
      int link_worst;
      int pairs;
      lane_worst = 0;
      cache_worst = 0;
      link_worst = 0;
      pairs = lane_lookup_log::lane_responses[lane].size();
      if (lane_lookup_log::lane_requests[lane].size() != pairs
          || lane_lookup_log::cache_requests[lane].size() != pairs
          || lane_lookup_log::cache_responses[lane].size() != pairs)
        $display("lane_lookup: lane %0d unmatched, %0d and %0d requests, %0d and %0d responses at the lane and the map-cache",
                 lane, lane_lookup_log::lane_requests[lane].size(), lane_lookup_log::cache_requests[lane].size(),
                 pairs, lane_lookup_log::cache_responses[lane].size());
      else begin
        for (int n = 0; n < pairs; n++) begin
          int at_lane;
          int at_cache;
          at_lane = int'(lane_lookup_log::lane_responses[lane][n] - lane_lookup_log::lane_requests[lane][n]);
          at_cache = int'(lane_lookup_log::cache_responses[lane][n] - lane_lookup_log::cache_requests[lane][n]);
          lane_worst = at_lane > lane_worst ? at_lane : lane_worst;
          cache_worst = at_cache > cache_worst ? at_cache : cache_worst;
          link_worst = at_lane - at_cache > link_worst ? at_lane - at_cache : link_worst;
        end
        $display("lane_lookup: lane %0d, %0d requests, worst %0d cycles at the lane pins, %0d at the map-cache pins, link %0d cycles",
                 lane, pairs, lane_worst, cache_worst, link_worst);
      end
    end
    if (cut)
      $display("lane_lookup: rst_n acted during the run, so requests cannot be paired");
  end

endmodule

bind ovp_lane lane_lookup_monitor lane_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .ring_node        (ring_node),
  .lookup_req_valid (lookup_req_valid),
  .lookup_req_ready (lookup_req_ready),
  .lookup_rsp_valid (lookup_rsp_valid)
);

bind ovp_map_cache cache_lookup_monitor cache_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .lookup_req_valid (lookup_req_valid),
  .lookup_req_ready (lookup_req_ready),
  .lookup_rsp_valid (lookup_rsp_valid)
);
