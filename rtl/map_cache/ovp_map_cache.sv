// Map-cache

module ovp_map_cache
  import ovp_pkg::*;
#(
  parameter int REQUEST_QUEUE_DEPTH = 2
) (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    scan_out,
  input  logic [2:0]    ring_node,

  // lookup links, lane i in slice i
  input  logic [3:0]    lookup_req_valid,
  output logic [3:0]    lookup_req_ready,
  input  logic [559:0]  lookup_req_key,
  output logic [3:0]    lookup_rsp_valid,
  output logic [3:0]    lookup_rsp_hit,
  output logic [31:0]   lookup_rsp_template,
  output logic [95:0]   lookup_rsp_instance,

  // egress feedthroughs, lane 0 in slice 0 and lane 2 in slice 1
  input  logic [1:0]    feedthrough_in_valid,
  output logic [1:0]    feedthrough_in_ready,
  input  logic [1:0]    feedthrough_in_last,
  input  logic [255:0]  feedthrough_in_data,
  input  logic [63:0]   feedthrough_in_meta,
  input  logic [15:0]   feedthrough_in_length,
  input  logic [5:0]    feedthrough_in_status,
  output logic [1:0]    feedthrough_out_valid,
  input  logic [1:0]    feedthrough_out_ready,
  output logic [1:0]    feedthrough_out_last,
  output logic [255:0]  feedthrough_out_data,
  output logic [63:0]   feedthrough_out_meta,
  output logic [15:0]   feedthrough_out_length,
  output logic [5:0]    feedthrough_out_status,

  // register ring
  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic          ring_in_ack,
  input  logic [2:0]    ring_in_node,
  input  logic [7:0]    ring_in_address,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic          ring_out_ack,
  output logic [2:0]    ring_out_node,
  output logic [7:0]    ring_out_address,
  output logic [31:0]   ring_out_data
);

  logic reset_n;
  logic clearing;

  logic [3:0] queue_valid;
  logic [3:0][KEY_BITS-1:0] queue_key;
  logic [3:0][7:0] queue_hash;
  logic [3:0] queue_grant;
  logic command_request;
  logic command_grant;
  logic lookup_grant;
  logic [7:0] set_index;
  logic [3:0] read_lane;
  logic [KEY_BITS-1:0] read_key;

  logic [3:0] way_enable;
  logic [3:0] way_write;
  logic [7:0] way_address;
  logic [255:0] way_write_data;
  logic [3:0][255:0] way_read_data;
  logic [3:0] way_hit;
  logic [3:0][TEMPLATE_INDEX_BITS-1:0] way_template;
  logic [3:0][INSTANCE_BITS-1:0] way_instance;

  logic count_lookup;
  logic count_hit;
  logic [31:0] lookup_count;
  logic [31:0] hit_count;

  logic command_valid;
  logic [3:0] command_opcode;
  logic [3:0] command_table;
  logic [7:0] command_index;
  logic [255:0] command_data;
  logic command_done;
  logic command_error;
  logic [255:0] command_read_data;

  // reject a depth outside the planned range
  if (REQUEST_QUEUE_DEPTH < 2 || REQUEST_QUEUE_DEPTH > 6) begin : g_depth_check
    $error("REQUEST_QUEUE_DEPTH must be 2 to 6");
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // synchronize the core reset
  ovp_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  // queue each lane's requests
  for (genvar lane = 0; lane < 4; lane++) begin : g_queue
    ovp_map_cache_queue #(
      .DEPTH (REQUEST_QUEUE_DEPTH)
    ) u_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .accepting     (~clearing),
      .request_valid (lookup_req_valid[lane]),
      .request_ready (lookup_req_ready[lane]),
      .request_key   (lookup_req_key[lane*KEY_BITS +: KEY_BITS]),
      .pop           (queue_grant[lane]),
      .head_valid    (queue_valid[lane]),
      .head_key      (queue_key[lane]),
      .head_hash     (queue_hash[lane])
    );
  end

  // grant one access a cycle
  ovp_map_cache_arbiter u_arbiter (
    .clk             (clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .queue_valid     (queue_valid),
    .queue_key       (queue_key),
    .queue_hash      (queue_hash),
    .queue_grant     (queue_grant),
    .command_request (command_request),
    .command_grant   (command_grant),
    .lookup_grant    (lookup_grant),
    .set_index       (set_index),
    .read_lane       (read_lane),
    .read_key        (read_key)
  );

  // read and compare all four ways
  for (genvar way = 0; way < 4; way++) begin : g_way
    ovp_map_cache_way u_way (
      .clk            (clk),
      .test_mode      (test_mode),
      .enable         (way_enable[way]),
      .write          (way_write[way]),
      .address        (way_address),
      .write_data     (way_write_data),
      .read_data      (way_read_data[way]),
      .compare_enable (read_lane != '0),
      .key            (read_key),
      .hit            (way_hit[way]),
      .template_index (way_template[way]),
      .instance_id    (way_instance[way])
    );
  end

  // answer the lanes
  ovp_map_cache_response u_response (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .read_lane         (read_lane),
    .way_hit           (way_hit),
    .way_template      (way_template),
    .way_instance      (way_instance),
    .response_valid    (lookup_rsp_valid),
    .response_hit      (lookup_rsp_hit),
    .response_template (lookup_rsp_template),
    .response_instance (lookup_rsp_instance),
    .count_lookup      (count_lookup),
    .count_hit         (count_hit)
  );

  // count lookups and hits
  ovp_map_cache_counters u_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .count_lookup (count_lookup),
    .count_hit    (count_hit),
    .lookup_count (lookup_count),
    .hit_count    (hit_count)
  );

  // serve table commands and the clear
  ovp_map_cache_table u_table (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .command_valid     (command_valid),
    .command_opcode    (command_opcode),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_read_data (command_read_data),
    .command_request   (command_request),
    .command_grant     (command_grant),
    .lookup_grant      (lookup_grant),
    .set_index         (set_index),
    .lookup_count      (lookup_count),
    .hit_count         (hit_count),
    .clearing          (clearing),
    .way_enable        (way_enable),
    .way_write         (way_write),
    .way_address       (way_address),
    .way_write_data    (way_write_data),
    .way_read_data     (way_read_data)
  );

  // pass ring words through the node
  ovp_ring_node #(
    .KIND        (KIND_MAP_CACHE),
    .STAGE_WORDS (8)
  ) u_ring_node (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .ring_node         (ring_node),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_node      (ring_in_node),
    .ring_in_address   (ring_in_address),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_node     (ring_out_node),
    .ring_out_address  (ring_out_address),
    .ring_out_data     (ring_out_data),
    .command_valid     (command_valid),
    .command_opcode    (command_opcode),
    .command_table     (command_table),
    .command_index     (command_index),
    .command_data      (command_data),
    .command_done      (command_done),
    .command_error     (command_error),
    .command_read_data (command_read_data)
  );

  // pass the egress of lanes 0 and 2 through
  assign feedthrough_out_valid = feedthrough_in_valid;
  assign feedthrough_out_last = feedthrough_in_last;
  assign feedthrough_out_data = feedthrough_in_data;
  assign feedthrough_out_meta = feedthrough_in_meta;
  assign feedthrough_out_length = feedthrough_in_length;
  assign feedthrough_out_status = feedthrough_in_status;
  assign feedthrough_in_ready = feedthrough_out_ready;

endmodule
