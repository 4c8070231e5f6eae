// Lane rewrite and egress

module ovp_lane_egress
  import ovp_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           test_mode,

  // window slots
  input  logic [3:0][7:0][BEAT_BITS-1:0] slot_beats,
  input  logic [3:0][7:0]                slot_present,
  output logic [3:0]                     slot_release,

  // decision and stripped stream
  input  logic                           decide_fire,
  input  logic [1:0]                     decide_slot,
  input  logic                           decide_lookup,
  input  logic [2:0]                     decide_status,
  input  logic [7:0]                     decide_length,
  input  logic [639:0]                   stream,

  // registered map-cache response
  input  logic                           response_fire,
  input  logic                           response_hit,
  input  logic [1:0]                     response_slot,
  input  logic [INSTANCE_BITS-1:0]       response_instance,

  // template entry
  input  logic                           entry_fire,
  input  logic [1:0]                     entry_slot,
  input  logic [127:0]                   entry,

  // egress pins
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic                           out_last,
  output logic [BEAT_BITS-1:0]           out_data,
  output logic [31:0]                    out_meta,
  output logic [7:0]                     out_length,
  output logic [2:0]                     out_status,

  // window counted as its last beat leaves
  output logic                           count_fire,
  output logic [2:0]                     count_status
);

  logic [3:0]                         final_status;
  logic [3:0][2:0]                    status;
  logic [3:0][7:0]                    length;
  logic [3:0][INSTANCE_BITS-1:0]      instance_out;
  logic [3:0][639:0]                  stream_q;
  logic [3:0]                         vlan;
  logic [3:0][7:0]                    port_class;
  logic [3:0][15:0]                   vlan_tag;
  logic [3:0][47:0]                   destination_mac;
  logic [3:0][47:0]                   source_mac;

  logic [1:0] head;
  logic [2:0] beat;
  logic       advance;
  logic       load;
  logic [3:0] slot_release_q;

  // record each window's status as its stages finish
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_status <= 4'b0000;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (decide_fire & (decide_slot == 2'(s))) begin
          final_status[s] <= ~decide_lookup;
        end else if (response_fire & ~response_hit & (response_slot == 2'(s))) begin
          final_status[s] <= 1'b1;
        end else if (entry_fire & (entry_slot == 2'(s))) begin
          final_status[s] <= 1'b1;
        end else if (slot_release_q[s]) begin
          final_status[s] <= 1'b0;
        end
      end
    end
  end

  // Reset the status to a code that leaves unchanged, so that the egress fields
  // settle to known values while no window is waiting.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status <= {4{STATUS_NOT_OVERLAY}};
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (decide_fire & (decide_slot == 2'(s))) begin
          status[s] <= decide_status;
        end else if (response_fire & ~response_hit & (response_slot == 2'(s))) begin
          status[s] <= STATUS_MAP_CACHE_MISS;
        end else if (entry_fire & (entry_slot == 2'(s))) begin
          status[s] <= entry[TEMPLATE_ENTRY_VALID] ? STATUS_REWRITTEN : STATUS_TEMPLATE_NOT_VALID;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (decide_fire & (decide_slot == 2'(s))) begin
        length[s] <= decide_length;
      end
      if (response_fire & response_hit & (response_slot == 2'(s))) begin
        instance_out[s] <= response_instance;
      end
    end
  end

  // store stream and template fields under one clock gate per slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic stream_clk;
    logic entry_clk;

    ovp_clock_gate u_stream_gate (
      .clk       (clk),
      .enable    (decide_fire & decide_lookup & (decide_slot == 2'(s))),
      .test_mode (test_mode),
      .gated_clk (stream_clk)
    );

    logic [639:0] stream_data;

    always_ff @(posedge stream_clk) begin
      stream_data <= stream;
    end

    assign stream_q[s] = stream_data;

    ovp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_fire & (entry_slot == 2'(s))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic        entry_vlan;
    logic [7:0]  entry_port_class;
    logic [15:0] entry_vlan_tag;
    logic [47:0] entry_destination_mac;
    logic [47:0] entry_source_mac;

    always_ff @(posedge entry_clk) begin
      entry_vlan <= entry[TEMPLATE_ENTRY_VLAN_PRESENT];
      entry_port_class <= entry[TEMPLATE_ENTRY_PORT_CLASS_LSB +: 8];
      entry_vlan_tag <= entry[TEMPLATE_ENTRY_VLAN_TAG_LSB +: 16];
      entry_destination_mac <= entry[TEMPLATE_ENTRY_DESTINATION_MAC_LSB +: 48];
      entry_source_mac <= entry[TEMPLATE_ENTRY_SOURCE_MAC_LSB +: 48];
    end

    assign vlan[s] = entry_vlan;
    assign port_class[s] = entry_port_class;
    assign vlan_tag[s] = entry_vlan_tag;
    assign destination_mac[s] = entry_destination_mac;
    assign source_mac[s] = entry_source_mac;
  end

  // build the rewritten window of the head slot, with and without VLAN tag
  logic [7:0][BEAT_BITS-1:0] plain_window;
  logic [7:0][BEAT_BITS-1:0] tagged_window;
  logic [BEAT_BITS-1:0]      rewritten_beat;
  logic [BEAT_BITS-1:0]      unchanged_beat;
  logic                      rewritten;

  assign plain_window = {destination_mac[head], source_mac[head], stream_q[head], 288'd0};
  assign tagged_window = {destination_mac[head], source_mac[head], 16'h8100, vlan_tag[head], stream_q[head], 256'd0};
  assign rewritten_beat = vlan[head] ? tagged_window[7 - beat] : plain_window[7 - beat];
  assign unchanged_beat = slot_beats[head][beat] & {BEAT_BITS{slot_present[head][beat]}};
  assign rewritten = status[head] == STATUS_REWRITTEN;

  // The beat registers load whenever the output is free, because out_valid tells
  // whether the loaded beat counts. This keeps the head status off the out_ready path.
  assign load = ~out_valid | out_ready;
  assign advance = load & final_status[head];

  // send the head window beat by beat
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      head <= 2'd0;
      beat <= 3'd0;
    end else if (load) begin
      out_valid <= final_status[head];
      if (final_status[head]) begin
        out_last <= beat == 3'd7;
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          head <= head + 2'd1;
        end
      end
    end
  end

  // Work out the fields of the next beat and of a held beat from registers alone,
  // and let out_ready pick one in the last gate before the port registers.
  localparam int FIELD_BITS = BEAT_BITS + 32 + 8 + 3;

  logic [FIELD_BITS-1:0] fields_next;
  logic [FIELD_BITS-1:0] fields_held;
  logic [FIELD_BITS-1:0] fields;

  assign fields_next = {rewritten ? rewritten_beat : unchanged_beat,
                        rewritten ? {instance_out[head], port_class[head]} : 32'd0,
                        rewritten ? length[head] + (vlan[head] ? 8'd4 : 8'd0) : 8'd128,
                        status[head]};
  assign fields_held = out_valid ? fields : fields_next;

  always_ff @(posedge clk) begin
    fields <= out_ready ? fields_next : fields_held;
  end

  assign {out_data, out_meta, out_length, out_status} = fields;

  // Free the slot once its last beat is in the output register. The landing sees the
  // release at once, and the status flag a cycle later, off the out_ready path.
  always_comb begin
    slot_release = 4'b0000;
    slot_release[head] = advance & (beat == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_release_q <= 4'b0000;
    end else begin
      slot_release_q <= slot_release;
    end
  end

  // Count from copies of out_last and out_status, so the port registers drive the pins alone.
  logic       count_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_last <= 1'b0;
    end else if (advance) begin
      count_last <= beat == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      count_status <= status[head];
    end
  end

  assign count_fire = out_valid & out_ready & count_last;

endmodule
