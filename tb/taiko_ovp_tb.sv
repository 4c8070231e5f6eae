// Taiko-OVP top-level testbench

module taiko_ovp_tb;
  import ovp_map_cache_model::*;
  import ovp_lane_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam logic [2:0] TOP_NODE = 3'd0;
  localparam logic [2:0] MAP_CACHE_NODE = 3'd5;
  localparam int LATENCY_BOUND = 32;
  localparam int TABLE_CLEAR_CYCLES = 256;

  localparam logic [7:0] INFO_ADDRESS = 8'h00;
  localparam logic [7:0] COMMAND_ADDRESS = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS = 8'h02;
  localparam logic [7:0] STAGE_ADDRESS = 8'h08;
  localparam logic [7:0] READ_ADDRESS = 8'h10;

  localparam logic [3:0] WRITE_ENTRY = 4'd1;
  localparam logic [3:0] READ_ENTRY = 4'd2;
  localparam logic [3:0] WRITE_REGISTER = 4'd3;
  localparam logic [3:0] READ_REGISTER = 4'd4;

  localparam logic [3:0] BUSY = 4'b0001;
  localparam logic [3:0] DONE = 4'b0010;
  localparam logic [3:0] ABORTED = 4'b0100;
  localparam logic [3:0] DONE_WITH_ERROR = 4'b1010;

  function automatic logic [2:0] lane_node(int lane_index);
    return 3'(lane_index + 1);
  endfunction

  // place of each node on the ring, counted from ring_in
  function automatic int ring_position(logic [2:0] node);
    case (node)
      3'd0: return 0;
      3'd1: return 1;
      3'd3: return 2;
      3'd5: return 3;
      3'd4: return 4;
      default: return 5;
    endcase
  endfunction

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 1.0;
  real clk_high_ns = 0.5;
  real ring_period_ns = 10.03;
  real ring_phase_ns = 3.3;
  longint watchdog_ns = 60000;

  // reset pulses, in cycles of the clock that times each
  int rst_n_min_cycles = 40;
  int ring_rst_n_min_cycles = 6;
  int rst_n_cycles = 40;
  int ring_rst_n_cycles = 6;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // resets and test pins
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // ingress and egress pins
  logic [3:0] in_valid = '0;
  logic [3:0] in_ready;
  logic [3:0] in_last = '0;
  logic [511:0] in_data = '0;
  logic [3:0] out_valid;
  logic [3:0] out_ready = '0;
  logic [3:0] out_last;
  logic [511:0] out_data;
  logic [127:0] out_meta;
  logic [31:0] out_length;
  logic [11:0] out_status;

  // ring, from the master or from the noise source
  logic master_valid;
  logic master_write;
  logic master_ack;
  logic [2:0] master_node;
  logic [7:0] master_address;
  logic [31:0] master_data;
  logic noise_on = 1'b0;
  logic [45:0] noise_word = '0;
  logic ring_in_valid;
  logic ring_in_write;
  logic ring_in_ack;
  logic [2:0] ring_in_node;
  logic [7:0] ring_in_address;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [2:0] ring_out_node;
  logic [7:0] ring_out_address;
  logic [31:0] ring_out_data;

  assign {ring_in_valid, ring_in_write, ring_in_ack, ring_in_node, ring_in_address, ring_in_data} =
      noise_on ? noise_word
               : {master_valid, master_write, master_ack, master_node, master_address, master_data};

  taiko_ovp dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_last          (in_last),
    .in_data          (in_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_last         (out_last),
    .out_data         (out_data),
    .out_meta         (out_meta),
    .out_length       (out_length),
    .out_status       (out_status),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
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

  ovp_ring_master master (
    .ring_clk         (ring_clk),
    .ring_in_valid    (master_valid),
    .ring_in_write    (master_write),
    .ring_in_ack      (master_ack),
    .ring_in_node     (master_node),
    .ring_in_address  (master_address),
    .ring_in_data     (master_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_ack     (ring_out_ack),
    .ring_out_node    (ring_out_node),
    .ring_out_address (ring_out_address),
    .ring_out_data    (ring_out_data)
  );

  // ------------------------------------------------------------------
  // Errors and the end of a run

  int error_count = 0;
  bit finished = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("[%0.0f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.0f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (master.stray_words != 0)
      fail($sformatf("%0d ring words came back that no word sent explains", master.stray_words));
    if (error_count == 0) begin
      $display("%0d errors", error_count);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Table snapshots and the expected windows

  class table_state;
    lane lanes [LANES];
    map_cache cache;

    function new();
      foreach (lanes[i])
        lanes[i] = new();
      cache = new();
    endfunction

    function table_state copy();
      table_state twin;
      twin = new();
      foreach (lanes[i])
        twin.lanes[i] = lanes[i].copy();

      // Copy the map-cache entry by entry. Verilator unrolls a whole-array
      // assignment of the ways into 8,192 word copies in one C++ function,
      // which took the compiler almost 8 minutes on every build of the bench.
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 256; set++)
          twin.cache.write_entry(way, set, cache.read_entry(way, set));
      return twin;
    endfunction
  endclass

  class expected_window;
    int serial;
    longint first_beat_cycle;
    window_t window;
    lane_result_t candidates [$];

    function void add(lane_result_t result);
      foreach (candidates[i])
        if (candidates[i].status === result.status && candidates[i].out_length === result.out_length
            && candidates[i].out_meta === result.out_meta && candidates[i].out_window === result.out_window)
          return;
      candidates.push_back(result);
    endfunction
  endclass

  // A window may meet a table change in flight, so it is checked against the
  // state before and after every change that overlaps its stay in the lane.
  table_state committed;
  table_state pending;
  table_state previous;
  longint change_end_cycle = -1;

  expected_window expected [LANES][$];
  int window_serial = 0;

  // ------------------------------------------------------------------
  // Cycle counting, reset tracking and bench counts

  longint cycle = 0;
  bit checking = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 1000000;
  bit reset_was_long = 0;
  bit reset_bypassed = 0;
  int core_cuts = 0;
  int ring_low_edges = 0;
  int ring_high_edges = 1000000;
  bit ring_reset_was_long = 0;

  int accepted_windows [LANES];
  int completed_windows [LANES];
  int last_beats [LANES];
  bit ready_after_clear [LANES];
  int sent_windows [LANES];
  int status_windows [LANES][8];
  int lookups = 0;
  int hits = 0;
  int run_status_seen [8];
  int longest_rewritten = 0;
  int beats_during_clear [LANES];
  int max_latency = 0;
  int ingress_beat_now [LANES];
  int egress_beat_now [LANES];
  int latency_windows = 0;
  bit latency_checked = 0;
  bit present_after_reset = 0;
  logic [3:0] ready_before = '0;
  int ready_rises_taken = 0;

  // ------------------------------------------------------------------
  // Ingress drivers

  typedef struct {
    window_t window;
    int beats;
    int extra_beats;
  } send_item_t;

  send_item_t send_queue [LANES][$];
  send_item_t current [LANES];
  bit driving [LANES];
  int beat_index [LANES];
  window_t landing [LANES];
  longint landing_cycle [LANES];
  bit landing_open [LANES];
  int gap_percent [LANES];

  // ------------------------------------------------------------------
  // Egress monitors

  window_t leaving [LANES];
  int leaving_beats [LANES];
  logic [31:0] leaving_meta [LANES];
  logic [7:0] leaving_length [LANES];
  logic [2:0] leaving_status [LANES];
  bit presented [LANES];
  bit stalled [LANES];
  logic [127:0] stalled_data [LANES];
  logic [42:0] stalled_fields [LANES];
  int ready_percent [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      accepted_windows[l] = 0;
      completed_windows[l] = 0;
      last_beats[l] = 0;
      ready_after_clear[l] = 0;
      sent_windows[l] = 0;
      for (int s = 0; s < 8; s++)
        status_windows[l][s] = 0;
      beats_during_clear[l] = 0;
      driving[l] = 0;
      beat_index[l] = 0;
      landing[l] = '0;
      landing_cycle[l] = 0;
      landing_open[l] = 0;
      gap_percent[l] = 0;
      leaving[l] = '0;
      leaving_beats[l] = 0;
      leaving_meta[l] = '0;
      leaving_length[l] = '0;
      leaving_status[l] = '0;
      presented[l] = 0;
      stalled[l] = 0;
      stalled_data[l] = '0;
      stalled_fields[l] = '0;
      ready_percent[l] = 100;
    end
    for (int s = 0; s < 8; s++)
      run_status_seen[s] = 0;
  end

  function automatic lane_result_t model_result(table_state state, int lane_index, window_t window);
    return state.lanes[lane_index].process(window, state.cache);
  endfunction

  // queue the expected outcome of a window once its last beat is in
  function automatic void expect_window(int lane_index, window_t window, longint first_beat_cycle);
    expected_window item;
    item = new();
    item.serial = window_serial++;
    item.first_beat_cycle = first_beat_cycle;
    item.window = window;
    item.add(model_result(committed, lane_index, window));
    if (pending != null)
      item.add(model_result(pending, lane_index, window));
    if (previous != null && first_beat_cycle <= change_end_cycle)
      item.add(model_result(previous, lane_index, window));
    expected[lane_index].push_back(item);
  endfunction

  function automatic bit result_matches(lane_result_t result, window_t window, int beats,
                                        logic [31:0] meta, logic [7:0] length, logic [2:0] status);
    if (result.status !== status || result.out_length !== length || result.out_meta !== meta)
      return 0;
    for (int b = 0; b < beats; b++)
      if (result.out_window[1023 - 128*b -: 128] !== window[1023 - 128*b -: 128])
        return 0;
    return 1;
  endfunction

  function automatic void report_mismatch(int lane_index, expected_window item, int beats);
    lane_result_t result;
    int first_byte;
    result = item.candidates[0];
    first_byte = -1;
    for (int k = 0; k < 16 * beats && first_byte < 0; k++)
      if (window_byte(result.out_window, k) !== window_byte(leaving[lane_index], k))
        first_byte = k;
    fail($sformatf("lane %0d window %0d: got status %0d length %0d meta %08h, expected status %0d length %0d meta %08h (%0d choices), first differing byte %0d",
                   lane_index, item.serial, leaving_status[lane_index], leaving_length[lane_index],
                   leaving_meta[lane_index], result.status, result.out_length, result.out_meta,
                   item.candidates.size(), first_byte));
    if (first_byte >= 0)
      note($sformatf("  byte %0d: got %02h, expected %02h", first_byte,
                     window_byte(leaving[lane_index], first_byte), window_byte(result.out_window, first_byte)));
  endfunction

  // compare a whole window that has left
  function automatic void finish_window(int lane_index);
    expected_window item;
    int match;
    logic [2:0] status;
    sent_windows[lane_index]++;
    if (expected[lane_index].size() == 0) begin
      fail($sformatf("lane %0d sent a window that was never sent in", lane_index));
      return;
    end
    item = expected[lane_index].pop_front();
    match = -1;
    foreach (item.candidates[i])
      if (match < 0 && result_matches(item.candidates[i], leaving[lane_index], 8, leaving_meta[lane_index],
                                      leaving_length[lane_index], leaving_status[lane_index]))
        match = i;
    if (match < 0) begin
      report_mismatch(lane_index, item, 8);
      return;
    end
    status = item.candidates[match].status;
    status_windows[lane_index][status]++;
    run_status_seen[status]++;
    if (item.candidates[match].lookup_made)
      lookups++;
    if (status == STATUS_REWRITTEN || status == STATUS_TEMPLATE_INVALID)
      hits++;
    if (status == STATUS_REWRITTEN && item.candidates[match].inner_start == 98)
      longest_rewritten++;
  endfunction

  // a window cut by rst_n is compared over the beats that left
  function automatic void check_cut_window(int lane_index);
    expected_window item;
    bit matched;
    if (leaving_beats[lane_index] == 0 || expected[lane_index].size() == 0)
      return;
    item = expected[lane_index][0];
    matched = 0;
    foreach (item.candidates[i])
      if (result_matches(item.candidates[i], leaving[lane_index], leaving_beats[lane_index],
                         leaving_meta[lane_index], leaving_length[lane_index], leaving_status[lane_index]))
        matched = 1;
    if (!matched)
      report_mismatch(lane_index, item, leaving_beats[lane_index]);
  endfunction

  function automatic void reset_counts();
    for (int l = 0; l < LANES; l++) begin
      accepted_windows[l] = 0;
      completed_windows[l] = 0;
      last_beats[l] = 0;
      sent_windows[l] = 0;
      for (int s = 0; s < 8; s++)
        status_windows[l][s] = 0;
    end
    lookups = 0;
    hits = 0;
  endfunction

  function automatic void reset_models();
    committed = new();
    pending = null;
    previous = null;
    change_end_cycle = -1;
  endfunction

  // drop every window in flight once rst_n has acted
  task automatic cut_core();
    for (int l = 0; l < LANES; l++) begin
      check_cut_window(l);
      expected[l].delete();
      leaving_beats[l] = 0;
      presented[l] = 0;
      stalled[l] = 0;
      driving[l] = 0;
      landing_open[l] = 0;
      in_valid[l] <= 1'b0;
      in_last[l] <= 1'b0;
    end
    reset_counts();
    reset_models();
    core_cuts++;
    checking = 1;
  endtask

  function automatic logic [127:0] beat_of(window_t window, int beat);
    return window[1023 - 128*beat -: 128];
  endfunction

  task automatic accept_beat(int l);
    int beat;
    beat = beat_index[l];
    if (beat == 0) begin
      landing[l] = '0;
      landing_cycle[l] = cycle;
      landing_open[l] = 1;
      accepted_windows[l]++;
    end
    if (beat < 8)
      landing[l][1023 - 128*beat -: 128] = in_data[128*l +: 128];
    if (in_last[l] === 1'b1)
      last_beats[l]++;
    if (landing_open[l] && ((current[l].extra_beats == 0 && beat == current[l].beats - 1)
                            || (current[l].extra_beats > 0 && beat == 7))) begin
      landing_open[l] = 0;
      completed_windows[l]++;
      expect_window(l, landing[l], landing_cycle[l]);
    end
    if (checking && rst_n && reset_was_long && !reset_bypassed && reset_high_edges <= TABLE_CLEAR_CYCLES + 2) begin
      beats_during_clear[l]++;
      if (beats_during_clear[l] == 5)
        fail($sformatf("lane %0d took a fifth beat %0d cycles after rst_n rose, before the table clear ended",
                       l, reset_high_edges));
    end
    beat_index[l]++;
    if (beat_index[l] == current[l].beats + current[l].extra_beats)
      driving[l] = 0;
  endtask

  task automatic drive_ingress(int l);
    bit held;
    int beat;
    held = in_valid[l] && !in_ready[l] && driving[l];
    if (held)
      return;
    if (!driving[l] && send_queue[l].size() > 0 && rst_n === 1'b1) begin
      current[l] = send_queue[l].pop_front();
      driving[l] = 1;
      beat_index[l] = 0;
    end
    if (driving[l] && ($urandom_range(0, 99) >= gap_percent[l])) begin
      beat = beat_index[l];
      in_valid[l] <= 1'b1;
      in_last[l] <= (beat == current[l].beats + current[l].extra_beats - 1);
      if (beat < 8)
        in_data[128*l +: 128] <= beat_of(current[l].window, beat);
      else
        in_data[128*l +: 128] <= {$urandom, $urandom, $urandom, $urandom};
    end else begin
      in_valid[l] <= 1'b0;
      in_last[l] <= 1'b0;
    end
  endtask

  task automatic monitor_egress(int l);
    logic [127:0] data;
    logic [42:0] fields;
    int beat;
    data = out_data[128*l +: 128];
    fields = {out_meta[32*l +: 32], out_length[8*l +: 8], out_status[3*l +: 3]};

    // held beat under backpressure
    if (checking && stalled[l] && rst_n === 1'b1 && reset_high_edges > 4) begin
      if (out_valid[l] !== 1'b1)
        fail($sformatf("lane %0d dropped out_valid while out_ready was 0", l));
      else if (data !== stalled_data[l] || fields !== stalled_fields[l])
        fail($sformatf("lane %0d changed a held beat while out_ready was 0", l));
    end
    stalled[l] = out_valid[l] === 1'b1 && out_ready[l] === 1'b0;
    stalled_data[l] = data;
    stalled_fields[l] = fields;

    // latency to the first presentation of beat 0
    if (checking && out_valid[l] === 1'b1 && leaving_beats[l] == 0 && !presented[l]) begin
      presented[l] = 1;
      if (expected[l].size() > 0) begin
        int latency;
        latency = int'(cycle - expected[l][0].first_beat_cycle);
        latency_windows++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency_checked && latency > LATENCY_BOUND)
          fail($sformatf("lane %0d window %0d took %0d cycles, over the bound of %0d",
                         l, expected[l][0].serial, latency, LATENCY_BOUND));
      end
    end

    // beat transfer
    if (checking && out_valid[l] === 1'b1 && out_ready[l] === 1'b1) begin
      beat = leaving_beats[l];
      if (beat == 0) begin
        leaving[l] = '0;
        leaving_meta[l] = out_meta[32*l +: 32];
        leaving_length[l] = out_length[8*l +: 8];
        leaving_status[l] = out_status[3*l +: 3];
        if (expected[l].size() == 0)
          fail($sformatf("lane %0d presents a window with none expected", l));
      end else if (fields !== {leaving_meta[l], leaving_length[l], leaving_status[l]}) begin
        fail($sformatf("lane %0d changed meta, length or status within a window at beat %0d", l, beat));
      end
      if (out_last[l] !== (beat == 7))
        fail($sformatf("lane %0d out_last is %b on beat %0d", l, out_last[l], beat));
      leaving[l][1023 - 128*beat -: 128] = data;
      leaving_beats[l]++;
      if (beat == 7) begin
        finish_window(l);
        leaving_beats[l] = 0;
        presented[l] = 0;
      end
    end
  endtask

  // one block drives and samples every lane, so the order within an edge is fixed
  always @(posedge clk) begin
    cycle++;

    // edges since the last rst_n change
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      reset_high_edges = 0;
      reset_was_long = reset_low_edges >= 5;
      reset_bypassed = test_mode === 1'b1;
    end else begin
      if (reset_high_edges == 0)
        for (int l = 0; l < LANES; l++)
          beats_during_clear[l] = 0;
      reset_low_edges = 0;
      if (reset_high_edges < 1000000)
        reset_high_edges++;
    end

    // ports held in reset, judged on values set by the 4th edge after the
    // fall up to those set by the 2nd edge after the rise
    if (checking && reset_was_long && ((rst_n === 1'b0 && reset_low_edges >= 5)
                                       || (rst_n === 1'b1 && reset_high_edges <= 3 && !reset_bypassed))) begin
      if (in_ready !== 4'b0000)
        fail($sformatf("in_ready is %b during rst_n", in_ready));
      if (out_valid !== 4'b0000)
        fail($sformatf("out_valid is %b during rst_n", out_valid));
    end

    // While the bench presents traffic from the rise of rst_n, each lane takes
    // a beat at every edge at which its in_ready rises, the first after the
    // table clear among them.
    if (checking && present_after_reset && rst_n === 1'b1 && reset_was_long && reset_high_edges <= 271)
      for (int l = 0; l < LANES; l++)
        if (in_ready[l] === 1'b1 && ready_before[l] !== 1'b1) begin
          if (in_valid[l] !== 1'b1 || !driving[l])
            fail($sformatf("lane %0d took no beat at edge %0d after rst_n rose, where in_ready rose", l,
                           reset_high_edges));
          else
            ready_rises_taken++;
        end
    ready_before = in_ready;

    // in_ready up by the 270th edge after the rise, judged while the staging
    // waits on the lane
    if (checking && rst_n === 1'b1 && reset_was_long && reset_high_edges >= 257 && reset_high_edges <= 271)
      for (int l = 0; l < LANES; l++) begin
        if (reset_high_edges == 257)
          ready_after_clear[l] = 0;
        if (in_ready[l] === 1'b1)
          ready_after_clear[l] = 1;
        if (reset_high_edges == 271 && !ready_after_clear[l])
          fail($sformatf("lane %0d in_ready had not risen by the 270th edge after rst_n rose", l));
      end

    for (int l = 0; l < LANES; l++) begin
      ingress_beat_now[l] = -1;
      egress_beat_now[l] = -1;
      if (in_valid[l] === 1'b1 && in_ready[l] === 1'b1 && driving[l]) begin
        ingress_beat_now[l] = beat_index[l];
        accept_beat(l);
      end
      if (checking && out_valid[l] === 1'b1 && out_ready[l] === 1'b1)
        egress_beat_now[l] = leaving_beats[l];
      monitor_egress(l);
    end

    if (rst_n === 1'b0 && reset_low_edges == 4)
      cut_core();

    // the noise source owns the pins while it runs
    if (!noise_on)
      for (int l = 0; l < LANES; l++) begin
        if (rst_n === 1'b0 && reset_low_edges >= 4) begin
          in_valid[l] <= 1'b0;
          in_last[l] <= 1'b0;
        end else begin
          drive_ingress(l);
        end
        out_ready[l] <= $urandom_range(0, 99) < ready_percent[l];
      end
  end

  // Count ring_clk edges, and note the edge at which each node will take a
  // COMMAND write now entering the ring. A node takes a word one edge after
  // the node before it.
  longint ring_edge = 0;
  realtime ring_edge_time = -1.0;
  longint command_edge [8];

  initial
    foreach (command_edge[n])
      command_edge[n] = -1;

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time = $realtime;
    if (ring_rst_n === 1'b1 && ring_in_valid === 1'b1 && ring_in_write === 1'b1
        && ring_in_address === COMMAND_ADDRESS)
      command_edge[ring_in_node] = ring_edge + ring_position(ring_in_node);
  end

  // ring outputs idle through ring_rst_n
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
      ring_high_edges = 0;
      ring_reset_was_long = ring_low_edges >= 5;
    end else begin
      ring_low_edges = 0;
      if (ring_high_edges < 1000000)
        ring_high_edges++;
    end
    if (checking && ring_reset_was_long && ((ring_rst_n === 1'b0 && ring_low_edges >= 5)
                                            || (ring_rst_n === 1'b1 && ring_high_edges <= 4))
        && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not 0 during ring_rst_n");
  end

  // ------------------------------------------------------------------
  // Ring access

  typedef struct {
    bit write;
    logic [2:0] node;
    logic [7:0] address;
    logic [31:0] data;
  } ring_word_t;

  typedef struct {
    bit returned;
    bit ack;
    logic [31:0] data;
  } ring_reply_t;

  typedef struct {
    logic [2:0] node;
    logic [3:0] opcode;
    logic [3:0] table_number;
    logic [7:0] index;
    logic [255:0] data;
    int stage_words;
    int read_words;
  } command_t;

  bit ring_loss_allowed = 0;
  int ring_ticket_next = 0;
  int ring_ticket_serving = 0;

  // take turns in arrival order, so a busy loop cannot starve the others
  task automatic ring_acquire();
    int ticket;
    ticket = ring_ticket_next++;
    while (ring_ticket_serving != ticket)
      @(posedge ring_clk);
  endtask

  task automatic ring_release();
    ring_ticket_serving++;
  endtask

  // post a burst at the ring's full rate and collect every reply
  task automatic ring_exchange(input ring_word_t words [$], output ring_reply_t replies [$]);
    ring_reply_t reply;
    replies = {};
    foreach (words[i])
      master.post(words[i].write, words[i].node, words[i].address, words[i].data);
    foreach (words[i]) begin
      master.collect(reply.returned, reply.ack, reply.data);
      if (!reply.returned && !ring_loss_allowed)
        fail($sformatf("ring word to node %0d address %02h never came back", words[i].node, words[i].address));
      replies.push_back(reply);
    end
  endtask

  task automatic ring_access(input bit write, input logic [2:0] node, input logic [7:0] address,
                             input logic [31:0] data, output bit ack, output logic [31:0] read_data);
    ring_word_t words [$];
    ring_reply_t replies [$];
    ring_acquire();
    words.push_back('{write, node, address, data});
    ring_exchange(words, replies);
    ring_release();
    ack = replies[0].ack;
    read_data = replies[0].data;
  endtask

  function automatic command_t make_command(logic [2:0] node, logic [3:0] opcode, logic [3:0] table_number,
                                            logic [7:0] index, logic [255:0] data);
    command_t command;
    command.node = node;
    command.opcode = opcode;
    command.table_number = table_number;
    command.index = index;
    command.data = data;
    command.stage_words = 0;
    command.read_words = 0;
    if (opcode == WRITE_REGISTER)
      command.stage_words = 1;
    if (opcode == READ_REGISTER)
      command.read_words = 1;
    if (opcode == WRITE_ENTRY || opcode == READ_ENTRY) begin
      if (node == MAP_CACHE_NODE)
        command.stage_words = 8;
      else if (table_number == 4'd2)
        command.stage_words = 4;
      else
        command.stage_words = 2;
      if (opcode == READ_ENTRY) begin
        command.read_words = command.stage_words;
        command.stage_words = 0;
      end
    end
    return command;
  endfunction

  // Run commands on distinct nodes side by side: stage and start them in one
  // burst, then poll STATUS until none is busy, then copy the read data.
  task automatic run_commands(input command_t commands [$], output logic [3:0] statuses [$],
                              output logic [255:0] results [$]);
    ring_acquire();
    run_commands_held(commands, statuses, results);
    ring_release();
  endtask

  task automatic run_commands_held(input command_t commands [$], output logic [3:0] statuses [$],
                                   output logic [255:0] results [$]);
    ring_word_t words [$];
    ring_reply_t replies [$];
    int k;
    statuses = {};
    results = {};
    words = {};
    foreach (commands[c]) begin
      for (int w = 0; w < commands[c].stage_words; w++)
        words.push_back('{1'b1, commands[c].node, STAGE_ADDRESS + 8'(w), commands[c].data[32*w +: 32]});
      words.push_back('{1'b1, commands[c].node, COMMAND_ADDRESS,
                        {16'h0, commands[c].index, commands[c].table_number, commands[c].opcode}});
      statuses.push_back(BUSY);
      results.push_back('0);
    end
    ring_exchange(words, replies);
    foreach (replies[i])
      if (replies[i].returned && !replies[i].ack)
        fail($sformatf("node %0d ignored write %0d of a command burst while idle", words[i].node, i));

    for (int poll = 0; poll < 60; poll++) begin
      words = {};
      foreach (commands[c])
        if (statuses[c][0])
          words.push_back('{1'b0, commands[c].node, STATUS_ADDRESS, 32'h0});
      if (words.size() == 0)
        break;
      ring_exchange(words, replies);
      k = 0;
      foreach (commands[c])
        if (statuses[c][0]) begin
          statuses[c] = replies[k].ack ? replies[k].data[3:0] : BUSY;
          k++;
        end
    end

    words = {};
    foreach (commands[c])
      if (statuses[c] == DONE)
        for (int w = 0; w < commands[c].read_words; w++)
          words.push_back('{1'b0, commands[c].node, READ_ADDRESS + 8'(w), 32'h0});
    if (words.size() > 0) begin
      ring_exchange(words, replies);
      k = 0;
      foreach (commands[c])
        if (statuses[c] == DONE)
          for (int w = 0; w < commands[c].read_words; w++) begin
            results[c][32*w +: 32] = replies[k].data;
            k++;
          end
    end
  endtask

  task automatic run_command(input command_t command, output logic [3:0] status, output logic [255:0] result);
    command_t commands [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    commands.push_back(command);
    run_commands(commands, statuses, results);
    status = statuses[0];
    result = results[0];
  endtask

  // ------------------------------------------------------------------
  // Table changes, mirrored into the model

  function automatic void apply_command(table_state state, command_t command);
    int lane_index;
    if (command.opcode == WRITE_ENTRY && command.node == MAP_CACHE_NODE && command.table_number < 4)
      state.cache.write_entry(command.table_number, command.index, command.data);
    if (command.node >= 1 && command.node <= 4) begin
      lane_index = command.node - 1;
      if (command.opcode == WRITE_ENTRY && command.table_number < 2)
        state.lanes[lane_index].instance_way[command.table_number][command.index] = command.data[63:0];
      if (command.opcode == WRITE_ENTRY && command.table_number == 2)
        state.lanes[lane_index].template_table[command.index] = command.data[127:0];
      if (command.opcode == WRITE_REGISTER && command.index == 0)
        state.lanes[lane_index].vxlan_gpe_port = command.data[15:0];
      if (command.opcode == WRITE_REGISTER && command.index == 1)
        state.lanes[lane_index].lisp_gpe_port = command.data[15:0];
    end
  endfunction

  function automatic void begin_change(command_t commands [$]);
    if (pending == null)
      pending = committed.copy();
    foreach (commands[c])
      apply_command(pending, commands[c]);
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < expected[l].size(); i++)
        expected[l][i].add(model_result(pending, l, expected[l][i].window));
  endfunction

  function automatic void end_change();
    if (pending == null)
      return;
    previous = committed;
    committed = pending;
    pending = null;
    change_end_cycle = cycle;
  endfunction

  // write entries or registers on distinct nodes, each ending with done
  task automatic write_tables(input command_t commands [$]);
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    begin_change(commands);
    run_commands(commands, statuses, results);
    end_change();
    foreach (statuses[c])
      if (statuses[c] !== DONE)
        fail($sformatf("command %0d on node %0d table %0d index %02h ended with status %b",
                       commands[c].opcode, commands[c].node, commands[c].table_number, commands[c].index,
                       statuses[c]));
  endtask

  // run a list of writes in rounds, one command a node in each round
  task automatic write_in_rounds(input command_t commands [$]);
    command_t waiting [$];
    command_t round [$];
    command_t one;
    bit [7:0] taken;
    waiting = commands;
    while (waiting.size() > 0) begin
      round = {};
      taken = '0;
      for (int c = 0; c < waiting.size(); c++) begin
        one = waiting[c];
        if (!taken[one.node]) begin
          taken[one.node] = 1'b1;
          round.push_back(one);
          waiting.delete(c);
          c--;
        end
      end
      write_tables(round);
    end
  endtask

  function automatic logic [255:0] model_entry(logic [2:0] node, logic [3:0] table_number, logic [7:0] index);
    if (node == MAP_CACHE_NODE)
      return committed.cache.read_entry(table_number, index);
    if (table_number == 2)
      return {128'h0, committed.lanes[node - 1].template_table[index]};
    return {192'h0, committed.lanes[node - 1].instance_way[table_number][index]};
  endfunction

  // read entries back over the ring and compare them with the model
  task automatic verify_entries(input command_t commands [$]);
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    logic [255:0] wanted;
    run_commands(commands, statuses, results);
    foreach (commands[c]) begin
      wanted = model_entry(commands[c].node, commands[c].table_number, commands[c].index);
      if (statuses[c] !== DONE)
        fail($sformatf("read entry on node %0d ended with status %b", commands[c].node, statuses[c]));
      else if (results[c] !== wanted)
        fail($sformatf("node %0d table %0d entry %02h reads %h, expected %h", commands[c].node,
                       commands[c].table_number, commands[c].index, results[c], wanted));
    end
  endtask

  // ------------------------------------------------------------------
  // Table content

  typedef struct {
    logic [23:0] id;
    int way;
    logic [11:0] vrf;
    logic [2:0] permitted;
    bit valid;
  } instance_t;

  typedef struct {
    logic [11:0] vrf;
    logic [7:0] protocol;
    logic [127:0] destination;
    int way;
    logic [7:0] template_index;
    logic [23:0] outgoing;
    bit valid;
  } route_t;

  instance_t instances [$];
  route_t routes [$];
  logic [7:0] template_indexes [$];

  function automatic logic [139:0] route_key(logic [11:0] vrf, logic [7:0] protocol, logic [127:0] destination);
    if (protocol == 8'd1)
      return {vrf, 80'h0, 16'hFFFF, destination[31:0]};
    if (protocol == 8'd3)
      return {vrf, 16'h0003, 64'h0, destination[47:0]};
    return {vrf, destination};
  endfunction

  function automatic logic [255:0] route_entry(route_t route);
    way_entry_t entry;
    logic [139:0] key;
    key = route_key(route.vrf, route.protocol, route.destination);
    entry.valid = route.valid;
    entry.vrf = key[139:128];
    entry.eid = key[127:0];
    entry.template_index = route.template_index;
    entry.instance_id = route.outgoing;
    return pack_way_entry(entry);
  endfunction

  function automatic logic [7:0] route_set(route_t route);
    return set_index(route_key(route.vrf, route.protocol, route.destination));
  endfunction

  function automatic logic [127:0] template_for(int lane_index, logic [7:0] index, bit valid);
    logic [47:0] destination_mac;
    logic [47:0] source_mac;
    destination_mac = {8'h02, 8'(lane_index), 8'h5E, 8'h00, 8'h00, index};
    source_mac = {8'h02, 8'(lane_index), 8'hA0, 8'hB0, 8'hC0, ~index};
    return pack_template_entry(valid, index[1], {index[3:0], 4'h5}, {4'h2, 4'(lane_index), index},
                               destination_mac, source_mac);
  endfunction

  function automatic void add_instance(logic [23:0] id, int way, logic [11:0] vrf, logic [2:0] permitted,
                                       bit valid);
    instances.push_back('{id, way, vrf, permitted, valid});
  endfunction

  function automatic void add_route(logic [11:0] vrf, logic [7:0] protocol, logic [127:0] destination, int way,
                                    logic [7:0] template_index, bit valid);
    routes.push_back('{vrf, protocol, destination, way, template_index, 24'($urandom), valid});
  endfunction

  // Way 0 and way 1 of set 0x0D both hold instances, 0x445566 sits in both
  // ways with two VRFs, and 0x112233 has an entry with valid at 0. The VRFs
  // set and clear every bit in each way.
  function automatic void define_tables();
    route_t first;
    logic [127:0] neighbour;
    instances = {};
    routes = {};
    add_instance(24'h0A0B0C, 0, 12'h00A, 3'b111, 1);
    add_instance(24'h0D0000, 1, 12'hAB5, 3'b111, 1);
    add_instance(24'h123456, 1, 12'h54A, 3'b001, 1);
    add_instance(24'h00BEEF, 0, 12'hF30, 3'b010, 1);
    add_instance(24'hC0FFEE, 0, 12'hF30, 3'b100, 1);
    add_instance(24'h445566, 0, 12'h0C5, 3'b111, 1);
    add_instance(24'h445566, 1, 12'h0EE, 3'b111, 1);
    add_instance(24'h112233, 0, 12'h00A, 3'b111, 0);

    // templates 1, 2 and 5 are valid, 3 is written invalid and 4 never written
    template_indexes = {8'd1, 8'd2, 8'd3, 8'd5};

    add_route(12'h00A, 8'd1, {96'h0, 8'd10, 8'd0, 8'd0, 8'd1}, 0, 8'd1, 1);
    add_route(12'h00A, 8'd1, {96'h0, 8'd10, 8'd0, 8'd0, 8'd2}, 1, 8'd2, 1);
    add_route(12'h00A, 8'd2, 128'h2001_0db8_0000_0000_0000_0000_0000_0001, 2, 8'd1, 1);
    add_route(12'h00A, 8'd3, 128'h0200_0000_0001, 0, 8'd2, 1);
    add_route(12'hAB5, 8'd1, {96'h0, 8'd192, 8'd168, 8'd1, 8'd1}, 1, 8'd1, 1);
    add_route(12'hAB5, 8'd2, 128'hfd00_0000_0000_0000_0000_0000_0000_0042, 0, 8'd2, 1);
    add_route(12'hAB5, 8'd3, 128'h02aa_bbcc_ddee, 2, 8'd5, 1);
    add_route(12'h54A, 8'd1, {96'h0, 8'd172, 8'd16, 8'd0, 8'd9}, 0, 8'd3, 1);
    add_route(12'hF30, 8'd2, 128'h2001_0db8_0000_0000_0000_0000_0000_00ff, 1, 8'd4, 1);
    add_route(12'hF30, 8'd3, 128'h0200_0000_00ff, 0, 8'd5, 1);
    add_route(12'h0C5, 8'd1, {96'h0, 8'd10, 8'd0, 8'd0, 8'd1}, 1, 8'd5, 1);
    add_route(12'h0C5, 8'd3, 128'h0200_0000_00c5, 2, 8'd1, 1);
    add_route(12'h0EE, 8'd1, {96'h0, 8'd10, 8'd0, 8'd0, 8'd1}, 0, 8'd2, 1);
    add_route(12'h00A, 8'd1, {96'h0, 8'd10, 8'd0, 8'd0, 8'd3}, 0, 8'd1, 0);

    // the same key again in a higher way, which must lose
    first = routes[0];
    add_route(first.vrf, first.protocol, first.destination, 2, 8'd2, 1);

    // another key in the same set, in way 1
    neighbour = first.destination;
    for (int k = 4; k < 70000; k++) begin
      neighbour[31:0] = {8'd10, 8'd1, 16'(k)};
      if (set_index(route_key(12'h00A, 8'd1, neighbour)) == route_set(first))
        break;
    end
    add_route(12'h00A, 8'd1, neighbour, 1, 8'd5, 1);
  endfunction

  function automatic command_t entry_command(logic [2:0] node, int table_number, logic [7:0] index,
                                             logic [255:0] data);
    return make_command(node, WRITE_ENTRY, 4'(table_number), index, data);
  endfunction

  task automatic load_tables();
    command_t commands [$];
    note("loading instance, template and map-cache tables");
    foreach (routes[r])
      commands.push_back(entry_command(MAP_CACHE_NODE, routes[r].way, route_set(routes[r]), route_entry(routes[r])));
    for (int l = 0; l < LANES; l++) begin
      foreach (instances[i])
        commands.push_back(entry_command(lane_node(l), instances[i].way, fold_instance(instances[i].id),
                                         {192'h0, pack_instance_entry(instances[i].valid, instances[i].id,
                                                                      instances[i].vrf, instances[i].permitted,
                                                                      8'($urandom))}));
      foreach (template_indexes[t])
        commands.push_back(entry_command(lane_node(l), 2, template_indexes[t],
                                         {128'h0, template_for(l, template_indexes[t], template_indexes[t] != 8'd3)}));
    end
    write_in_rounds(commands);
    note($sformatf("tables loaded, %0d commands", commands.size()));
  endtask

  // ------------------------------------------------------------------
  // Traffic

  typedef enum int {
    KIND_HIT,
    KIND_MISS,
    KIND_UNKNOWN,
    KIND_NOT_PERMITTED,
    KIND_BEYOND,
    KIND_NOT_OVERLAY,
    KIND_LONGEST,
    KIND_NOISE
  } traffic_kind_t;

  int kind_weight [8];

  function automatic void set_mix(int hit, int miss, int unknown, int not_permitted, int beyond, int not_overlay,
                                  int longest, int noise);
    kind_weight = '{hit, miss, unknown, not_permitted, beyond, not_overlay, longest, noise};
  endfunction

  function automatic traffic_kind_t pick_kind();
    int total;
    int draw;
    total = 0;
    foreach (kind_weight[k])
      total += kind_weight[k];
    draw = $urandom_range(0, total - 1);
    foreach (kind_weight[k]) begin
      if (draw < kind_weight[k])
        return traffic_kind_t'(k);
      draw -= kind_weight[k];
    end
    return KIND_HIT;
  endfunction

  function automatic logic [23:0] instance_for(logic [11:0] vrf, logic [7:0] protocol);
    logic [23:0] found [$];
    foreach (instances[i])
      if (instances[i].valid && instances[i].vrf == vrf && instances[i].permitted[protocol - 1]) begin
        if (instances[i].id == 24'h445566 && instances[i].way != 0)
          continue;
        found.push_back(instances[i].id);
      end
    if (found.size() == 0)
      return 24'h070707;
    return found[$urandom_range(0, found.size() - 1)];
  endfunction

  function automatic logic [15:0] overlay_port(int lane_index);
    table_state state;
    state = pending != null ? pending : committed;
    return $urandom_range(0, 1) ? state.lanes[lane_index].vxlan_gpe_port : state.lanes[lane_index].lisp_gpe_port;
  endfunction

  function automatic packet_t base_packet(int lane_index);
    packet_t packet;
    packet.vlan_tags = $urandom_range(0, 2);
    packet.ipv6_outer = $urandom_range(0, 3) == 0;
    packet.ipv4_option_bytes = 4 * $urandom_range(0, 10);
    packet.udp_port = overlay_port(lane_index);
    packet.flags = 8'h0C | (8'($urandom) & 8'hF3);
    packet.next_protocol = 8'd1;
    packet.instance_id = 24'h0A0B0C;
    packet.inner_destination = {$urandom, $urandom, $urandom, $urandom};
    packet.inner_vlan_tags = $urandom_range(0, 2);
    packet.non_overlay_kind = 0;
    return packet;
  endfunction

  function automatic window_t make_window(int lane_index, traffic_kind_t kind);
    packet_t packet;
    route_t route;
    window_t noise;
    int choice;
    packet = base_packet(lane_index);
    case (kind)
      KIND_HIT, KIND_LONGEST: begin
        route = routes[$urandom_range(0, routes.size() - 1)];
        if (kind == KIND_LONGEST) begin
          while (route.protocol == 8'd2)
            route = routes[$urandom_range(0, routes.size() - 1)];
          packet.vlan_tags = 2;
          packet.ipv6_outer = 0;
          packet.ipv4_option_bytes = 40;
        end
        packet.next_protocol = route.protocol;
        packet.instance_id = instance_for(route.vrf, route.protocol);
        packet.inner_destination = route.destination;
      end
      KIND_MISS: begin
        packet.next_protocol = 8'($urandom_range(1, 3));
        packet.instance_id = instance_for(12'h00A, packet.next_protocol);
      end
      KIND_UNKNOWN: begin
        choice = $urandom_range(0, 2);
        packet.instance_id = choice == 0 ? 24'h070707 : choice == 1 ? 24'h112233 : 24'($urandom);
      end
      KIND_NOT_PERMITTED: begin
        choice = $urandom_range(0, 3);
        if (choice == 0) begin
          packet.instance_id = 24'h123456;
          packet.next_protocol = 8'($urandom_range(2, 3));
        end else if (choice == 1) begin
          packet.instance_id = 24'h00BEEF;
          packet.next_protocol = 8'd1;
        end else begin
          packet.instance_id = 24'h0A0B0C;
          packet.next_protocol = choice == 2 ? 8'd4 : 8'($urandom_range(5, 255));
        end
      end
      KIND_BEYOND: begin
        packet.vlan_tags = $urandom_range(1, 2);
        packet.ipv6_outer = 0;
        packet.ipv4_option_bytes = 36 + 4 * $urandom_range(0, 1);
        packet.next_protocol = 8'd2;
        packet.instance_id = instance_for(12'h00A, 8'd2);
      end
      KIND_NOT_OVERLAY: begin
        choice = $urandom_range(0, 8);
        if (choice <= 5)
          packet.non_overlay_kind = choice + 1;
        else if (choice == 6)
          packet.udp_port = 16'd4789;
        else if (choice == 7)
          packet.flags = 8'h08;
        else
          packet.flags = 8'h04;
        packet.instance_id = 24'h0A0B0C;
      end
      default: ;
    endcase
    if (kind == KIND_NOISE) begin
      for (int w = 0; w < 32; w++)
        noise[32*w +: 32] = $urandom;
      return noise;
    end
    return build_window(packet, $urandom);
  endfunction

  int early_last_percent = 0;
  int extra_beat_percent = 0;

  function automatic send_item_t make_item(int lane_index, traffic_kind_t kind);
    send_item_t item;
    item.window = make_window(lane_index, kind);
    item.beats = 8;
    item.extra_beats = 0;
    if ($urandom_range(0, 99) < early_last_percent)
      item.beats = $urandom_range(1, 7);
    else if ($urandom_range(0, 99) < extra_beat_percent)
      item.extra_beats = $urandom_range(1, 3);
    return item;
  endfunction

  bit traffic_on [LANES];
  int traffic_left [LANES];

  // keep each lane's queue short, so windows see the port values of their time
  initial begin
    foreach (traffic_on[l]) begin
      traffic_on[l] = 0;
      traffic_left[l] = 0;
    end
    forever begin
      @(negedge clk);
      for (int l = 0; l < LANES; l++)
        if (traffic_on[l] && traffic_left[l] > 0 && send_queue[l].size() < 2) begin
          send_queue[l].push_back(make_item(l, pick_kind()));
          traffic_left[l]--;
        end
    end
  end

  task automatic start_traffic(int windows_per_lane);
    for (int l = 0; l < LANES; l++) begin
      traffic_left[l] = windows_per_lane;
      traffic_on[l] = 1;
    end
  endtask

  function automatic bit lanes_idle();
    for (int l = 0; l < LANES; l++)
      if (send_queue[l].size() > 0 || driving[l] || expected[l].size() > 0 || leaving_beats[l] > 0
          || (traffic_on[l] && traffic_left[l] > 0))
        return 0;
    return 1;
  endfunction

  // wait until every queued window has left, or report those that did not
  task automatic drain(int limit_cycles);
    longint start;
    start = cycle;
    while (!lanes_idle() && cycle - start < limit_cycles)
      @(posedge clk);
    for (int l = 0; l < LANES; l++) begin
      traffic_on[l] = 0;
      if (send_queue[l].size() > 0 || driving[l] || expected[l].size() > 0)
        fail($sformatf("lane %0d still holds %0d windows to send and %0d expected after %0d cycles", l,
                       send_queue[l].size() + driving[l], expected[l].size(), limit_cycles));
      send_queue[l].delete();
      driving[l] = 0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // the longer of a count of cycles and a time, in whole cycles of the clock that times the pulse
  function automatic int minimum_cycles(int cycles, real length_ns, real period_ns);
    int covering;
    covering = int'($ceil(length_ns / period_ns - 1.0e-6));
    return covering > cycles ? covering : cycles;
  endfunction

  task automatic set_reset_lengths();
    rst_n_min_cycles = minimum_cycles(40, 3.0 * ring_period_ns + 2.0 * clk_period_ns, clk_period_ns);
    ring_rst_n_min_cycles = minimum_cycles(6, 4.0 * ring_period_ns + 2.0 * clk_period_ns, ring_period_ns);
    rst_n_cycles = rst_n_min_cycles;
    ring_rst_n_cycles = ring_rst_n_min_cycles;
    void'($value$plusargs("rst_n_cycles=%d", rst_n_cycles));
    void'($value$plusargs("ring_rst_n_cycles=%d", ring_rst_n_cycles));
    note($sformatf("reset minimums at clk %0.3f ns, ring_clk %0.2f ns: rst_n %0d clk cycles (%0.2f ns), ring_rst_n %0d ring_clk cycles (%0.2f ns)",
                   clk_period_ns, ring_period_ns, rst_n_min_cycles, real'(rst_n_min_cycles) * clk_period_ns,
                   ring_rst_n_min_cycles, real'(ring_rst_n_min_cycles) * ring_period_ns));
    if (rst_n_cycles != rst_n_min_cycles || ring_rst_n_cycles != ring_rst_n_min_cycles)
      note($sformatf("reset pulses set to rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles", rst_n_cycles,
                     ring_rst_n_cycles));
  endtask

  // Edges of the other clock are counted from each pin change. A ring_clk
  // edge in the same time step as the change counts as the 1st after it.
  longint core_fall_ring_edge = 0;
  longint core_rise_ring_edge = -1;
  realtime ring_release_time = 0.0;
  int ring_falls = 0;

  function automatic longint ring_edges_before_now();
    return ring_edge_time == $realtime ? ring_edge - 1 : ring_edge;
  endfunction

  function automatic void set_rst_n(logic level);
    rst_n = level;
    if (level === 1'b0)
      core_fall_ring_edge = ring_edges_before_now();
    else
      core_rise_ring_edge = ring_edges_before_now();
  endfunction

  function automatic void set_ring_rst_n(logic level);
    ring_rst_n = level;
    if (level === 1'b1)
      ring_release_time = $realtime;
    else
      ring_falls++;
  endfunction

  // Call at a falling edge of clk, so that neither end of the pulse meets a
  // rising edge. The length is timed rather than counted in edges, because a
  // caller that wakes in the time step of a falling edge may come before it.
  task automatic pulse_rst_n(int cycles);
    set_rst_n(1'b0);
    #(real'(cycles) * clk_period_ns);
    set_rst_n(1'b1);
  endtask

  task automatic pulse_ring_rst_n(int cycles);
    set_ring_rst_n(1'b0);
    #(real'(cycles) * ring_period_ns);
    set_ring_rst_n(1'b1);
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    pulse_rst_n(cycles);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    pulse_ring_rst_n(cycles);
  endtask

  // Wait for the ring edge before the first cycle in which the master may send
  // after ring_rst_n. A word posted then is driven at the next falling edge,
  // four ring_clk cycles or more after the release.
  task automatic wait_ring_send_allowed();
    @(posedge ring_clk);
    while ($realtime + ring_period_ns / 2.0 < ring_release_time + 4.0 * ring_period_ns - 0.0005)
      @(posedge ring_clk);
  endtask

  // wait out the ring's idle time after ring_rst_n, then forget words in flight. Until the 4th ring_clk
  // edge after ring_rst_n falls at power-up the ring's output is undefined (interface, Resets), and the
  // noise source drives words that no master sent, so count stray words from the first settle after
  // power-up or after noise, and clear the count at no other time.
  bit count_strays_from_settle = 1;

  task automatic settle_ring();
    wait (ring_rst_n === 1'b1);
    wait_ring_send_allowed();
    master.flush();
    if (count_strays_from_settle)
      master.stray_words = 0;
    count_strays_from_settle = 0;
  endtask

  // a word sent in the first cycle at which the master may send is served
  task automatic check_first_ring_word(logic [2:0] node, string after);
    bit returned;
    bit ack;
    logic [31:0] data;
    ring_acquire();
    settle_ring();
    master.post(1'b0, node, INFO_ADDRESS, 32'h0);
    master.collect(returned, ack, data);
    ring_release();
    if (!returned || !ack || data[2:0] !== node)
      fail($sformatf("INFO of node %0d, sent in the first cycle allowed after %s, came back %b with ack %b and data %08h",
                     node, after, returned, ack, data));
  endtask

  task automatic wait_table_clear();
    wait (rst_n === 1'b1);
    wait_cycles(TABLE_CLEAR_CYCLES + 12);
  endtask

  // Power up with both resets held from time 0 for exactly their set lengths.
  task automatic start_run();
    fork
      begin
        #(real'(rst_n_cycles) * clk_period_ns);
        set_rst_n(1'b1);
      end
      begin
        #(real'(ring_rst_n_cycles) * ring_period_ns);
        set_ring_rst_n(1'b1);
      end
    join
    check_first_ring_word(MAP_CACHE_NODE, "power-up");
    wait_table_clear();
  endtask

  // ------------------------------------------------------------------
  // Counters

  function automatic logic [31:0] expected_counter(logic [2:0] node, int index);
    if (node == TOP_NODE)
      return index < 20 ? last_beats[index - 16] : sent_windows[index - 20];
    if (node == MAP_CACHE_NODE)
      return index == 16 ? lookups : hits;
    return status_windows[node - 1][index - 16];
  endfunction

  // read every counter of every node with no traffic running
  task automatic check_counters();
    command_t round [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    int total;
    total = 0;
    for (int index = 16; index < 24; index++) begin
      round = {};
      round.push_back(make_command(TOP_NODE, READ_REGISTER, 4'd0, 8'(index), '0));
      if (index < 23)
        for (int l = 0; l < LANES; l++)
          round.push_back(make_command(lane_node(l), READ_REGISTER, 4'd0, 8'(index), '0));
      if (index < 18)
        round.push_back(make_command(MAP_CACHE_NODE, READ_REGISTER, 4'd0, 8'(index), '0));
      run_commands(round, statuses, results);
      foreach (round[c]) begin
        if (statuses[c] !== DONE)
          fail($sformatf("counter read %0d on node %0d ended with status %b", index, round[c].node, statuses[c]));
        else if (results[c][31:0] !== expected_counter(round[c].node, index))
          fail($sformatf("node %0d counter %0d reads %0d, expected %0d", round[c].node, index, results[c][31:0],
                         expected_counter(round[c].node, index)));
        total++;
      end
    end
    note($sformatf("checked %0d counters: windows in %0d %0d %0d %0d, lookups %0d, hits %0d", total,
                   accepted_windows[0], accepted_windows[1], accepted_windows[2], accepted_windows[3], lookups, hits));
  endtask

  // ------------------------------------------------------------------
  // Ring protocol checks

  task automatic check_ring_basics();
    bit ack;
    logic [31:0] data;
    logic [3:0] status;
    logic [255:0] result;
    logic [3:0] kind;

    // node identities and the ring's length
    for (int n = 0; n < 6; n++) begin
      ring_access(1'b0, 3'(n), INFO_ADDRESS, 32'h0, ack, data);
      kind = n == 0 ? 4'd0 : n == 5 ? 4'd2 : 4'd1;
      if (!ack || data[2:0] !== 3'(n) || data[11:8] !== kind)
        fail($sformatf("INFO of node %0d reads %08h with ack %b", n, data, ack));
    end
    // The master counts from the edge before a word enters, so six ring
    // registers read as seven.
    if (master.latency != 7)
      fail($sformatf("ring words come back after %0d ring_clk cycles, not 6", master.latency - 1));

    // words that no node serves
    for (int n = 6; n < 8; n++) begin
      ring_access(1'b1, 3'(n), STAGE_ADDRESS, 32'hA5A5_0000 + n, ack, data);
      if (ack || data !== 32'hA5A5_0000 + n)
        fail($sformatf("a write to node %0d came back with ack %b and data %08h", n, ack, data));
    end

    // undecoded addresses
    ring_access(1'b1, lane_node(0), 8'h30, 32'hFFFF_FFFF, ack, data);
    if (!ack)
      fail("a write to an undecoded address was not acknowledged");
    ring_access(1'b0, lane_node(0), 8'h30, 32'h1234_5678, ack, data);
    if (!ack || data !== 32'h0)
      fail($sformatf("a read of an undecoded address returned %08h with ack %b", data, ack));

    // STAGE registers read back and COMMAND keeps the last command
    ring_access(1'b1, MAP_CACHE_NODE, STAGE_ADDRESS + 8'd7, 32'hC0DE_0007, ack, data);
    ring_access(1'b0, MAP_CACHE_NODE, STAGE_ADDRESS + 8'd7, 32'h0, ack, data);
    if (!ack || data !== 32'hC0DE_0007)
      fail($sformatf("STAGE7 of the map-cache reads %08h", data));

    // commands that must end with an error and change nothing
    run_command(make_command(lane_node(1), 4'd0, 4'd0, 8'd0, '0), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("opcode 0 ended with status %b", status));
    run_command(make_command(lane_node(2), 4'd9, 4'd0, 8'd0, '0), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("opcode 9 ended with status %b", status));
    run_command(make_command(lane_node(3), WRITE_ENTRY, 4'd3, 8'd1, '1), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a write to lane table 3 ended with status %b", status));
    run_command(make_command(MAP_CACHE_NODE, WRITE_ENTRY, 4'd4, 8'd1, '1), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a write to map-cache table 4 ended with status %b", status));
    run_command(make_command(TOP_NODE, READ_ENTRY, 4'd0, 8'd0, '0), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a table read on the top ended with status %b", status));
    run_command(make_command(lane_node(0), WRITE_REGISTER, 4'd0, 8'd16, 32'h55), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a write to a lane counter ended with status %b", status));
    run_command(make_command(TOP_NODE, WRITE_REGISTER, 4'd0, 8'd20, 32'h55), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a write to a top counter ended with status %b", status));
    run_command(make_command(MAP_CACHE_NODE, READ_REGISTER, 4'd0, 8'd2, '0), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a read of map-cache register 2 ended with status %b", status));
    run_command(make_command(lane_node(0), READ_REGISTER, 4'd0, 8'd2, '0), status, result);
    if (status !== DONE_WITH_ERROR)
      fail($sformatf("a read of lane register 2 ended with status %b", status));

    // the next good command clears the error
    run_command(make_command(lane_node(0), READ_REGISTER, 4'd0, 8'd0, '0), status, result);
    if (status !== DONE || result[31:0] !== 32'd4790)
      fail($sformatf("VXLAN-GPE port reads %0d with status %b", result[31:0], status));
    ring_access(1'b0, lane_node(0), COMMAND_ADDRESS, 32'h0, ack, data);
    if (data[15:0] !== 16'h0004)
      fail($sformatf("COMMAND of lane 0 reads %08h, not the last command", data));
    run_command(make_command(lane_node(3), READ_REGISTER, 4'd0, 8'd1, '0), status, result);
    if (status !== DONE || result[31:0] !== 32'd4341)
      fail($sformatf("LISP-GPE port reads %0d with status %b", result[31:0], status));
    check_busy_node();
    check_stage_isolation();
    note("ring identities, error commands and registers checked");
  endtask

  // each node keeps its own STAGE registers while words for others pass it
  // The top's node decodes STAGE0 alone, so its STAGE1 to STAGE7 read 0.
  task automatic check_stage_isolation();
    logic [31:0] expected;
    ring_word_t words [$];
    ring_reply_t replies [$];
    ring_acquire();
    for (int n = 0; n < 6; n++)
      for (int w = 0; w < 8; w++)
        words.push_back('{1'b1, 3'(n), STAGE_ADDRESS + 8'(w), {8'h5A, 8'(n), 8'(w), 8'hC3}});
    ring_exchange(words, replies);
    words = {};
    for (int n = 0; n < 6; n++)
      for (int w = 0; w < 8; w++)
        words.push_back('{1'b0, 3'(n), STAGE_ADDRESS + 8'(w), 32'h0});
    ring_exchange(words, replies);
    ring_release();
    for (int n = 0; n < 6; n++)
      for (int w = 0; w < 8; w++) begin
        expected = (n == 0 && w > 0) ? 32'h0 : {8'h5A, 8'(n), 8'(w), 8'hC3};
        if (replies[8 * n + w].data !== expected)
          fail($sformatf("STAGE%0d of node %0d reads %08h after writes to every node", w, n, replies[8 * n + w].data));
      end
  endtask

  // a busy node serves reads and passes writes to COMMAND and STAGE with ack 0
  task automatic check_busy_node();
    ring_word_t words [$];
    ring_reply_t replies [$];
    logic [3:0] status;
    bit ack;
    logic [31:0] data;
    ring_acquire();
    words.push_back('{1'b1, lane_node(2), STAGE_ADDRESS, 32'h1111_2222});
    words.push_back('{1'b1, lane_node(2), COMMAND_ADDRESS, {16'h0, 8'd1, 4'd0, READ_REGISTER}});
    words.push_back('{1'b0, lane_node(2), STATUS_ADDRESS, 32'h0});
    words.push_back('{1'b1, lane_node(2), COMMAND_ADDRESS, {16'h0, 8'd0, 4'd0, READ_REGISTER}});
    words.push_back('{1'b1, lane_node(2), STAGE_ADDRESS, 32'h3333_4444});
    ring_exchange(words, replies);
    ring_release();
    if (!replies[0].ack || !replies[1].ack)
      fail("an idle node did not acknowledge STAGE0 and COMMAND");
    if (!replies[2].ack || replies[2].data[0] !== 1'b1)
      fail($sformatf("STATUS read one cycle after COMMAND gave %b with ack %b", replies[2].data[3:0], replies[2].ack));
    if (replies[3].ack || replies[4].ack)
      fail("a busy node acknowledged a second COMMAND or a STAGE write");
    wait_not_busy(lane_node(2), status);
    if (status !== DONE)
      fail($sformatf("the command ended with status %b", status));
    ring_access(1'b0, lane_node(2), READ_ADDRESS, 32'h0, ack, data);
    if (data !== 32'd4341)
      fail($sformatf("READ0 holds %0d, so the ignored COMMAND ran", data));
    ring_access(1'b0, lane_node(2), STAGE_ADDRESS, 32'h0, ack, data);
    if (data !== 32'h1111_2222)
      fail($sformatf("STAGE0 holds %08h after a write while busy", data));
  endtask

  // compare every loaded entry of one lane and some of the map-cache
  task automatic verify_tables(int lane_index);
    command_t round [$];
    int route_index;
    route_index = 0;
    for (int i = 0; i < instances.size() || i < routes.size(); i++) begin
      round = {};
      if (i < instances.size())
        round.push_back(make_command(lane_node(lane_index), READ_ENTRY, 4'(instances[i].way),
                                     fold_instance(instances[i].id), '0));
      if (i < template_indexes.size())
        round.push_back(make_command(lane_node((lane_index + 1) % LANES), READ_ENTRY, 4'd2,
                                     template_indexes[i], '0));
      if (i < routes.size())
        round.push_back(make_command(MAP_CACHE_NODE, READ_ENTRY, 4'(routes[i].way), route_set(routes[i]), '0));
      verify_entries(round);
    end
    note("table entries read back");
  endtask

  // Write a spare entry of each table on every lane, read each back in the
  // next command, then check that a later write leaves READ0 to READ3 alone.
  task automatic check_entry_round_trip();
    command_t writes [$];
    command_t reads [$];
    ring_word_t words [$];
    ring_reply_t replies [$];
    logic [255:0] first_value [LANES];
    logic [255:0] width_mask;
    logic [7:0] index;
    for (int table_number = 0; table_number < 3; table_number++) begin
      width_mask = table_number == 2 ? {128'h0, {128{1'b1}}} : {192'h0, {64{1'b1}}};
      writes = {};
      reads = {};
      for (int l = 0; l < LANES; l++) begin
        index = (table_number == 2 ? 8'hF0 : 8'hE0) | 8'($urandom_range(0, 15));
        first_value[l] = {$urandom, $urandom, $urandom, $urandom} & width_mask;
        writes.push_back(entry_command(lane_node(l), table_number, index, first_value[l]));
        reads.push_back(make_command(lane_node(l), READ_ENTRY, 4'(table_number), index, '0));
      end
      write_tables(writes);
      verify_entries(reads);

      // rewrite the entries and read only the READ registers
      for (int l = 0; l < LANES; l++)
        writes[l].data = ~first_value[l] & width_mask;
      write_tables(writes);
      words = {};
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < 4; w++)
          words.push_back('{1'b0, lane_node(l), READ_ADDRESS + 8'(w), 32'h0});
      ring_acquire();
      ring_exchange(words, replies);
      ring_release();
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < 4; w++)
          if (!replies[4 * l + w].ack || replies[4 * l + w].data !== first_value[l][32*w +: 32])
            fail($sformatf("READ%0d of lane %0d reads %08h with ack %b after a write to table %0d", w, l,
                           replies[4 * l + w].data, replies[4 * l + w].ack, table_number));
      verify_entries(reads);
    end
    note("a spare entry of every lane table written, read straight back and rewritten");
  endtask

  // ------------------------------------------------------------------
  // Workload: four lanes at full rate with table commands at the ring's full rate

  bit churn_on = 0;
  int churn_rounds = 0;
  int ring_loops = 0;

  // Churn writes only entries that no window uses: instance sets 0xE0 to 0xEF,
  // templates 0xF0 to 0xFF and map-cache way 3 under VRF 0xFFF.
  task automatic churn();
    command_t round [$];
    route_t route;
    logic [7:0] index;
    ring_loops++;
    while (churn_on) begin
      round = {};
      route.vrf = 12'hFFF;
      route.protocol = 8'd2;
      route.destination = {$urandom, $urandom, $urandom, $urandom};
      route.template_index = 8'hF0 | 8'($urandom_range(0, 15));
      route.outgoing = 24'($urandom);
      route.valid = 1;
      round.push_back(entry_command(MAP_CACHE_NODE, 3, route_set(route), route_entry(route)));
      for (int l = 0; l < LANES; l++) begin
        index = 8'hE0 | 8'($urandom_range(0, 15));
        if ($urandom_range(0, 1))
          round.push_back(entry_command(lane_node(l), $urandom_range(0, 1), index,
                                        {192'h0, pack_instance_entry(1'b1, {16'hA5A5, index}, 12'hFFF, 3'b111, 8'h0)}));
        else
          round.push_back(entry_command(lane_node(l), 2, index | 8'h10, {128'h0, template_for(l, index | 8'h10, 1)}));
      end
      write_tables(round);
      churn_rounds++;
    end
    ring_loops--;
  endtask

  int carry_reads = 0;
  int nearest_carry_read = -1;

  // read counters while they count, and hold each value between the counts
  // before and after the read
  task automatic watch_counters();
    command_t round [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    int low [6];
    int high [6];
    int lane_index;
    int value;
    int reads;
    reads = 0;
    ring_loops++;
    while (churn_on) begin
      lane_index = reads % LANES;

      // Hold the ring from shortly before the carry into bit 8 of lane 0's
      // count, so the read lands on the carry.
      ring_acquire();
      if (last_beats[0] >= 100 && last_beats[0] < 254) begin
        lane_index = 0;
        while (last_beats[0] < 254)
          @(posedge clk);
      end

      round = {};
      round.push_back(make_command(TOP_NODE, READ_REGISTER, 4'd0, 8'(16 + lane_index), '0));
      for (int l = 0; l < LANES; l++)
        round.push_back(make_command(lane_node(l), READ_REGISTER, 4'd0, 8'd16, '0));
      round.push_back(make_command(MAP_CACHE_NODE, READ_REGISTER, 4'd0, 8'd16, '0));
      low[0] = last_beats[lane_index];
      for (int l = 0; l < LANES; l++)
        low[l + 1] = status_windows[l][0];
      low[5] = lookups;
      run_commands_held(round, statuses, results);
      ring_release();
      high[0] = last_beats[lane_index];
      for (int l = 0; l < LANES; l++)
        high[l + 1] = status_windows[l][0] + expected[l].size() + 1;
      high[5] = completed_windows[0] + completed_windows[1] + completed_windows[2] + completed_windows[3];
      foreach (round[c]) begin
        value = int'(results[c][31:0]);
        if (statuses[c] !== DONE)
          fail($sformatf("counter read on node %0d ended with status %b", round[c].node, statuses[c]));
        else if (value < low[c] || value > high[c])
          fail($sformatf("counter on node %0d reads %0d while counting from %0d to %0d", round[c].node,
                         value, low[c], high[c]));
      end
      value = int'(results[0][31:0]);
      if (low[0] < 256 && high[0] >= 256)
        carry_reads++;
      if (nearest_carry_read < 0 || (value - 256) * (value - 256) < (nearest_carry_read - 256) * (nearest_carry_read - 256))
        nearest_carry_read = value;
      reads++;
    end
    note($sformatf("%0d rounds of counter reads during traffic, %0d across the carry into bit 8, nearest read %0d",
                   reads, carry_reads, nearest_carry_read));
    ring_loops--;
  endtask

  task automatic test_workload();
    longint measure_start;
    longint measure_end;
    int windows_at_start;
    int windows_at_end;
    int windows_per_lane;
    int worst_latency;
    real mpps;

    windows_per_lane = 400;
    void'($value$plusargs("windows=%d", windows_per_lane));
    watchdog_ns = 40000;
    start_run();
    load_tables();

    note($sformatf("sustained workload, %0d windows a lane, out_ready at 1", windows_per_lane));
    set_mix(80, 4, 3, 3, 2, 4, 3, 1);
    latency_checked = 1;
    max_latency = 0;
    churn_on = 1;
    fork
      churn();
      watch_counters();
    join_none
    start_traffic(windows_per_lane);

    // measure over a whole number of window periods
    wait_cycles(200);
    measure_start = cycle;
    windows_at_start = accepted_windows[0] + accepted_windows[1] + accepted_windows[2] + accepted_windows[3];
    wait_cycles(8 * (windows_per_lane - 60));
    measure_end = cycle;
    windows_at_end = accepted_windows[0] + accepted_windows[1] + accepted_windows[2] + accepted_windows[3];
    mpps = real'(windows_at_end - windows_at_start) * 1000.0 / (real'(measure_end - measure_start) * clk_period_ns);
    note($sformatf("%0d windows accepted in %0d cycles", windows_at_end - windows_at_start,
                   measure_end - measure_start));
    note($sformatf("latency measured on %0d windows", latency_windows));

    drain(1000);
    worst_latency = max_latency;

    // Short windows give more lookups than the sustained mix, so the latency
    // bound does not apply to them.
    note("short lookup windows on every lane at once, table writes still running");
    latency_checked = 0;
    for (int round = 0; round < 2; round++) begin
      lookup_burst(40);
      drain(1500);
    end
    churn_on = 0;
    wait (ring_loops == 0);
    note($sformatf("%0d churn rounds of table writes ran during traffic", churn_rounds));
    check_counters();

    $display("FIGURE mpps %0.1f", mpps);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (mpps < 500.0)
      fail($sformatf("the block carried %0.1f Mpps, under 500", mpps));
    if (worst_latency > LATENCY_BOUND)
      fail($sformatf("worst latency %0d cycles is over %0d", worst_latency, LATENCY_BOUND));
    if (carry_reads == 0)
      fail("no counter read fell across the carry into bit 8");
  endtask

  // ------------------------------------------------------------------
  // Lookups from every lane in the same cycles

  // Cut a window right after the last byte of its key, so each lane asks for
  // lookups as often as its ingress allows.
  function automatic send_item_t short_lookup_item(int lane_index);
    packet_t packet;
    route_t route;
    send_item_t item;
    lane_result_t result;
    int last_needed;
    route = routes[$urandom_range(0, routes.size() - 1)];
    while (route.protocol == 8'd2 && $urandom_range(0, 3) != 0)
      route = routes[$urandom_range(0, routes.size() - 1)];
    packet = base_packet(lane_index);
    packet.vlan_tags = $urandom_range(0, 3) == 0 ? 1 : 0;
    packet.ipv6_outer = 0;
    packet.ipv4_option_bytes = $urandom_range(0, 3) == 0 ? 4 : 0;
    packet.next_protocol = route.protocol;
    packet.instance_id = instance_for(route.vrf, route.protocol);
    packet.inner_destination = route.destination;
    item.window = build_window(packet, $urandom);
    item.beats = 8;
    item.extra_beats = 0;
    result = model_result(committed, lane_index, item.window);
    if (result.lookup_made) begin
      case (result.next_protocol)
        8'd1: last_needed = result.inner_start + 19;
        8'd2: last_needed = result.inner_start + 39;
        default: last_needed = result.inner_start + 13;
      endcase
      item.beats = last_needed / 16 + 1;
    end
    return item;
  endfunction

  // queue the same number of windows on every lane in one cycle
  task automatic lookup_burst(int windows_per_lane);
    @(negedge clk);
    for (int w = 0; w < windows_per_lane; w++)
      for (int l = 0; l < LANES; l++)
        send_queue[l].push_back(short_lookup_item(l));
  endtask

  // ------------------------------------------------------------------
  // Random traffic with backpressure and every status

  task automatic test_traffic();
    int windows_per_lane;
    windows_per_lane = 120;
    void'($value$plusargs("windows=%d", windows_per_lane));
    watchdog_ns = 40000;
    start_run();
    check_ring_basics();
    load_tables();
    verify_tables(seed % LANES);
    check_entry_round_trip();

    note("random traffic with gaps, early in_last, extra beats and egress backpressure");
    set_mix(40, 10, 10, 10, 8, 12, 8, 2);
    early_last_percent = 5;
    extra_beat_percent = 5;
    for (int l = 0; l < LANES; l++) begin
      gap_percent[l] = $urandom_range(0, 30);
      ready_percent[l] = $urandom_range(40, 100);
    end
    start_traffic(windows_per_lane);
    wait_cycles(8 * windows_per_lane);
    for (int l = 0; l < LANES; l++)
      ready_percent[l] = $urandom_range(10, 30);
    drain(300 * windows_per_lane);
    for (int l = 0; l < LANES; l++) begin
      gap_percent[l] = 0;
      ready_percent[l] = 100;
    end
    check_counters();

    for (int s = 0; s < 7; s++)
      if (run_status_seen[s] == 0)
        fail($sformatf("no window left with status %0d", s));
    if (longest_rewritten == 0)
      fail("no window with the longest outer header was rewritten");
    note($sformatf("%0d windows with the longest outer header rewritten", longest_rewritten));
    note($sformatf("statuses seen: %0d %0d %0d %0d %0d %0d %0d", run_status_seen[0], run_status_seen[1],
                   run_status_seen[2], run_status_seen[3], run_status_seen[4], run_status_seen[5], run_status_seen[6]));
  endtask

  // ------------------------------------------------------------------
  // Table rewrites and port changes during traffic

  // run one change and leave the ring quiet long enough for windows to pass
  task automatic change_during_traffic(command_t command, string what);
    command_t commands [$];
    commands.push_back(command);
    write_tables(commands);
    verify_entries_after(command);
    note(what);
    wait_cycles(150);
  endtask

  task automatic verify_entries_after(command_t command);
    command_t commands [$];
    logic [3:0] status;
    logic [255:0] result;
    if (command.opcode == WRITE_ENTRY) begin
      commands.push_back(make_command(command.node, READ_ENTRY, command.table_number, command.index, '0));
      verify_entries(commands);
    end else begin
      run_command(make_command(command.node, READ_REGISTER, 4'd0, command.index, '0), status, result);
      if (status !== DONE || result[15:0] !== command.data[15:0])
        fail($sformatf("port register %0d of node %0d reads %0d", command.index, command.node, result[15:0]));
    end
  endtask

  task automatic test_rewrite();
    route_t route;
    logic [63:0] instance_entry;
    logic [127:0] template_entry;
    int lane_index;
    watchdog_ns = 40000;
    start_run();
    load_tables();

    note("table rewrites and overlay port changes during traffic");
    set_mix(70, 4, 4, 4, 2, 12, 4, 0);
    for (int l = 0; l < LANES; l++) begin
      gap_percent[l] = l < 2 ? 0 : 20;
      ready_percent[l] = l == 3 ? 70 : 100;
    end
    start_traffic(100000);
    wait_cycles(100);

    // a map-cache entry moves from template 0x05 to 0x0A, then is cleared and restored
    route = routes[0];
    route.template_index = 8'h05;
    change_during_traffic(entry_command(MAP_CACHE_NODE, route.way, route_set(route), route_entry(route)),
                          "map-cache entry moved to template 0x05");
    route.template_index = 8'h0A;
    change_during_traffic(entry_command(MAP_CACHE_NODE, route.way, route_set(route), route_entry(route)),
                          "map-cache entry moved to template 0x0A, which is not valid");
    route.valid = 0;
    change_during_traffic(entry_command(MAP_CACHE_NODE, route.way, route_set(route), route_entry(route)),
                          "map-cache entry cleared, so the higher way answers");
    route = routes[0];
    route.outgoing = 24'h5A5A5A;
    change_during_traffic(entry_command(MAP_CACHE_NODE, route.way, route_set(route), route_entry(route)),
                          "map-cache entry restored with a new outgoing instance");

    // instance entries change VRF, lose valid and return
    lane_index = $urandom_range(0, LANES - 1);
    instance_entry = pack_instance_entry(1'b1, 24'h0A0B0C, 12'hAB5, 3'b011, 8'hFF);
    change_during_traffic(entry_command(lane_node(lane_index), 0, fold_instance(24'h0A0B0C), {192'h0, instance_entry}),
                          $sformatf("lane %0d instance 0x0A0B0C moved to VRF 0xAB5", lane_index));
    instance_entry = pack_instance_entry(1'b0, 24'h0A0B0C, 12'hAB5, 3'b011, 8'hFF);
    change_during_traffic(entry_command(lane_node(lane_index), 0, fold_instance(24'h0A0B0C), {192'h0, instance_entry}),
                          $sformatf("lane %0d instance 0x0A0B0C cleared", lane_index));
    instance_entry = pack_instance_entry(1'b1, 24'h0A0B0C, 12'h00A, 3'b111, 8'h00);
    change_during_traffic(entry_command(lane_node(lane_index), 0, fold_instance(24'h0A0B0C), {192'h0, instance_entry}),
                          $sformatf("lane %0d instance 0x0A0B0C restored", lane_index));

    // templates change MACs and tag, lose valid and return
    lane_index = (lane_index + 1) % LANES;
    template_entry = pack_template_entry(1'b1, 1'b1, 8'hC3, 16'hE00F, 48'h0200_DEAD_BEEF, 48'h0200_0BAD_F00D);
    change_during_traffic(entry_command(lane_node(lane_index), 2, 8'd1, {128'h0, template_entry}),
                          $sformatf("lane %0d template 1 rewritten with a VLAN tag", lane_index));
    template_entry = pack_template_entry(1'b0, 1'b1, 8'hC3, 16'hE00F, 48'h0200_DEAD_BEEF, 48'h0200_0BAD_F00D);
    change_during_traffic(entry_command(lane_node(lane_index), 2, 8'd1, {128'h0, template_entry}),
                          $sformatf("lane %0d template 1 made not valid", lane_index));
    change_during_traffic(entry_command(lane_node(lane_index), 2, 8'd1, {128'h0, template_for(lane_index, 8'd1, 1)}),
                          $sformatf("lane %0d template 1 restored", lane_index));

    // overlay ports move and return, one lane at a time
    for (int l = 0; l < LANES; l++) begin
      change_during_traffic(make_command(lane_node(l), WRITE_REGISTER, 4'd0, 8'd0, 256'd4789),
                            $sformatf("lane %0d VXLAN-GPE port set to 4789", l));
      change_during_traffic(make_command(lane_node(l), WRITE_REGISTER, 4'd0, 8'd1, 256'd4790),
                            $sformatf("lane %0d LISP-GPE port set to 4790", l));
    end
    for (int l = 0; l < LANES; l++) begin
      change_during_traffic(make_command(lane_node(l), WRITE_REGISTER, 4'd0, 8'd0, 256'd4790),
                            $sformatf("lane %0d VXLAN-GPE port set back to 4790", l));
      change_during_traffic(make_command(lane_node(l), WRITE_REGISTER, 4'd0, 8'd1, 256'd4341),
                            $sformatf("lane %0d LISP-GPE port set back to 4341", l));
    end

    for (int l = 0; l < LANES; l++)
      traffic_left[l] = 0;
    drain(2000);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Table commands that a reset meets

  // what the rules allow a command that rst_n meets, by the ring edge at which
  // its node took COMMAND
  typedef enum int {
    ENDS_EITHER,
    ENDS_ABORTED,
    ENDS_BY_ENTRY,
    ENDS_DONE
  } command_rule_t;

  // Judge after the rise, so that a command written in the reset is placed
  // against it.
  function automatic command_rule_t core_command_rule(longint taken_edge);
    if (core_rise_ring_edge >= core_fall_ring_edge && taken_edge > core_rise_ring_edge)
      return taken_edge - core_rise_ring_edge <= 4 ? ENDS_BY_ENTRY : ENDS_DONE;
    if (taken_edge - core_fall_ring_edge >= 4)
      return ENDS_ABORTED;
    return ENDS_EITHER;
  endfunction

  function automatic string rule_text(command_rule_t rule);
    case (rule)
      ENDS_EITHER: return "in flight at the fall or written at the 1st to 3rd edge after it: done or aborted, entry cleared";
      ENDS_ABORTED: return "written from the 4th edge after the fall to the rise: aborted, entry cleared";
      ENDS_BY_ENTRY: return "written at the 1st to 4th edge after the rise: aborted with the entry cleared, or done with it new";
      default: return "written from the 5th edge after the rise: done, entry new";
    endcase
  endfunction

  // A read changes no entry, so it passes both entry tests.
  function automatic bit rule_holds(command_rule_t rule, logic [3:0] status, bit entry_new, bit entry_cleared);
    case (rule)
      ENDS_EITHER: return (status === DONE || status === ABORTED) && entry_cleared;
      ENDS_ABORTED: return status === ABORTED && entry_cleared;
      ENDS_BY_ENTRY: return (status === ABORTED && entry_cleared) || (status === DONE && entry_new);
      default: return status === DONE && entry_new;
    endcase
  endfunction

  // a ring edge as the n-th after the fall or the rise of rst_n, or as
  // counted back from the last edge before the fall
  function automatic string edge_text(longint taken_edge);
    if (core_rise_ring_edge >= core_fall_ring_edge && taken_edge > core_rise_ring_edge)
      return $sformatf("r%0d", taken_edge - core_rise_ring_edge);
    if (taken_edge > core_fall_ring_edge)
      return $sformatf("f%0d", taken_edge - core_fall_ring_edge);
    return $sformatf("%0d", taken_edge - core_fall_ring_edge);
  endfunction

  function automatic string status_letter(logic [3:0] status);
    if (status === DONE)
      return "D";
    if (status === ABORTED)
      return "A";
    if (status === BUSY)
      return "B";
    return "?";
  endfunction

  logic [7:0] ring_side_addresses [4] = '{STATUS_ADDRESS, COMMAND_ADDRESS, STAGE_ADDRESS, READ_ADDRESS};

  // With follow_up, each node of a sequence gets a write as soon as STATUS
  // reads idle.
  bit follow_up = 0;

  localparam int CUT_CORE = 1;
  localparam int CUT_RING = 2;
  localparam int CUT_BOTH = 3;
  localparam logic [7:0] CUT_INDEX = 8'hF7;
  localparam int RESENDS = 24;

  // Pass text through string arguments, because a conditional between
  // literals of two lengths pads the shorter in some simulators.
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string cut_name(int cut);
    return choose(cut == CUT_CORE, "rst_n", choose(cut == CUT_RING, "ring_rst_n", "both resets"));
  endfunction

  // The nodes from the end of the ring to its start. COMMAND words sent in
  // this order with an idle word between are taken at edges in a row, and
  // without the idle words all at one edge.
  logic [2:0] sequence_nodes [6] = '{3'd2, 3'd4, MAP_CACHE_NODE, 3'd3, 3'd1, TOP_NODE};

  // A command on an entry that no window reads: instance way 0 of a lane and
  // way 3 of the map-cache, both written not valid, a lane's VXLAN-GPE port,
  // or a counter of the top.
  function automatic command_t cut_command(logic [2:0] node, bit read, bit port);
    logic [255:0] value;
    if (node == TOP_NODE)
      return make_command(TOP_NODE, READ_REGISTER, 4'd0, 8'(16 + $urandom_range(0, 7)), '0);
    if (port && node != MAP_CACHE_NODE)
      return make_command(node, read ? READ_REGISTER : WRITE_REGISTER, 4'd0, 8'd0, read ? '0 : 256'd4789);
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = $urandom;
    if (node == MAP_CACHE_NODE)
      value[255] = 1'b0;
    else
      value = {192'h0, 1'b0, value[62:0]};
    return make_command(node, read ? READ_ENTRY : WRITE_ENTRY, node == MAP_CACHE_NODE ? 4'd3 : 4'd0, CUT_INDEX,
                        read ? '0 : value);
  endfunction

  function automatic bit is_write(command_t command);
    return command.opcode == WRITE_ENTRY || command.opcode == WRITE_REGISTER;
  endfunction

  // the read that shows what a command left in its entry or port
  function automatic command_t readback_of(command_t command);
    if (command.opcode == WRITE_REGISTER || command.opcode == READ_REGISTER)
      return make_command(command.node, READ_REGISTER, 4'd0, command.index, '0);
    return make_command(command.node, READ_ENTRY, command.table_number, command.index, '0);
  endfunction

  function automatic logic [255:0] value_before(command_t command);
    if (command.node == TOP_NODE)
      return '0;
    if (command.opcode == WRITE_REGISTER || command.opcode == READ_REGISTER)
      return command.index == 0 ? 256'(committed.lanes[command.node - 1].vxlan_gpe_port)
                                : 256'(committed.lanes[command.node - 1].lisp_gpe_port);
    return model_entry(command.node, command.table_number, command.index);
  endfunction

  function automatic logic [255:0] cleared_value(command_t command);
    if (command.opcode == WRITE_REGISTER || command.opcode == READ_REGISTER)
      return command.index == 0 ? 256'd4790 : 256'd4341;
    return '0;
  endfunction

  function automatic logic [255:0] read_width(command_t command, logic [255:0] value);
    if (command.opcode == WRITE_REGISTER || command.opcode == READ_REGISTER)
      return {240'h0, value[15:0]};
    return value;
  endfunction

  // Stage the writes, then send the COMMAND words and drop the resets that cut
  // selects. Their fall is the clk falling edge nearest to offset_ns from the
  // ring edge of the first COMMAND, before it if negative.
  task automatic run_sequence(input command_t commands [$], input bit one_edge, input int cut,
                              input real offset_ns, output ring_reply_t replies [$]);
    ring_word_t words [$];
    ring_reply_t staged [$];
    realtime first_edge_time;
    realtime fall_time;
    int lead;
    foreach (commands[c])
      for (int w = 0; w < commands[c].stage_words; w++)
        words.push_back('{1'b1, commands[c].node, STAGE_ADDRESS + 8'(w), commands[c].data[32*w +: 32]});
    if (words.size() > 0) begin
      ring_exchange(words, staged);
      foreach (staged[i])
        if (!staged[i].ack)
          fail($sformatf("node %0d ignored a STAGE write while idle", words[i].node));
    end

    // Words posted at a rising edge reach lane 1 at the 6th edge after it.
    // Post them late enough for a fall that comes before.
    @(posedge ring_clk);
    lead = offset_ns < -4.0 * ring_period_ns ? int'($ceil(-offset_ns / ring_period_ns)) : 0;
    first_edge_time = $realtime + real'(lead + 6) * ring_period_ns;
    fall_time = clk_period_ns * $floor((first_edge_time + offset_ns) / clk_period_ns + 0.5);
    if (cut != 0)
      fork
        begin
          #(fall_time - $realtime);
          if (cut & CUT_RING)
            fork
              pulse_ring_rst_n(ring_rst_n_cycles);
            join_none
          if (cut & CUT_CORE)
            pulse_rst_n(rst_n_cycles);
        end
      join_none
    repeat (lead)
      @(posedge ring_clk);
    words = {};
    foreach (commands[c]) begin
      words.push_back('{1'b1, commands[c].node, COMMAND_ADDRESS,
                        {16'h0, commands[c].index, commands[c].table_number, commands[c].opcode}});
      if (!one_edge && c < commands.size() - 1)
        words.push_back('{1'b0, 3'd7, INFO_ADDRESS, 32'h0});
    end
    ring_exchange(words, replies);
  endtask

  // Follow the commands of a sequence to their end and judge what each left
  // behind, against the rule of the resets that cut applied.
  task automatic finish_sequence(input command_t commands [$], input ring_reply_t replies [$], input bit one_edge,
                                 input int cut, input logic [255:0] prior [$], input int cuts, output string summary);
    ring_word_t words [$];
    ring_reply_t answers [$];
    command_t readbacks [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    logic [255:0] read_data [$];
    logic [3:0] status [$];
    bit taken [$];
    longint taken_edge [$];
    command_rule_t rule;
    logic [255:0] seen;
    logic [255:0] fresh;
    bit entry_new;
    bit entry_cleared;
    int k;
    command_t next [$];
    bit next_sent [$];
    logic [3:0] next_status [$];
    longint next_edge [$];
    int next_done_edges [$];
    int done_edges [$];
    int word_command [$];
    int word_kind [$];

    foreach (commands[c]) begin
      next.push_back(cut_command(commands[c].node, 0, commands[c].opcode == WRITE_REGISTER));
      next_sent.push_back(0);
      next_status.push_back(BUSY);
      next_edge.push_back(-1);
      next_done_edges.push_back(-1);
      done_edges.push_back(-1);
      k = one_edge ? c : 2 * c;
      taken.push_back(replies[k].returned && replies[k].ack);
      taken_edge.push_back(command_edge[commands[c].node]);
      status.push_back(BUSY);
      read_data.push_back('0);
      if (cut == CUT_CORE && !taken[c])
        fail($sformatf("COMMAND to node %0d next to rst_n came back %b with ack %b", commands[c].node,
                       replies[k].returned, replies[k].ack));
    end

    if (cut == CUT_CORE) begin
      // STATUS until no command is busy. With follow_up, each node gets its
      // next command as soon as STATUS reads idle.
      for (int poll = 0; poll < 80; poll++) begin
        words = {};
        word_command = {};
        word_kind = {};
        foreach (commands[c])
          if (status[c][0] === 1'b1) begin
            words.push_back('{1'b0, commands[c].node, STATUS_ADDRESS, 32'h0});
            word_command.push_back(c);
            word_kind.push_back(0);
          end else if (follow_up && !next_sent[c]) begin
            for (int w = 0; w < next[c].stage_words; w++) begin
              words.push_back('{1'b1, next[c].node, STAGE_ADDRESS + 8'(w), next[c].data[32*w +: 32]});
              word_command.push_back(c);
              word_kind.push_back(1);
            end
            words.push_back('{1'b1, next[c].node, COMMAND_ADDRESS,
                              {16'h0, next[c].index, next[c].table_number, next[c].opcode}});
            word_command.push_back(c);
            word_kind.push_back(2);
            next_sent[c] = 1;
          end else if (next_sent[c] && next_status[c][0] === 1'b1) begin
            words.push_back('{1'b0, commands[c].node, STATUS_ADDRESS, 32'h0});
            word_command.push_back(c);
            word_kind.push_back(3);
          end
        if (words.size() == 0)
          break;
        ring_exchange(words, answers);
        foreach (answers[i]) begin
          k = word_command[i];
          if (word_kind[i] == 0 && answers[i].ack) begin
            status[k] = answers[i].data[3:0];
            if (status[k][0] === 1'b0)
              done_edges[k] = rst_n === 1'b1 ? reset_high_edges : -1;
          end
          if (word_kind[i] == 1 && !answers[i].ack)
            fail($sformatf("node %0d ignored a STAGE write once STATUS read idle", words[i].node));
          if (word_kind[i] == 2) begin
            next_edge[k] = command_edge[next[k].node];
            if (!answers[i].ack)
              fail($sformatf("node %0d ignored COMMAND once STATUS read idle", words[i].node));
          end
          if (word_kind[i] == 3 && answers[i].ack) begin
            next_status[k] = answers[i].data[3:0];
            if (next_status[k][0] === 1'b0)
              next_done_edges[k] = rst_n === 1'b1 ? reset_high_edges : -1;
          end
        end
      end
      words = {};
      foreach (commands[c])
        if (status[c] === DONE && !is_write(commands[c]))
          for (int w = 0; w < commands[c].read_words; w++)
            words.push_back('{1'b0, commands[c].node, READ_ADDRESS + 8'(w), 32'h0});
      if (words.size() > 0) begin
        ring_exchange(words, answers);
        k = 0;
        foreach (commands[c])
          if (status[c] === DONE && !is_write(commands[c]))
            for (int w = 0; w < commands[c].read_words; w++) begin
              read_data[c][32*w +: 32] = answers[k].data;
              k++;
            end
      end
    end else begin
      // ring-side registers of every node are back at 0
      settle_ring();
      words = {};
      foreach (commands[c])
        foreach (ring_side_addresses[a])
          words.push_back('{1'b0, commands[c].node, ring_side_addresses[a], 32'h0});
      ring_exchange(words, answers);
      foreach (answers[i])
        if (!answers[i].ack || answers[i].data !== 32'h0)
          fail($sformatf("register %02h of node %0d reads %08h with ack %b after ring_rst_n", words[i].address,
                         words[i].node, answers[i].data, answers[i].ack));
    end
    ring_loss_allowed = 0;
    ring_release();

    if (cut & CUT_CORE) begin
      wait (core_cuts > cuts && rst_n === 1'b1);
      wait_table_clear();
    end

    // read back every entry and port, which also shows that a new command runs
    foreach (commands[c])
      readbacks.push_back(readback_of(commands[c]));
    run_commands(readbacks, statuses, results);

    summary = "";
    foreach (commands[c]) begin
      if (statuses[c] !== DONE)
        fail($sformatf("a read of node %0d after %s ended with status %b", commands[c].node, cut_name(cut),
                       statuses[c]));
      seen = read_width(commands[c], results[c]);
      fresh = read_width(commands[c], commands[c].data);
      if (commands[c].node == TOP_NODE) begin
        entry_new = 1;
        entry_cleared = 1;
      end else if (is_write(commands[c])) begin
        entry_new = seen === fresh;
        entry_cleared = seen === cleared_value(commands[c]);
      end else begin
        entry_new = 1;
        entry_cleared = seen === (cut & CUT_CORE ? cleared_value(commands[c]) : prior[c]);
      end

      if (cut == CUT_CORE) begin
        rule = core_command_rule(taken_edge[c]);

        // the next command writes the entry last, and is judged by its own edge
        if (next_sent[c]) begin
          judge_end(next[c], core_command_rule(next_edge[c]), next_edge[c], next_status[c], next_done_edges[c],
                    commands[c].node == TOP_NODE || seen === read_width(next[c], next[c].data),
                    commands[c].node == TOP_NODE || seen === cleared_value(next[c]), seen);
          entry_new = 1;
          entry_cleared = 1;
        end
        judge_end(commands[c], rule, taken_edge[c], status[c], done_edges[c], entry_new, entry_cleared, seen);

        // a read that ended done returns the entry that it met
        if (status[c] === DONE && !is_write(commands[c]) && commands[c].node != TOP_NODE
            && read_width(commands[c], read_data[c]) !== (rule == ENDS_EITHER ? prior[c] : cleared_value(commands[c])))
          fail($sformatf("a read of node %0d that ended done next to rst_n returned %h", commands[c].node,
                         read_data[c]));
        if (status[c] === DONE && entry_new && is_write(commands[c]) && rule != ENDS_EITHER && !next_sent[c])
          apply_command(committed, commands[c]);
        if (next_sent[c] && next_status[c] === DONE && core_command_rule(next_edge[c]) != ENDS_EITHER)
          apply_command(committed, next[c]);
        summary = {summary, " ", edge_text(taken_edge[c]), status_letter(status[c])};
        if (next_sent[c])
          summary = {summary, ">", edge_text(next_edge[c]), status_letter(next_status[c])};
      end else if (cut == CUT_RING) begin
        if (is_write(commands[c]) && seen !== fresh && seen !== read_width(commands[c], prior[c]))
          fail($sformatf("node %0d reads %h after ring_rst_n cut a write of %h over %h", commands[c].node, seen,
                         fresh, prior[c]));
        if (!is_write(commands[c]) && !entry_cleared)
          fail($sformatf("node %0d reads %h after ring_rst_n cut a read of it, not %h", commands[c].node, seen,
                         prior[c]));
        if (is_write(commands[c]) && seen === fresh)
          apply_command(committed, commands[c]);
        summary = {summary, " ", choose(is_write(commands[c]), choose(seen === fresh, "N", "O"), "R")};
        if (!taken[c])
          summary = {summary, "-"};
      end else begin
        if (commands[c].node != TOP_NODE && seen !== cleared_value(commands[c]))
          fail($sformatf("node %0d reads %h after both resets cut a command, not cleared", commands[c].node, seen));
        summary = {summary, choose(taken[c], " C", " C-")};
      end
    end
  endtask

  // A command that waits for the clear cannot end before it, so STATUS
  // reading idle sooner after the rise is a fault. The top has no table to
  // clear.
  task automatic judge_end(command_t command, command_rule_t rule, longint taken_edge, logic [3:0] status,
                           int done_edges, bit entry_new, bit entry_cleared, logic [255:0] seen);
    if (!rule_holds(rule, status, entry_new, entry_cleared))
      fail($sformatf("command %0d on node %0d, COMMAND at ring edge %s, ended %b and its entry reads %h; allowed: %s",
                     command.opcode, command.node, edge_text(taken_edge), status, seen, rule_text(rule)));
    if ((rule == ENDS_BY_ENTRY || rule == ENDS_DONE) && status === DONE && command.node != TOP_NODE
        && done_edges >= 0 && done_edges < TABLE_CLEAR_CYCLES)
      fail($sformatf("command %0d on node %0d, COMMAND at ring edge %s, ended done %0d cycles after rst_n rose, in the table clear",
                     command.opcode, command.node, edge_text(taken_edge), done_edges));
  endtask

  // Count the ring edges from the one at which a node takes COMMAND to the
  // first at which its STATUS reads idle.
  task automatic measure_crossing(command_t command, output int edges);
    ring_word_t words [$];
    ring_reply_t replies [$];
    for (int w = 0; w < command.stage_words; w++)
      words.push_back('{1'b1, command.node, STAGE_ADDRESS + 8'(w), command.data[32*w +: 32]});
    words.push_back('{1'b1, command.node, COMMAND_ADDRESS,
                      {16'h0, command.index, command.table_number, command.opcode}});
    for (int k = 0; k < 12; k++)
      words.push_back('{1'b0, command.node, STATUS_ADDRESS, 32'h0});
    ring_acquire();
    ring_exchange(words, replies);
    ring_release();
    edges = 0;
    for (int k = 1; k <= 12; k++)
      if (edges == 0 && replies[command.stage_words + k].ack && replies[command.stage_words + k].data[0] === 1'b0)
        edges = k;
    if (edges == 0)
      fail($sformatf("a command on node %0d was still busy 12 ring_clk cycles after COMMAND", command.node));
    if (is_write(command))
      apply_command(committed, command);
  endtask

  // Drop a reset at each clk cycle from one before the last COMMAND edge of a
  // sequence to a ring cycle after it. Each node takes COMMAND a ring cycle
  // after the one before, so every clk cycle of each command's crossing meets
  // a fall.
  task automatic crossing_sweep(int cut, bit reads);
    command_t commands [$];
    command_t writes [$];
    logic [255:0] prior [$];
    ring_reply_t replies [$];
    string summary;
    int last_step;
    int crossing;
    int cuts;
    real reach_ns;

    for (int k = 0; k < 6; k++)
      if (reads || sequence_nodes[k] != TOP_NODE)
        commands.push_back(cut_command(sequence_nodes[k], reads, 0));
    last_step = int'($ceil(ring_period_ns / clk_period_ns));
    reach_ns = real'(commands.size() - 1) * ring_period_ns + real'(last_step) * clk_period_ns;
    measure_crossing(reads ? commands[2] : cut_command(lane_node(1), 0, 0), crossing);
    note($sformatf("%s at each clk cycle of %s crossings: %0d ring_clk edges from COMMAND to the end, falls from %0.1f to %0.1f ns after each COMMAND edge",
                   cut_name(cut), choose(reads, "read", "write"), crossing, -clk_period_ns, reach_ns));
    if (real'(crossing) * ring_period_ns > reach_ns)
      fail($sformatf("the falls reach %0.1f ns after COMMAND, short of the crossing", reach_ns));

    for (int step = -1; step <= last_step; step++) begin
      commands = {};
      writes = {};
      for (int k = 0; k < 6; k++)
        if (reads || sequence_nodes[k] != TOP_NODE) begin
          commands.push_back(cut_command(sequence_nodes[k], reads, 0));
          if (reads && sequence_nodes[k] != TOP_NODE)
            writes.push_back(cut_command(sequence_nodes[k], 0, 0));
        end

      // give the reads an entry to return
      if (writes.size() > 0)
        write_tables(writes);
      prior = {};
      foreach (commands[c])
        prior.push_back(value_before(commands[c]));

      ring_acquire();
      ring_loss_allowed = (cut & CUT_RING) != 0;
      cuts = core_cuts;
      run_sequence(commands, 0, cut, real'(commands.size() - 1) * ring_period_ns + real'(step) * clk_period_ns,
                   replies);
      finish_sequence(commands, replies, 0, cut, prior, cuts, summary);
      note($sformatf("  fall in clk cycle %0d after the last COMMAND edge:%s", step, summary));
    end
  endtask

  // The sweeps run in a process of their own, so that the simulator builds
  // their code once for the three tests that use them.
  int sweep_request = 0;

  task automatic crossing_sweeps(int cut);
    sweep_request = cut;
    wait (sweep_request == 0);
  endtask

  initial
    forever begin
      wait (sweep_request != 0);
      for (int reads = 0; reads < 2; reads++)
        crossing_sweep(sweep_request, reads);
      sweep_request = 0;
    end

  // Send one command to each node with the first or every COMMAND at a given
  // ring edge after the fall or the rise of rst_n.
  task automatic commands_at_edge(bit after_rise, int edge_number, bit one_edge, bit reads, bit ports, bit next);
    command_t commands [$];
    logic [255:0] prior [$];
    ring_reply_t replies [$];
    string summary;
    real offset_ns;
    int cuts;
    for (int k = 0; k < 6; k++)
      commands.push_back(cut_command(sequence_nodes[k], reads, ports));
    foreach (commands[c])
      prior.push_back(value_before(commands[c]));

    // the pin changes in the ring cycle before the edge, away from both ends
    offset_ns = -(real'(edge_number - 1) + 0.1 + 0.8 * real'($urandom_range(0, 100)) / 100.0) * ring_period_ns;
    if (after_rise)
      offset_ns -= real'(rst_n_cycles) * clk_period_ns;
    ring_acquire();
    cuts = core_cuts;
    follow_up = next;
    run_sequence(commands, one_edge, CUT_CORE, offset_ns, replies);
    finish_sequence(commands, replies, one_edge, CUT_CORE, prior, cuts, summary);
    follow_up = 0;
    note($sformatf("%s COMMAND %s at edge %0d after rst_n %s%s, COMMAND edges and endings:%s",
                   choose(reads, "read", choose(ports, "port write", "entry write")),
                   choose(one_edge, "on every node", "on the first node"), edge_number, choose(after_rise, "rose", "fell"),
                   choose(next, ", each followed by a write", ""), summary));
  endtask

  // Write COMMAND at an edge after the fall of rst_n, then send it again in
  // every ring cycle, as a master may resend a write that came back with ack
  // 0. Each copy that the node takes while idle is a new command, so one is
  // taken soon after the node aborts the first, while its acknowledge may
  // still be on its way. The last copy taken must run on its own.
  task automatic command_resends(int edge_number, logic [2:0] node);
    command_t commands [$];
    command_t command;
    ring_reply_t replies [$];
    logic [3:0] status;
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    logic [255:0] seen;
    longint last_edge;
    int last;
    int done_edges;
    int cuts;
    string taken;
    command = cut_command(node, 0, 0);
    commands.push_back(command);
    command.stage_words = 0;
    repeat (RESENDS)
      commands.push_back(command);

    // The copies reach the node the fewer edges after lane 1's timing the
    // nearer it is to the start of the ring.
    ring_acquire();
    cuts = core_cuts;
    run_sequence(commands, 1, CUT_CORE,
                 -(real'(edge_number + 4 - ring_position(node)) + 0.1 + 0.8 * real'($urandom_range(0, 100)) / 100.0)
                 * ring_period_ns, replies);
    ring_release();
    last = -1;
    taken = "";
    foreach (replies[i])
      if (replies[i].returned && replies[i].ack) begin
        last = i;
        taken = {taken, " ", edge_text(command_edge[node] - RESENDS + i)};
      end
    last_edge = command_edge[node] - RESENDS + last;

    // STATUS until idle, noting when it first reads so
    done_edges = -1;
    wait_not_busy(node, status);
    if (status[0] === 1'b0 && rst_n === 1'b1)
      done_edges = reset_high_edges;
    wait (core_cuts > cuts && rst_n === 1'b1);
    wait_table_clear();
    commands = {};
    commands.push_back(readback_of(command));
    run_commands(commands, statuses, results);
    seen = results[0];
    if (last < 0)
      fail($sformatf("node %0d took none of %0d copies of COMMAND next to rst_n", node, RESENDS + 1));
    else
      judge_end(command, core_command_rule(last_edge), last_edge, status, done_edges, seen === command.data,
                seen === '0, seen);
    if (status === DONE && seen === command.data)
      apply_command(committed, command);
    note($sformatf("COMMAND to node %0d from edge %0d after rst_n fell, resent in every cycle: taken at%s, the last ended %s",
                   node, edge_number, taken, status_letter(status)));
  endtask

  // ------------------------------------------------------------------
  // Ring commands in the background, cut by a reset at a random point

  bit activity_on = 0;
  bit activity_running = 0;
  int activity_rounds = 0;
  command_t activity_commands [$];
  logic [255:0] activity_before [$];
  logic [3:0] activity_status [$];
  bit activity_taken [$];
  longint activity_edges [$];
  bit activity_lost = 0;

  // Post one word a cycle, and none from the fall of ring_rst_n on, as a
  // master does that sees the ring's reset: a COMMAND sent after it would
  // start from STAGE registers that the reset cleared. A word held back
  // counts as lost.
  task automatic activity_exchange(input ring_word_t words [$], output ring_reply_t replies [$]);
    bit posted [$];
    ring_reply_t reply;
    int falls;
    falls = ring_falls;
    foreach (words[i]) begin
      @(posedge ring_clk);
      posted.push_back(ring_falls == falls && ring_rst_n === 1'b1
                       && $realtime + ring_period_ns / 2.0 >= ring_release_time + 4.0 * ring_period_ns - 0.0005);
      if (posted[i])
        master.post(words[i].write, words[i].node, words[i].address, words[i].data);
    end
    replies = {};
    foreach (words[i]) begin
      reply = '{0, 0, '0};
      if (posted[i])
        master.collect(reply.returned, reply.ack, reply.data);
      replies.push_back(reply);
    end
  endtask

  // one command on each of some nodes, followed to its end unless the ring
  // loses a word
  task automatic activity_round();
    ring_word_t words [$];
    ring_reply_t replies [$];
    int command_word [$];
    int cuts;
    int k;
    activity_commands = {};
    activity_before = {};
    activity_status = {};
    activity_taken = {};
    activity_edges = {};
    foreach (sequence_nodes[n])
      if ($urandom_range(0, 1))
        activity_commands.push_back(cut_command(sequence_nodes[n], $urandom_range(0, 2) == 0, 0));
    if (activity_commands.size() == 0)
      activity_commands.push_back(cut_command(MAP_CACHE_NODE, 0, 0));
    foreach (activity_commands[c]) begin
      activity_before.push_back(value_before(activity_commands[c]));
      for (int w = 0; w < activity_commands[c].stage_words; w++)
        words.push_back('{1'b1, activity_commands[c].node, STAGE_ADDRESS + 8'(w), activity_commands[c].data[32*w +: 32]});
    end
    foreach (activity_commands[c]) begin
      command_word.push_back(words.size());
      words.push_back('{1'b1, activity_commands[c].node, COMMAND_ADDRESS,
                        {16'h0, activity_commands[c].index, activity_commands[c].table_number, activity_commands[c].opcode}});
    end

    ring_acquire();
    cuts = core_cuts;
    activity_exchange(words, replies);
    activity_lost = 0;
    foreach (replies[i])
      if (!replies[i].returned)
        activity_lost = 1;
      else if (!replies[i].ack)
        fail($sformatf("node %0d ignored a write while idle", words[i].node));
    foreach (activity_commands[c]) begin
      activity_taken.push_back(replies[command_word[c]].returned && replies[command_word[c]].ack);
      activity_edges.push_back(command_edge[activity_commands[c].node]);
      activity_status.push_back(BUSY);
    end
    for (int poll = 0; poll < 60 && !activity_lost; poll++) begin
      words = {};
      foreach (activity_commands[c])
        if (activity_taken[c] && activity_status[c][0] === 1'b1)
          words.push_back('{1'b0, activity_commands[c].node, STATUS_ADDRESS, 32'h0});
      if (words.size() == 0)
        break;
      activity_exchange(words, replies);
      k = 0;
      foreach (activity_commands[c])
        if (activity_taken[c] && activity_status[c][0] === 1'b1) begin
          if (!replies[k].returned)
            activity_lost = 1;
          else if (replies[k].ack)
            activity_status[c] = replies[k].data[3:0];
          k++;
        end
    end
    ring_release();

    if (!activity_lost && core_cuts == cuts)
      foreach (activity_commands[c])
        if (activity_status[c] === DONE && is_write(activity_commands[c]))
          apply_command(committed, activity_commands[c]);
  endtask

  // One process runs the rounds and judges the last of them on request, so
  // that the simulator builds this code once.
  int activity_check = 0;

  initial
    forever begin
      wait (activity_on || activity_check != 0);
      while (activity_on) begin
        activity_round();
        activity_rounds++;
        if ($urandom_range(0, 1))
          wait_ring_cycles($urandom_range(1, 8));
      end
      activity_running = 0;
      if (activity_check != 0) begin
        judge_activity(activity_check);
        activity_check = 0;
      end
    end

  task automatic start_activity();
    activity_on = 1;
    activity_running = 1;
  endtask

  // judge the last round's commands once the resets and any clear are over
  task automatic check_activity(int cut);
    activity_check = cut;
    wait (activity_check == 0);
  endtask

  task automatic judge_activity(int cut);
    command_t readbacks [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    logic [255:0] seen;
    logic [255:0] fresh;
    command_rule_t rule;
    string summary;
    foreach (activity_commands[c])
      readbacks.push_back(readback_of(activity_commands[c]));
    run_commands(readbacks, statuses, results);
    summary = "";
    foreach (activity_commands[c]) begin
      seen = read_width(activity_commands[c], results[c]);
      fresh = read_width(activity_commands[c], activity_commands[c].data);
      if (statuses[c] !== DONE)
        fail($sformatf("a read of node %0d after %s ended with status %b", activity_commands[c].node, cut_name(cut),
                       statuses[c]));
      else if (cut == CUT_CORE) begin
        rule = core_command_rule(activity_edges[c]);
        if (!rule_holds(rule, activity_status[c], !is_write(activity_commands[c]) || seen === fresh,
                        !is_write(activity_commands[c]) || seen === cleared_value(activity_commands[c])))
          fail($sformatf("a command on node %0d, COMMAND at ring edge %s, ended %b and its entry reads %h; allowed: %s",
                         activity_commands[c].node, edge_text(activity_edges[c]), activity_status[c], seen,
                         rule_text(rule)));
      end else if (cut == CUT_RING) begin
        if (is_write(activity_commands[c]) && seen !== fresh && seen !== activity_before[c])
          fail($sformatf("node %0d reads %h after ring_rst_n cut a write of %h over %h", activity_commands[c].node,
                         seen, fresh, activity_before[c]));
        if (is_write(activity_commands[c]) && seen === fresh)
          apply_command(committed, activity_commands[c]);
      end else if (activity_commands[c].node != TOP_NODE && seen !== cleared_value(activity_commands[c])) begin
        fail($sformatf("node %0d reads %h after both resets, not cleared", activity_commands[c].node, seen));
      end
      summary = {summary, $sformatf(" %0d%s", activity_commands[c].node,
                                    choose(activity_lost, "-", status_letter(activity_status[c])))};
    end
    note($sformatf("  %0d rounds of ring commands, the last cut on nodes%s", activity_rounds, summary));
  endtask

  // ------------------------------------------------------------------
  // rst_n in mid-traffic at each beat of an ingress and an egress window

  task automatic wait_for_ingress_beat(int lane_index, int beat);
    longint start;
    start = cycle;
    do
      @(negedge clk);
    while (ingress_beat_now[lane_index] != beat && cycle - start < 2000);
    if (ingress_beat_now[lane_index] != beat)
      fail($sformatf("lane %0d never took beat %0d", lane_index, beat));
  endtask

  task automatic wait_for_egress_beat(int lane_index, int beat);
    longint start;
    start = cycle;
    do
      @(negedge clk);
    while (egress_beat_now[lane_index] != beat && cycle - start < 2000);
    if (egress_beat_now[lane_index] != beat)
      fail($sformatf("lane %0d never sent beat %0d", lane_index, beat));
  endtask

  // Tables are empty after rst_n, so reload a small set for hits.
  task automatic load_small_tables();
    command_t commands [$];
    for (int r = 0; r < 3; r++)
      commands.push_back(entry_command(MAP_CACHE_NODE, routes[r].way, route_set(routes[r]), route_entry(routes[r])));
    for (int l = 0; l < LANES; l++) begin
      commands.push_back(entry_command(lane_node(l), 0, fold_instance(24'h0A0B0C),
                                       {192'h0, pack_instance_entry(1'b1, 24'h0A0B0C, 12'h00A, 3'b111, 8'h0)}));
      commands.push_back(entry_command(lane_node(l), 2, 8'd1, {128'h0, template_for(l, 8'd1, 1)}));
    end
    write_in_rounds(commands);
  endtask

  task automatic check_after_core_reset();
    logic [3:0] status;
    logic [255:0] result;
    run_command(make_command(lane_node(2), READ_REGISTER, 4'd0, 8'd0, '0), status, result);
    if (status !== DONE || result[31:0] !== 32'd4790)
      fail($sformatf("VXLAN-GPE port reads %0d after rst_n", result[31:0]));
    run_command(make_command(lane_node(2), READ_ENTRY, 4'd2, 8'd1, '0), status, result);
    if (status !== DONE || result !== '0)
      fail($sformatf("template 1 of lane 2 reads %h after rst_n", result));
  endtask

  task automatic test_core_reset();
    int lane_index;
    bit egress_side;
    command_t port_change [$];
    watchdog_ns = 60000;
    start_run();
    load_small_tables();
    port_change.push_back(make_command(lane_node(2), WRITE_REGISTER, 4'd0, 8'd0, 256'd4000));
    write_tables(port_change);

    set_mix(60, 8, 8, 6, 4, 10, 4, 0);
    for (int step = 0; step < 16; step++) begin
      egress_side = step >= 8;
      lane_index = step % LANES;
      for (int l = 0; l < LANES; l++) begin
        gap_percent[l] = $urandom_range(0, 20);
        ready_percent[l] = egress_side ? $urandom_range(60, 100) : 100;
      end
      start_traffic(100000);
      start_activity();
      wait_cycles($urandom_range(30, 80));
      if (egress_side)
        wait_for_egress_beat(lane_index, step % 8);
      else
        wait_for_ingress_beat(lane_index, step % 8);
      note($sformatf("rst_n for %0d cycles at %s beat %0d of lane %0d, ring commands running", rst_n_cycles,
                     egress_side ? "egress" : "ingress", step % 8, lane_index));

      // present traffic on every lane from the rise
      @(negedge clk);
      activity_on = 0;
      fork
        pulse_rst_n(rst_n_cycles);
      join_none
      wait_cycles(2);
      for (int l = 0; l < LANES; l++)
        gap_percent[l] = 0;
      present_after_reset = 1;
      wait_table_clear();
      present_after_reset = 0;
      check_activity(CUT_CORE);

      // the first window after the clear must come through
      wait_cycles(40);
      for (int l = 0; l < LANES; l++)
        traffic_left[l] = 0;
      drain(1500);
      if (sent_windows[lane_index] == 0)
        fail($sformatf("no window left lane %0d after rst_n", lane_index));
      if (step == 0)
        check_after_core_reset();
      if (step == 7 || step == 15) begin
        check_counters();
        load_small_tables();
      end
    end
    note($sformatf("%0d edges at which in_ready rose after rst_n took a beat", ready_rises_taken));
    if (ready_rises_taken < 16 * LANES)
      fail("traffic was not presented at the rise of in_ready after every reset");
  endtask

  // ------------------------------------------------------------------
  // ring_rst_n in mid-traffic and in each cycle of a table command

  task automatic test_ring_reset();
    bit returned;
    bit ack;
    logic [31:0] data;
    realtime release_time;
    command_t commands [$];
    watchdog_ns = 100000;
    start_run();
    load_small_tables();

    note("ring_rst_n during traffic");
    set_mix(60, 8, 8, 6, 4, 10, 4, 0);
    for (int l = 0; l < LANES; l++) begin
      gap_percent[l] = 10;
      ready_percent[l] = 90;
    end
    start_traffic(100000);

    // ring commands cut at a random point
    for (int pass = 0; pass < 3; pass++) begin
      start_activity();
      ring_loss_allowed = 1;
      wait_ring_cycles($urandom_range(3, 40));
      @(negedge clk);
      activity_on = 0;
      note($sformatf("ring_rst_n for %0d cycles with ring commands running", ring_rst_n_cycles));
      pulse_ring_rst_n(ring_rst_n_cycles);
      wait (!activity_running);
      check_first_ring_word(lane_node(pass), "ring_rst_n");
      ring_loss_allowed = 0;
      check_activity(CUT_RING);
    end

    // A word in the first cycle after the release is lost, and one in the
    // first cycle at which the master may send is served.
    for (int pass = 0; pass < 2; pass++) begin
      wait_ring_cycles(7);
      ring_acquire();
      repeat ($urandom_range(1, 10))
        @(negedge clk);
      release_time = $realtime + real'(ring_rst_n_cycles) * ring_period_ns;
      fork
        pulse_ring_rst_n(ring_rst_n_cycles);
      join_none
      do
        @(posedge ring_clk);
      while ($realtime + ring_period_ns / 2.0 < release_time - 0.0005);
      master.flush();
      master.post(1'b0, lane_node(pass), INFO_ADDRESS, 32'h0);
      wait_ring_send_allowed();
      master.post(1'b0, lane_node(pass), INFO_ADDRESS, 32'h0);
      master.collect(returned, ack, data);
      if (returned)
        fail($sformatf("a word sent in the first cycle after ring_rst_n came back with ack %b", ack));
      master.collect(returned, ack, data);
      if (!returned || !ack || data[2:0] !== lane_node(pass))
        fail($sformatf("a word sent in the first cycle allowed came back %b with ack %b and data %08h", returned, ack,
                       data));
      if (master.stray_words != 0)
        fail($sformatf("%0d stray words came out of the ring after ring_rst_n", master.stray_words));
      ring_release();
      note("a word in the first cycle after ring_rst_n is lost, one in the first cycle allowed is served");
    end

    crossing_sweeps(CUT_RING);

    // the next commands start cleanly
    commands = {};
    for (int k = 0; k < 5; k++)
      commands.push_back(cut_command(sequence_nodes[k], 0, 0));
    write_tables(commands);
    verify_entries_after_writes(commands);

    for (int l = 0; l < LANES; l++)
      traffic_left[l] = 0;
    drain(2000);
    check_counters();
  endtask

  task automatic verify_entries_after_writes(command_t writes [$]);
    command_t reads [$];
    foreach (writes[c])
      reads.push_back(make_command(writes[c].node, READ_ENTRY, writes[c].table_number, writes[c].index, '0));
    verify_entries(reads);
  endtask

  // ------------------------------------------------------------------
  // rst_n in each cycle of a table command, and commands at its edges

  task automatic stage_entry(command_t command);
    ring_word_t words [$];
    ring_reply_t replies [$];
    for (int w = 0; w < command.stage_words; w++)
      words.push_back('{1'b1, command.node, STAGE_ADDRESS + 8'(w), command.data[32*w +: 32]});
    ring_exchange(words, replies);
    foreach (replies[i])
      if (!replies[i].ack)
        fail($sformatf("node %0d ignored a STAGE write while idle", command.node));
  endtask

  task automatic wait_not_busy(logic [2:0] node, output logic [3:0] status);
    bit ack;
    logic [31:0] data;
    status = BUSY;
    for (int poll = 0; poll < 80 && status[0] !== 1'b0; poll++) begin
      ring_access(1'b0, node, STATUS_ADDRESS, 32'h0, ack, data);
      status = ack ? data[3:0] : BUSY;
    end
  endtask

  typedef struct {
    bit after_rise;
    int edge_number;
    bit one_edge;
    bit reads;
    bit ports;
    bit next;
  } edge_case_t;

  edge_case_t edge_cases [7] = '{'{0, 1, 0, 0, 0, 1}, '{0, 1, 1, 0, 1, 0}, '{0, 2, 0, 1, 0, 1}, '{1, 1, 0, 0, 0, 0},
                                 '{1, 1, 1, 0, 1, 0}, '{1, 1, 1, 0, 0, 1}, '{1, 2, 0, 1, 1, 0}};

  task automatic test_command_reset();
    command_t commands [$];
    logic [3:0] statuses [$];
    logic [255:0] results [$];
    watchdog_ns = 100000;
    start_run();

    crossing_sweeps(CUT_CORE);

    // commands written while rst_n is low end aborted on every node
    @(negedge clk);
    set_rst_n(1'b0);
    wait_ring_cycles(5);
    commands.push_back(make_command(TOP_NODE, READ_REGISTER, 4'd0, 8'd16, '0));
    for (int l = 0; l < LANES; l++)
      commands.push_back(entry_command(lane_node(l), 2, 8'h55, {128'h0, template_for(l, 8'h55, 1)}));
    commands.push_back(entry_command(MAP_CACHE_NODE, 2, 8'h55, '1));
    run_commands(commands, statuses, results);
    foreach (statuses[c])
      if (statuses[c] !== ABORTED)
        fail($sformatf("a command to node %0d written during rst_n ended with status %b", commands[c].node,
                       statuses[c]));
    note("commands written during rst_n end aborted on every node");
    wait_cycles(10);
    @(negedge clk);
    set_rst_n(1'b1);
    wait_table_clear();

    // commands at the edges next to the fall and the rise
    foreach (edge_cases[e])
      commands_at_edge(edge_cases[e].after_rise, edge_cases[e].edge_number, edge_cases[e].one_edge,
                       edge_cases[e].reads, edge_cases[e].ports, edge_cases[e].next);
    for (int edge_number = 1; edge_number <= 3; edge_number++)
      command_resends(edge_number, sequence_nodes[edge_number - 1]);

    // traffic after all of it
    load_small_tables();
    set_mix(70, 6, 6, 6, 4, 8, 0, 0);
    start_traffic(30);
    drain(2000);
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Both resets together, from a random start

  task automatic test_both_resets();
    int ring_delay;
    watchdog_ns = 100000;
    start_run();

    // run with noise on every input, so that every queue and handshake is in
    // some state when both resets fall at a random time
    checking = 0;
    noise_on = 1'b1;
    count_strays_from_settle = 1;
    repeat ($urandom_range(200, 400)) begin
      @(negedge clk);
      in_valid = 4'($urandom);
      in_last = 4'($urandom);
      for (int w = 0; w < 16; w++)
        in_data[32*w +: 32] = $urandom;
      out_ready = 4'($urandom);
      noise_word = {$urandom, 14'($urandom)};
    end
    ring_delay = $urandom_range(0, 9);
    note($sformatf("both resets at their minimum lengths after noise on every input, ring_rst_n %0d clk cycles after rst_n",
                   ring_delay));
    fork
      core_reset(rst_n_cycles);
      begin
        @(negedge clk);
        repeat (ring_delay)
          @(negedge clk);
        pulse_ring_rst_n(ring_rst_n_cycles);
      end
    join_none
    repeat (3) begin
      @(negedge clk);
      in_valid = 4'($urandom);
      noise_word = {$urandom, 14'($urandom)};
    end
    noise_on = 1'b0;
    in_valid = '0;
    in_last = '0;
    wait_cycles(rst_n_cycles);
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    check_first_ring_word(lane_node(seed % LANES), "both resets");
    wait_table_clear();
    check_counters();
    load_small_tables();

    set_mix(60, 8, 8, 6, 4, 10, 4, 0);
    for (int step = 0; step < 2; step++) begin
      for (int l = 0; l < LANES; l++) begin
        gap_percent[l] = $urandom_range(0, 20);
        ready_percent[l] = $urandom_range(60, 100);
      end
      start_traffic(100000);
      start_activity();
      ring_loss_allowed = 1;
      wait_cycles($urandom_range(40, 300));
      note("both resets in mid-traffic with ring commands running");
      @(negedge clk);
      activity_on = 0;
      fork
        pulse_ring_rst_n(ring_rst_n_cycles);
        pulse_rst_n(rst_n_cycles);
      join_none

      // present traffic on every lane from the rise
      wait_cycles(2);
      for (int l = 0; l < LANES; l++)
        gap_percent[l] = 0;
      present_after_reset = 1;
      wait (!activity_running);
      check_first_ring_word(MAP_CACHE_NODE, "both resets");
      ring_loss_allowed = 0;
      wait_table_clear();
      present_after_reset = 0;
      check_activity(CUT_BOTH);
      wait_cycles(40);
      for (int l = 0; l < LANES; l++)
        traffic_left[l] = 0;
      drain(1500);
      for (int l = 0; l < LANES; l++)
        if (sent_windows[l] == 0)
          fail($sformatf("no window left lane %0d after both resets", l));
      load_small_tables();
    end

    if (ready_rises_taken < 2 * LANES)
      fail("traffic was not presented at the rise of in_ready after both resets");
    crossing_sweeps(CUT_BOTH);
    check_counters();
    load_small_tables();
    check_bypassed_reset();
  endtask

  // With test_mode at 1 the synchronizers are bypassed, so rst_n acts at the
  // first edge. Two lanes hold a stalled beat on out_valid while the other two
  // wait idle with in_ready at 1, so both pins have a level to lose at that
  // edge. The lanes then swap roles.
  task automatic check_bypassed_reset();
    longint start;
    logic [3:0] status;
    logic [255:0] result;
    logic [3:0] stalled_lanes;
    logic [3:0] idle_lanes;
    for (int pass = 0; pass < 2; pass++) begin
      stalled_lanes = pass == 0 ? 4'b0101 : 4'b1010;
      idle_lanes = ~stalled_lanes;
      note($sformatf("rst_n with test_mode at 1, egress stalled on lanes %b, lanes %b idle", stalled_lanes,
                     idle_lanes));

      // stall two lanes and let the others drain
      for (int l = 0; l < LANES; l++) begin
        gap_percent[l] = 0;
        ready_percent[l] = stalled_lanes[l] ? 0 : 100;
        traffic_left[l] = stalled_lanes[l] ? 100000 : 0;
        traffic_on[l] = stalled_lanes[l];
      end
      start = cycle;
      while (((out_valid & stalled_lanes) !== stalled_lanes || (in_ready & idle_lanes) !== idle_lanes
              || (out_valid & idle_lanes) !== 4'b0000) && cycle - start < 500)
        @(negedge clk);
      if ((out_valid & stalled_lanes) !== stalled_lanes || (in_ready & idle_lanes) !== idle_lanes)
        fail($sformatf("before the bypassed reset out_valid is %b and in_ready %b", out_valid, in_ready));
      for (int l = 0; l < LANES; l++)
        traffic_left[l] = 0;

      // drop rst_n and look after the first edge
      test_mode = 1'b1;
      @(negedge clk);
      set_rst_n(1'b0);
      @(negedge clk);
      if (in_ready !== 4'b0000 || out_valid !== 4'b0000)
        fail($sformatf("with test_mode at 1, in_ready is %b and out_valid %b one edge after rst_n fell",
                       in_ready, out_valid));
      repeat (rst_n_cycles - 1)
        @(negedge clk);
      set_rst_n(1'b1);
      wait_cycles(8);
      @(negedge clk);
      test_mode = 1'b0;
      wait_table_clear();
    end
    for (int l = 0; l < LANES; l++)
      ready_percent[l] = 100;
    start_traffic(10);
    drain(1500);
    run_command(make_command(lane_node(1), READ_REGISTER, 4'd0, 8'd1, '0), status, result);
    if (status !== DONE || result[31:0] !== 32'd4341)
      fail($sformatf("LISP-GPE port reads %0d after the bypassed reset", result[31:0]));
    check_counters();
  endtask

  // ------------------------------------------------------------------
  // Run control

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.3 + real'($urandom_range(0, 900)) / 100.0;

    // Split the clk period into whole picoseconds, so that a period such as
    // 0.909 ns is kept exactly rather than rounded at each half.
    clk_high_ns = real'(int'($floor(clk_period_ns * 500.0 + 0.5))) / 1000.0;
    committed = new();
    pending = null;
    previous = null;
    define_tables();
    if (!self_test())
      fail("the map-cache model's hash does not give set 0x5B for the worked example");
    note($sformatf("test %s, seed %0d, clk %0.3f ns, ring_clk %0.2f ns", test_name, seed, clk_period_ns,
                   ring_period_ns));
    set_reset_lengths();
    fork
      forever begin
        #(clk_period_ns - clk_high_ns) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(ring_phase_ns);
        forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
      end
      begin
        case (test_name)
          "workload": test_workload();
          "traffic": test_traffic();
          "rewrite": test_rewrite();
          "core_reset": test_core_reset();
          "ring_reset": test_ring_reset();
          "command_reset": test_command_reset();
          "both_resets": test_both_resets();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
      end
      begin
        #1;
        while ($time < watchdog_ns)
          #(1000.0);
        fail($sformatf("watchdog after %0d ns", watchdog_ns));
        finish_run();
      end
    join_none
  end

  // stop early once errors pile up
  always @(posedge clk)
    if (error_count > 30)
      finish_run();

endmodule
