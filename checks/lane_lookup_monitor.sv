// Lookup latency at the lane pins

module lane_lookup_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] ring_node,
  input logic       lookup_req_valid,
  input logic       lookup_req_ready,
  input logic       lookup_rsp_valid
);

  longint cycle = 0;
  longint accepted [$];
  int     low_edges = 0;
  int     requests = 0;
  int     responses = 0;
  int     unmatched = 0;
  int     worst = 0;

  // pair each response with the oldest request, since responses return in order
  always @(posedge clk) begin
    cycle++;
    if (lookup_req_valid === 1'b1 && lookup_req_ready === 1'b1) begin
      accepted.push_back(cycle);
      requests++;
    end
    if (lookup_rsp_valid === 1'b1) begin
      if (accepted.size() == 0) begin
        unmatched++;
      end else begin
        longint latency;
        latency = cycle - accepted.pop_front();
        responses++;
        if (int'(latency) > worst)
          worst = int'(latency);
      end
    end

    // drop the requests that rst_n cuts once it has taken effect
    low_edges = rst_n === 1'b0 ? low_edges + 1 : 0;
    if (low_edges == 4)
      accepted.delete();
  end

  final
    $display("lane_lookup: lane %0d, %0d requests, %0d responses, %0d unmatched, worst %0d cycles",
             int'(ring_node) - 1, requests, responses, unmatched, worst);

endmodule

bind ovp_lane lane_lookup_monitor lookup_monitor (
  .clk              (clk),
  .rst_n            (rst_n),
  .ring_node        (ring_node),
  .lookup_req_valid (lookup_req_valid),
  .lookup_req_ready (lookup_req_ready),
  .lookup_rsp_valid (lookup_rsp_valid)
);
