// Lookup and hit counters

module ovp_map_cache_counters (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         count_lookup,
  input  logic         count_hit,
  output logic [31:0]  lookup_count,
  output logic [31:0]  hit_count
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_count <= '0;
      hit_count <= '0;
    end else begin
      if (count_lookup) begin
        lookup_count <= lookup_count + 32'd1;
      end
      if (count_hit) begin
        hit_count <= hit_count + 32'd1;
      end
    end
  end

endmodule
