// Lane reference model

package ovp_lane_model;
  import ovp_map_cache_model::*;

  typedef logic [1023:0] window_t;

  typedef struct {
    logic [2:0]   status;
    bit           lookup_made;
    logic [139:0] key;
    window_t      out_window;
    logic [7:0]   out_length;
    logic [31:0]  out_meta;
    int           inner_start;
    logic [7:0]   next_protocol;
  } lane_result_t;

  // The inner destination holds an IPv4 address in [31:0], a MAC in [47:0]
  // or a whole IPv6 address. A non-zero non_overlay_kind breaks the outer
  // header: 1 ethertype, 2 IP version, 3 IHL, 4 layer-4 protocol,
  // 5 fragment, 6 a third VLAN tag.
  typedef struct {
    int           vlan_tags;
    bit           ipv6_outer;
    int           ipv4_option_bytes;
    logic [15:0]  udp_port;
    logic [7:0]   flags;
    logic [7:0]   next_protocol;
    logic [23:0]  instance_id;
    logic [127:0] inner_destination;
    int           inner_vlan_tags;
    int           non_overlay_kind;
  } packet_t;

  localparam logic [2:0] STATUS_REWRITTEN = 3'd0;
  localparam logic [2:0] STATUS_NOT_OVERLAY = 3'd1;
  localparam logic [2:0] STATUS_UNKNOWN_INSTANCE = 3'd2;
  localparam logic [2:0] STATUS_NOT_PERMITTED = 3'd3;
  localparam logic [2:0] STATUS_MISS = 3'd4;
  localparam logic [2:0] STATUS_BEYOND_WINDOW = 3'd5;
  localparam logic [2:0] STATUS_TEMPLATE_INVALID = 3'd6;

  typedef logic [7:0] window_bytes_t [128];

  function automatic logic [7:0] window_byte(input window_t window, input int k);
    if (k < 0 || k > 127)
      return 8'h00;
    return window[1023 - 8*k -: 8];
  endfunction

  function automatic window_t set_byte(input window_t window, input int k, input logic [7:0] value);
    if (k >= 0 && k <= 127)
      window[1023 - 8*k -: 8] = value;
    return window;
  endfunction

  // step a xorshift generator, so windows repeat for a seed
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Work on byte arrays inside class methods. Free functions are copied into
  // every caller by the simulator, and 1024-bit byte updates grow large there.
  class window_tools;
    static function window_bytes_t to_bytes(window_t window);
      window_bytes_t bytes;
      for (int k = 0; k < 128; k++) begin
        bytes[k] = window[1023:1016];
        window = window << 8;
      end
      return bytes;
    endfunction

    static function window_t to_window(window_bytes_t bytes);
      window_t window;
      window = '0;
      for (int k = 0; k < 128; k++)
        window = {window[1015:0], bytes[k]};
      return window;
    endfunction

    static function void put(ref window_bytes_t bytes, input int k, input logic [7:0] value);
      if (k >= 0 && k <= 127)
        bytes[k] = value;
    endfunction

    static function logic [7:0] get(ref window_bytes_t bytes, input int k);
      if (k < 0 || k > 127)
        return 8'h00;
      return bytes[k];
    endfunction

    static function window_t build(packet_t packet, int unsigned seed);
      window_bytes_t bytes;
      int unsigned state;
      int position;
      int layer3;
      int layer4;
      int overlay;
      int inner;
      int tags;
      int option_bytes;
      bit outer_ipv6;
      logic [15:0] ethertype;
      logic [7:0] value;

      // fill with noise
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h1234_5678;
      for (int k = 0; k < 128; k++)
        bytes[k] = 8'(next_random(state));

      // outer Ethernet and VLAN tags
      position = 12;
      tags = packet.non_overlay_kind == 6 ? 3 : packet.vlan_tags;
      for (int t = 0; t < tags; t++) begin
        ethertype = next_random(state) % 2 == 0 ? 16'h8100 : 16'h88A8;
        put(bytes, position, ethertype[15:8]);
        put(bytes, position + 1, ethertype[7:0]);
        position += 4;
      end
      // an IHL fault needs an IPv4 outer header
      outer_ipv6 = packet.ipv6_outer && packet.non_overlay_kind != 3;
      if (packet.non_overlay_kind == 1)
        ethertype = 16'h0806;
      else
        ethertype = outer_ipv6 ? 16'h86DD : 16'h0800;
      put(bytes, position, ethertype[15:8]);
      put(bytes, position + 1, ethertype[7:0]);
      layer3 = position + 2;

      // outer IP header
      if (outer_ipv6) begin
        value = 8'h60 | 8'(next_random(state) % 16);
        if (packet.non_overlay_kind == 2)
          value = 8'h40 | value[3:0];
        put(bytes, layer3, value);
        case (packet.non_overlay_kind)
          4: value = 8'd6;
          5: value = 8'd44;
          default: value = 8'd17;
        endcase
        put(bytes, layer3 + 6, value);
        layer4 = layer3 + 40;
      end else begin
        option_bytes = packet.ipv4_option_bytes;
        value = 8'h40 | 8'(5 + option_bytes / 4);
        if (packet.non_overlay_kind == 2)
          value = 8'h60 | value[3:0];
        if (packet.non_overlay_kind == 3)
          value = 8'h40 | 8'(next_random(state) % 5);
        put(bytes, layer3, value);
        value = get(bytes, layer3 + 6) & 8'h60;
        put(bytes, layer3 + 6, value);
        put(bytes, layer3 + 7, 8'h00);
        if (packet.non_overlay_kind == 5) begin
          if (next_random(state) % 2 == 0)
            put(bytes, layer3 + 7, 8'h01 | 8'(next_random(state)));
          else
            put(bytes, layer3 + 6, value | 8'h10);
        end
        put(bytes, layer3 + 9, packet.non_overlay_kind == 4 ? 8'd6 : 8'd17);
        layer4 = layer3 + 20 + option_bytes;
      end

      // UDP and the overlay header
      put(bytes, layer4 + 2, packet.udp_port[15:8]);
      put(bytes, layer4 + 3, packet.udp_port[7:0]);
      overlay = layer4 + 8;
      put(bytes, overlay, packet.flags);
      put(bytes, overlay + 3, packet.next_protocol);
      put(bytes, overlay + 4, packet.instance_id[23:16]);
      put(bytes, overlay + 5, packet.instance_id[15:8]);
      put(bytes, overlay + 6, packet.instance_id[7:0]);
      inner = overlay + 8;

      // inner header
      case (packet.next_protocol)
        8'd1: begin
          put(bytes, inner, 8'h45);
          for (int k = 0; k < 4; k++)
            put(bytes, inner + 16 + k, packet.inner_destination[31 - 8*k -: 8]);
        end
        8'd2: begin
          put(bytes, inner, 8'h60);
          for (int k = 0; k < 16; k++)
            put(bytes, inner + 24 + k, packet.inner_destination[127 - 8*k -: 8]);
        end
        8'd3: begin
          for (int k = 0; k < 6; k++)
            put(bytes, inner + k, packet.inner_destination[47 - 8*k -: 8]);
          position = inner + 12;
          for (int t = 0; t < packet.inner_vlan_tags; t++) begin
            put(bytes, position, 8'h81);
            put(bytes, position + 1, 8'h00);
            position += 4;
          end
          ethertype = next_random(state) % 2 == 0 ? 16'h0800 : 16'h0806;
          put(bytes, position, ethertype[15:8]);
          put(bytes, position + 1, ethertype[7:0]);
        end
        default: ;
      endcase
      return to_window(bytes);
    endfunction
  endclass

  function automatic window_t build_window(input packet_t packet, input int unsigned seed);
    return window_tools::build(packet, seed);
  endfunction

  function automatic logic [63:0] pack_instance_entry(bit valid, logic [23:0] id, logic [11:0] vrf,
                                                      logic [2:0] permitted, logic [7:0] flags);
    logic [63:0] entry;
    entry = '0;
    entry[63] = valid;
    entry[62:39] = id;
    entry[38:27] = vrf;
    entry[26:24] = permitted;
    entry[23:16] = flags;
    return entry;
  endfunction

  function automatic logic [127:0] pack_template_entry(bit valid, bit vlan_present, logic [7:0] port_class,
                                                       logic [15:0] vlan_tag, logic [47:0] destination_mac,
                                                       logic [47:0] source_mac);
    logic [127:0] entry;
    entry = '0;
    entry[127] = valid;
    entry[126] = vlan_present;
    entry[125:118] = port_class;
    entry[111:96] = vlan_tag;
    entry[95:48] = destination_mac;
    entry[47:0] = source_mac;
    return entry;
  endfunction

  function automatic logic [7:0] fold_instance(input logic [23:0] id);
    return id[23:16] ^ id[15:8] ^ id[7:0];
  endfunction

  class lane;
    logic [63:0]  instance_way [2][256];
    logic [127:0] template_table [256];
    logic [15:0]  vxlan_gpe_port;
    logic [15:0]  lisp_gpe_port;
    logic [31:0]  status_count [8];

    function new();
      reset();
    endfunction

    function void reset();
      for (int index = 0; index < 256; index++) begin
        instance_way[0][index] = '0;
        instance_way[1][index] = '0;
        template_table[index] = '0;
      end
      vxlan_gpe_port = 16'd4790;
      lisp_gpe_port = 16'd4341;
      for (int code = 0; code < 8; code++)
        status_count[code] = '0;
    endfunction

    function lane copy();
      lane twin;
      twin = new();
      twin.instance_way = instance_way;
      twin.template_table = template_table;
      twin.vxlan_gpe_port = vxlan_gpe_port;
      twin.lisp_gpe_port = lisp_gpe_port;
      twin.status_count = status_count;
      return twin;
    endfunction

    function void count_window(logic [2:0] status);
      status_count[status] += 1;
    endfunction

    // parse up to the key, with status 0 standing for a lookup to make
    function lane_result_t classify(window_t window);
      lane_result_t result;
      window_bytes_t bytes;
      int position;
      int tags;
      int layer3;
      int layer4;
      int overlay;
      int last_needed;
      logic [15:0] ethertype;
      logic [7:0] version_length;
      logic [7:0] flags;
      logic [23:0] id;
      logic [63:0] entry;
      logic [15:0] port;
      bit found;

      result.status = STATUS_NOT_OVERLAY;
      result.lookup_made = 0;
      result.key = '0;
      result.out_window = window;
      result.out_length = 8'd128;
      result.out_meta = '0;
      result.inner_start = 0;
      result.next_protocol = 8'h00;
      bytes = window_tools::to_bytes(window);

      // Ethernet and up to two tags
      position = 12;
      ethertype = {bytes[position], bytes[position + 1]};
      tags = 0;
      while ((ethertype == 16'h8100 || ethertype == 16'h88A8) && tags < 2) begin
        position += 4;
        tags++;
        ethertype = {bytes[position], bytes[position + 1]};
      end
      layer3 = position + 2;

      // outer IP
      version_length = bytes[layer3];
      if (ethertype == 16'h0800) begin
        if (version_length[7:4] != 4'd4 || version_length[3:0] < 4'd5)
          return result;
        if (bytes[layer3 + 9] != 8'd17)
          return result;
        if ({bytes[layer3 + 6][4:0], bytes[layer3 + 7]} != 13'h0)
          return result;
        layer4 = layer3 + 4 * version_length[3:0];
      end else if (ethertype == 16'h86DD) begin
        if (version_length[7:4] != 4'd6)
          return result;
        if (bytes[layer3 + 6] != 8'd17)
          return result;
        layer4 = layer3 + 40;
      end else begin
        return result;
      end

      // UDP port and overlay flags
      port = {bytes[layer4 + 2], bytes[layer4 + 3]};
      if (port != vxlan_gpe_port && port != lisp_gpe_port)
        return result;
      overlay = layer4 + 8;
      flags = bytes[overlay];
      if (!flags[3] || !flags[2])
        return result;
      result.next_protocol = bytes[overlay + 3];
      id = {bytes[overlay + 4], bytes[overlay + 5], bytes[overlay + 6]};
      result.inner_start = overlay + 8;

      // instance table, way 0 first
      found = 0;
      for (int way = 0; way < 2 && !found; way++) begin
        entry = instance_way[way][fold_instance(id)];
        if (entry[63] === 1'b1 && entry[62:39] === id)
          found = 1;
      end
      if (!found) begin
        result.status = STATUS_UNKNOWN_INSTANCE;
        return result;
      end

      // permitted next protocol
      if (result.next_protocol < 1 || result.next_protocol > 3 || entry[24 + result.next_protocol - 1] !== 1'b1) begin
        result.status = STATUS_NOT_PERMITTED;
        return result;
      end

      // inner extraction
      case (result.next_protocol)
        8'd1: last_needed = result.inner_start + 19;
        8'd2: last_needed = result.inner_start + 39;
        default: last_needed = result.inner_start + 13;
      endcase
      if (last_needed > 127) begin
        result.status = STATUS_BEYOND_WINDOW;
        return result;
      end
      result.key[139:128] = entry[38:27];
      case (result.next_protocol)
        8'd1: begin
          result.key[127:32] = {80'h0, 16'hFFFF};
          for (int k = 0; k < 4; k++)
            result.key[31 - 8*k -: 8] = bytes[result.inner_start + 16 + k];
        end
        8'd2: begin
          for (int k = 0; k < 16; k++)
            result.key[127 - 8*k -: 8] = bytes[result.inner_start + 24 + k];
        end
        default: begin
          result.key[127:112] = 16'h0003;
          for (int k = 0; k < 6; k++)
            result.key[47 - 8*k -: 8] = bytes[result.inner_start + k];
        end
      endcase
      result.lookup_made = 1;
      result.status = STATUS_REWRITTEN;
      return result;
    endfunction

    // finish a window that made a lookup, given the response
    function lane_result_t complete(window_t window, lane_result_t partial, logic hit,
                                    logic [7:0] template_index, logic [23:0] instance_id);
      lane_result_t result;
      logic [127:0] entry;
      window_bytes_t bytes;
      window_bytes_t header;
      int length;
      int first;

      result = partial;
      if (!partial.lookup_made)
        return result;
      if (hit !== 1'b1) begin
        result.status = STATUS_MISS;
        return result;
      end
      entry = template_table[template_index];
      if (entry[127] !== 1'b1) begin
        result.status = STATUS_TEMPLATE_INVALID;
        return result;
      end
      bytes = window_tools::to_bytes(window);

      // new Ethernet header
      for (int k = 0; k < 128; k++)
        header[k] = 8'h00;
      length = 0;
      for (int k = 0; k < 6; k++)
        header[length++] = entry[95 - 8*k -: 8];
      for (int k = 0; k < 6; k++)
        header[length++] = entry[47 - 8*k -: 8];
      if (entry[126]) begin
        header[length++] = 8'h81;
        header[length++] = 8'h00;
        header[length++] = entry[111:104];
        header[length++] = entry[103:96];
      end
      if (partial.next_protocol == 8'd1) begin
        header[length++] = 8'h08;
        header[length++] = 8'h00;
      end else if (partial.next_protocol == 8'd2) begin
        header[length++] = 8'h86;
        header[length++] = 8'hDD;
      end

      // inner bytes after it
      first = partial.next_protocol == 8'd3 ? partial.inner_start + 12 : partial.inner_start;
      for (int k = first; k < 128; k++)
        header[length++] = bytes[k];

      result.status = STATUS_REWRITTEN;
      result.out_window = window_tools::to_window(header);
      result.out_length = 8'(length);
      result.out_meta = {instance_id, entry[125:118]};
      return result;
    endfunction

    function lane_result_t process(window_t window, map_cache cache);
      lane_result_t result;
      logic hit;
      logic [7:0] template_index;
      logic [23:0] instance_id;
      result = classify(window);
      if (result.lookup_made) begin
        cache.lookup(result.key, hit, template_index, instance_id);
        result = complete(window, result, hit, template_index, instance_id);
      end
      count_window(result.status);
      return result;
    endfunction
  endclass

endpackage
