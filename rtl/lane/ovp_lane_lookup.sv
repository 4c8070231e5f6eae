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
  input  logic                            lookup_rsp_valid,
  input  logic                            lookup_rsp_hit,
  input  logic [TEMPLATE_INDEX_BITS-1:0]  lookup_rsp_template,
  input  logic [INSTANCE_BITS-1:0]        lookup_rsp_instance,

  // registered response and its owner
  output logic                            response_fire,
  output logic                            response_hit,
  output logic [1:0]                      response_slot,
  output logic [TEMPLATE_INDEX_BITS-1:0]  response_template,
  output logic [INSTANCE_BITS-1:0]        response_instance
);

  logic                spare_valid;
  logic [KEY_BITS-1:0] spare_key;
  logic                head_empty;

  // hold the request until the map-cache takes it
  assign key_accepted = lookup_req_valid & lookup_req_ready;
  assign head_empty = ~lookup_req_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_empty) begin
      lookup_req_valid <= spare_valid | push;
      spare_valid <= spare_valid & push;
    end else begin
      lookup_req_valid <= ~lookup_req_ready;
      spare_valid <= spare_valid | push;
    end
  end

  // The key register loads only while the request is idle, so that lookup_req_ready
  // reaches no enable. An accepted request leaves one idle cycle behind it, which
  // costs nothing at one request a window.
  always_ff @(posedge clk) begin
    if (head_empty) begin
      if (spare_valid) begin
        lookup_req_key <= spare_key;
      end else if (push) begin
        lookup_req_key <= push_key;
      end
    end
  end

  // The spare register catches a key while the previous one still waits, and the
  // ingress credits make sure that a third never arrives.
  always_ff @(posedge clk) begin
    if (push) begin
      spare_key <= push_key;
    end
  end

  // register the response pins
  logic response_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lookup_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_hit <= lookup_rsp_hit;
    response_template <= lookup_rsp_template;
    response_instance <= lookup_rsp_instance;
  end

  // queue the slots of requests in flight, answered in request order
  logic [3:0][1:0] owner;
  logic [1:0]      owner_write;
  logic [1:0]      owner_read;
  logic [2:0]      owner_count;

  assign response_fire = response_valid & (owner_count != 3'd0) & ~clearing;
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
