// Lane testbench

module ovp_lane_tb;
  import ovp_map_cache_model::*;
  import ovp_lane_model::*;

  // 100 fs, so that the 454.5 ps half period of a 0.909 ns clk is exact
  timeunit 1ns;
  timeprecision 100fs;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 1.0;

  // ring_clk 0.3% slow, so that its edges drift across clk
  real  ring_period_ns = 10.03;
  real  ring_phase_ns = 0.2533;
  int   rst_n_cycles = 40;
  int   ring_rst_n_cycles = 6;

  // design ports
  logic [2:0]   node_number = 3'd1;
  logic [1:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         lookup_req_valid;
  logic         lookup_req_ready = 1'b0;
  logic [139:0] lookup_req_key;
  logic         lookup_rsp_valid = 1'b0;
  logic         lookup_rsp_hit = 1'b0;
  logic [7:0]   lookup_rsp_template = '0;
  logic [23:0]  lookup_rsp_instance = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic         out_last;
  logic [127:0] out_data;
  logic [31:0]  out_meta;
  logic [7:0]   out_length;
  logic [2:0]   out_status;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic         ring_in_ack;
  logic [2:0]   ring_in_node;
  logic [7:0]   ring_in_address;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [2:0]   ring_out_node;
  logic [7:0]   ring_out_address;
  logic [31:0]  ring_out_data;

  ovp_lane dut (
    .clk                 (clk),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .ring_node           (node_number),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_last             (in_last),
    .in_data             (in_data),
    .lookup_req_valid    (lookup_req_valid),
    .lookup_req_ready    (lookup_req_ready),
    .lookup_req_key      (lookup_req_key),
    .lookup_rsp_valid    (lookup_rsp_valid),
    .lookup_rsp_hit      (lookup_rsp_hit),
    .lookup_rsp_template (lookup_rsp_template),
    .lookup_rsp_instance (lookup_rsp_instance),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_last            (out_last),
    .out_data            (out_data),
    .out_meta            (out_meta),
    .out_length          (out_length),
    .out_status          (out_status),
    .ring_in_valid       (ring_in_valid),
    .ring_in_write       (ring_in_write),
    .ring_in_ack         (ring_in_ack),
    .ring_in_node        (ring_in_node),
    .ring_in_address     (ring_in_address),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_write      (ring_out_write),
    .ring_out_ack        (ring_out_ack),
    .ring_out_node       (ring_out_node),
    .ring_out_address    (ring_out_address),
    .ring_out_data       (ring_out_data)
  );

  ovp_ring_master ring (
    .ring_clk         (ring_clk),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_ack      (ring_in_ack),
    .ring_in_node     (ring_in_node),
    .ring_in_address  (ring_in_address),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data)
  );

  // test settings
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned random_state = 1;
  int          ingress_gap_percent = 0;
  int          egress_stall_percent = 0;
  int          lookup_stall_percent = 0;
  int          lookup_min_latency = 9;
  int          lookup_max_latency = 9;
  int          framing_fault_percent = 0;
  int          hold_beat = -1;
  bit          lookup_hold = 0;
  int          errors = 0;

  typedef struct {
    window_t window;
    int      beats;
  } frame_t;

  typedef struct {
    window_t window;
    longint  first_edge;
    int      number;
  } expected_t;

  typedef struct {
    logic [139:0] key;
    logic         hit;
    logic [7:0]   template_index;
    logic [23:0]  instance_id;
  } request_t;

  typedef struct {
    longint      due_edge;
    logic        hit;
    logic [7:0]  template_index;
    logic [23:0] instance_id;
  } response_t;

  // Table contents valid over an interval of edges. A change overlaps the
  // interval of the old contents, so a window in flight may see either.
  class snapshot_t;
    lane    model;
    longint from_edge;
    longint until_edge;
  endclass

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  map_cache    cache;
  snapshot_t   snapshots [$];
  frame_t      frame_queue [$];
  expected_t   expected [$];
  request_t    request_log [$];
  response_t   responses [$];

  // clock-domain state
  longint      edge_count = 0;
  bit          monitors_on = 0;
  logic        previous_rst_n = 1'b0;
  longint      fall_edge = 0;
  longint      rise_edge = 0;
  int          core_resets = 0;
  bit          in_ready_seen = 0;
  bit          first_ready_took_beat = 0;
  frame_t      frame;
  bit          frame_active = 0;
  int          beats_sent = 0;
  window_t     assembly = '0;
  int          assembly_beats = 0;
  longint      assembly_first_edge = 0;
  bit          dropping = 0;
  int          windows_accepted = 0;
  int          last_ingress_beat = -1;
  int          last_ingress_window = -1;
  int          last_egress_beat = -1;
  int          last_egress_window = -1;
  longint      accept_edges [$];
  window_t     output_window = '0;
  int          output_beats = 0;
  logic [31:0] output_meta = '0;
  logic [7:0]  output_length = '0;
  logic [2:0]  output_status = '0;
  longint      output_first_edge = 0;
  bit          output_started = 0;
  int          windows_checked = 0;
  int          latency_max = 0;
  bit          egress_held = 0;
  logic [127:0] held_data = '0;
  logic [31:0] held_meta = '0;
  logic [7:0]  held_length = '0;
  logic [2:0]  held_status = '0;
  logic        held_last = 1'b0;
  bit          request_held = 0;
  logic [139:0] held_key = '0;
  longint      last_due_edge = 0;
  int          lookups = 0;
  int          observed_count [8];
  int          status_seen [8];

  // ring-domain state
  logic        previous_ring_rst_n = 1'b0;
  longint      ring_edge_count = 0;
  longint      ring_fall_edge = 0;
  longint      ring_rise_edge = 0;
  bit          ring_monitor_on = 0;
  logic [7:0]  ring_side_addresses [4] = '{8'h01, 8'h02, 8'h08, 8'h10};
  real         ring_release_time = 0.0;
  real         clk_period_seen = 1.0;
  real         last_clk_time = 0.0;

  // rst_n against ring_clk, as the 1st ring edge after each change
  typedef enum int {COMMAND_CUT, COMMAND_ABORTED, COMMAND_EITHER, COMMAND_DONE} command_rule_t;
  logic          previous_rst_n_at_ring = 1'b0;
  longint        core_fall_ring_edge = 1;
  longint        core_rise_ring_edge = 0;
  longint        command_edge = 0;
  int            command_after = 0;
  command_rule_t command_rule = COMMAND_DONE;

  // random traffic and ring activity around a reset
  localparam int SCRATCH_INDEX = 240;
  bit          traffic_stop = 0;
  bit          activity_stop = 0;
  bit          activity_done = 1;
  logic [127:0] scratch_value = '0;
  logic [127:0] scratch_pending = '0;
  bit          scratch_pending_valid = 0;
  int          activity_commands = 0;

  // draw from the bench's own generator, so a seed repeats its stimulus
  function automatic int unsigned random_word();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_wide();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR t=%0t edge %0d: %s", $time, edge_count, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // clocks
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - last_clk_time;
    last_clk_time = $realtime;
  end

  // the longer of a count of cycles and a time, in whole cycles of the clock that times the pulse
  function automatic int minimum_cycles(int cycles, real time_ns, real clock_ns);
    int from_time;
    from_time = int'($ceil(time_ns / clock_ns - 1.0e-9));
    return from_time > cycles ? from_time : cycles;
  endfunction

  // reset windows, counted in rising edges of clk
  function automatic bit core_in_reset();
    return rst_n !== 1'b1;
  endfunction

  function automatic bit core_settling();
    return edge_count >= fall_edge && edge_count <= fall_edge + 3 && core_resets > 0;
  endfunction

  function automatic bit core_clearing();
    return rst_n === 1'b1 && edge_count <= rise_edge + 255;
  endfunction

  function automatic bit map_cache_clearing();
    return rst_n !== 1'b1 || edge_count <= rise_edge + 258;
  endfunction

  function automatic snapshot_t latest();
    return snapshots[snapshots.size() - 1];
  endfunction

  // forget every window in flight when rst_n falls
  task automatic core_reset_event();
    snapshot_t fresh;
    core_resets++;
    expected.delete();
    request_log.delete();
    responses.delete();
    frame_queue.delete();
    frame_active = 0;
    assembly_beats = 0;
    dropping = 0;
    output_beats = 0;
    output_started = 0;
    egress_held = 0;
    request_held = 0;
    for (int code = 0; code < 8; code++)
      observed_count[code] = 0;
    fresh = new();
    fresh.model = new();
    fresh.from_edge = edge_count;
    fresh.until_edge = NEVER;
    snapshots.delete();
    snapshots.push_back(fresh);
  endtask

  // check a finished output window against every table state it could have seen
  task automatic check_window();
    expected_t entry;
    lane_result_t partial;
    lane_result_t result;
    lane_result_t first_result;
    bit matched;
    bit have_first;
    int first_byte;

    if (expected.size() == 0) begin
      fail("output window with no window in flight");
      return;
    end
    entry = expected.pop_front();
    matched = 0;
    have_first = 0;
    for (int i = 0; i < snapshots.size() && !matched; i++) begin
      if (snapshots[i].from_edge > edge_count || snapshots[i].until_edge < entry.first_edge)
        continue;
      partial = snapshots[i].model.classify(entry.window);
      for (int j = i; j < snapshots.size() && !matched; j++) begin
        if (snapshots[j].from_edge > edge_count || snapshots[j].until_edge < entry.first_edge)
          continue;
        if (partial.lookup_made) begin
          if (request_log.size() == 0 || request_log[0].key !== partial.key) begin
            if (!have_first) begin
              first_result = partial;
              have_first = 1;
            end
            continue;
          end
          result = snapshots[j].model.complete(entry.window, partial, request_log[0].hit,
                                               request_log[0].template_index, request_log[0].instance_id);
        end else begin
          result = partial;
        end
        if (!have_first) begin
          first_result = result;
          have_first = 1;
        end
        if (result.status === output_status && result.out_length === output_length
            && result.out_meta === output_meta && result.out_window === output_window) begin
          matched = 1;
          if (partial.lookup_made)
            void'(request_log.pop_front());
        end
      end
    end

    if (!matched) begin
      first_byte = -1;
      for (int k = 0; k < 128 && first_byte < 0; k++)
        if (window_byte(first_result.out_window, k) !== window_byte(output_window, k))
          first_byte = k;
      fail($sformatf("window %0d: status %0d length %0d meta %h, expected status %0d length %0d meta %h (lookup %0d, key %h, %0d requests logged), first byte differing %0d",
                     entry.number, output_status, output_length, output_meta, first_result.status,
                     first_result.out_length, first_result.out_meta, first_result.lookup_made,
                     first_result.key, request_log.size(), first_byte));
      if (request_log.size() > 0)
        $display("  logged request key %h", request_log[0].key);
      if (first_result.lookup_made && request_log.size() > 0 && request_log[0].key === first_result.key)
        void'(request_log.pop_front());
    end

    observed_count[output_status]++;
    status_seen[output_status]++;
    windows_checked++;

    // drop table states that no window can see any more
    while (snapshots.size() > 1 && snapshots[0].until_edge < (expected.size() > 0 ? expected[0].first_edge
                                                                                 : edge_count - 64))
      void'(snapshots.pop_front());
  endtask

  // watch and drive every port on clk
  always @(posedge clk) begin
    bit ingress_accepted;
    bit egress_moved;
    logic [127:0] beat;
    request_t request;
    response_t response;
    int latency;

    edge_count++;
    ingress_accepted = in_valid === 1'b1 && in_ready === 1'b1;
    egress_moved = out_valid === 1'b1 && out_ready === 1'b1;

    // follow rst_n
    if (rst_n === 1'b0 && previous_rst_n === 1'b1) begin
      fall_edge = edge_count;
      core_reset_event();
    end
    if (rst_n === 1'b1 && previous_rst_n !== 1'b1) begin
      rise_edge = edge_count;
      in_ready_seen = 0;
      first_ready_took_beat = 0;
    end
    previous_rst_n = rst_n;
    last_ingress_beat = -1;
    last_egress_beat = -1;

    if (monitors_on) begin

      // ingress ready while reset or the table clear lasts
      if ((core_in_reset() && !core_settling()) || core_clearing()) begin
        if (in_ready !== 1'b0)
          fail("in_ready is not 0 during reset or the table clear");
        if (out_valid !== 1'b0)
          fail("out_valid is not 0 during reset or the table clear");
      end
      if (in_ready === 1'b1 && !in_ready_seen)
        first_ready_took_beat = in_valid === 1'b1;
      if (in_ready === 1'b1)
        in_ready_seen = 1;
      if (rst_n === 1'b1 && edge_count == rise_edge + 300 && !in_ready_seen)
        fail("in_ready did not rise after the table clear");

      // assemble accepted windows
      if (ingress_accepted && !core_in_reset() && !core_settling()) begin
        if (dropping) begin
          if (in_last)
            dropping = 0;
        end else begin
          if (assembly_beats == 0) begin
            assembly = '0;
            assembly_first_edge = edge_count;
          end
          assembly[1023 - 128*assembly_beats -: 128] = in_data;
          last_ingress_beat = assembly_beats;
          last_ingress_window = windows_accepted;
          assembly_beats++;
          if (in_last === 1'b1 || assembly_beats == 8) begin
            expected_t entry;
            entry.window = assembly;
            entry.first_edge = assembly_first_edge;
            entry.number = windows_accepted;
            expected.push_back(entry);
            accept_edges.push_back(assembly_first_edge);
            windows_accepted++;
            if (in_last !== 1'b1)
              dropping = 1;
            assembly_beats = 0;
          end
        end
      end

      // lookup requests
      if (lookup_req_valid === 1'b1 && !core_in_reset() && !core_settling()) begin
        if (request_held && lookup_req_key !== held_key)
          fail("lookup_req_key changed before the request was accepted");
        if (lookup_req_ready === 1'b1) begin
          request.key = lookup_req_key;
          cache.lookup(request.key, request.hit, request.template_index, request.instance_id);
          request_log.push_back(request);
          latency = random_range(lookup_min_latency, lookup_max_latency);
          response.due_edge = edge_count + latency;
          if (response.due_edge <= last_due_edge)
            response.due_edge = last_due_edge + 1;
          last_due_edge = response.due_edge;
          response.hit = request.hit;
          response.template_index = request.template_index;
          response.instance_id = request.instance_id;
          responses.push_back(response);
          lookups++;
          request_held = 0;
        end else begin
          request_held = 1;
          held_key = lookup_req_key;
        end
      end else begin
        if (request_held && !core_in_reset() && !core_settling())
          fail("lookup_req_valid fell before the request was accepted");
        request_held = 0;
      end

      // egress hold while stalled
      if (egress_held && !core_in_reset() && !core_settling()) begin
        if (out_valid !== 1'b1 || out_data !== held_data || out_meta !== held_meta
            || out_length !== held_length || out_status !== held_status || out_last !== held_last)
          fail("egress beat changed while out_ready was 0");
      end
      egress_held = out_valid === 1'b1 && out_ready !== 1'b1;
      held_data = out_data;
      held_meta = out_meta;
      held_length = out_length;
      held_status = out_status;
      held_last = out_last;

      // collect output beats
      if (out_valid === 1'b1 && !core_in_reset() && !core_settling() && !core_clearing()) begin
        if (!output_started) begin
          output_started = 1;
          output_first_edge = edge_count;
          if (expected.size() > 0) begin
            latency = int'(edge_count - 1 - expected[0].first_edge);
            if (latency > latency_max)
              latency_max = latency;
          end
          output_meta = out_meta;
          output_length = out_length;
          output_status = out_status;
          output_window = '0;
        end else if (out_meta !== output_meta || out_length !== output_length || out_status !== output_status) begin
          fail("out_meta, out_length or out_status changed within a window");
        end
        if (egress_moved) begin
          output_window[1023 - 128*output_beats -: 128] = out_data;
          last_egress_beat = output_beats;
          last_egress_window = windows_checked;
          if ((out_last === 1'b1) != (output_beats == 7))
            fail($sformatf("out_last is %0b on beat %0d", out_last, output_beats));
          output_beats++;
          if (output_beats == 8) begin
            check_window();
            output_beats = 0;
            output_started = 0;
          end
        end
      end
    end

    // drive the next ingress beat
    if (ingress_accepted && frame_active) begin
      beats_sent++;
      if (beats_sent == frame.beats)
        frame_active = 0;
    end
    if (core_in_reset()) begin
      frame_active = 0;
      in_valid <= 1'b0;
      in_last <= 1'b0;
    end else begin
      if (!frame_active && frame_queue.size() > 0) begin
        frame = frame_queue.pop_front();
        frame_active = 1;
        beats_sent = 0;
      end
      if (in_valid === 1'b1 && !ingress_accepted) begin
        // hold the beat until it is taken
      end else if (frame_active && beats_sent != hold_beat && !chance(ingress_gap_percent)) begin
        beat = beats_sent < 8 ? frame.window[1023 - 128*beats_sent -: 128] : random_wide();
        in_valid <= 1'b1;
        in_data <= beat;
        in_last <= beats_sent == frame.beats - 1;
      end else begin
        in_valid <= 1'b0;
        in_last <= random_word() % 2 == 0;
        in_data <= random_wide();
      end
    end

    // answer lookups from the map-cache model
    if (map_cache_clearing()) begin
      lookup_req_ready <= 1'b0;
      responses.delete();
    end else begin
      lookup_req_ready <= !chance(lookup_stall_percent) && !lookup_hold;
    end
    if (responses.size() > 0 && responses[0].due_edge == edge_count + 1) begin
      response = responses.pop_front();
      lookup_rsp_valid <= 1'b1;
      lookup_rsp_hit <= response.hit;
      lookup_rsp_template <= response.template_index;
      lookup_rsp_instance <= response.instance_id;
    end else begin
      lookup_rsp_valid <= 1'b0;
      lookup_rsp_hit <= random_word() % 2 == 0;
      lookup_rsp_template <= 8'(random_word());
      lookup_rsp_instance <= 24'(random_word());
    end

    // stall egress at random
    out_ready <= core_in_reset() || !chance(egress_stall_percent);
  end

  // follow ring_rst_n and check the idle ring
  always @(posedge ring_clk) begin
    ring_edge_count++;
    if (ring_rst_n === 1'b0 && previous_ring_rst_n === 1'b1)
      ring_fall_edge = ring_edge_count;
    if (ring_rst_n === 1'b1 && previous_ring_rst_n !== 1'b1)
      ring_rise_edge = ring_edge_count;
    previous_ring_rst_n = ring_rst_n;
    if (ring_monitor_on && ring_out_valid !== 1'b0 && ring_fall_edge > 0
        && ring_edge_count >= ring_fall_edge + 4
        && (ring_rst_n !== 1'b1 || ring_edge_count <= ring_rise_edge + 3))
      fail("ring_out_valid is not 0 during ring_rst_n");

    // place each COMMAND write against the last change of rst_n
    if (rst_n === 1'b0 && previous_rst_n_at_ring === 1'b1)
      core_fall_ring_edge = ring_edge_count;
    if (rst_n === 1'b1 && previous_rst_n_at_ring !== 1'b1)
      core_rise_ring_edge = ring_edge_count;
    previous_rst_n_at_ring = rst_n;
    if (ring_in_valid === 1'b1 && ring_in_write === 1'b1 && ring_in_node === node_number
        && ring_in_address === 8'h01) begin
      command_edge = ring_edge_count;
      if (rst_n !== 1'b1) begin
        command_after = int'(ring_edge_count - core_fall_ring_edge + 1);
        command_rule = command_after <= 3 ? COMMAND_CUT : COMMAND_ABORTED;
      end else begin
        command_after = int'(ring_edge_count - core_rise_ring_edge + 1);
        command_rule = command_after <= 4 ? COMMAND_EITHER : COMMAND_DONE;
      end
    end
  end

  // traffic
  function automatic packet_t basic_packet();
    packet_t packet;
    packet.vlan_tags = 0;
    packet.ipv6_outer = 0;
    packet.ipv4_option_bytes = 0;
    packet.udp_port = 16'd4790;
    packet.flags = 8'h0C;
    packet.next_protocol = 8'd1;
    packet.instance_id = 24'h0;
    packet.inner_destination = '0;
    packet.inner_vlan_tags = 0;
    packet.non_overlay_kind = 0;
    return packet;
  endfunction

  task automatic send_window(window_t window, int beats = 8);
    frame_t item;
    item.window = window;
    item.beats = beats;
    frame_queue.push_back(item);
  endtask

  task automatic send_packet(packet_t packet);
    int beats;
    beats = 8;
    if (chance(framing_fault_percent))
      beats = chance(50) ? random_range(1, 7) : random_range(9, 12);
    send_window(build_window(packet, random_word()), beats);
  endtask

  // wait at falling edges, so the clock process has finished the edge
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited;
    waited = 0;
    while ((frame_queue.size() > 0 || frame_active || expected.size() > 0 || assembly_beats > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d frames queued, %0d windows in flight", frame_queue.size(), expected.size()));
    wait_cycles(12);
    if (request_log.size() != 0) begin
      fail($sformatf("%0d lookup requests with no window that needed them", request_log.size()));
      request_log.delete();
    end
    if (output_beats != 0)
      fail("a partial output window is left");
  endtask

  // keep a few frames queued ahead of the driver
  task automatic keep_fed(int depth);
    while (frame_queue.size() >= depth)
      @(negedge clk);
  endtask

  // population of instances, templates and map-cache keys
  typedef struct {
    logic [23:0] id;
    logic [11:0] vrf;
    logic [2:0]  permitted;
    int          way;
  } instance_t;

  typedef struct {
    logic [11:0]  vrf;
    logic [127:0] eid;
    logic [7:0]   next_protocol;
    logic [127:0] destination;
  } key_t;

  instance_t instances [$];
  key_t      keys [$];
  int        template_indices [$];

  function automatic logic [127:0] eid_of(logic [7:0] next_protocol, logic [127:0] destination);
    case (next_protocol)
      8'd1: return {80'h0, 16'hFFFF, destination[31:0]};
      8'd2: return destination;
      default: return {16'h0003, 64'h0, destination[47:0]};
    endcase
  endfunction

  function automatic logic [127:0] random_destination(logic [7:0] next_protocol);
    logic [127:0] destination;
    destination = random_wide();
    if (next_protocol == 8'd1)
      destination = {96'h0, destination[31:0]};
    else if (next_protocol == 8'd3)
      destination = {80'h0, destination[47:0]};
    return destination;
  endfunction

  // apply a table write to a copy of the latest tables
  function automatic lane changed_model(int table_number, int index, logic [127:0] data);
    lane model;
    model = latest().model.copy();
    case (table_number)
      0: model.instance_way[0][index] = data[63:0];
      1: model.instance_way[1][index] = data[63:0];
      2: model.template_table[index] = data;
      default: ;
    endcase
    return model;
  endfunction

  task automatic begin_change(lane model);
    snapshot_t next;
    next = new();
    next.model = model;
    next.from_edge = edge_count;
    next.until_edge = NEVER;
    snapshots.push_back(next);
  endtask

  task automatic end_change();
    if (snapshots.size() > 1)
      snapshots[snapshots.size() - 2].until_edge = edge_count;
  endtask

  task automatic ring_command(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index,
                              logic [255:0] data, int words, output logic [3:0] status,
                              output logic [255:0] read_data);
    ring.command(node_number, opcode, table_number, index, data, words, status, read_data);
  endtask

  function automatic int table_words(int table_number);
    return table_number == 2 ? 4 : 2;
  endfunction

  task automatic write_entry(int table_number, int index, logic [127:0] data);
    logic [3:0] status;
    logic [255:0] read_data;
    begin_change(changed_model(table_number, index, data));
    ring_command(4'd1, 4'(table_number), 8'(index), {128'h0, data}, table_words(table_number), status, read_data);
    end_change();
    if (status !== 4'b0010)
      fail($sformatf("write of table %0d entry %0d ended with status %b", table_number, index, status));
  endtask

  task automatic read_entry(int table_number, int index, output logic [127:0] data, output logic [3:0] status);
    logic [255:0] read_data;
    ring_command(4'd2, 4'(table_number), 8'(index), '0, table_words(table_number), status, read_data);
    data = read_data[127:0];
  endtask

  task automatic check_entry(int table_number, int index);
    logic [127:0] data;
    logic [127:0] wanted;
    logic [3:0] status;
    read_entry(table_number, index, data, status);
    case (table_number)
      0: wanted = {64'h0, latest().model.instance_way[0][index]};
      1: wanted = {64'h0, latest().model.instance_way[1][index]};
      default: wanted = latest().model.template_table[index];
    endcase
    if (status !== 4'b0010 || data !== wanted)
      fail($sformatf("table %0d entry %0d reads %h with status %b, expected %h", table_number, index, data, status, wanted));
  endtask

  task automatic read_register(int index, output logic [31:0] value, output logic [3:0] status);
    logic [255:0] read_data;
    ring_command(4'd4, 4'd0, 8'(index), '0, 0, status, read_data);
    value = read_data[31:0];
  endtask

  task automatic write_port(int index, logic [15:0] value);
    logic [3:0] status;
    logic [255:0] read_data;
    lane model;
    model = latest().model.copy();
    if (index == 0)
      model.vxlan_gpe_port = value;
    else
      model.lisp_gpe_port = value;
    begin_change(model);
    ring_command(4'd3, 4'd0, 8'(index), {240'h0, value}, 1, status, read_data);
    end_change();
    if (status !== 4'b0010)
      fail($sformatf("write of port register %0d ended with status %b", index, status));
  endtask

  task automatic check_port(int index, logic [15:0] value);
    logic [31:0] read_value;
    logic [3:0] status;
    read_register(index, read_value, status);
    if (status !== 4'b0010 || read_value !== {16'h0, value})
      fail($sformatf("port register %0d reads %0d with status %b, expected %0d", index, read_value, status, value));
  endtask

  // Every window counted before the read command went out is in the count,
  // and none counted after the command ended.
  task automatic check_counter(int code);
    logic [31:0] value;
    logic [3:0] status;
    int low;
    int high;
    low = observed_count[code];
    read_register(16 + code, value, status);
    high = observed_count[code];
    if (status !== 4'b0010 || int'(value) < low || int'(value) > high)
      fail($sformatf("status %0d counter reads %0d with status %b, expected %0d to %0d", code, value, status, low, high));
  endtask

  // load instances in both ways of a few sets, templates and map-cache keys
  task automatic load_population(int instance_count, int template_count, int keys_per_protocol);
    instance_t item;
    key_t key;
    way_entry_t way_entry;
    logic [127:0] entry;
    int template_index;

    instances.delete();
    keys.delete();
    template_indices.delete();
    cache.clear();

    // instances, in pairs that share a set
    for (int i = 0; i < instance_count; i++) begin
      if (i % 2 == 1) begin
        item.id = {8'(random_word()), 8'(random_word()), 8'h00};
        item.id[7:0] = fold_instance(instances[i - 1].id) ^ item.id[23:16] ^ item.id[15:8];
        if (item.id == instances[i - 1].id)
          item.id = item.id ^ 24'h010100;
        item.way = 1;
      end else begin
        item.id = 24'(random_word());
        foreach (instances[j])
          if (fold_instance(instances[j].id) == fold_instance(item.id))
            item.id[7:0] = item.id[7:0] ^ 8'(random_range(1, 255));
        item.way = 0;
      end
      item.vrf = 12'(random_word());
      item.permitted = i < 2 || chance(60) ? 3'b111 : 3'(random_range(1, 7));
      instances.push_back(item);
      write_entry(item.way, fold_instance(item.id),
                  {64'h0, pack_instance_entry(1, item.id, item.vrf, item.permitted, 8'(random_word()))});
    end

    // templates, the last one left invalid
    for (int t = 0; t < template_count; t++) begin
      template_index = 16 * t + random_range(0, 15);
      template_indices.push_back(template_index);
      entry = pack_template_entry(t != template_count - 1, random_word() % 2 == 0, 8'(random_word()),
                                  16'(random_word()), {random_word(), 16'(random_word())},
                                  {random_word(), 16'(random_word())});
      if (t != template_count - 1)
        write_entry(2, template_index, entry);
    end

    // map-cache keys for each instance and protocol
    foreach (instances[i]) begin
      for (int protocol = 1; protocol <= 3; protocol++) begin
        for (int k = 0; k < keys_per_protocol; k++) begin
          key.vrf = instances[i].vrf;
          key.next_protocol = 8'(protocol);
          key.destination = random_destination(8'(protocol));
          key.eid = eid_of(key.next_protocol, key.destination);
          keys.push_back(key);
          way_entry.valid = 1'b1;
          way_entry.vrf = key.vrf;
          way_entry.eid = key.eid;
          way_entry.template_index = 8'(template_indices[random_range(0, template_indices.size() - 1)]);
          way_entry.instance_id = 24'(random_word());
          cache.insert(random_range(0, 3), way_entry);
        end
      end
    end
    $display("loaded %0d instances, %0d templates, %0d map-cache keys", instances.size(),
             template_indices.size(), keys.size());
  endtask

  function automatic packet_t random_packet();
    packet_t packet;
    instance_t item;
    key_t choices [$];
    int draw;

    packet = basic_packet();
    packet.vlan_tags = random_range(0, 2);
    packet.ipv6_outer = chance(25);
    packet.ipv4_option_bytes = 4 * random_range(0, 10);
    packet.udp_port = chance(50) ? latest().model.vxlan_gpe_port : latest().model.lisp_gpe_port;
    packet.flags = 8'h0C | 8'(random_word());
    if (chance(4))
      packet.flags = packet.flags & (chance(50) ? 8'hF7 : 8'hFB);
    if (chance(6))
      packet.non_overlay_kind = random_range(1, 6);
    if (chance(3))
      packet.udp_port = 16'(random_word());

    // instance and next protocol
    item.vrf = 12'h0;
    if (instances.size() == 0 || chance(6)) begin
      packet.instance_id = 24'(random_word());
      packet.next_protocol = 8'(random_range(1, 3));
    end else begin
      item = instances[random_range(0, instances.size() - 1)];
      packet.instance_id = item.id;
      draw = random_range(0, 99);
      if (draw < 6)
        packet.next_protocol = 8'(random_range(4, 6));
      else if (draw < 8)
        packet.next_protocol = 8'(random_word());
      else
        packet.next_protocol = 8'(random_range(1, 3));
    end

    // inner destination, mostly a key loaded for the instance
    packet.inner_destination = random_destination(packet.next_protocol);
    if (chance(85)) begin
      foreach (keys[k])
        if (keys[k].next_protocol == packet.next_protocol && keys[k].vrf == item.vrf)
          choices.push_back(keys[k]);
      if (choices.size() > 0)
        packet.inner_destination = choices[random_range(0, choices.size() - 1)].destination;
    end
    packet.inner_vlan_tags = random_range(0, 2);
    return packet;
  endfunction

  // pick a key of the instance, so that the window is rewritten
  function automatic packet_t rewrite_packet(int instance_number, int protocol);
    packet_t packet;
    packet = basic_packet();
    packet.instance_id = instances[instance_number].id;
    packet.next_protocol = 8'(protocol);
    packet.vlan_tags = random_range(0, 2);
    packet.ipv6_outer = chance(30);
    packet.ipv4_option_bytes = 4 * random_range(0, 4);
    packet.inner_destination = random_destination(8'(protocol));
    foreach (keys[k])
      if (keys[k].vrf == instances[instance_number].vrf && keys[k].next_protocol == 8'(protocol))
        packet.inner_destination = keys[k].destination;
    return packet;
  endfunction

  task automatic random_traffic(int count);
    for (int i = 0; i < count; i++) begin
      keep_fed(4);
      send_packet(random_packet());
    end
  endtask

  task automatic print_histogram();
    $display("windows checked %0d, lookups %0d, by status: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d",
             windows_checked, lookups, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
             status_seen[4], status_seen[5], status_seen[6]);
  endtask

  // start from both resets, each at its minimum length
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (rst_n_cycles) @(negedge clk);
        rst_n = 1'b1;
        monitors_on = 1;
      end
      begin
        #(real'(ring_rst_n_cycles) * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join
    repeat (5) @(posedge ring_clk);
    ring.flush();
    ring.stray_words = 0;
    ring_monitor_on = 1;
    wait_clear();
  endtask

  task automatic wait_clear();
    int waited;
    waited = 0;
    while (in_ready !== 1'b1 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail("in_ready never rose after reset");
  endtask

  // ring words at full rate: stage, start, then read STATUS every cycle
  task automatic stream_command(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index,
                                logic [255:0] data, int words, output logic [3:0] status,
                                output logic [31:0] first_read);
    int posted;
    int collected;
    bit finished;
    bit returned;
    bit ack;
    bit refused;
    logic [31:0] value;

    posted = 0;
    collected = 0;
    finished = 0;
    refused = 0;
    status = 4'b0001;
    first_read = '0;
    for (int word = 0; word < words; word++) begin
      ring.post(1'b1, node_number, 8'h08 + 8'(word), data[32*word +: 32]);
      posted++;
    end
    ring.post(1'b1, node_number, 8'h01, {16'h0, index, table_number, opcode});
    posted++;
    while (!finished && posted < 4000) begin
      @(posedge ring_clk);
      if (ring.send_queue.size() == 0) begin
        ring.post(1'b0, node_number, 8'h02, 32'h0);
        posted++;
      end
      while (ring.results.size() > 0 && !finished) begin
        ring.collect(returned, ack, value);
        collected++;
        if (collected <= words + 1) begin
          if (!ack)
            refused = 1;
        end else if (ack && value[0] == 1'b0) begin
          finished = 1;
          status = value[3:0];
        end
      end
    end
    while (collected < posted) begin
      ring.collect(returned, ack, value);
      collected++;
    end
    if (refused) begin
      fail("a staged word or COMMAND came back with ack 0 from an idle node");
      status = 4'b0001;
    end
    if (finished && opcode == 4'd4) begin
      ring.access(1'b0, node_number, 8'h10, 32'h0, ack, first_read);
    end
  endtask

  task automatic stage_words(logic [127:0] data, int words);
    bit ack;
    for (int word = 0; word < words; word++) begin
      ring.write_until_acknowledged(node_number, 8'h08 + 8'(word), data[32*word +: 32], ack);
      if (!ack)
        fail("a STAGE write was never acknowledged");
    end
  endtask

  function automatic logic [31:0] command_word(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index);
    return {16'h0, index, table_number, opcode};
  endfunction

  task automatic poll_status(output logic [3:0] status, output bit saw_busy, input int limit = 400);
    bit ack;
    status = 4'b0001;
    saw_busy = 0;
    for (int poll = 0; poll < limit; poll++) begin
      ring.read_status(node_number, status, ack);
      if (ack && status[0] === 1'b0)
        return;
      if (ack)
        saw_busy = 1;
    end
    fail($sformatf("STATUS still reads %b after %0d polls", status, limit));
  endtask

  task automatic read_ring_register(logic [7:0] address, output logic [31:0] value);
    bit ack;
    ring.access(1'b0, node_number, address, 32'h0, ack, value);
    if (!ack)
      fail($sformatf("read of ring address %h not acknowledged", address));
  endtask

  // wait at a falling edge of clk just after the given beat moves
  task automatic wait_ingress_beat(int window_number, int beat, int limit = 4000);
    int waited;
    waited = 0;
    while (!(last_ingress_window >= window_number && last_ingress_beat == beat) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ingress beat %0d of window %0d never came", beat, window_number));
  endtask

  task automatic wait_egress_beat(int window_number, int beat, int limit = 4000);
    int waited;
    waited = 0;
    while (!(last_egress_window >= window_number && last_egress_beat == beat) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("egress beat %0d of window %0d never came", beat, window_number));
  endtask

  // Hold rst_n for whole clk cycles. Call it at a falling edge of clk, so that neither end meets an edge.
  task automatic pulse_core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // hold ring_rst_n for whole ring_clk cycles from wherever it falls
  task automatic pulse_ring_reset(int cycles);
    ring_rst_n = 1'b0;
    #(real'(cycles) * ring_period_ns);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // wait for the ring edge before the first cycle in which the master may send after ring_rst_n
  task automatic wait_ring_send_allowed();
    while ($realtime + ring_period_ns / 2.0 < ring_release_time + 4.0 * ring_period_ns - 0.0005)
      @(posedge ring_clk);
  endtask

  // Call at the release of ring_rst_n. A word sent in the first cycle after it is lost, and one sent in
  // the first cycle at which the master may send again is served.
  task automatic check_ring_restart();
    bit returned;
    bit ack;
    logic [31:0] value;
    ring.flush();
    ring.post(1'b1, node_number, 8'h08, 32'h5A5A_A5A5);
    wait_ring_send_allowed();
    ring.post(1'b0, node_number, 8'h00, 32'h0);
    ring.collect(returned, ack, value);
    if (returned)
      fail("a ring word sent in the first cycle after ring_rst_n was not lost");
    ring.collect(returned, ack, value);
    if (!returned || !ack || value[2:0] !== node_number || value[11:8] !== 4'd1)
      fail($sformatf("INFO sent four ring_clk cycles after ring_rst_n: returned %0b ack %0b data %h", returned,
                     ack, value));
    foreach (ring_side_addresses[i]) begin
      read_ring_register(ring_side_addresses[i], value);
      if (value !== 32'h0)
        fail($sformatf("ring address %h reads %h after ring_rst_n", ring_side_addresses[i], value));
    end
  endtask

  task automatic after_core_reset(int code_of_first);
    wait_clear();
    wait_cycles(1);
    if (!first_ready_took_beat)
      fail("no beat was taken at the edge at which in_ready rose after the table clear");
    wait_idle();
    if (observed_count[code_of_first] != 1)
      fail($sformatf("first window after reset ended with another status than %0d", code_of_first));
    check_counter(code_of_first);
    check_port(0, 16'd4790);
  endtask

  // A later fall of rst_n cuts a command in flight, or clears what it wrote.
  function automatic command_rule_t settled_rule(longint taken_edge, command_rule_t rule);
    return core_fall_ring_edge > taken_edge ? COMMAND_CUT : rule;
  endfunction

  // Check how a command ended against the rule for the ring edge that took it, and whether its write is
  // seen once the table clear has ended.
  task automatic check_command_end(string name, command_rule_t rule, int after, logic [3:0] status,
                                   bit written, bit neither = 0);
    string place;
    bit good;
    place = rule == COMMAND_CUT || rule == COMMAND_ABORTED ? "falls" : "rises";
    case (rule)
      COMMAND_CUT: good = (status === 4'b0010 || status === 4'b0100) && !written;
      COMMAND_ABORTED: good = status === 4'b0100 && !written;
      COMMAND_EITHER: good = (status === 4'b0100 && !written) || (status === 4'b0010 && written);
      default: good = status === 4'b0010 && written;
    endcase
    if (!good || neither)
      fail($sformatf("%s at ring edge %0d after rst_n %s ends with status %b, %s", name, after, place, status,
                     neither ? "its entry reads neither cleared nor new" : written ? "its write seen" : "its write not seen"));
  endtask

  // Count the ring edges from the one that takes COMMAND to the first at which STATUS reads idle.
  task automatic command_length(logic [3:0] opcode, logic [7:0] index, output int edges);
    bit returned;
    bit ack;
    logic [31:0] value;
    @(posedge ring_clk);
    ring.post(1'b1, node_number, 8'h01, command_word(opcode, 4'd2, index));
    for (int k = 0; k < 12; k++)
      ring.post(1'b0, node_number, 8'h02, 32'h0);
    ring.collect(returned, ack, value);
    edges = 0;
    for (int k = 1; k <= 12; k++) begin
      ring.collect(returned, ack, value);
      if (edges == 0 && ack && value[0] === 1'b0)
        edges = k;
    end
    if (edges == 0) begin
      fail("a command did not end within 12 ring_clk cycles");
      edges = 12;
    end
  endtask

  // clk cycles from the ring edge that takes COMMAND to one ring cycle past the command's end
  function automatic int crossing_cycles(int edges);
    return int'($ceil(real'(edges + 1) * ring_period_ns / period_ns));
  endfunction

  task automatic activity_wait(bit write, logic [127:0] data);
    bit ack;
    logic [31:0] value;
    for (int poll = 0; poll < 200 && !activity_stop; poll++) begin
      ring.access(1'b0, node_number, 8'h02, 32'h0, ack, value);
      if (ack && value[0] === 1'b0) begin
        if (write && value[3:0] === 4'b0010)
          scratch_value = data;
        if (write)
          scratch_pending_valid = 0;
        return;
      end
    end
  endtask

  // Ring words and commands at random, one word at a time, until activity_stop. Writes go to a template
  // entry that no window uses, and scratch_value and scratch_pending follow what it can hold.
  task automatic ring_activity();
    bit ack;
    bit staged;
    logic [31:0] request;
    logic [31:0] value;
    logic [127:0] data;
    activity_done = 0;
    while (!activity_stop) begin
      case (random_range(0, 3))
        0: begin
          data = random_wide();
          staged = 1;
          for (int word = 0; word < 4 && staged && !activity_stop; word++) begin
            ring.access(1'b1, node_number, 8'h08 + 8'(word), data[32*word +: 32], ack, value);
            staged = ack;
          end
          if (staged && !activity_stop) begin
            ring.access(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(SCRATCH_INDEX)), ack, value);
            if (ack) begin
              scratch_pending = data;
              scratch_pending_valid = 1;
              activity_commands++;
              activity_wait(1, data);
            end
          end
        end
        1, 2: begin
          if (random_range(0, 1) == 0)
            request = command_word(4'd2, 4'd2, 8'(SCRATCH_INDEX));
          else
            request = command_word(4'd4, 4'd0, 8'(random_range(16, 22)));
          ring.access(1'b1, node_number, 8'h01, request, ack, value);
          if (ack) begin
            activity_commands++;
            activity_wait(0, '0);
            if (!activity_stop)
              ring.access(1'b0, node_number, 8'h10 + 8'(random_range(0, 3)), 32'h0, ack, value);
          end
        end
        default: begin
          for (int k = random_range(1, 3); k > 0 && !activity_stop; k--)
            ring.access(1'b0, node_number, ring_side_addresses[random_range(0, 3)], 32'h0, ack, value);
        end
      endcase
      if (!activity_stop)
        repeat (random_range(0, 3)) @(posedge ring_clk);
    end
    activity_done = 1;
  endtask

  // A reset at a seed-chosen time into random traffic and ring activity, so that queues, pipelines and the
  // command handshake are caught in whatever state they are in.
  task automatic random_start(string name, bit core_reset, bit ring_reset);
    int start_cycles;
    int gap;
    int stall;
    logic [3:0] status;
    logic [127:0] data;
    bit saw_busy;
    gap = ingress_gap_percent;
    stall = egress_stall_percent;
    read_entry(2, SCRATCH_INDEX, scratch_value, status);
    scratch_pending_valid = 0;
    activity_commands = 0;
    start_cycles = random_range(200, 1500);
    ingress_gap_percent = 15;
    egress_stall_percent = 15;
    traffic_stop = 0;
    activity_stop = 0;
    fork
      begin
        while (!traffic_stop) begin
          keep_fed(4);
          if (!traffic_stop)
            send_packet(random_packet());
        end
      end
      ring_activity();
      begin
        wait_cycles(start_cycles);
        $display("%s: %s after %0d cycles of random traffic and ring activity, %0d windows checked, %0d ring commands",
                 name, core_reset && ring_reset ? "both resets" : core_reset ? "rst_n" : "ring_rst_n", start_cycles,
                 windows_checked, activity_commands);
        activity_stop = 1;
        if (core_reset) begin
          traffic_stop = 1;
          ingress_gap_percent = 0;
        end
        fork
          begin
            if (core_reset) begin
              pulse_core_reset(rst_n_cycles);
              send_packet(rewrite_packet(0, 1));
            end
          end
          begin
            if (ring_reset) begin
              pulse_ring_reset(ring_rst_n_cycles);
              if (!activity_done)
                fail("ring activity still running at the release of ring_rst_n");
              check_ring_restart();
            end
          end
        join
        if (!core_reset) begin
          wait_cycles(random_range(50, 400));
          traffic_stop = 1;
        end
      end
    join
    ingress_gap_percent = gap;
    egress_stall_percent = stall;

    // what the command in flight left
    if (core_reset) begin
      poll_status(status, saw_busy);
      if (!ring_reset && status !== 4'b0010 && status !== 4'b0100)
        fail($sformatf("%s: command cut by rst_n ends with status %b", name, status));
      after_core_reset(2);
      read_entry(2, SCRATCH_INDEX, data, status);
      if (status !== 4'b0010 || data !== 128'h0)
        fail($sformatf("%s: scratch entry reads %h with status %b after the clear", name, data, status));
    end else begin
      wait_idle();
      read_entry(2, SCRATCH_INDEX, data, status);
      if (status !== 4'b0010 || (data !== scratch_value && !(scratch_pending_valid && data === scratch_pending)))
        fail($sformatf("%s: scratch entry reads %h with status %b, neither old nor new", name, data, status));
      for (int code = 0; code < 7; code++)
        check_counter(code);
    end
  endtask

  // directed cases check the bench's own intent against the model
  function automatic lane_result_t predict(window_t window);
    return latest().model.copy().process(window, cache);
  endfunction

  task automatic directed(string name, packet_t packet, int code, int beats = 8);
    window_t window;
    lane_result_t result;
    window = build_window(packet, random_word());
    if (beats < 8)
      for (int k = 16 * beats; k < 128; k++)
        window = set_byte(window, k, 8'h00);
    result = predict(window);
    if (result.status != 3'(code))
      fail($sformatf("case %s: model gives status %0d, not %0d", name, result.status, code));
    $display("case %s: status %0d, length %0d", name, result.status, result.out_length);
    send_window(window, beats);
  endtask

  function automatic logic [127:0] add_key(int instance_number, int protocol, int template_index);
    way_entry_t way_entry;
    logic [127:0] destination;
    destination = random_destination(8'(protocol));
    way_entry.valid = 1'b1;
    way_entry.vrf = instances[instance_number].vrf;
    way_entry.eid = eid_of(8'(protocol), destination);
    way_entry.template_index = 8'(template_index);
    way_entry.instance_id = 24'(random_word());
    cache.insert(random_range(0, 3), way_entry);
    return destination;
  endfunction

  // tests

  task automatic test_workload();
    int count;
    int first;
    bit traffic_done;
    real mpps;
    logic [3:0] status;
    logic [31:0] value;
    int low;
    int high;
    int previous;
    int reads;
    int writes;

    load_population(8, 6, 2);
    count = 2000;
    first = windows_accepted;
    traffic_done = 0;
    previous = 0;
    reads = 0;
    writes = 0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          keep_fed(4);
          send_packet(random_packet());
          if (i % 500 == 499)
            $display("workload: %0d windows queued, %0d checked", i + 1, windows_checked);
        end
        wait_idle();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          if (reads <= writes) begin
            low = observed_count[0];
            stream_command(4'd4, 4'd0, 8'd16, '0, 0, status, value);
            high = observed_count[0];
            reads++;
            if (status !== 4'b0010 || int'(value) < low || int'(value) > high || int'(value) < previous)
              fail($sformatf("rewritten-window counter reads %0d (status %b), expected %0d to %0d", value, status, low, high));
            previous = int'(value);
          end else begin
            int table_number;
            int index;
            logic [127:0] data;
            table_number = random_range(0, 2);
            index = random_range(0, 255);
            data = table_number == 2 ? latest().model.template_table[index]
                                     : {64'h0, latest().model.instance_way[table_number][index]};
            stream_command(4'd1, 4'(table_number), 8'(index), {128'h0, data}, table_words(table_number), status, value);
            writes++;
            if (status !== 4'b0010)
              fail($sformatf("streamed table write ended with status %b", status));
          end
        end
      end
    join
    $display("workload: %0d counter reads, %0d table writes on the ring", reads, writes);
    mpps = real'(count - 21) * 1000.0 / (real'(accept_edges[first + count - 1] - accept_edges[first + 20]) * period_ns);
    $display("FIGURE mpps %0.1f", mpps);
    if (mpps < 125.0)
      fail($sformatf("throughput %0.1f Mpps is below 125", mpps));
    if (latency_max > 26)
      fail($sformatf("lane latency reached %0d cycles, above 26", latency_max));
  endtask

  task automatic test_random();
    ingress_gap_percent = 20;
    egress_stall_percent = 25;
    lookup_stall_percent = 20;
    lookup_min_latency = 1;
    lookup_max_latency = 9;
    if (seed % 2 == 0)
      framing_fault_percent = 4;
    load_population(8, 6, 2);
    for (int round = 0; round < 3; round++) begin
      random_traffic(600);
      wait_idle();
      $display("random: round %0d, %0d windows checked", round, windows_checked);
      for (int code = 0; code < 7; code++)
        check_counter(code);
    end
  endtask

  task automatic test_status();
    logic [7:0] flag_cases [6] = '{8'h08, 8'h04, 8'h00, 8'hF3, 8'hF7, 8'hFB};
    logic [7:0] protocol_cases [4] = '{8'd4, 8'd5, 8'd0, 8'd255};
    packet_t packet;
    logic [127:0] destination;
    logic [63:0] saved;
    int set;

    lookup_min_latency = 4;
    lookup_max_latency = 9;
    load_population(4, 3, 1);

    // rewritten windows of every next protocol
    for (int protocol = 1; protocol <= 3; protocol++) begin
      for (int tags = 0; tags <= 2; tags++) begin
        packet = rewrite_packet(0, protocol);
        packet.inner_destination = add_key(0, protocol, template_indices[0]);
        packet.vlan_tags = tags;
        packet.inner_vlan_tags = tags;
        directed($sformatf("rewrite, protocol %0d, %0d tags", protocol, tags), packet, 0);
      end
      packet = rewrite_packet(1, protocol);
      packet.inner_destination = add_key(1, protocol, template_indices[1]);
      packet.ipv6_outer = 1;
      packet.udp_port = 16'd4341;
      directed($sformatf("rewrite, protocol %0d, IPv6 outer, LISP-GPE port", protocol), packet, 0);
    end

    // longest outer header
    for (int protocol = 1; protocol <= 3; protocol += 2) begin
      packet = rewrite_packet(0, protocol);
      packet.inner_destination = add_key(0, protocol, template_indices[1]);
      packet.vlan_tags = 2;
      packet.ipv6_outer = 0;
      packet.ipv4_option_bytes = 40;
      directed($sformatf("longest outer header, protocol %0d", protocol), packet, 0);
    end

    // not an overlay
    for (int kind = 1; kind <= 6; kind++) begin
      packet = rewrite_packet(0, 1);
      packet.non_overlay_kind = kind;
      packet.ipv6_outer = kind == 3 ? 0 : kind % 2;
      directed($sformatf("outer header fault %0d", kind), packet, 1);
    end
    packet = rewrite_packet(0, 1);
    packet.udp_port = 16'd4789;
    directed("other UDP port", packet, 1);
    foreach (flag_cases[i]) begin
      packet = rewrite_packet(0, 1);
      packet.flags = flag_cases[i];
      directed($sformatf("flags %h", packet.flags), packet, 1);
    end
    packet = rewrite_packet(0, 2);
    packet.inner_destination = add_key(0, 2, template_indices[0]);
    packet.flags = 8'hFF;
    directed("flags ff", packet, 0);

    // unknown instance, both in an empty set and beside a valid entry
    packet = rewrite_packet(0, 1);
    packet.instance_id = instances[0].id ^ 24'h000101;
    directed("unknown instance in a loaded set", packet, 2);
    packet.instance_id = 24'hFFFFFF;
    directed("unknown instance", packet, 2);

    // next protocol not permitted
    foreach (protocol_cases[i]) begin
      packet = rewrite_packet(0, 1);
      packet.next_protocol = protocol_cases[i];
      directed($sformatf("next protocol %0d", packet.next_protocol), packet, 3);
    end
    wait_idle();
    set = fold_instance(instances[0].id);
    saved = latest().model.instance_way[0][set];
    for (int protocol = 1; protocol <= 3; protocol++) begin
      write_entry(0, set, {64'h0, pack_instance_entry(1, instances[0].id, instances[0].vrf,
                                                      3'b111 ^ (3'b001 << (protocol - 1)), 8'h0)});
      packet = rewrite_packet(0, protocol);
      directed($sformatf("protocol %0d masked", protocol), packet, 3);
      wait_idle();
    end
    write_entry(0, set, {64'h0, saved});

    // inner header beyond the window
    packet = rewrite_packet(0, 2);
    packet.inner_destination = add_key(0, 2, template_indices[0]);
    packet.vlan_tags = 0;
    packet.ipv6_outer = 0;
    packet.ipv4_option_bytes = 36;
    directed("IPv6 inner ending at byte 125", packet, 0);
    packet.vlan_tags = 1;
    directed("IPv6 inner ending at byte 129", packet, 5);
    packet.vlan_tags = 2;
    packet.ipv4_option_bytes = 40;
    directed("IPv6 inner behind the longest outer header", packet, 5);

    // map-cache miss and template not valid
    packet = rewrite_packet(0, 1);
    packet.inner_destination = random_destination(8'd1);
    directed("map-cache miss", packet, 4);
    packet = rewrite_packet(0, 3);
    packet.inner_destination = random_destination(8'd3);
    directed("map-cache miss, Ethernet", packet, 4);
    packet = rewrite_packet(1, 2);
    packet.inner_destination = add_key(1, 2, 255);
    directed("template not valid", packet, 6);

    // way 0 wins when both ways hold the instance
    wait_idle();
    saved = latest().model.instance_way[1][set];
    write_entry(1, set, {64'h0, pack_instance_entry(1, instances[0].id, instances[0].vrf ^ 12'h001, 3'b111, 8'h0)});
    packet = rewrite_packet(0, 1);
    packet.inner_destination = add_key(0, 1, template_indices[0]);
    directed("instance in both ways", packet, 0);
    wait_idle();
    write_entry(1, set, {64'h0, saved});

    // short and long windows
    packet = rewrite_packet(0, 1);
    packet.inner_destination = add_key(0, 1, template_indices[0]);
    directed("window cut to seven beats", packet, 0, 7);
    directed("window cut to two beats", packet, 1, 2);
    send_window(build_window(packet, random_word()), 11);
    directed("window after a long one", packet, 0);
    wait_idle();

    // counters and registers
    for (int code = 0; code < 7; code++) begin
      check_counter(code);
      if (status_seen[code] == 0)
        fail($sformatf("no window ended with status %0d", code));
    end
    ring_register_checks();
  endtask

  task automatic ring_register_checks();
    logic [7:0] undecoded [5] = '{8'h03, 8'h07, 8'h18, 8'h80, 8'hFF};
    logic [31:0] faulty [10] = '{32'h0000, 32'h0005, 32'h002F, 32'h0931, 32'h09F2, 32'h0203, 32'h1704,
                                 32'hFF04, 32'h1003, 32'h1603};
    bit ack;
    bit returned;
    bit saw_busy;
    logic [31:0] value;
    logic [3:0] status;
    logic [255:0] read_data;
    logic [2:0] other_node;
    logic [127:0] entry;

    // INFO and addresses that no register decodes
    read_ring_register(8'h00, value);
    if (value[2:0] !== node_number || value[11:8] !== 4'd1)
      fail($sformatf("INFO reads %h", value));
    foreach (undecoded[i]) begin
      ring.access(1'b1, node_number, undecoded[i], 32'hFFFF_FFFF, ack, value);
      if (!ack)
        fail("write to an undecoded address not acknowledged");
      ring.access(1'b0, node_number, undecoded[i], 32'h1234_5678, ack, value);
      if (!ack || value !== 32'h0)
        fail($sformatf("read of an undecoded address: ack %0b data %h", ack, value));
    end

    // words for another node pass unchanged
    other_node = node_number + 3'd1;
    ring.access_word(1'b0, other_node, 8'h00, 32'hCAFE_F00D, returned, ack, value);
    if (!returned || ack || value !== 32'hCAFE_F00D)
      fail($sformatf("word for node %0d came back with ack %0b data %h", other_node, ack, value));
    ring.access_word(1'b1, other_node, 8'h08, 32'h0BAD_0BAD, returned, ack, value);
    if (!returned || ack || value !== 32'h0BAD_0BAD)
      fail("write for another node was served");

    // staging registers read back
    for (int word = 0; word < 8; word++)
      ring.access(1'b1, node_number, 8'h08 + 8'(word), 32'h1111_1111 * (word + 1), ack, value);
    for (int word = 0; word < 8; word++) begin
      read_ring_register(8'h08 + 8'(word), value);
      if (value !== 32'h1111_1111 * (word + 1))
        fail($sformatf("STAGE%0d reads %h", word, value));
    end

    // commands that end with error
    foreach (faulty[i]) begin
      value = faulty[i];
      ring_command(value[3:0], value[7:4], value[15:8], '0, 0, status, read_data);
      if (status !== 4'b1010)
        fail($sformatf("command %h ends with status %b, expected done and error", value, status));
      read_ring_register(8'h01, read_data[31:0]);
      if (read_data[15:0] !== value[15:0])
        fail($sformatf("COMMAND reads %h after writing %h", read_data[31:0], value));
    end
    check_counter(0);
    check_counter(6);

    // a busy node refuses staging
    entry = latest().model.template_table[template_indices[0]];
    entry[47:0] = ~entry[47:0];
    stage_words(entry, 4);
    begin_change(changed_model(2, template_indices[0], entry));
    ring.post(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(template_indices[0])));
    ring.post(1'b1, node_number, 8'h08, 32'hDEAD_BEEF);
    ring.collect(returned, ack, value);
    if (!ack)
      fail("COMMAND to an idle node not acknowledged");
    ring.collect(returned, ack, value);
    if (ack)
      fail("STAGE0 write acknowledged while the node was busy");
    poll_status(status, saw_busy);
    end_change();
    if (status !== 4'b0010)
      fail($sformatf("write entry ended with status %b", status));
    read_ring_register(8'h08, value);
    if (value !== entry[31:0])
      fail($sformatf("STAGE0 reads %h after a refused write, expected %h", value, entry[31:0]));
    check_entry(2, template_indices[0]);

    // port registers
    check_port(0, 16'd4790);
    check_port(1, 16'd4341);
    write_port(0, 16'd4789);
    check_port(0, 16'd4789);
    write_port(0, 16'd4790);
    $display("ring registers checked");
  endtask

  // add an instance in a chosen way and set, with a map-cache key for each protocol
  task automatic add_instance(int way, logic [7:0] set);
    instance_t item;
    key_t key;
    way_entry_t way_entry;
    item.id = 24'(random_word());
    item.id[7:0] = set ^ item.id[23:16] ^ item.id[15:8];
    item.vrf = 12'(random_word());
    item.permitted = 3'b111;
    item.way = way;
    instances.push_back(item);
    write_entry(way, set, {64'h0, pack_instance_entry(1, item.id, item.vrf, item.permitted, 8'(random_word()))});
    for (int protocol = 1; protocol <= 3; protocol++) begin
      key.vrf = item.vrf;
      key.next_protocol = 8'(protocol);
      key.destination = random_destination(8'(protocol));
      key.eid = eid_of(key.next_protocol, key.destination);
      keys.push_back(key);
      way_entry.valid = 1'b1;
      way_entry.vrf = key.vrf;
      way_entry.eid = key.eid;
      way_entry.template_index = 8'(template_indices[random_range(0, template_indices.size() - 2)]);
      way_entry.instance_id = 24'(random_word());
      cache.insert(random_range(0, 3), way_entry);
    end
  endtask

  // Fill two sets of one way that differ in a single index bit, so that a stuck address bit folds them together.
  task automatic neighbour_sets();
    int first;
    logic [7:0] set;
    logic [7:0] neighbour;
    for (int way = 0; way < 2; way++) begin
      for (int bit_number = 0; bit_number < 8; bit_number++) begin
        set = 8'(random_word());
        neighbour = set ^ (8'd1 << bit_number);
        first = instances.size();
        add_instance(way, set);
        add_instance(way, neighbour);
        check_entry(way, set);
        check_entry(way, neighbour);
        send_window(build_window(rewrite_packet(first, 1 + bit_number % 3), random_word()));
        send_window(build_window(rewrite_packet(first + 1, 1 + bit_number % 3), random_word()));
      end
      wait_idle();
      $display("tables: way %0d neighbour sets checked, %0d windows checked", way, windows_checked);
    end
  endtask

  // Hold a window before its last beat while a command reads another set of the way that holds its
  // instance. The command moves the SRAM output, and the window must keep the result of its own read.
  // The instances are the 32 fresh ones of neighbour_sets, half in each way.
  task automatic instance_read_in_pause();
    int number;
    int window_number;
    logic [127:0] data;
    logic [3:0] status;
    for (int i = 0; i < 8; i++) begin
      number = instances.size() - 32 + 4 * i;
      window_number = windows_accepted;
      hold_beat = 7;
      send_window(build_window(rewrite_packet(number, 1 + i % 3), random_word()));
      wait_ingress_beat(window_number, 6);
      read_entry(instances[number].way, fold_instance(instances[number].id) ^ random_range(1, 255), data, status);
      if (status !== 4'b0010)
        fail($sformatf("read entry during a held window ended with status %b", status));
      hold_beat = -1;
      wait_idle();
    end
    $display("tables: %0d windows held before their last beat during a table read", 8);
  endtask

  // Hold lookup_req_ready low while windows arrive back to back, so that the next key waits behind the first.
  task automatic lookup_backpressure();
    for (int i = 0; i < 4; i++) begin
      lookup_hold = 1;
      for (int k = 0; k < 3; k++)
        send_window(build_window(rewrite_packet(instances.size() - 1 - 5 * k - i, 1 + k), random_word()));
      wait_cycles(80);
      lookup_hold = 0;
      wait_idle();
    end
    $display("tables: %0d windows sent while lookup_req_ready was held low", 12);
  endtask

  task automatic test_tables();
    bit traffic_done;
    int changes;
    ingress_gap_percent = 10;
    egress_stall_percent = 15;
    lookup_stall_percent = 10;
    lookup_min_latency = 2;
    lookup_max_latency = 9;
    load_population(6, 5, 2);
    traffic_done = 0;
    changes = 0;
    fork
      begin
        random_traffic(1200);
        wait_idle();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          int choice;
          int number;
          int set;
          logic [63:0] entry;
          logic [127:0] template_entry;
          choice = random_range(0, 2);
          if (choice < 2) begin
            number = random_range(0, instances.size() - 1);
            set = fold_instance(instances[number].id);
            entry = latest().model.instance_way[instances[number].way][set];
            case (random_range(0, 3))
              0: entry[38:27] = entry[38:27] ^ 12'(random_range(1, 4095));
              1: entry[26:24] = 3'(random_word());
              2: entry[63] = ~entry[63];
              default: entry = pack_instance_entry(1, instances[number].id, instances[number].vrf, 3'b111, 8'(random_word()));
            endcase
            write_entry(instances[number].way, set, {64'h0, entry});
            check_entry(instances[number].way, set);
          end else begin
            number = template_indices[random_range(0, template_indices.size() - 1)];
            template_entry = pack_template_entry(chance(85), chance(50), 8'(random_word()), 16'(random_word()),
                                                 {random_word(), 16'(random_word())}, {random_word(), 16'(random_word())});
            write_entry(2, number, template_entry);
            check_entry(2, number);
          end
          changes++;
          wait_cycles(random_range(0, 150));
        end
      end
    join
    $display("tables: %0d entries rewritten during traffic", changes);
    ingress_gap_percent = 0;
    egress_stall_percent = 0;
    neighbour_sets();
    instance_read_in_pause();
    lookup_backpressure();
    for (int code = 0; code < 7; code++)
      check_counter(code);
    template_address_walk();
  endtask

  // write template 0 and every one-hot index, then read them all back
  task automatic template_address_walk();
    for (int bit_number = -1; bit_number < 8; bit_number++)
      write_entry(2, bit_number < 0 ? 0 : 1 << bit_number,
                  pack_template_entry(1'b1, chance(50), 8'(random_word()), 16'(random_word()),
                                      {random_word(), 16'(random_word())}, {random_word(), 16'(random_word())}));
    for (int bit_number = -1; bit_number < 8; bit_number++)
      check_entry(2, bit_number < 0 ? 0 : 1 << bit_number);
    $display("tables: template 0 and templates 1 to 128 by powers of two read back as written");
  endtask

  task automatic test_ports();
    bit traffic_done;
    int changes;
    logic [15:0] choices [10] = '{16'd4790, 16'd4789, 16'd4791, 16'd4788, 16'd4341, 16'd4342, 16'd4340, 16'd4343,
                                  16'd4792, 16'd4339};
    ingress_gap_percent = 5;
    egress_stall_percent = 10;
    lookup_min_latency = 3;
    lookup_max_latency = 9;
    load_population(6, 4, 2);
    traffic_done = 0;
    changes = 0;
    fork
      begin
        for (int i = 0; i < 1200; i++) begin
          packet_t packet;
          keep_fed(4);
          packet = random_packet();
          packet.udp_port = choices[random_range(0, 9)];
          send_packet(packet);
        end
        wait_idle();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          // Alternate 4790 with 4789 and 4341 with 4342: a torn value would read 4788, 4791, 4340 or 4343.
          if (changes % 2 == 0) begin
            write_port(0, latest().model.vxlan_gpe_port == 16'd4790 ? 16'd4789 : 16'd4790);
            check_port(0, latest().model.vxlan_gpe_port);
          end else begin
            write_port(1, latest().model.lisp_gpe_port == 16'd4341 ? 16'd4342 : 16'd4341);
            check_port(1, latest().model.lisp_gpe_port);
          end
          changes++;
          wait_cycles(random_range(0, 100));
        end
      end
    join
    $display("ports: %0d port changes during traffic", changes);
  endtask

  task automatic test_counter();
    int count;
    bit traffic_done;
    int previous;
    int reads;
    int low;
    int high;
    logic [3:0] status;
    logic [31:0] value;
    load_population(2, 2, 1);
    count = 2200;
    traffic_done = 0;
    previous = 0;
    reads = 0;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          packet_t packet;
          keep_fed(4);
          packet = rewrite_packet(0, 1);
          packet.non_overlay_kind = random_range(1, 6);
          send_packet(packet);
        end
        wait_idle();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          low = observed_count[1];
          stream_command(4'd4, 4'd0, 8'd17, '0, 0, status, value);
          high = observed_count[1];
          reads++;
          if (status !== 4'b0010 || int'(value) < low || int'(value) > high || int'(value) < previous)
            fail($sformatf("not-an-overlay counter reads %0d (status %b), expected %0d to %0d", value, status, low, high));
          previous = int'(value);
          if (reads % 50 == 0)
            $display("counter: read %0d gives %0d", reads, value);
        end
      end
    join
    check_counter(1);
    $display("counter: %0d reads, final count %0d", reads, observed_count[1]);
  endtask

  task automatic test_reset_ingress();
    for (int beat = 0; beat < 8; beat++) begin
      ingress_gap_percent = beat % 2 == 0 ? 0 : 30;
      load_population(2, 2, 1);
      if (beat == 0)
        write_port(0, 16'd4789);
      random_traffic(12);
      wait_idle();
      for (int i = 0; i < 6; i++)
        send_packet(beat % 3 == 0 ? random_packet() : rewrite_packet(0, 1 + i % 3));
      wait_ingress_beat(windows_accepted + 2, beat);
      $display("reset_ingress: rst_n falls after ingress beat %0d", beat);
      pulse_core_reset(rst_n_cycles);
      ingress_gap_percent = 0;
      send_packet(rewrite_packet(0, 1));
      after_core_reset(2);
    end
  endtask

  task automatic test_reset_egress();
    logic [3:0] status;
    logic [127:0] entry;
    bit saw_busy;
    bit ack;
    bit returned;
    logic [31:0] value;
    int target;
    real release_time;
    command_rule_t rule;
    int after;
    for (int beat = 0; beat < 8; beat++) begin
      egress_stall_percent = beat % 2 == 0 ? 0 : 40;
      load_population(2, 2, 1);
      target = 200 + beat;
      entry = {random_wide()} | 128'h1 << 127;
      stage_words(entry, 4);
      random_traffic(12);
      wait_idle();
      for (int i = 0; i < 6; i++)
        send_packet(rewrite_packet(i % 2, 1 + i % 3));
      wait_egress_beat(windows_checked + 1, beat);
      $display("reset_egress: rst_n falls after egress beat %0d", beat);

      // A command while rst_n is held ends as aborted. The pulse runs past the minimum, so that the
      // command is written between the 4th ring edge after the fall and the rise.
      if (beat == 1) begin
        rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        ring.access(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(target)), ack, value);
        poll_status(status, saw_busy);
        if (status !== 4'b0100)
          fail($sformatf("command during rst_n ends with status %b, expected aborted", status));
        wait_cycles(rst_n_cycles);
        rst_n = 1'b1;

      // a command placed at the first ring edge after the rise
      end else if (beat == 5) begin
        release_time = $realtime + real'(rst_n_cycles) * clk_period_seen;
        fork
          pulse_core_reset(rst_n_cycles);
          begin
            @(posedge ring_clk);
            while ($realtime + ring_period_ns < release_time)
              @(posedge ring_clk);
            begin_change(changed_model(2, target, entry));
            ring.post(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(target)));
          end
        join
      end else begin
        pulse_core_reset(rst_n_cycles);
      end
      send_packet(rewrite_packet(0, 1));

      // A command at the 1st to 4th ring edge after the rise ends aborted or waits for the clear and runs.
      // The entry read after the clear must agree with the status.
      if (beat == 3 || beat == 5) begin
        if (beat == 3) begin
          @(posedge ring_clk);
          begin_change(changed_model(2, target, entry));
          ring.post(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(target)));
        end
        ring.collect(returned, ack, value);
        if (!ack)
          fail("COMMAND just after rst_n rose not acknowledged");
        rule = command_rule;
        after = command_after;
        poll_status(status, saw_busy);
        if (status === 4'b0100) begin
          void'(snapshots.pop_back());
          begin_change(changed_model(2, target, latest().model.template_table[target]));
        end
        end_change();
        $display("reset_egress: command at ring edge %0d after rst_n rises ends with status %b", after, status);
        check_command_end("command just after rst_n", rule, after, status, status === 4'b0010);
      end else begin

        // one after the wait stays busy through the clear, then runs on the cleared table
        repeat (5) @(posedge ring_clk);
        begin_change(changed_model(2, target, entry));
        ring.access(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'(target)), ack, value);
        if (!ack)
          fail("COMMAND during the table clear not acknowledged");
        ring.access(1'b1, node_number, 8'h09, 32'hFFFF_0000, ack, value);
        if (ack)
          fail("STAGE1 write acknowledged during the table clear");
        poll_status(status, saw_busy);
        end_change();
        if (status !== 4'b0010 || !saw_busy)
          fail($sformatf("command during the table clear ends with status %b, busy seen %0b", status, saw_busy));
      end
      after_core_reset(2);
      check_entry(2, target);
      check_entry(2, template_indices[0]);
    end
  endtask

  // rst_n at each clk cycle of a write and of a read crossing, and the next command as soon as the cut one ends
  task automatic test_reset_crossing();
    logic [3:0] status;
    logic [3:0] next_status;
    logic [127:0] entry;
    logic [127:0] data;
    logic [127:0] read_back;
    bit saw_busy;
    bit ack;
    bit returned;
    logic [31:0] value;
    longint next_edge;
    command_rule_t next_rule;
    int next_after;
    int edges;
    int span;
    string kind;

    for (int read = 0; read < 2; read++) begin
      kind = read ? "read" : "write";
      command_length(read ? 4'd2 : 4'd1, 8'd77, edges);
      span = crossing_cycles(edges);
      $display("reset_crossing: a %s command ends %0d ring edges after COMMAND, rst_n falls in each of %0d clk cycles",
               kind, edges, span + 1);
      for (int delay = 0; delay <= span; delay++) begin
        entry = random_wide() | 128'h1 << 127;
        if (read)
          write_entry(2, 77, entry);
        else
          stage_words(entry, 4);
        for (int i = 0; i < 3; i++)
          send_packet(random_packet());
        @(posedge ring_clk);
        ring.post(1'b1, node_number, 8'h01, command_word(read ? 4'd2 : 4'd1, 4'd2, 8'd77));
        @(posedge ring_clk);
        repeat (delay + 1) @(negedge clk);
        read_back = '0;
        fork
          begin
            pulse_core_reset(rst_n_cycles);
            send_packet(random_packet());
          end
          begin
            ring.collect(returned, ack, value);
            if (!ack)
              fail("COMMAND to an idle node not acknowledged");
            poll_status(status, saw_busy);
            if (read && status === 4'b0010)
              for (int word = 0; word < 4; word++) begin
                read_ring_register(8'h10 + 8'(word), value);
                read_back[32*word +: 32] = value;
              end
            ring.access(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'd78), ack, value);
            next_edge = command_edge;
            next_rule = command_rule;
            next_after = command_after;
            if (!ack)
              fail("COMMAND after the cut command ended not acknowledged");
            poll_status(next_status, saw_busy);
          end
        join
        wait_clear();
        wait_idle();

        // the cut command never reaches the table after the clk side leaves reset
        if (status !== 4'b0010 && status !== 4'b0100)
          fail($sformatf("delay %0d: %s command cut by rst_n ends with status %b", delay, kind, status));
        if (read && status === 4'b0010 && read_back !== entry)
          fail($sformatf("delay %0d: read ends done with %h, not the entry before rst_n", delay, read_back));
        read_entry(2, 77, data, status);
        if (status !== 4'b0010)
          fail($sformatf("read entry after the crossing ends with status %b", status));
        if (data !== 128'h0)
          fail($sformatf("delay %0d: entry reads %h after the clear, not cleared", delay, data));

        // the next command ends on its own
        next_rule = settled_rule(next_edge, next_rule);
        read_entry(2, 78, data, status);
        check_command_end("next command", next_rule, next_after, next_status, data === entry,
                          status !== 4'b0010 || (data !== entry && data !== 128'h0));
        if (delay % 6 == 0)
          $display("reset_crossing: %s, delay %0d cycles, next command at ring edge %0d after rst_n %s ends with status %b",
                   kind, delay, next_after, next_rule == COMMAND_CUT || next_rule == COMMAND_ABORTED ? "falls" : "rises",
                   next_status);
      end
    end

    // port writes taken at the 1st to 4th ring edge after rst_n falls
    for (int after = 1; after <= 4; after++) begin
      for (int lead = 0; lead < 9; lead += 4) begin
        command_rule_t rule;
        int taken;
        stage_words({112'h0, 16'd4789}, 1);
        @(posedge ring_clk);
        fork
          begin
            repeat (lead + 1) @(negedge clk);
            pulse_core_reset(rst_n_cycles);
          end
          begin
            repeat (after - 1) @(posedge ring_clk);
            ring.post(1'b1, node_number, 8'h01, command_word(4'd3, 4'd0, 8'd0));
            ring.collect(returned, ack, value);
            if (!ack)
              fail("COMMAND just after rst_n fell not acknowledged");
            rule = command_rule;
            taken = command_after;
            poll_status(status, saw_busy);
          end
        join
        wait_clear();
        read_register(0, value, next_status);
        $display("reset_crossing: port write at ring edge %0d after rst_n %s, status %b, port reads %0d", taken,
                 rule == COMMAND_CUT || rule == COMMAND_ABORTED ? "falls" : "rises", status, value);
        check_command_end("port write", rule, taken, status, value === 32'd4789,
                          next_status !== 4'b0010 || (value !== 32'd4789 && value !== 32'd4790));
        if (value === 32'd4789)
          write_port(0, 16'd4790);
        check_port(0, 16'd4790);
      end
    end

    load_population(2, 2, 1);
    random_start("reset_crossing", 1, 0);
    random_traffic(40);
    wait_idle();
  endtask

  task automatic test_reset_ring();
    logic [3:0] status;
    logic [127:0] entry;
    logic [127:0] old_entry;
    logic [127:0] other_entry;
    logic [127:0] data;
    bit traffic_done;
    logic [255:0] read_data;
    int iteration;
    int edges;
    int span;

    ingress_gap_percent = 10;
    egress_stall_percent = 10;
    lookup_min_latency = 2;
    lookup_max_latency = 9;
    load_population(6, 4, 2);
    traffic_done = 0;
    fork
      begin
        random_traffic(1500);
        wait_idle();
        traffic_done = 1;
      end
      begin
        // ring_rst_n alone in mid-traffic
        for (int i = 0; i < 3; i++) begin
          wait_cycles(random_range(50, 300));
          $display("reset_ring: ring_rst_n in mid-traffic, %0d windows checked", windows_checked);
          pulse_ring_reset(ring_rst_n_cycles);
          check_ring_restart();
          check_counter(0);
          check_counter(1);
        end

        // at each clk cycle of a write crossing, then of a read crossing
        iteration = 0;
        other_entry = random_wide();
        ring_command(4'd1, 4'd2, 8'd251, {128'h0, other_entry}, 4, status, read_data);
        for (int read = 0; read < 2; read++) begin
          command_length(read ? 4'd2 : 4'd1, 8'd250, edges);
          span = crossing_cycles(edges);
          $display("reset_ring: a %s command ends %0d ring edges after COMMAND, ring_rst_n falls in each of %0d clk cycles",
                   read ? "read" : "write", edges, span + 1);
          read_entry(2, 250, old_entry, status);
          for (int delay = 0; delay <= span; delay++) begin
            entry = random_wide() | 128'h1 << 127;
            if (!read)
              stage_words(entry, 4);
            @(posedge ring_clk);
            ring.post(1'b1, node_number, 8'h01, command_word(read ? 4'd2 : 4'd1, 4'd2, 8'd250));
            @(posedge ring_clk);
            repeat (delay + 1) @(negedge clk);
            pulse_ring_reset(ring_rst_n_cycles);
            check_ring_restart();
            if (read) begin

              // no read data of the cut command comes back for the next one
              read_entry(2, 251, data, status);
              if (status !== 4'b0010 || data !== other_entry)
                fail($sformatf("delay %0d: read entry after a cut read gives %h (status %b), expected %h", delay,
                               data, status, other_entry));
              if (delay % 10 == 0)
                $display("reset_ring: read, delay %0d cycles", delay);
              continue;
            end
            read_entry(2, 250, data, status);
            if (status !== 4'b0010 || (data !== old_entry && data !== entry))
              fail($sformatf("delay %0d: entry reads %h (status %b), neither old nor new", delay, data, status));
            if (delay % 10 == 0)
              $display("reset_ring: write, delay %0d cycles, entry %s", delay, data === entry ? "written" : "unchanged");
            old_entry = data;
            if (iteration % 4 == 0) begin
              entry = random_wide();
              ring_command(4'd1, 4'd2, 8'd250, {128'h0, entry}, 4, status, read_data);
              read_entry(2, 250, data, status);
              if (data !== entry)
                fail("the first command after ring_rst_n did not write its entry");
              old_entry = data;
            end
            iteration++;
          end
        end
      end
    join
    for (int code = 0; code < 7; code++)
      check_counter(code);
    random_start("reset_ring", 0, 1);
  endtask

  task automatic test_reset_both();
    logic [3:0] status;
    logic [127:0] entry;
    logic [127:0] data;
    logic [255:0] read_data;
    bit saw_busy;
    int edges;
    int span;

    // in mid-traffic and a command crossing
    for (int round = 0; round < 4; round++) begin
      int delay;
      load_population(2, 2, 1);
      entry = random_wide() | 128'h1 << 127;
      stage_words(entry, 4);
      for (int i = 0; i < 4; i++)
        send_packet(rewrite_packet(0, 1 + i % 3));
      wait_ingress_beat(windows_accepted + 1, 2 * round + 1);
      delay = random_range(0, 40);
      @(posedge ring_clk);
      ring.post(1'b1, node_number, 8'h01, command_word(4'd1, 4'd2, 8'd99));
      @(posedge ring_clk);
      repeat (delay + 1) @(negedge clk);
      $display("reset_both: both resets %0d cycles into a command crossing, in mid-traffic", delay);

      // both at their minimum lengths, each released on its own
      fork
        begin
          pulse_core_reset(rst_n_cycles);
          send_packet(rewrite_packet(0, 1));
        end
        begin
          pulse_ring_reset(ring_rst_n_cycles);
          check_ring_restart();
        end
      join
      poll_status(status, saw_busy);
      after_core_reset(2);
      read_entry(2, 99, data, status);
      if (status !== 4'b0010 || data !== 128'h0)
        fail($sformatf("entry reads %h with status %b after both resets, expected cleared", data, status));
      ring_command(4'd1, 4'd2, 8'd99, {128'h0, entry}, 4, status, read_data);
      read_entry(2, 99, data, status);
      if (data !== entry)
        fail("the first command after both resets did not write its entry");
    end

    // at each clk cycle of a write crossing, then of a read crossing
    for (int read = 0; read < 2; read++) begin
      command_length(read ? 4'd2 : 4'd1, 8'd99, edges);
      span = crossing_cycles(edges);
      $display("reset_both: a %s command ends %0d ring edges after COMMAND, both resets fall in each of %0d clk cycles",
               read ? "read" : "write", edges, span + 1);
      for (int delay = 0; delay <= span; delay++) begin
        entry = random_wide() | 128'h1 << 127;
        if (read)
          ring_command(4'd1, 4'd2, 8'd99, {128'h0, entry}, 4, status, read_data);
        else
          stage_words(entry, 4);
        @(posedge ring_clk);
        ring.post(1'b1, node_number, 8'h01, command_word(read ? 4'd2 : 4'd1, 4'd2, 8'd99));
        @(posedge ring_clk);
        repeat (delay + 1) @(negedge clk);
        fork
          pulse_core_reset(rst_n_cycles);
          begin
            pulse_ring_reset(ring_rst_n_cycles);
            check_ring_restart();
          end
        join
        wait_clear();
        read_entry(2, 99, data, status);
        if (status !== 4'b0010 || data !== 128'h0)
          fail($sformatf("delay %0d: entry reads %h with status %b after both resets, expected cleared", delay,
                         data, status));
        if (delay % 10 == 0)
          $display("reset_both: %s, delay %0d cycles", read ? "read" : "write", delay);
      end
    end

    load_population(2, 2, 1);
    random_start("reset_both", 1, 1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "status": test_status();
      "tables": test_tables();
      "ports": test_ports();
      "counter": test_counter();
      "reset_ingress": test_reset_ingress();
      "reset_egress": test_reset_egress();
      "reset_crossing": test_reset_crossing();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 400_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    $display("watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-12, 0, "", 0);
    for (int code = 0; code < 8; code++) begin
      observed_count[code] = 0;
      status_seen[code] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    // Start ring_clk 0.3 ps off the 0.5 ps grid of clk's edges at 1.0 and 0.909 ns. No ring edge then meets
    // a clk edge, and a reset placed at a clk edge never races a ring edge.
    ring_phase_ns = 0.2533 + 0.1 * real'(random_range(0, 4));
    node_number = 3'(random_range(1, 4));
    cache = new();
    begin
      snapshot_t first;
      first = new();
      first.model = new();
      first.from_edge = 0;
      first.until_edge = NEVER;
      snapshots.push_back(first);
    end

    if (!self_test()) begin
      $display("map-cache hash fails the worked example");
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, seed %0d, node %0d, clk %0.3f ns, ring_clk %0.2f ns", test_name, seed, node_number,
             period_ns, ring_period_ns);

    // reset minimums at this run's periods
    rst_n_cycles = minimum_cycles(40, 3.0 * ring_period_ns + 2.0 * period_ns, period_ns);
    ring_rst_n_cycles = minimum_cycles(6, 4.0 * ring_period_ns + 2.0 * period_ns, ring_period_ns);
    $display("minimum rst_n %0d clk cycles (%0.2f ns), minimum ring_rst_n %0d ring_clk cycles (%0.2f ns)",
             rst_n_cycles, real'(rst_n_cycles) * period_ns, ring_rst_n_cycles,
             real'(ring_rst_n_cycles) * ring_period_ns);
    if ($value$plusargs("rst_n_cycles=%d", rst_n_cycles))
      $display("rst_n held %0d clk cycles instead", rst_n_cycles);
    if ($value$plusargs("ring_rst_n_cycles=%d", ring_rst_n_cycles))
      $display("ring_rst_n held %0d ring_clk cycles instead", ring_rst_n_cycles);

    power_up();
    run_test();
    print_histogram();
    $display("lane latency at most %0d cycles", latency_max);
    if (ring.stray_words != 0)
      fail($sformatf("%0d ring words came back that no word sent explains", ring.stray_words));
    if (errors == 0 && windows_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      if (windows_checked == 0)
        $display("no window was checked");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
