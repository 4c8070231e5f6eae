// Lane outer header parser

module ovp_lane_parser
  import ovp_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // landed beat
  input  logic                    land_valid,
  input  logic                    land_last,
  input  logic [2:0]              land_beat,
  input  logic [7:0]              land_beat_select,
  input  logic [1:0]              land_slot,
  input  logic [BEAT_BITS-1:0]    land_data,

  // overlay port settings
  input  logic [15:0]             vxlan_gpe_port,
  input  logic [15:0]             lisp_gpe_port,

  // instance table
  output logic                    instance_read,
  output logic [7:0]              instance_index,
  output logic [INSTANCE_BITS-1:0] instance_id,
  input  logic                    instance_hit,
  input  logic [2:0]              instance_permit,

  // extraction start
  output logic                    extract_fire,
  output logic [1:0]              extract_slot,
  output logic [3:0][5:0]         extract_shift,

  // window decision
  output logic                    decide_fire,
  output logic [1:0]              decide_slot,
  output logic                    decide_lookup,
  output logic [2:0]              decide_status,
  output logic                    decide_ipv6,
  output logic                    decide_ethernet,
  output logic [7:0]              decide_length
);

  // overlay fields from the UDP header start
  localparam int FIELD_COUNT = 7;
  localparam int FIELD_PORT_HIGH = 0;
  localparam int FIELD_PORT_LOW = 1;
  localparam int FIELD_FLAGS = 2;
  localparam int FIELD_NEXT_PROTOCOL = 3;
  localparam int FIELD_ID_HIGH = 4;
  localparam int FIELD_ID_MIDDLE = 5;
  localparam int FIELD_ID_LOW = 6;
  localparam logic [6:0] FIELD_OFFSET [FIELD_COUNT] = '{7'd2, 7'd3, 7'd8, 7'd11, 7'd12, 7'd13, 7'd14};

  function automatic logic [7:0] beat_byte(input logic [BEAT_BITS-1:0] data, input logic [3:0] index);
    return data[127 - 8 * index -: 8];
  endfunction

  function automatic logic is_tag(input logic [15:0] ethertype);
    return (ethertype == 16'h8100) | (ethertype == 16'h88A8);
  endfunction

  logic [1:0]  window_slot;
  logic [31:0] head_bytes;
  logic        l3_ok;
  logic [6:0]  udp_start;
  logic [3:0][5:0] shift;
  logic [3:0]  field_byte [FIELD_COUNT];
  logic [7:0]  field_beat [FIELD_COUNT];
  logic [7:0]  field [FIELD_COUNT];
  logic [7:0]  field_next [FIELD_COUNT];
  logic        extract_late;

  logic beat0;
  logic beat1;
  assign beat0 = land_valid & (land_beat == 3'd0);
  assign beat1 = land_valid & (land_beat == 3'd1);

  // keep window slot and ethertype bytes of beat 0
  always_ff @(posedge clk) begin
    if (beat0) begin
      window_slot <= land_slot;
      head_bytes <= land_data[127 - 8 * 12 -: 32];
    end
  end

  // decode L2 and L3 for no tag, one tag and two tags
  logic [7:0]  window_byte [12:31];
  logic [15:0] l3_ethertype [3];
  logic [7:0]  l3_version [3];
  logic [7:0]  l3_fragment_high [3];
  logic [7:0]  l3_fragment_low [3];
  logic [7:0]  l3_protocol [3];
  logic [7:0]  l3_next_header [3];
  logic        l3_case_ok [3];
  logic [6:0]  l3_case_start [3];

  always_comb begin
    for (int k = 12; k < 16; k++) begin
      window_byte[k] = head_bytes[31 - 8 * (k - 12) -: 8];
    end
    for (int k = 16; k < 32; k++) begin
      window_byte[k] = beat_byte(land_data, 4'(k - 16));
    end
    for (int c = 0; c < 3; c++) begin
      l3_ethertype[c] = {window_byte[12 + 4 * c], window_byte[13 + 4 * c]};
      l3_version[c] = window_byte[14 + 4 * c];
      l3_fragment_high[c] = window_byte[20 + 4 * c];
      l3_fragment_low[c] = window_byte[21 + 4 * c];
      l3_protocol[c] = window_byte[23 + 4 * c];
      l3_next_header[c] = window_byte[20 + 4 * c];
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_l3
    logic ipv4_ok;
    logic ipv6_ok;

    assign ipv4_ok = (l3_ethertype[c] == 16'h0800)
                   & (l3_version[c][7:4] == 4'd4)
                   & (l3_version[c][3:0] >= 4'd5)
                   & ({l3_fragment_high[c][4:0], l3_fragment_low[c]} == 13'd0)
                   & (l3_protocol[c] == 8'd17);
    assign ipv6_ok = (l3_ethertype[c] == 16'h86DD)
                   & (l3_version[c][7:4] == 4'd6)
                   & (l3_next_header[c] == 8'd17);
    assign l3_case_ok[c] = ipv4_ok | ipv6_ok;
    assign l3_case_start[c] = 7'(14 + 4 * c) + (ipv6_ok ? 7'd40 : {1'b0, l3_version[c][3:0], 2'b00});
  end

  logic tag_outer;
  logic tag_inner;
  logic [1:0] tag_count;
  assign tag_outer = is_tag(l3_ethertype[0]);
  assign tag_inner = is_tag(l3_ethertype[1]);
  assign tag_count = tag_outer ? (tag_inner ? 2'd2 : 2'd1) : 2'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      l3_ok <= 1'b0;
    end else if (beat0) begin
      l3_ok <= 1'b0;
    end else if (beat1) begin
      l3_ok <= l3_case_ok[tag_count];
    end
  end

  // Register the UDP start, the field places and the strip shift for the later beats.
  // The shift brings the inner header (S = start + 16, at least 50) to byte 0 of the
  // strip shifter, so it is the start less 34. It is kept in four copies, one for each
  // quarter of the strip shifter, to split its load.
  always_ff @(posedge clk) begin
    if (beat1) begin
      udp_start <= l3_case_start[tag_count];
      shift <= {4{6'(l3_case_start[tag_count] - 7'd34)}};
      for (int f = 0; f < FIELD_COUNT; f++) begin
        logic [6:0] offset;
        offset = l3_case_start[tag_count] + FIELD_OFFSET[f];
        field_byte[f] <= offset[3:0];
        field_beat[f] <= (8'b0000_0001 << offset[6:4]) & 8'b1111_1100;
      end
    end
  end

  // Capture overlay fields as their beats land. The beat of each field is kept
  // one-hot and never names beats 0 and 1, which the parser reads before the offsets
  // of the window are known.
  always_comb begin
    for (int f = 0; f < FIELD_COUNT; f++) begin
      field_next[f] = field[f];
      if (beat0) begin
        field_next[f] = 8'h00;
      end else if (land_valid & (|(land_beat_select & field_beat[f]))) begin
        field_next[f] = beat_byte(land_data, field_byte[f]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELD_COUNT; f++) begin
      field[f] <= field_next[f];
    end
  end

  assign instance_id = {field[FIELD_ID_HIGH], field[FIELD_ID_MIDDLE], field[FIELD_ID_LOW]};

  // Read the instance table on beat 6, where the longest outer header has put its
  // last instance byte, or on the last beat of a shorter window.
  assign instance_read = land_valid & l3_ok & (land_beat != 3'd0) & ((land_beat == 3'd6) | (land_last & (land_beat < 3'd6)));
  assign instance_index = field_next[FIELD_ID_HIGH] ^ field_next[FIELD_ID_MIDDLE] ^ field_next[FIELD_ID_LOW];

  // start extraction once the slot holds the window and the table has answered
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      extract_late <= 1'b0;
      decide_fire <= 1'b0;
    end else begin
      extract_late <= land_valid & land_last & (land_beat != 3'd7);
      decide_fire <= extract_fire;
    end
  end

  assign extract_fire = (land_valid & land_last & (land_beat == 3'd7)) | extract_late;
  assign extract_slot = window_slot;
  assign extract_shift = shift;

  always_ff @(posedge clk) begin
    if (extract_fire) begin
      decide_slot <= window_slot;
    end
  end

  // decide the window status in the order of the status table
  logic [15:0] destination_port;
  logic [7:0]  flags;
  logic [7:0]  next_protocol;
  logic        overlay;
  logic        permitted;
  logic        beyond;

  assign destination_port = {field[FIELD_PORT_HIGH], field[FIELD_PORT_LOW]};
  assign flags = field[FIELD_FLAGS];
  assign next_protocol = field[FIELD_NEXT_PROTOCOL];

  assign overlay = l3_ok
                 & ((destination_port == vxlan_gpe_port) | (destination_port == lisp_gpe_port))
                 & ((flags & 8'h0C) == 8'h0C);

  always_comb begin
    case (next_protocol)
      NEXT_PROTOCOL_IPV4: permitted = instance_permit[0];
      NEXT_PROTOCOL_IPV6: permitted = instance_permit[1];
      NEXT_PROTOCOL_ETHERNET: permitted = instance_permit[2];
      default: permitted = 1'b0;
    endcase
  end

  // An IPv6 inner header needs bytes up to S+39, which passes byte 127 once the
  // UDP header starts after byte 72.
  assign beyond = (next_protocol == NEXT_PROTOCOL_IPV6) & (udp_start > 7'd72);

  always_comb begin
    decide_lookup = 1'b0;
    if (!overlay) begin
      decide_status = STATUS_NOT_OVERLAY;
    end else if (!instance_hit) begin
      decide_status = STATUS_UNKNOWN_INSTANCE;
    end else if (!permitted) begin
      decide_status = STATUS_NOT_PERMITTED;
    end else if (beyond) begin
      decide_status = STATUS_BEYOND_WINDOW;
    end else begin
      decide_status = STATUS_REWRITTEN;
      decide_lookup = 1'b1;
    end
  end

  assign decide_ipv6 = next_protocol == NEXT_PROTOCOL_IPV6;
  assign decide_ethernet = next_protocol == NEXT_PROTOCOL_ETHERNET;

  // Rewritten length is 14 + 128 - S for IP and 128 - S for Ethernet, S = start + 16
  assign decide_length = decide_ethernet ? 8'(7'd112 - udp_start) : 8'(7'd126 - udp_start);

endmodule
