// Lane lookup client

module ovp_lane_lookup
  import ovp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  clearing,

  // new key from the decision stage
  input  logic                  push,
  input  logic [1:0]            push_slot,
  input  logic [KEY_BITS-1:0]   push_key,

  // request pins
  output logic                  lookup_req_valid,
  input  logic                  lookup_req_ready,
  output logic [KEY_BITS-1:0]   lookup_req_key,
  output logic                  key_accepted,

  // response pins
  input  logic                  lookup_rsp_valid,
  input  logic                  lookup_rsp_hit,

  // response owner
  output logic                  response_fire,
  output logic                  response_hit,
  output logic [1:0]            response_slot
);

  logic                spare_valid;
  logic [KEY_BITS-1:0] spare_key;
  logic                head_free;

  // hold the request until the map-cache takes it
  assign key_accepted = lookup_req_valid & lookup_req_ready;
  assign head_free = ~lookup_req_valid | lookup_req_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        lookup_req_valid <= spare_valid | push;
        spare_valid <= spare_valid & push;
      end else begin
        spare_valid <= spare_valid | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (spare_valid) begin
        lookup_req_key <= spare_key;
      end else if (push) begin
        lookup_req_key <= push_key;
      end
    end
  end

  // The spare register catches a key while the previous one still waits, and the
  // ingress credits make sure that a third never arrives. It takes every new key,
  // which keeps lookup_req_ready off its enable.
  always_ff @(posedge clk) begin
    if (push) begin
      spare_key <= push_key;
    end
  end

  // queue the slots of requests in flight, answered in request order
  logic [3:0][1:0] owner;
  logic [1:0]      owner_write;
  logic [1:0]      owner_read;
  logic [2:0]      owner_count;

  assign response_fire = lookup_rsp_valid & (owner_count != 3'd0) & ~clearing;
  assign response_hit = lookup_rsp_hit;
  assign response_slot = owner[owner_read];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner_write <= 2'd0;
      owner_read <= 2'd0;
      owner_count <= 3'd0;
    end else begin
      if (push) begin
        owner_write <= owner_write + 2'd1;
      end
      if (response_fire) begin
        owner_read <= owner_read + 2'd1;
      end
      owner_count <= owner_count + 3'(push) - 3'(response_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      owner[owner_write] <= push_slot;
    end
  end

endmodule
