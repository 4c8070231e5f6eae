// Taiko-OVP top level

module taiko_ovp
  import ovp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]   scan_out,

  // ingress, lane i in slice i (west)
  input  logic [3:0]    in_valid,
  output logic [3:0]    in_ready,
  input  logic [3:0]    in_last,
  input  logic [511:0]  in_data,

  // egress, lane i in slice i (east)
  output logic [3:0]    out_valid,
  input  logic [3:0]    out_ready,
  output logic [3:0]    out_last,
  output logic [511:0]  out_data,
  output logic [127:0]  out_meta,
  output logic [31:0]   out_length,
  output logic [11:0]   out_status,

  // register ring (north)
  input  logic          ring_clk,
  input  logic          ring_rst_n,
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

  // synchronize rst_n for the staging and counters
  // Each group has a synchronizer of its own, because the ingress and egress strips lie on opposite edges of
  // the die and one reset net across it takes more than a cycle.
  logic ingress_reset_n;
  logic egress_reset_n;
  logic registers_reset_n;

  ovp_reset_sync u_ingress_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (ingress_reset_n)
  );

  ovp_reset_sync u_egress_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (egress_reset_n)
  );

  ovp_reset_sync u_registers_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (registers_reset_n)
  );

  // ingress staging to the lanes
  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_in_ready;
  logic [3:0]   lane_in_last;
  logic [511:0] lane_in_data;

  ovp_top_ingress u_ingress (
    .clk        (clk),
    .reset_n    (ingress_reset_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_last    (in_last),
    .in_data    (in_data),
    .lane_valid (lane_in_valid),
    .lane_ready (lane_in_ready),
    .lane_last  (lane_in_last),
    .lane_data  (lane_in_data)
  );

  // lane egress
  logic [3:0]   lane_out_valid;
  logic [3:0]   lane_out_ready;
  logic [3:0]   lane_out_last;
  logic [511:0] lane_out_data;
  logic [127:0] lane_out_meta;
  logic [31:0]  lane_out_length;
  logic [11:0]  lane_out_status;

  // lookup links
  logic [3:0]   lookup_req_valid;
  logic [3:0]   lookup_req_ready;
  logic [559:0] lookup_req_key;
  logic [3:0]   lookup_rsp_valid;
  logic [3:0]   lookup_rsp_hit;
  logic [31:0]  lookup_rsp_template;
  logic [95:0]  lookup_rsp_instance;

  // ring chain in ring order: top, lane 0, lane 2, map-cache, lane 3, lane 1
  logic [5:0]   chain_valid;
  logic [5:0]   chain_write;
  logic [5:0]   chain_ack;
  logic [17:0]  chain_node;
  logic [47:0]  chain_address;
  logic [191:0] chain_data;

  ovp_top_registers u_registers (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .reset_n          (registers_reset_n),
    .window_accepted  (in_valid & in_ready & in_last),
    .window_sent      (out_valid & out_ready & out_last),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (chain_valid[0]),
    .ring_out_write   (chain_write[0]),
    .ring_out_ack     (chain_ack[0]),
    .ring_out_node    (chain_node[2:0]),
    .ring_out_address (chain_address[7:0]),
    .ring_out_data    (chain_data[31:0])
  );

  // partitions in ring order
  ovp_lane u_lane0 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[1:0]),
    .scan_out            (scan_out[1:0]),
    .ring_node           (NODE_LANE0),
    .in_valid            (lane_in_valid[0]),
    .in_ready            (lane_in_ready[0]),
    .in_last             (lane_in_last[0]),
    .in_data             (lane_in_data[127:0]),
    .lookup_req_valid    (lookup_req_valid[0]),
    .lookup_req_ready    (lookup_req_ready[0]),
    .lookup_req_key      (lookup_req_key[139:0]),
    .lookup_rsp_valid    (lookup_rsp_valid[0]),
    .lookup_rsp_hit      (lookup_rsp_hit[0]),
    .lookup_rsp_template (lookup_rsp_template[7:0]),
    .lookup_rsp_instance (lookup_rsp_instance[23:0]),
    .out_valid           (lane_out_valid[0]),
    .out_ready           (lane_out_ready[0]),
    .out_last            (lane_out_last[0]),
    .out_data            (lane_out_data[127:0]),
    .out_meta            (lane_out_meta[31:0]),
    .out_length          (lane_out_length[7:0]),
    .out_status          (lane_out_status[2:0]),
    .ring_in_valid       (chain_valid[0]),
    .ring_in_write       (chain_write[0]),
    .ring_in_ack         (chain_ack[0]),
    .ring_in_node        (chain_node[2:0]),
    .ring_in_address     (chain_address[7:0]),
    .ring_in_data        (chain_data[31:0]),
    .ring_out_valid      (chain_valid[1]),
    .ring_out_write      (chain_write[1]),
    .ring_out_ack        (chain_ack[1]),
    .ring_out_node       (chain_node[5:3]),
    .ring_out_address    (chain_address[15:8]),
    .ring_out_data       (chain_data[63:32])
  );

  ovp_lane u_lane2 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:4]),
    .scan_out            (scan_out[5:4]),
    .ring_node           (NODE_LANE2),
    .in_valid            (lane_in_valid[2]),
    .in_ready            (lane_in_ready[2]),
    .in_last             (lane_in_last[2]),
    .in_data             (lane_in_data[383:256]),
    .lookup_req_valid    (lookup_req_valid[2]),
    .lookup_req_ready    (lookup_req_ready[2]),
    .lookup_req_key      (lookup_req_key[419:280]),
    .lookup_rsp_valid    (lookup_rsp_valid[2]),
    .lookup_rsp_hit      (lookup_rsp_hit[2]),
    .lookup_rsp_template (lookup_rsp_template[23:16]),
    .lookup_rsp_instance (lookup_rsp_instance[71:48]),
    .out_valid           (lane_out_valid[2]),
    .out_ready           (lane_out_ready[2]),
    .out_last            (lane_out_last[2]),
    .out_data            (lane_out_data[383:256]),
    .out_meta            (lane_out_meta[95:64]),
    .out_length          (lane_out_length[23:16]),
    .out_status          (lane_out_status[8:6]),
    .ring_in_valid       (chain_valid[1]),
    .ring_in_write       (chain_write[1]),
    .ring_in_ack         (chain_ack[1]),
    .ring_in_node        (chain_node[5:3]),
    .ring_in_address     (chain_address[15:8]),
    .ring_in_data        (chain_data[63:32]),
    .ring_out_valid      (chain_valid[2]),
    .ring_out_write      (chain_write[2]),
    .ring_out_ack        (chain_ack[2]),
    .ring_out_node       (chain_node[8:6]),
    .ring_out_address    (chain_address[23:16]),
    .ring_out_data       (chain_data[95:64])
  );

  // egress of lanes 0 and 2 through the map-cache
  logic [1:0]   feedthrough_valid;
  logic [1:0]   feedthrough_ready;
  logic [1:0]   feedthrough_last;
  logic [255:0] feedthrough_data;
  logic [63:0]  feedthrough_meta;
  logic [15:0]  feedthrough_length;
  logic [5:0]   feedthrough_status;

  ovp_map_cache u_map_cache (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_n                  (rst_n),
    .ring_rst_n             (ring_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[9:8]),
    .scan_out               (scan_out[9:8]),
    .ring_node              (NODE_MAP_CACHE),
    .lookup_req_valid       (lookup_req_valid),
    .lookup_req_ready       (lookup_req_ready),
    .lookup_req_key         (lookup_req_key),
    .lookup_rsp_valid       (lookup_rsp_valid),
    .lookup_rsp_hit         (lookup_rsp_hit),
    .lookup_rsp_template    (lookup_rsp_template),
    .lookup_rsp_instance    (lookup_rsp_instance),
    .feedthrough_in_valid   ({lane_out_valid[2], lane_out_valid[0]}),
    .feedthrough_in_ready   ({lane_out_ready[2], lane_out_ready[0]}),
    .feedthrough_in_last    ({lane_out_last[2], lane_out_last[0]}),
    .feedthrough_in_data    ({lane_out_data[383:256], lane_out_data[127:0]}),
    .feedthrough_in_meta    ({lane_out_meta[95:64], lane_out_meta[31:0]}),
    .feedthrough_in_length  ({lane_out_length[23:16], lane_out_length[7:0]}),
    .feedthrough_in_status  ({lane_out_status[8:6], lane_out_status[2:0]}),
    .feedthrough_out_valid  (feedthrough_valid),
    .feedthrough_out_ready  (feedthrough_ready),
    .feedthrough_out_last   (feedthrough_last),
    .feedthrough_out_data   (feedthrough_data),
    .feedthrough_out_meta   (feedthrough_meta),
    .feedthrough_out_length (feedthrough_length),
    .feedthrough_out_status (feedthrough_status),
    .ring_in_valid          (chain_valid[2]),
    .ring_in_write          (chain_write[2]),
    .ring_in_ack            (chain_ack[2]),
    .ring_in_node           (chain_node[8:6]),
    .ring_in_address        (chain_address[23:16]),
    .ring_in_data           (chain_data[95:64]),
    .ring_out_valid         (chain_valid[3]),
    .ring_out_write         (chain_write[3]),
    .ring_out_ack           (chain_ack[3]),
    .ring_out_node          (chain_node[11:9]),
    .ring_out_address       (chain_address[31:24]),
    .ring_out_data          (chain_data[127:96])
  );

  ovp_lane u_lane3 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:6]),
    .scan_out            (scan_out[7:6]),
    .ring_node           (NODE_LANE3),
    .in_valid            (lane_in_valid[3]),
    .in_ready            (lane_in_ready[3]),
    .in_last             (lane_in_last[3]),
    .in_data             (lane_in_data[511:384]),
    .lookup_req_valid    (lookup_req_valid[3]),
    .lookup_req_ready    (lookup_req_ready[3]),
    .lookup_req_key      (lookup_req_key[559:420]),
    .lookup_rsp_valid    (lookup_rsp_valid[3]),
    .lookup_rsp_hit      (lookup_rsp_hit[3]),
    .lookup_rsp_template (lookup_rsp_template[31:24]),
    .lookup_rsp_instance (lookup_rsp_instance[95:72]),
    .out_valid           (lane_out_valid[3]),
    .out_ready           (lane_out_ready[3]),
    .out_last            (lane_out_last[3]),
    .out_data            (lane_out_data[511:384]),
    .out_meta            (lane_out_meta[127:96]),
    .out_length          (lane_out_length[31:24]),
    .out_status          (lane_out_status[11:9]),
    .ring_in_valid       (chain_valid[3]),
    .ring_in_write       (chain_write[3]),
    .ring_in_ack         (chain_ack[3]),
    .ring_in_node        (chain_node[11:9]),
    .ring_in_address     (chain_address[31:24]),
    .ring_in_data        (chain_data[127:96]),
    .ring_out_valid      (chain_valid[4]),
    .ring_out_write      (chain_write[4]),
    .ring_out_ack        (chain_ack[4]),
    .ring_out_node       (chain_node[14:12]),
    .ring_out_address    (chain_address[39:32]),
    .ring_out_data       (chain_data[159:128])
  );

  ovp_lane u_lane1 (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:2]),
    .scan_out            (scan_out[3:2]),
    .ring_node           (NODE_LANE1),
    .in_valid            (lane_in_valid[1]),
    .in_ready            (lane_in_ready[1]),
    .in_last             (lane_in_last[1]),
    .in_data             (lane_in_data[255:128]),
    .lookup_req_valid    (lookup_req_valid[1]),
    .lookup_req_ready    (lookup_req_ready[1]),
    .lookup_req_key      (lookup_req_key[279:140]),
    .lookup_rsp_valid    (lookup_rsp_valid[1]),
    .lookup_rsp_hit      (lookup_rsp_hit[1]),
    .lookup_rsp_template (lookup_rsp_template[15:8]),
    .lookup_rsp_instance (lookup_rsp_instance[47:24]),
    .out_valid           (lane_out_valid[1]),
    .out_ready           (lane_out_ready[1]),
    .out_last            (lane_out_last[1]),
    .out_data            (lane_out_data[255:128]),
    .out_meta            (lane_out_meta[63:32]),
    .out_length          (lane_out_length[15:8]),
    .out_status          (lane_out_status[5:3]),
    .ring_in_valid       (chain_valid[4]),
    .ring_in_write       (chain_write[4]),
    .ring_in_ack         (chain_ack[4]),
    .ring_in_node        (chain_node[14:12]),
    .ring_in_address     (chain_address[39:32]),
    .ring_in_data        (chain_data[159:128]),
    .ring_out_valid      (chain_valid[5]),
    .ring_out_write      (chain_write[5]),
    .ring_out_ack        (chain_ack[5]),
    .ring_out_node       (chain_node[17:15]),
    .ring_out_address    (chain_address[47:40]),
    .ring_out_data       (chain_data[191:160])
  );

  assign ring_out_valid = chain_valid[5];
  assign ring_out_write = chain_write[5];
  assign ring_out_ack = chain_ack[5];
  assign ring_out_node = chain_node[17:15];
  assign ring_out_address = chain_address[47:40];
  assign ring_out_data = chain_data[191:160];

  // egress staging, lanes 0 and 2 from the feedthroughs
  logic [3:0]   egress_valid;
  logic [3:0]   egress_ready;
  logic [3:0]   egress_last;
  logic [511:0] egress_data;
  logic [127:0] egress_meta;
  logic [31:0]  egress_length;
  logic [11:0]  egress_status;

  assign egress_valid = {lane_out_valid[3], feedthrough_valid[1], lane_out_valid[1], feedthrough_valid[0]};
  assign egress_last = {lane_out_last[3], feedthrough_last[1], lane_out_last[1], feedthrough_last[0]};
  assign egress_data = {lane_out_data[511:384], feedthrough_data[255:128], lane_out_data[255:128], feedthrough_data[127:0]};
  assign egress_meta = {lane_out_meta[127:96], feedthrough_meta[63:32], lane_out_meta[63:32], feedthrough_meta[31:0]};
  assign egress_length = {lane_out_length[31:24], feedthrough_length[15:8], lane_out_length[15:8], feedthrough_length[7:0]};
  assign egress_status = {lane_out_status[11:9], feedthrough_status[5:3], lane_out_status[5:3], feedthrough_status[2:0]};
  assign feedthrough_ready = {egress_ready[2], egress_ready[0]};
  assign lane_out_ready[1] = egress_ready[1];
  assign lane_out_ready[3] = egress_ready[3];

  ovp_top_egress u_egress (
    .clk         (clk),
    .reset_n     (egress_reset_n),
    .lane_valid  (egress_valid),
    .lane_ready  (egress_ready),
    .lane_last   (egress_last),
    .lane_data   (egress_data),
    .lane_meta   (egress_meta),
    .lane_length (egress_length),
    .lane_status (egress_status),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_meta    (out_meta),
    .out_length  (out_length),
    .out_status  (out_status)
  );

  // tie the top chains until they are stitched after placement
  assign scan_out[11:10] = 2'b00;

endmodule
