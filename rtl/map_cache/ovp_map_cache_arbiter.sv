// Lookup and command arbiter

module ovp_map_cache_arbiter
  import ovp_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       test_mode,

  input  logic [3:0]                 queue_valid,
  input  logic [3:0][KEY_BITS-1:0]   queue_key,
  input  logic [3:0][7:0]            queue_hash,
  output logic [3:0]                 queue_grant,
  input  logic                       command_request,
  output logic                       command_grant,

  output logic                       lookup_grant,
  output logic [7:0]                 set_index,
  output logic [3:0]                 read_lane,
  output logic [KEY_BITS-1:0]        read_key
);

  logic [4:0] request;
  logic [4:1] upper_mask;
  logic [4:0] masked_request;
  logic [4:0] candidate;
  logic [4:0] grant;
  logic [KEY_BITS-1:0] granted_key;
  logic key_clk;

  // pick the first requester after the last one granted
  assign request = {command_request, queue_valid};
  assign masked_request = request & {upper_mask, 1'b0};
  assign candidate = (masked_request != '0) ? masked_request : request;
  assign grant = candidate & (~candidate + 5'd1);

  assign queue_grant = grant[3:0];
  assign command_grant = grant[4];
  assign lookup_grant = grant[3:0] != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      upper_mask <= '0;
    end else if (request != '0) begin
      upper_mask <= {|grant[3:0], |grant[2:0], |grant[1:0], grant[0]};
    end
  end

  // select the granted key and its set
  always_comb begin
    granted_key = '0;
    set_index = '0;
    for (int lane = 0; lane < 4; lane++) begin
      granted_key = granted_key | (queue_key[lane] & {KEY_BITS{grant[lane]}});
      set_index = set_index | (queue_hash[lane] & {8{grant[lane]}});
    end
  end

  // hold the key for the compare while the macros latch the set index
  ovp_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (lookup_grant),
    .test_mode (test_mode),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    read_key <= granted_key;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_lane <= '0;
    end else begin
      read_lane <= grant[3:0];
    end
  end

endmodule
