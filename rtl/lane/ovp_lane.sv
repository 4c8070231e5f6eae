// Overlay lane

module ovp_lane
  import ovp_pkg::*;
(
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [1:0]    scan_in,
  output logic [1:0]    scan_out,
  input  logic [2:0]    ring_node,

  // ingress window beats
  input  logic          in_valid,
  output logic          in_ready,
  input  logic          in_last,
  input  logic [127:0]  in_data,

  // map-cache lookup link
  output logic          lookup_req_valid,
  input  logic          lookup_req_ready,
  output logic [139:0]  lookup_req_key,
  input  logic          lookup_rsp_valid,
  input  logic          lookup_rsp_hit,
  input  logic [7:0]    lookup_rsp_template,
  input  logic [23:0]   lookup_rsp_instance,

  // egress window beats
  output logic          out_valid,
  input  logic          out_ready,
  output logic          out_last,
  output logic [127:0]  out_data,
  output logic [31:0]   out_meta,
  output logic [7:0]    out_length,
  output logic [2:0]    out_status,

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

  // synchronize the core reset
  logic reset_n;

  ovp_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (reset_n)
  );

  // The scan chains are stitched after placement, so the RTL ties them off.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = 2'b00;

  // register ring node
  logic          command_valid;
  logic [3:0]    command_opcode;
  logic [3:0]    command_table;
  logic [7:0]    command_index;
  // Lane entries use STAGE0 to STAGE3 only, STAGE4 to STAGE7 stay readable registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]  command_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          command_done;
  logic          command_error;
  logic [255:0]  command_read_data;

  ovp_ring_node #(
    .KIND        (KIND_LANE),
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

  // table clear, commands and settings
  logic              clearing;
  logic [7:0]        clear_address;
  logic [1:0]        instance_request;
  logic              instance_grant;
  logic [1:0][63:0]  instance_read_data;
  logic              template_request;
  logic              template_grant;
  logic [127:0]      template_entry;
  logic              table_write;
  logic [15:0]       vxlan_gpe_port;
  logic [15:0]       lisp_gpe_port;
  logic [6:0][31:0]  count;

  ovp_lane_control u_control (
    .clk                (clk),
    .reset_n            (reset_n),
    .clearing           (clearing),
    .clear_address      (clear_address),
    .command_valid      (command_valid),
    .command_opcode     (command_opcode),
    .command_table      (command_table),
    .command_index      (command_index),
    .command_setting    (command_data[15:0]),
    .command_done       (command_done),
    .command_error      (command_error),
    .command_read_data  (command_read_data),
    .instance_request   (instance_request),
    .instance_grant     (instance_grant),
    .instance_read_data (instance_read_data),
    .template_request   (template_request),
    .template_grant     (template_grant),
    .template_read_data (template_entry),
    .table_write        (table_write),
    .vxlan_gpe_port     (vxlan_gpe_port),
    .lisp_gpe_port      (lisp_gpe_port),
    .count              (count)
  );

  // window landing
  logic [3:0][7:0][BEAT_BITS-1:0] slot_beats;
  logic [3:0][7:0]                slot_present;
  logic [3:0]                     slot_release;
  logic                           land_valid;
  logic                           land_last;
  logic [2:0]                     land_beat;
  logic [7:0]                     land_beat_select;
  logic [1:0]                     land_slot;
  logic [BEAT_BITS-1:0]           land_data;
  logic                           key_accepted;
  logic                           decide_fire;
  logic                           decide_lookup;

  ovp_lane_landing u_landing (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .clearing       (clearing),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_last        (in_last),
    .in_data        (in_data),
    .slot_beats     (slot_beats),
    .slot_present   (slot_present),
    .slot_release   (slot_release),
    .land_valid     (land_valid),
    .land_last      (land_last),
    .land_beat      (land_beat),
    .land_beat_select (land_beat_select),
    .land_slot      (land_slot),
    .land_data      (land_data),
    .lookup_settled (decide_fire & ~decide_lookup),
    .key_accepted   (key_accepted)
  );

  // outer header parse
  logic                     instance_read;
  logic [7:0]               instance_index;
  logic [INSTANCE_BITS-1:0] instance_id;
  logic                     instance_hit;
  logic [VRF_BITS-1:0]      instance_vrf;
  logic [2:0]               instance_permit;
  logic                     extract_fire;
  logic [1:0]               extract_slot;
  logic [3:0][5:0]          extract_shift;
  logic [1:0]               decide_slot;
  logic [2:0]               decide_status;
  logic                     decide_ipv6;
  logic                     decide_ethernet;
  logic [7:0]               decide_length;

  ovp_lane_parser u_parser (
    .clk             (clk),
    .reset_n         (reset_n),
    .land_valid      (land_valid),
    .land_last       (land_last),
    .land_beat       (land_beat),
    .land_beat_select (land_beat_select),
    .land_slot       (land_slot),
    .land_data       (land_data),
    .vxlan_gpe_port  (vxlan_gpe_port),
    .lisp_gpe_port   (lisp_gpe_port),
    .instance_read   (instance_read),
    .instance_index  (instance_index),
    .instance_id     (instance_id),
    .instance_hit    (instance_hit),
    .instance_permit (instance_permit),
    .extract_fire    (extract_fire),
    .extract_slot    (extract_slot),
    .extract_shift   (extract_shift),
    .decide_fire     (decide_fire),
    .decide_slot     (decide_slot),
    .decide_lookup   (decide_lookup),
    .decide_status   (decide_status),
    .decide_ipv6     (decide_ipv6),
    .decide_ethernet (decide_ethernet),
    .decide_length   (decide_length)
  );

  // instance table
  ovp_lane_instance u_instance (
    .clk               (clk),
    .reset_n           (reset_n),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .read              (instance_read),
    .read_index        (instance_index),
    .read_id           (instance_id),
    .command_request   (instance_request),
    .command_write     (table_write),
    .command_index     (command_index),
    .command_data      (command_data[63:0]),
    .command_grant     (instance_grant),
    .command_read_data (instance_read_data),
    .hit               (instance_hit),
    .vrf               (instance_vrf),
    .permit            (instance_permit)
  );

  // strip shifter and EID
  logic [639:0]        stream;
  logic [EID_BITS-1:0] eid;

  ovp_lane_strip u_strip (
    .clk             (clk),
    .test_mode       (test_mode),
    .slot_beats      (slot_beats),
    .slot_present    (slot_present),
    .beat7_valid     (land_valid & land_beat_select[7]),
    .beat7_data      (land_data),
    .extract_fire    (extract_fire),
    .extract_slot    (extract_slot),
    .extract_shift   (extract_shift),
    .decide_ipv6     (decide_ipv6),
    .decide_ethernet (decide_ethernet),
    .stream          (stream),
    .eid             (eid)
  );

  // map-cache requests and responses
  logic                           response_fire;
  logic                           response_hit;
  logic [1:0]                     response_slot;
  logic [TEMPLATE_INDEX_BITS-1:0] response_template;
  logic [INSTANCE_BITS-1:0]       response_instance;

  ovp_lane_lookup u_lookup (
    .clk                 (clk),
    .reset_n             (reset_n),
    .clearing            (clearing),
    .push                (decide_fire & decide_lookup),
    .push_slot           (decide_slot),
    .push_key            ({instance_vrf, eid}),
    .lookup_req_valid    (lookup_req_valid),
    .lookup_req_ready    (lookup_req_ready),
    .lookup_req_key      (lookup_req_key),
    .key_accepted        (key_accepted),
    .lookup_rsp_valid    (lookup_rsp_valid),
    .lookup_rsp_hit      (lookup_rsp_hit),
    .lookup_rsp_template (lookup_rsp_template),
    .lookup_rsp_instance (lookup_rsp_instance),
    .response_fire       (response_fire),
    .response_hit        (response_hit),
    .response_slot       (response_slot),
    .response_template   (response_template),
    .response_instance   (response_instance)
  );

  // template table
  logic       entry_fire;
  logic [1:0] entry_slot;

  ovp_lane_template u_template (
    .clk               (clk),
    .reset_n           (reset_n),
    .clearing          (clearing),
    .clear_address     (clear_address),
    .response_fire     (response_fire),
    .response_hit      (response_hit),
    .response_slot     (response_slot),
    .response_template (response_template),
    .command_request   (template_request),
    .command_write     (table_write),
    .command_index     (command_index),
    .command_data      (command_data[127:0]),
    .command_grant     (template_grant),
    .entry_fire        (entry_fire),
    .entry_slot        (entry_slot),
    .entry             (template_entry)
  );

  // rewrite and egress
  logic       count_fire;
  logic [2:0] count_status;

  ovp_lane_egress u_egress (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .slot_beats        (slot_beats),
    .slot_present      (slot_present),
    .slot_release      (slot_release),
    .decide_fire       (decide_fire),
    .decide_slot       (decide_slot),
    .decide_lookup     (decide_lookup),
    .decide_status     (decide_status),
    .decide_length     (decide_length),
    .stream            (stream),
    .response_fire     (response_fire),
    .response_hit      (response_hit),
    .response_slot     (response_slot),
    .response_instance (response_instance),
    .entry_fire        (entry_fire),
    .entry_slot        (entry_slot),
    .entry             (template_entry),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_last          (out_last),
    .out_data          (out_data),
    .out_meta          (out_meta),
    .out_length        (out_length),
    .out_status        (out_status),
    .count_fire        (count_fire),
    .count_status      (count_status)
  );

  // status counters
  ovp_lane_counters u_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .count_fire   (count_fire),
    .count_status (count_status),
    .count        (count)
  );

endmodule
