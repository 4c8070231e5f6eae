// Taiko-OVP shared definitions

package ovp_pkg;

  // window and beat sizes
  localparam int BEAT_BITS = 128;
  localparam int BEATS_PER_WINDOW = 8;
  localparam int WINDOW_BYTES = 128;
  localparam int WINDOW_BITS = 1024;

  // lookup key: VRF in [139:128], EID in [127:0]
  localparam int VRF_BITS = 12;
  localparam int EID_BITS = 128;
  localparam int KEY_BITS = 140;
  localparam int INSTANCE_BITS = 24;
  localparam int TEMPLATE_INDEX_BITS = 8;

  // window status codes
  localparam logic [2:0] STATUS_REWRITTEN = 3'd0;
  localparam logic [2:0] STATUS_NOT_OVERLAY = 3'd1;
  localparam logic [2:0] STATUS_UNKNOWN_INSTANCE = 3'd2;
  localparam logic [2:0] STATUS_NOT_PERMITTED = 3'd3;
  localparam logic [2:0] STATUS_MAP_CACHE_MISS = 3'd4;
  localparam logic [2:0] STATUS_BEYOND_WINDOW = 3'd5;
  localparam logic [2:0] STATUS_TEMPLATE_NOT_VALID = 3'd6;

  // overlay UDP ports after rst_n
  localparam logic [15:0] VXLAN_GPE_PORT_DEFAULT = 16'd4790;
  localparam logic [15:0] LISP_GPE_PORT_DEFAULT = 16'd4341;

  // overlay next protocols that the extraction takes
  localparam logic [7:0] NEXT_PROTOCOL_IPV4 = 8'd1;
  localparam logic [7:0] NEXT_PROTOCOL_IPV6 = 8'd2;
  localparam logic [7:0] NEXT_PROTOCOL_ETHERNET = 8'd3;

  // ring node numbers
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_LANE0 = 3'd1;
  localparam logic [2:0] NODE_LANE1 = 3'd2;
  localparam logic [2:0] NODE_LANE2 = 3'd3;
  localparam logic [2:0] NODE_LANE3 = 3'd4;
  localparam logic [2:0] NODE_MAP_CACHE = 3'd5;

  // node kinds in the INFO register
  localparam logic [3:0] KIND_TOP = 4'd0;
  localparam logic [3:0] KIND_LANE = 4'd1;
  localparam logic [3:0] KIND_MAP_CACHE = 4'd2;

  // ring node register addresses
  localparam logic [7:0] RING_INFO = 8'h00;
  localparam logic [7:0] RING_COMMAND = 8'h01;
  localparam logic [7:0] RING_STATUS = 8'h02;
  localparam logic [7:0] RING_STAGE0 = 8'h08;
  localparam logic [7:0] RING_READ0 = 8'h10;

  // table command opcodes
  localparam logic [3:0] OPCODE_WRITE_ENTRY = 4'd1;
  localparam logic [3:0] OPCODE_READ_ENTRY = 4'd2;
  localparam logic [3:0] OPCODE_WRITE_REGISTER = 4'd3;
  localparam logic [3:0] OPCODE_READ_REGISTER = 4'd4;

  // lane tables and registers
  localparam logic [3:0] LANE_TABLE_INSTANCE_WAY0 = 4'd0;
  localparam logic [3:0] LANE_TABLE_INSTANCE_WAY1 = 4'd1;
  localparam logic [3:0] LANE_TABLE_TEMPLATE = 4'd2;
  localparam logic [7:0] LANE_REGISTER_VXLAN_GPE_PORT = 8'd0;
  localparam logic [7:0] LANE_REGISTER_LISP_GPE_PORT = 8'd1;
  localparam logic [7:0] LANE_REGISTER_STATUS_COUNT0 = 8'd16;

  // map-cache registers
  localparam logic [7:0] MAP_CACHE_REGISTER_LOOKUPS = 8'd16;
  localparam logic [7:0] MAP_CACHE_REGISTER_HITS = 8'd17;

  // top registers
  localparam logic [7:0] TOP_REGISTER_INGRESS_COUNT0 = 8'd16;
  localparam logic [7:0] TOP_REGISTER_EGRESS_COUNT0 = 8'd20;

  // instance-table entry, 64 bits
  localparam int INSTANCE_ENTRY_VALID = 63;
  localparam int INSTANCE_ENTRY_ID_LSB = 39;
  localparam int INSTANCE_ENTRY_VRF_LSB = 27;
  localparam int INSTANCE_ENTRY_PERMIT_LSB = 24;
  localparam int INSTANCE_ENTRY_FLAGS_LSB = 16;

  // template entry, 128 bits
  localparam int TEMPLATE_ENTRY_VALID = 127;
  localparam int TEMPLATE_ENTRY_VLAN_PRESENT = 126;
  localparam int TEMPLATE_ENTRY_PORT_CLASS_LSB = 118;
  localparam int TEMPLATE_ENTRY_VLAN_TAG_LSB = 96;
  localparam int TEMPLATE_ENTRY_DESTINATION_MAC_LSB = 48;
  localparam int TEMPLATE_ENTRY_SOURCE_MAC_LSB = 0;

  // map-cache way entry, 256 bits over two macros
  localparam int WAY_ENTRY_VALID = 255;
  localparam int WAY_ENTRY_VRF_LSB = 243;
  localparam int WAY_ENTRY_EID_LSB = 115;
  localparam int WAY_ENTRY_TEMPLATE_LSB = 107;
  localparam int WAY_ENTRY_INSTANCE_LSB = 83;

  // map-cache set index: rotated XOR fold of the key in bytes
  function automatic logic [7:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [143:0] padded;
    logic [7:0] chunk;
    logic [7:0] hash;
    padded = {4'b0000, key};
    hash = 8'h00;
    for (int i = 0; i < 18; i++) begin
      chunk = padded[8*i +: 8];
      hash = hash ^ ((chunk << (i % 8)) | (chunk >> ((8 - (i % 8)) % 8)));
    end
    return hash;
  endfunction

  // instance-table index: XOR of the three bytes
  function automatic logic [7:0] instance_fold(input logic [INSTANCE_BITS-1:0] instance_id);
    return instance_id[23:16] ^ instance_id[15:8] ^ instance_id[7:0];
  endfunction

endpackage
