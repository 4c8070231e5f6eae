// Map-cache testbench

module ovp_map_cache_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ovp_map_cache_model::*;

  localparam logic [2:0] NODE = 3'd5;
  localparam logic [31:0] INFO_VALUE = 32'h0000_0205;
  localparam int LANES = 4;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  localparam logic [7:0] ADDRESS_INFO = 8'h00;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_STAGE = 8'h08;
  localparam logic [7:0] ADDRESS_READ = 8'h10;

  localparam logic [3:0] OPCODE_WRITE_ENTRY = 4'd1;
  localparam logic [3:0] OPCODE_READ_ENTRY = 4'd2;
  localparam logic [3:0] OPCODE_WRITE_REGISTER = 4'd3;
  localparam logic [3:0] OPCODE_READ_REGISTER = 4'd4;

  localparam logic [3:0] STATUS_BUSY = 4'b0001;
  localparam logic [3:0] STATUS_DONE = 4'b0010;
  localparam logic [3:0] STATUS_ABORTED = 4'b0100;
  localparam logic [3:0] STATUS_ERROR = 4'b1010;

  localparam logic [7:0] REGISTER_LOOKUPS = 8'd16;
  localparam logic [7:0] REGISTER_HITS = 8'd17;

  typedef struct {
    logic [139:0] key;
    longint       generated_edge;
    bit           measured;
  } pending_t;

  typedef struct {
    logic [139:0] key;
    longint       generated_edge;
    bit           measured;
    longint       accept_edge;
  } request_t;

  typedef struct {
    int           version;
    int           way;
    int           set;
    logic [255:0] old_word;
    longint       start_edge;
    longint       end_edge;
  } write_record_t;

  typedef struct {
    bit          valid;
    bit          write;
    bit          ack;
    logic [2:0]  node;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_word_t;

  typedef struct {
    ring_word_t word;
    bit         raw;
    longint     taken_edge;
  } ring_send_t;

  typedef struct {
    bit          returned;
    bit          ack;
    logic [31:0] data;
    longint      taken_edge;
  } ring_result_t;

  // clocks and resets
  real  clk_period = 1.0;
  real  ring_period = 10.03;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Split the period into whole picoseconds, so that 0.909 ns runs at 0.909 ns rather than twice 0.455 ns.
  initial begin
    real half_ns;
    void'($value$plusargs("period_ns=%f", clk_period));
    half_ns = real'(int'($floor(clk_period * 500.0 + 0.5))) / 1000.0;
    forever begin
      #(half_ns) clk = ~clk;
      #(clk_period - half_ns) clk = ~clk;
    end
  end

  // Run the ring clock 0.3% slow so that its edges drift across the core clock.
  initial begin
    real phase;
    phase = 0.1 + real'($urandom_range(800)) / 1000.0;
    #(phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // design under test
  logic [3:0]   lookup_req_valid = '0;
  wire  [3:0]   lookup_req_ready;
  logic [559:0] lookup_req_key = '0;
  wire  [3:0]   lookup_rsp_valid;
  wire  [3:0]   lookup_rsp_hit;
  wire  [31:0]  lookup_rsp_template;
  wire  [95:0]  lookup_rsp_instance;

  logic [1:0]   feedthrough_in_valid = '0;
  wire  [1:0]   feedthrough_in_ready;
  logic [1:0]   feedthrough_in_last = '0;
  logic [255:0] feedthrough_in_data = '0;
  logic [63:0]  feedthrough_in_meta = '0;
  logic [15:0]  feedthrough_in_length = '0;
  logic [5:0]   feedthrough_in_status = '0;
  wire  [1:0]   feedthrough_out_valid;
  logic [1:0]   feedthrough_out_ready = '0;
  wire  [1:0]   feedthrough_out_last;
  wire  [255:0] feedthrough_out_data;
  wire  [63:0]  feedthrough_out_meta;
  wire  [15:0]  feedthrough_out_length;
  wire  [5:0]   feedthrough_out_status;

  wire          ring_in_valid;
  wire          ring_in_write;
  wire          ring_in_ack;
  wire  [2:0]   ring_in_node;
  wire  [7:0]   ring_in_address;
  wire  [31:0]  ring_in_data;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_ack;
  wire  [2:0]   ring_out_node;
  wire  [7:0]   ring_out_address;
  wire  [31:0]  ring_out_data;
  wire  [1:0]   scan_out;

  ovp_map_cache dut (
    .clk                    (clk),
    .ring_clk               (ring_clk),
    .rst_n                  (rst_n),
    .ring_rst_n             (ring_rst_n),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .scan_in                (2'b00),
    .scan_out               (scan_out),
    .ring_node              (NODE),
    .lookup_req_valid       (lookup_req_valid),
    .lookup_req_ready       (lookup_req_ready),
    .lookup_req_key         (lookup_req_key),
    .lookup_rsp_valid       (lookup_rsp_valid),
    .lookup_rsp_hit         (lookup_rsp_hit),
    .lookup_rsp_template    (lookup_rsp_template),
    .lookup_rsp_instance    (lookup_rsp_instance),
    .feedthrough_in_valid   (feedthrough_in_valid),
    .feedthrough_in_ready   (feedthrough_in_ready),
    .feedthrough_in_last    (feedthrough_in_last),
    .feedthrough_in_data    (feedthrough_in_data),
    .feedthrough_in_meta    (feedthrough_in_meta),
    .feedthrough_in_length  (feedthrough_in_length),
    .feedthrough_in_status  (feedthrough_in_status),
    .feedthrough_out_valid  (feedthrough_out_valid),
    .feedthrough_out_ready  (feedthrough_out_ready),
    .feedthrough_out_last   (feedthrough_out_last),
    .feedthrough_out_data   (feedthrough_out_data),
    .feedthrough_out_meta   (feedthrough_out_meta),
    .feedthrough_out_length (feedthrough_out_length),
    .feedthrough_out_status (feedthrough_out_status),
    .ring_in_valid          (ring_in_valid),
    .ring_in_write          (ring_in_write),
    .ring_in_ack            (ring_in_ack),
    .ring_in_node           (ring_in_node),
    .ring_in_address        (ring_in_address),
    .ring_in_data           (ring_in_data),
    .ring_out_valid         (ring_out_valid),
    .ring_out_write         (ring_out_write),
    .ring_out_ack           (ring_out_ack),
    .ring_out_node          (ring_out_node),
    .ring_out_address       (ring_out_address),
    .ring_out_data          (ring_out_data)
  );

  // ring port, driven as a ring of one node
  ring_word_t ring_word = '{default: '0};

  assign ring_in_valid = ring_word.valid;
  assign ring_in_write = ring_word.write;
  assign ring_in_ack = ring_word.ack;
  assign ring_in_node = ring_word.node;
  assign ring_in_address = ring_word.address;
  assign ring_in_data = ring_word.data;

  // bench state
  string  test_name = "workload";
  int     errors = 0;
  longint edge_count = 0;
  longint ring_edge = 0;
  map_cache model;

  longint core_fall_edge = 0;
  longint core_rise_edge = -1;
  longint ring_fall_edge = 0;
  longint ring_rise_edge = -1;
  longint first_ready_edge = -1;
  bit [3:0] first_ready_accepted = '0;
  longint core_fall_ring_edge = 0;
  longint core_rise_ring_edge = -1;
  bit     clear_seen = 0;

  bit           lookup_checks = 0;
  bit           feedthrough_checks = 0;
  logic [139:0] presented_key [LANES];
  longint       presented_generated [LANES];
  bit           presented_measured [LANES];
  bit   [3:0]   accepted = '0;
  pending_t     backlog [LANES][$];
  request_t     outstanding [LANES][$];
  int           gap_percent [LANES] = '{0, 0, 0, 0};
  longint       last_response_edge [LANES] = '{-1, -1, -1, -1};
  int           lane_version [LANES] = '{0, 0, 0, 0};

  // traffic generation
  bit           window_mode = 0;
  bit           burst_mode = 0;
  bit   [3:0]   burst_lanes = 4'hF;
  int           window_phase [LANES] = '{0, 2, 4, 6};
  logic [139:0] pool_keys [$];
  int           pool_ways [$];
  logic [139:0] miss_keys [$];

  // scoreboard figures
  int     exact_latency = 0;
  int     latency_limit = 0;
  int     worst_latency = 0;
  int     latency_count [0:63];
  bit     measuring = 0;
  longint measured_cycles = 0;
  longint measured_served = 0;
  int     measured_worst = 0;
  longint lookups_served = 0;
  longint hits_served = 0;
  longint total_responses = 0;

  // hit streaming
  bit           streaming = 0;
  logic [139:0] stream_key [LANES];
  logic [7:0]   stream_template [LANES];
  logic [23:0]  stream_instance [LANES];
  longint       stream_lookups = 0;
  longint       stream_hits = 0;

  // table writes whose moment is not known exactly
  write_record_t history [$];
  int            version = 0;
  int            clear_version = 0;

  // ring side state
  int  busy_poll_limit = 8;
  bit  expect_busy_first = 1;
  int  worst_busy_polls = 0;
  bit  ring_traffic = 0;
  bit  ring_traffic_running = 0;
  int  ring_commands = 0;
  int  entry_commands = 0;

  // report progress and verdict

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Print the verdict once, because processes of the same time step can still report after $finish.
  bit finished = 0;

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (errors >= 25) begin
      finished = 1;
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      note($sformatf("%s: all checks passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("%s: %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // build keys and entries

  function automatic logic [139:0] random_key();
    logic [159:0] bits;
    for (int i = 0; i < 5; i++)
      bits[32*i +: 32] = $urandom();
    return bits[139:0];
  endfunction

  // Move the key into a chosen set by changing its lowest byte, which the hash does not rotate.
  function automatic logic [139:0] key_for_set(logic [139:0] key, logic [7:0] set);
    key[7:0] = key[7:0] ^ set_index(key) ^ set;
    return key;
  endfunction

  // hash the key bit by bit
  function automatic logic [7:0] bench_hash(logic [139:0] key);
    logic [7:0] result;
    result = '0;
    for (int bit_number = 0; bit_number < 140; bit_number++)
      result[(bit_number % 8 + bit_number / 8) % 8] ^= key[bit_number];
    return result;
  endfunction

  function automatic logic [255:0] entry_word(logic valid, logic [139:0] key,
                                              logic [7:0] template_index, logic [23:0] instance_id);
    way_entry_t entry;
    entry.valid = valid;
    entry.vrf = key[139:128];
    entry.eid = key[127:0];
    entry.template_index = template_index;
    entry.instance_id = instance_id;
    return pack_way_entry(entry);
  endfunction

  function automatic logic [139:0] entry_key(logic [255:0] word);
    return word[254:115];
  endfunction

  function automatic logic [139:0] pick_key();
    int choice;
    int flipped;
    logic [139:0] key;
    choice = $urandom_range(99);
    if (pool_keys.size() > 0 && choice < 70)
      return pool_keys[$urandom_range(pool_keys.size() - 1)];
    if (miss_keys.size() > 0 && choice < 85)
      return miss_keys[$urandom_range(miss_keys.size() - 1)];
    if (pool_keys.size() > 0 && choice < 95) begin
      key = pool_keys[$urandom_range(pool_keys.size() - 1)];
      flipped = 128 + $urandom_range(11);
      key[flipped] = ~key[flipped];
      return key;
    end
    return random_key();
  endfunction

  // predict and check responses

  function automatic void predict(logic [139:0] key, int at_version, output logic hit,
                                  output logic [7:0] template_index, output logic [23:0] instance_id);
    logic [7:0]   set;
    logic [255:0] saved [4];
    set = set_index(key);
    for (int way = 0; way < 4; way++)
      saved[way] = model.ways[way][set];
    for (int i = history.size() - 1; i >= 0; i--)
      if (history[i].version > at_version && history[i].set == int'(set))
        model.ways[history[i].way][set] = history[i].old_word;
    model.lookup(key, hit, template_index, instance_id);
    for (int way = 0; way < 4; way++)
      model.ways[way][set] = saved[way];
  endfunction

  function automatic void check_response(int lane, longint at_edge);
    request_t     request;
    int           latency;
    int           low;
    int           high;
    int           matched;
    longint       bound;
    logic         hit;
    logic [7:0]   template_index;
    logic [23:0]  instance_id;
    logic         expected_hit;
    logic [7:0]   expected_template;
    logic [23:0]  expected_instance;

    hit = lookup_rsp_hit[lane];
    template_index = lookup_rsp_template[8*lane +: 8];
    instance_id = lookup_rsp_instance[24*lane +: 24];
    if (outstanding[lane].size() == 0) begin
      fail($sformatf("lane %0d: response at edge %0d with no request outstanding", lane, at_edge));
      return;
    end
    request = outstanding[lane].pop_front();
    latency = int'(at_edge - request.accept_edge);
    total_responses++;
    lookups_served++;
    if (hit === 1'b1)
      hits_served++;

    // check the latency rules
    if (latency < 4)
      fail($sformatf("lane %0d: response %0d cycles after its request, below the 4-cycle pipeline", lane, latency));
    if (exact_latency != 0 && latency != exact_latency)
      fail($sformatf("lane %0d: uncontended latency %0d, expected %0d", lane, latency, exact_latency));
    if (latency_limit != 0 && latency > latency_limit)
      fail($sformatf("lane %0d: latency %0d above the bound of %0d", lane, latency, latency_limit));
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency < 64)
      latency_count[latency]++;

    // Bound each grant by three other lanes and one table command ahead of it.
    bound = (last_response_edge[lane] + 1 > request.accept_edge + 4 ? last_response_edge[lane] + 1
                                                                    : request.accept_edge + 4) + 4;
    if (last_response_edge[lane] >= 0 && at_edge > bound)
      fail($sformatf("lane %0d: response at edge %0d, more than four grants after it could be served (edge %0d)",
                     lane, at_edge, bound - 4));
    last_response_edge[lane] = at_edge;

    // count window-rate lookups
    if (request.measured) begin
      if (latency > measured_worst)
        measured_worst = latency;
      if (at_edge - request.generated_edge <= 10)
        measured_served++;
      else
        fail($sformatf("lane %0d: window-rate lookup held %0d cycles before it was answered",
                       lane, at_edge - request.generated_edge));
    end

    // find the table state that served it
    low = lane_version[lane];
    if (low < clear_version)
      low = clear_version;
    high = version;
    foreach (history[i]) begin
      if (history[i].end_edge < request.accept_edge && history[i].version > low)
        low = history[i].version;
      if (history[i].start_edge >= at_edge && history[i].version <= high)
        high = history[i].version - 1;
    end
    matched = -1;
    for (int at_version = low; at_version <= high && matched < 0; at_version++) begin
      predict(request.key, at_version, expected_hit, expected_template, expected_instance);
      if (hit === expected_hit && template_index === expected_template && instance_id === expected_instance)
        matched = at_version;
    end
    if (matched < 0) begin
      predict(request.key, high, expected_hit, expected_template, expected_instance);
      fail($sformatf("lane %0d: key %035h got hit %b template %02h instance %06h, expected hit %b template %02h instance %06h",
                     lane, request.key, hit, template_index, instance_id,
                     expected_hit, expected_template, expected_instance));
    end else begin
      lane_version[lane] = matched;
    end
  endfunction

  // drive and sample the lanes

  function automatic bit core_quiet(longint at_edge);
    return at_edge >= core_fall_edge + 5 && (core_rise_edge < core_fall_edge || at_edge <= core_rise_edge + 256);
  endfunction

  function automatic void flush_lookups();
    for (int lane = 0; lane < LANES; lane++) begin
      outstanding[lane].delete();
      backlog[lane].delete();
      last_response_edge[lane] = -1;
      lane_version[lane] = version;
    end
    lookup_req_valid = '0;
    accepted = '0;
    model.clear();
    history.delete();
    clear_version = version;
    lookups_served = 0;
    hits_served = 0;
  endfunction

  function automatic void generate_requests();
    pending_t request;
    for (int lane = 0; lane < LANES; lane++) begin
      request.generated_edge = edge_count;
      request.measured = measuring;
      if (window_mode && edge_count % 8 == window_phase[lane]) begin
        request.key = pick_key();
        backlog[lane].push_back(request);
      end
      if (burst_mode && burst_lanes[lane] && backlog[lane].size() < 3) begin
        request.key = pick_key();
        backlog[lane].push_back(request);
      end
    end
  endfunction

  function automatic void drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lookup_req_valid[lane] && accepted[lane])
        lookup_req_valid[lane] = 1'b0;
      if (!lookup_req_valid[lane] && backlog[lane].size() > 0 && $urandom_range(99) >= gap_percent[lane]) begin
        pending_t request;
        request = backlog[lane].pop_front();
        presented_key[lane] = request.key;
        presented_generated[lane] = request.generated_edge;
        presented_measured[lane] = request.measured;
        lookup_req_valid[lane] = 1'b1;
      end
      lookup_req_key[140*lane +: 140] = lookup_req_valid[lane] ? presented_key[lane] : random_key();
    end
  endfunction

  function automatic void sample_lanes(longint at_edge);
    bit quiet;
    quiet = core_quiet(at_edge);
    if (at_edge == core_fall_edge + 5)
      flush_lookups();
    for (int lane = 0; lane < LANES; lane++) begin
      accepted[lane] = lookup_req_valid[lane] && lookup_req_ready[lane] === 1'b1;
      if (at_edge < 5)
        continue;
      if (quiet) begin
        if (lookup_req_ready[lane] !== 1'b0)
          fail($sformatf("lane %0d: lookup_req_ready is %b at edge %0d of the reset and clear", lane,
                         lookup_req_ready[lane], at_edge));
        if (lookup_rsp_valid[lane] !== 1'b0)
          fail($sformatf("lane %0d: lookup_rsp_valid is %b at edge %0d of the reset and clear", lane,
                         lookup_rsp_valid[lane], at_edge));
        continue;
      end
      if (!lookup_checks)
        continue;
      if ($isunknown(lookup_req_ready[lane]) || $isunknown(lookup_rsp_valid[lane]))
        fail($sformatf("lane %0d: unknown handshake at edge %0d", lane, at_edge));
      // Keep ready at 1 while at most one request waits, since every allowed queue holds two.
      if (clear_seen && outstanding[lane].size() <= 1 && lookup_req_ready[lane] !== 1'b1)
        fail($sformatf("lane %0d: lookup_req_ready is %b with %0d requests outstanding", lane,
                       lookup_req_ready[lane], outstanding[lane].size()));
      if (accepted[lane]) begin
        request_t request;
        request.key = presented_key[lane];
        request.generated_edge = presented_generated[lane];
        request.measured = presented_measured[lane];
        request.accept_edge = at_edge;
        outstanding[lane].push_back(request);
      end
      if (lookup_rsp_valid[lane] === 1'b1)
        check_response(lane, at_edge);
      if (outstanding[lane].size() > 0 && at_edge - outstanding[lane][0].accept_edge > 400) begin
        fail($sformatf("lane %0d: request accepted at edge %0d never answered", lane,
                       outstanding[lane][0].accept_edge));
        void'(outstanding[lane].pop_front());
      end
    end

    // find the end of the table clear
    if (core_rise_edge >= core_fall_edge && !clear_seen && at_edge > core_rise_edge + 4) begin
      if (lookup_req_ready === 4'hF) begin
        first_ready_edge = at_edge;
        first_ready_accepted = accepted;
        clear_seen = 1;
      end else if (at_edge > core_rise_edge + 264) begin
        fail($sformatf("lookup_req_ready is %b at edge %0d after rst_n rose", lookup_req_ready,
                       at_edge - core_rise_edge));
        first_ready_edge = at_edge;
        clear_seen = 1;
      end
    end
  endfunction

  // drive and check the feedthroughs
  function automatic void drive_feedthroughs();
    logic [383:0] bits;
    for (int i = 0; i < 12; i++)
      bits[32*i +: 32] = $urandom();
    feedthrough_in_valid = bits[1:0];
    feedthrough_in_last = bits[3:2];
    feedthrough_out_ready = bits[5:4];
    feedthrough_in_status = bits[11:6];
    feedthrough_in_length = bits[27:12];
    feedthrough_in_meta = bits[91:28];
    feedthrough_in_data = bits[347:92];
  endfunction

  function automatic void check_feedthroughs();
    if (!feedthrough_checks)
      return;
    if (feedthrough_out_valid !== feedthrough_in_valid || feedthrough_out_last !== feedthrough_in_last
        || feedthrough_out_data !== feedthrough_in_data || feedthrough_out_meta !== feedthrough_in_meta
        || feedthrough_out_length !== feedthrough_in_length || feedthrough_out_status !== feedthrough_in_status)
      fail("feedthrough_out differs from feedthrough_in");
    if (feedthrough_in_ready !== feedthrough_out_ready)
      fail($sformatf("feedthrough_in_ready %b, feedthrough_out_ready %b", feedthrough_in_ready,
                     feedthrough_out_ready));
  endfunction

  initial begin : lane_engine
    for (int i = 0; i < 64; i++)
      latency_count[i] = 0;
    forever begin
      @(posedge clk);
      edge_count++;

      // leave the lanes to a hit stream
      if (streaming)
        continue;

      #(clk_period * 0.2);
      generate_requests();
      drive_lanes();
      drive_feedthroughs();
      #(clk_period * 0.1);
      check_feedthroughs();
      #(clk_period * 0.2);
      feedthrough_out_ready = 2'($urandom());
      feedthrough_in_data[127:96] = $urandom();
      #(clk_period * 0.25);
      check_feedthroughs();
      sample_lanes(edge_count + 1);
    end
  end

  // Count streamed responses at the falling edge in a block of its own, which keeps a run of a
  // million cycles to a few seconds where the lane engine would take several times as long.
  always @(negedge clk) begin
    if (streaming)
      for (int lane = 0; lane < LANES; lane++)
        if (lookup_rsp_valid[lane] !== 1'b0) begin
          stream_lookups += 1;
          if (lookup_rsp_hit[lane] === 1'b1 && lookup_rsp_template[8*lane +: 8] === stream_template[lane]
              && lookup_rsp_instance[24*lane +: 24] === stream_instance[lane])
            stream_hits += 1;
          else
            fail($sformatf("lane %0d: streamed response valid %b hit %b template %02h instance %06h, expected a hit with %02h %06h",
                           lane, lookup_rsp_valid[lane], lookup_rsp_hit[lane], lookup_rsp_template[8*lane +: 8],
                           lookup_rsp_instance[24*lane +: 24], stream_template[lane], stream_instance[lane]));
        end
  end

  // count ring edges
  always @(posedge ring_clk)
    ring_edge <= ring_edge + 1;

  function automatic bit ring_quiet(longint after_edge);
    return after_edge >= ring_fall_edge + 4 && (ring_rise_edge < ring_fall_edge || after_edge <= ring_rise_edge + 2);
  endfunction

  // edges at which a reset may or may not have acted yet
  function automatic bit ring_free(longint after_edge);
    return after_edge >= ring_fall_edge + 1 && after_edge <= ring_fall_edge + 3
           || ring_rise_edge >= ring_fall_edge && after_edge >= ring_rise_edge + 3 && after_edge <= ring_rise_edge + 4;
  endfunction

  // expected answer of the node to one word, where it needs no register state
  function automatic bit raw_expect(ring_word_t word, output ring_word_t answer, output bit check_data);
    answer = word;
    check_data = 1;
    if (!word.valid)
      return 1;
    if (word.node != NODE)
      return 1;
    answer.ack = 1'b1;
    if (word.write) begin
      check_data = 0;
      return 1;
    end
    if (word.address == ADDRESS_INFO)
      answer.data = INFO_VALUE;
    else if (word.address >= 8'h03 && word.address <= 8'h07 || word.address >= 8'h18)
      answer.data = 32'h0;
    else
      return 0;
    return 1;
  endfunction

  ring_send_t   ring_queue [$];
  ring_result_t ring_results [$];
  ring_send_t   ring_previous;
  bit           ring_previous_sent = 0;
  int           ring_withdrawn = 0;
  int           raw_checked = 0;
  int           raw_lost = 0;

  // Drive one word on each falling edge and take the node's answer one cycle later.
  always @(negedge ring_clk) begin
    ring_word_t   answer;
    ring_word_t   sent;
    ring_result_t result;
    bit           check_data;
    if (ring_edge > 4 && ring_quiet(ring_edge) && ring_out_valid !== 1'b0)
      fail($sformatf("ring_out_valid is %b at ring edge %0d of ring_rst_n", ring_out_valid, ring_edge));

    // take the answer to the last word
    sent = ring_previous.word;
    if (ring_previous_sent && !ring_previous.raw) begin
      result.returned = ring_out_valid === 1'b1 && ring_out_write === sent.write && ring_out_node === sent.node
                        && ring_out_address === sent.address;
      result.ack = result.returned && ring_out_ack === 1'b1;
      result.data = ring_out_data;
      result.taken_edge = ring_previous.taken_edge;
      ring_results.push_back(result);
      answer_withdrawn();
    end else if (ring_previous_sent && raw_expect(sent, answer, check_data)) begin
      if (ring_quiet(ring_edge)) begin
        raw_lost++;
      end else if (ring_free(ring_edge) && ring_out_valid === 1'b0) begin
        if (sent.valid)
          raw_lost++;
      end else if (!answer.valid) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring word out is valid for an idle word in (ring edge %0d)", ring_edge));
      end else begin
        raw_checked++;
        if (ring_out_valid !== 1'b1 || ring_out_write !== answer.write || ring_out_ack !== answer.ack
            || ring_out_node !== answer.node || ring_out_address !== answer.address
            || check_data && ring_out_data !== answer.data)
          fail($sformatf("ring word %0b/%0b/%0b/%0d/%02h/%08h came back as %0b/%0b/%0b/%0d/%02h/%08h, expected ack %0b data %08h",
                         sent.valid, sent.write, sent.ack, sent.node, sent.address, sent.data, ring_out_valid,
                         ring_out_write, ring_out_ack, ring_out_node, ring_out_address, ring_out_data, answer.ack,
                         answer.data));
      end
    end

    // drive the next word
    ring_previous_sent = 0;
    if (ring_queue.size() > 0) begin
      ring_previous = ring_queue.pop_front();
      ring_previous.taken_edge = ring_edge + 1;
      ring_previous_sent = 1;
      ring_word = ring_previous.word;
    end else begin
      ring_word = '{default: '0};
    end
  end

  function automatic int ring_pending();
    return ring_queue.size() + ring_results.size() + ring_withdrawn + (ring_previous_sent && !ring_previous.raw ? 1 : 0);
  endfunction

  // Forget every word in flight, after a ring reset.
  function automatic void ring_flush();
    ring_queue.delete();
    ring_results.delete();
    ring_previous_sent = 0;
    ring_withdrawn = 0;
  endfunction

  // Answer the withdrawn words as lost only after the word in flight, to keep the results in order.
  function automatic void ring_withdraw();
    foreach (ring_queue[i])
      if (!ring_queue[i].raw)
        ring_withdrawn++;
    ring_queue.delete();
    if (!(ring_previous_sent && !ring_previous.raw))
      answer_withdrawn();
  endfunction

  function automatic void answer_withdrawn();
    ring_result_t lost;
    lost = '{returned: 0, ack: 0, data: '0, taken_edge: -1};
    repeat (ring_withdrawn)
      ring_results.push_back(lost);
    ring_withdrawn = 0;
  endfunction

  task automatic ring_post(bit write, logic [7:0] address, logic [31:0] data);
    ring_send_t item;
    item.word = '{valid: 1'b1, write: write, ack: 1'b0, node: NODE, address: address, data: data};
    item.raw = 0;
    ring_queue.push_back(item);
  endtask

  task automatic ring_collect(output bit returned, output bit ack, output logic [31:0] data);
    ring_result_t result;
    ring_take(result);
    returned = result.returned;
    ack = result.ack;
    data = result.data;
  endtask

  task automatic ring_take(output ring_result_t result);
    while (ring_results.size() == 0)
      @(posedge ring_clk);
    result = ring_results.pop_front();
  endtask

  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output bit ack,
                             output logic [31:0] read_data);
    bit returned;
    while (ring_pending() != 0)
      @(posedge ring_clk);
    ring_post(write, address, data);
    ring_collect(returned, ack, read_data);
  endtask

  function automatic ring_word_t random_raw_word();
    ring_word_t word;
    int choice;
    word.valid = 1'b1;
    word.write = 1'($urandom());
    word.ack = 1'b0;
    word.node = NODE;
    word.data = $urandom();
    choice = $urandom_range(99);
    if (choice < 30) begin
      word.write = 1'b0;
      word.address = ADDRESS_INFO;
    end else if (choice < 55) begin
      word.address = 8'h18 + 8'($urandom_range(8'hE7));
    end else if (choice < 60) begin
      word.address = 8'h03 + 8'($urandom_range(4));
    end else if (choice < 90) begin
      word.node = 3'($urandom_range(4));
      if (word.node == 3'd4)
        word.node = 3'($urandom_range(6, 7));
      word.ack = 1'($urandom());
      word.address = 8'($urandom());
    end else begin
      word.valid = 1'b0;
      word.write = 1'($urandom());
      word.ack = 1'($urandom());
      word.node = 3'($urandom());
      word.address = 8'($urandom());
    end
    return word;
  endfunction

  task automatic post_raw(ring_word_t word);
    ring_send_t item;
    item.word = word;
    item.raw = 1;
    ring_queue.push_back(item);
  endtask

  task automatic wait_ring_idle();
    while (ring_queue.size() != 0 || ring_previous_sent)
      @(posedge ring_clk);
  endtask

  task automatic raw_stream(int count);
    for (int i = 0; i < count; i++)
      post_raw(random_raw_word());
    wait_ring_idle();
  endtask

  // access single registers
  task automatic ring_read(logic [7:0] address, output logic [31:0] value, output bit ack);
    ring_access(1'b0, address, 32'h0, ack, value);
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    bit ack;
    ring_read(address, value, ack);
    if (!ack || value !== expected)
      fail($sformatf("%s: read of %02h gave ack %0b data %08h, expected %08h", what, address, ack, value, expected));
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] data, bit expected_ack, string what);
    logic [31:0] value;
    bit ack;
    ring_access(1'b1, address, data, ack, value);
    if (ack !== expected_ack)
      fail($sformatf("%s: write of %02h came back with ack %0b, expected %0b", what, address, ack, expected_ack));
  endtask

  function automatic bit command_valid(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index);
    if (opcode == OPCODE_WRITE_ENTRY || opcode == OPCODE_READ_ENTRY)
      return table_number < 4;
    if (opcode == OPCODE_READ_REGISTER)
      return index == REGISTER_LOOKUPS || index == REGISTER_HITS;
    return 0;
  endfunction

  // One table command at the ring's full rate: stage, start and poll STATUS once a cycle.
  task automatic table_command(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index,
                               logic [255:0] data, int stage_words, int read_words,
                               output logic [3:0] status, output logic [255:0] read_data);
    bit          returned;
    bit          ack;
    logic [31:0] value;
    int          polls_in_flight;
    int          busy_polls;
    bit          finished;
    bit          first;

    read_data = '0;
    status = STATUS_BUSY;
    ring_commands++;
    if ((opcode == OPCODE_WRITE_ENTRY || opcode == OPCODE_READ_ENTRY) && table_number < 4)
      entry_commands++;
    for (int word = 0; word < stage_words; word++)
      ring_post(1'b1, ADDRESS_STAGE + 8'(word), data[32*word +: 32]);
    ring_post(1'b1, ADDRESS_COMMAND, {16'h0, index, table_number, opcode});
    repeat (3)
      ring_post(1'b0, ADDRESS_STATUS, 32'h0);
    polls_in_flight = 3;

    for (int word = 0; word <= stage_words; word++) begin
      ring_collect(returned, ack, value);
      if (!returned || !ack)
        fail($sformatf("command %0h: write of %s came back with returned %0b ack %0b", opcode,
                       word == stage_words ? "COMMAND" : "STAGE", returned, ack));
    end

    busy_polls = 0;
    finished = 0;
    first = 1;
    while (polls_in_flight > 0) begin
      ring_collect(returned, ack, value);
      polls_in_flight--;
      if (!finished) begin
        if (returned && ack && value[0] === 1'b0) begin
          finished = 1;
          status = value[3:0];
          if (first && expect_busy_first && command_valid(opcode, table_number, index))
            fail($sformatf("command %0h: STATUS %h is not busy one cycle after COMMAND", opcode, value[3:0]));
        end else begin
          busy_polls++;
          if (returned && ack && value[3:0] !== STATUS_BUSY)
            fail($sformatf("command %0h: STATUS %h while busy", opcode, value[3:0]));
          if (busy_polls > busy_poll_limit) begin
            fail($sformatf("command %0h: still busy after %0d polls", opcode, busy_polls));
            finished = 1;
          end else begin
            ring_post(1'b0, ADDRESS_STATUS, 32'h0);
            polls_in_flight++;
          end
        end
        first = 0;
      end else if (returned && ack && value[3:0] !== status) begin
        fail($sformatf("command %0h: STATUS changed from %h to %h after the command ended", opcode, status,
                       value[3:0]));
      end
    end
    if (busy_polls > worst_busy_polls)
      worst_busy_polls = busy_polls;

    for (int word = 0; word < read_words; word++)
      ring_post(1'b0, ADDRESS_READ + 8'(word), 32'h0);
    for (int word = 0; word < read_words; word++) begin
      ring_collect(returned, ack, value);
      if (!returned || !ack)
        fail($sformatf("command %0h: READ%0d came back with ack %0b", opcode, word, ack));
      read_data[32*word +: 32] = value;
    end
  endtask

  function automatic int open_write(int way, int set, logic [255:0] word);
    write_record_t record;
    while (history.size() > 0 && history[0].end_edge < edge_count - 2000)
      void'(history.pop_front());
    version++;
    record.version = version;
    record.way = way;
    record.set = set;
    record.old_word = model.read_entry(way, set);
    record.start_edge = edge_count;
    record.end_edge = NEVER;
    history.push_back(record);
    model.write_entry(way, set, word);
    return version;
  endfunction

  function automatic void close_write(int record_version);
    foreach (history[i])
      if (history[i].version == record_version)
        history[i].end_edge = edge_count;
  endfunction

  // Set the table to what a read-back showed, for a write whose outcome a reset left open.
  function automatic void settle_write(int record_version, logic [255:0] word);
    foreach (history[i])
      if (history[i].version == record_version) begin
        history[i].end_edge = edge_count;
        model.write_entry(history[i].way, history[i].set, word);
      end
  endfunction

  task automatic write_entry(int way, int set, logic [255:0] word);
    logic [3:0]   status;
    logic [255:0] unused;
    int           record;
    record = open_write(way, set, word);
    table_command(OPCODE_WRITE_ENTRY, 4'(way), 8'(set), word, 8, 0, status, unused);
    close_write(record);
    if (status !== STATUS_DONE)
      fail($sformatf("write entry way %0d set %02h ended with STATUS %h", way, set, status));
  endtask

  task automatic read_entry(int way, int set, output logic [255:0] word, output logic [3:0] status);
    table_command(OPCODE_READ_ENTRY, 4'(way), 8'(set), '0, 0, 8, status, word);
  endtask

  task automatic check_entry(int way, int set, string what);
    logic [255:0] word;
    logic [3:0]   status;
    read_entry(way, set, word, status);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: read entry way %0d set %02h ended with STATUS %h", what, way, set, status));
    else if (word !== model.read_entry(way, set))
      fail($sformatf("%s: way %0d set %02h reads %064h, expected %064h", what, way, set, word,
                     model.read_entry(way, set)));
  endtask

  task automatic read_counter(logic [7:0] register, output logic [31:0] value, output logic [3:0] status);
    logic [255:0] word;
    table_command(OPCODE_READ_REGISTER, 4'd0, register, '0, 0, 1, status, word);
    value = word[31:0];
  endtask

  // A count is copied in one clk cycle somewhere inside the command.
  task automatic check_counters(string what);
    logic [31:0] value;
    logic [3:0]  status;
    longint      low;
    longint      high;
    low = lookups_served;
    read_counter(REGISTER_LOOKUPS, value, status);
    high = lookups_served;
    if (status !== STATUS_DONE || longint'(value) < low - 4 || longint'(value) > high)
      fail($sformatf("%s: lookups counter %0d (STATUS %h), expected %0d to %0d", what, value, status, low, high));
    low = hits_served;
    read_counter(REGISTER_HITS, value, status);
    high = hits_served;
    if (status !== STATUS_DONE || longint'(value) < low - 4 || longint'(value) > high)
      fail($sformatf("%s: hits counter %0d (STATUS %h), expected %0d to %0d", what, value, status, low, high));
  endtask

  // apply resets

  // compute reset minimums at the run's periods
  int rst_min_cycles;
  int ring_min_cycles;
  int rst_cycles;
  int ring_cycles;

  function automatic int cycles_covering(int cycles, real length, real period);
    int covering;
    covering = int'($ceil(length / period - 1.0e-6));
    return covering > cycles ? covering : cycles;
  endfunction

  task automatic set_reset_lengths();
    rst_min_cycles = cycles_covering(40, 3.0 * ring_period + 2.0 * clk_period, clk_period);
    ring_min_cycles = cycles_covering(6, 4.0 * ring_period + 2.0 * clk_period, ring_period);
    rst_cycles = rst_min_cycles;
    ring_cycles = ring_min_cycles;
    void'($value$plusargs("rst_n_cycles=%d", rst_cycles));
    void'($value$plusargs("ring_rst_n_cycles=%d", ring_cycles));
    note($sformatf("reset minimums at T = %0.3f ns, R = %0.2f ns: rst_n %0d clk cycles (%0.2f ns), ring_rst_n %0d ring_clk cycles (%0.2f ns)",
                   clk_period, ring_period, rst_min_cycles, rst_min_cycles * clk_period, ring_min_cycles,
                   ring_min_cycles * ring_period));
    if (rst_cycles != rst_min_cycles || ring_cycles != ring_min_cycles)
      note($sformatf("reset pulses set to rst_n %0d clk cycles, ring_rst_n %0d ring_clk cycles", rst_cycles,
                     ring_cycles));
  endtask

  function automatic void core_reset_pin(logic level);
    rst_n = level;
    if (level === 1'b0) begin
      core_fall_edge = edge_count;
      core_fall_ring_edge = ring_edge;
      core_rise_edge = -1;
      clear_seen = 0;
    end else begin
      core_rise_edge = edge_count;
      core_rise_ring_edge = ring_edge;
    end
  endfunction

  function automatic void ring_reset_pin(logic level);
    ring_rst_n = level;
    if (level === 1'b0) begin
      ring_fall_edge = ring_edge;
      ring_rise_edge = -1;
    end else begin
      ring_rise_edge = ring_edge;
    end
  endfunction

  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(clk_period * 0.3);
    core_reset_pin(1'b0);
    repeat (cycles)
      @(posedge clk);
    #(clk_period * 0.3);
    core_reset_pin(1'b1);
  endtask

  task automatic pulse_ring_reset(int cycles);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_reset_pin(1'b0);
    repeat (cycles)
      @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_reset_pin(1'b1);
  endtask

  // Return at the 4th edge after ring_rst_n rises, so that the next word posted is taken at the 5th.
  task automatic wait_ring_ready();
    wait (ring_rise_edge >= ring_fall_edge && ring_edge >= ring_rise_edge + 4);
    ring_flush();
  endtask

  task automatic wait_clear();
    wait (clear_seen);
    @(posedge clk);
    if (first_ready_edge - core_rise_edge < 257)
      fail($sformatf("lookup_req_ready rose %0d edges after rst_n, before the 256-cycle clear could end",
                     first_ready_edge - core_rise_edge));
  endtask

  // release both resets at their minimums
  task automatic power_on();
    fork
      begin
        #(clk_period * real'(rst_cycles));
        core_reset_pin(1'b1);
      end
      begin
        #(ring_period * real'(ring_cycles));
        ring_reset_pin(1'b1);
      end
    join
    wait_ring_ready();
    expect_read(ADDRESS_INFO, INFO_VALUE, "first ring word after power-up");
    wait_clear();
    lookup_checks = 1;
    note($sformatf("out of reset, lookup_req_ready rose at edge %0d after rst_n",
                   first_ready_edge - core_rise_edge));
  endtask

  // issue lookups

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic drain_lookups();
    int waited;
    window_mode = 0;
    burst_mode = 0;
    waited = 0;
    while (waited < 500) begin
      bit busy;
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (backlog[lane].size() > 0 || lookup_req_valid[lane] || outstanding[lane].size() > 0)
          busy = 1;
      if (!busy)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited >= 500)
      fail("lookups did not drain");
    wait_cycles(2);
  endtask

  task automatic issue(int lane, logic [139:0] key);
    pending_t request;
    request.key = key;
    request.generated_edge = edge_count;
    request.measured = 0;
    backlog[lane].push_back(request);
  endtask

  task automatic lookup_all_lanes(logic [139:0] key);
    for (int lane = 0; lane < LANES; lane++)
      issue(lane, key);
  endtask

  // Load a key into the pool in a random way of its set.
  task automatic add_pool_entry();
    logic [139:0] key;
    int           way;
    key = random_key();
    way = $urandom_range(3);
    write_entry(way, set_index(key), entry_word(1'b1, key, 8'($urandom()), 24'($urandom())));
    pool_keys.push_back(key);
    pool_ways.push_back(way);
  endtask

  task automatic load_pool(int entries, int misses);
    pool_keys.delete();
    pool_ways.delete();
    miss_keys.delete();
    for (int i = 0; i < entries; i++)
      add_pool_entry();
    for (int i = 0; i < misses; i++)
      miss_keys.push_back(random_key());
  endtask

  // run one ring operation of the workload
  task automatic ring_operation();
    int           choice;
    int           index;
    logic [139:0] key;
    logic [255:0] old_word;
    logic [255:0] new_word;
    int           way;
    int           set;
    choice = $urandom_range(99);
    index = $urandom_range(pool_keys.size() - 1);
    key = pool_keys[index];
    set = set_index(key);
    way = pool_ways[index];
    old_word = model.read_entry(way, set);
    if (choice < 40) begin
      // complement every result field
      new_word = entry_word(1'b1, key, ~old_word[114:107], ~old_word[106:83]);
      write_entry(way, set, new_word);
    end else if (choice < 52) begin
      new_word = old_word;
      new_word[255] = ~old_word[255];
      write_entry(way, set, new_word);
    end else if (choice < 64) begin
      way = $urandom_range(3);
      write_entry(way, set, entry_word(1'b1, key, 8'($urandom()), 24'($urandom())));
    end else if (choice < 72) begin
      write_entry(way, set, entry_word(1'b1, key_for_set(random_key(), 8'(set)), 8'($urandom()),
                                       24'($urandom())));
    end else if (choice < 82) begin
      check_entry(way, set, "workload read-back");
    end else begin
      check_counters("workload");
    end
  endtask

  task automatic ring_traffic_loop();
    ring_traffic_running = 1;
    while (ring_traffic)
      ring_operation();
    ring_traffic_running = 0;
  endtask

  task automatic start_ring_traffic();
    ring_traffic = 1;
    fork
      ring_traffic_loop();
    join_none
  endtask

  task automatic stop_ring_traffic();
    ring_traffic = 0;
    wait (!ring_traffic_running);
  endtask

  task automatic check_pool(string what);
    for (int i = 0; i < pool_keys.size() && i < 6; i++)
      for (int way = 0; way < 4; way++)
        check_entry(way, set_index(pool_keys[i]), what);
  endtask

  task automatic check_counters_exact(string what);
    logic [31:0] value;
    logic [3:0]  status;
    read_counter(REGISTER_LOOKUPS, value, status);
    if (status !== STATUS_DONE || value !== 32'(lookups_served))
      fail($sformatf("%s: lookups counter %0d (STATUS %h), expected %0d", what, value, status, lookups_served));
    read_counter(REGISTER_HITS, value, status);
    if (status !== STATUS_DONE || value !== 32'(hits_served))
      fail($sformatf("%s: hits counter %0d (STATUS %h), expected %0d", what, value, status, hits_served));
  endtask

  // Count arbiter slots while the lanes saturate: every cycle serves a lookup or an entry command.
  longint slot_from;
  longint slot_served;
  int     slot_commands;

  task automatic begin_slot_window();
    slot_from = edge_count;
    slot_served = total_responses;
    slot_commands = entry_commands;
  endtask

  task automatic end_slot_window(string what);
    longint cycles;
    longint served;
    int     commands;
    cycles = edge_count - slot_from;
    served = total_responses - slot_served;
    commands = entry_commands - slot_commands;
    note($sformatf("%s: %0d lookups and %0d entry commands in %0d cycles", what, served, commands, cycles));
    if (served < cycles - commands - 4)
      fail($sformatf("%s: %0d lookups in %0d saturated cycles with %0d entry commands, so slots were lost", what,
                     served, cycles, commands));
  endtask

  // sustained workload

  task automatic test_workload();
    longint saturated_served;
    int     mpps;

    note("loading 40 entries");
    load_pool(40, 12);

    note("four lanes at the window rate, table writes at the ring's full rate");
    for (int lane = 0; lane < LANES; lane++) begin
      window_phase[lane] = $urandom_range(7);
      gap_percent[lane] = 0;
    end
    latency_limit = 9;
    start_ring_traffic();
    window_mode = 1;
    wait_cycles(200);
    measuring = 1;
    wait_cycles(4000);
    measuring = 0;
    note("the same, with the four lanes in step");
    window_mode = 0;
    wait_cycles(16);
    for (int lane = 0; lane < LANES; lane++)
      window_phase[lane] = window_phase[0];
    window_mode = 1;
    measuring = 1;
    wait_cycles(4000);
    measuring = 0;
    measured_cycles = 8000;
    wait_cycles(20);
    mpps = int'($floor(real'(measured_served) * 1000.0 / (real'(measured_cycles) * clk_period)));
    note($sformatf("window rate: %0d lookups served in %0d cycles, worst latency %0d, %0d table commands",
                   measured_served, measured_cycles, measured_worst, ring_commands));
    $display("FIGURE mpps %0d", mpps);
    $display("FIGURE lookup_latency_cycles %0d", measured_worst);
    if (mpps < 500)
      fail($sformatf("%0d lookups per microsecond at the window rate, below 500", mpps));
    if (measured_worst > 9)
      fail($sformatf("worst lookup latency %0d above the bound of 9", measured_worst));

    note("four lanes back to back with random gaps");
    latency_limit = 0;
    window_mode = 0;
    for (int lane = 0; lane < LANES; lane++)
      gap_percent[lane] = $urandom_range(30);
    burst_mode = 1;
    saturated_served = total_responses;
    wait_cycles(3000);
    note($sformatf("back to back: %0d lookups served in 3000 cycles, worst latency %0d",
                   total_responses - saturated_served, worst_latency));

    note("hammering six keys while they are overwritten");
    for (int lane = 0; lane < LANES; lane++)
      gap_percent[lane] = 0;
    while (pool_keys.size() > 6) begin
      void'(pool_keys.pop_back());
      void'(pool_ways.pop_back());
    end
    miss_keys.delete();
    wait_cycles(3000);

    stop_ring_traffic();
    drain_lookups();
    note($sformatf("%0d table commands in all, worst STATUS polls %0d", ring_commands, worst_busy_polls));
    check_counters_exact("after the workload");
    check_pool("after the workload");
  endtask

  // latency and arbitration

  task automatic test_latency();
    int           seen [0:15];
    logic [3:0]   status;
    logic [255:0] unused;
    int           record;

    load_pool(16, 4);

    note("uncontended requests, one lane at a time");
    exact_latency = 4;
    for (int i = 0; i < 40; i++) begin
      issue(i % 4, pick_key());
      wait_cycles(4 + $urandom_range(8));
    end
    drain_lookups();

    note("two lanes in the same cycle, one key");
    exact_latency = 0;
    latency_limit = 5;
    for (int i = 0; i < 16; i++) begin
      int first;
      int second;
      logic [139:0] key;
      first = $urandom_range(3);
      second = (first + 1 + $urandom_range(2)) % 4;
      key = pool_keys[$urandom_range(pool_keys.size() - 1)];
      issue(first, key);
      issue(second, key);
      wait_cycles(10);
    end
    drain_lookups();

    note("four lanes in the same cycle");
    latency_limit = 7;
    for (int i = 0; i < 24; i++) begin
      for (int j = 0; j < 16; j++)
        seen[j] = latency_count[j];
      if (i % 3 == 0)
        lookup_all_lanes(pool_keys[$urandom_range(pool_keys.size() - 1)]);
      else
        for (int lane = 0; lane < LANES; lane++)
          issue(lane, pick_key());
      wait_cycles(12);
      for (int j = 4; j < 8; j++)
        if (latency_count[j] != seen[j] + 1)
          fail($sformatf("four simultaneous requests did not take 4, 5, 6 and 7 cycles (%0d took %0d)", j,
                         latency_count[j] - seen[j]));
      if (i % 4 == 3) begin
        issue($urandom_range(3), pick_key());
        wait_cycles(6);
      end
    end
    drain_lookups();

    note("four lanes and a table command in the same cycle");
    latency_limit = 8;
    for (int shift = 0; shift < 12; shift++) begin
      logic [139:0] key;
      key = pool_keys[shift % pool_keys.size()];
      record = open_write(pool_ways[shift % pool_ways.size()], set_index(key),
                          entry_word(1'b1, key, 8'($urandom()), 24'($urandom())));
      fork
        begin
          table_command(OPCODE_WRITE_ENTRY, 4'(pool_ways[shift % pool_ways.size()]), set_index(key),
                        model.read_entry(pool_ways[shift % pool_ways.size()], set_index(key)), 8, 0,
                        status, unused);
        end
        begin
          wait_cycles(60 + shift);
          repeat (30) begin
            for (int lane = 0; lane < LANES; lane++)
              issue(lane, $urandom_range(1) == 1 ? key : pick_key());
            wait_cycles(6);
          end
        end
      join
      close_write(record);
      if (status !== STATUS_DONE)
        fail($sformatf("table command under contention ended with STATUS %h", status));
      drain_lookups();
    end
    note($sformatf("worst latency with a table command among four lanes: %0d cycles", worst_latency));
    latency_limit = 0;

    note("four lanes back to back with table commands");
    burst_mode = 1;
    start_ring_traffic();
    wait_cycles(200);
    begin_slot_window();
    wait_cycles(2500);
    end_slot_window("back to back");
    stop_ring_traffic();
    drain_lookups();
    note($sformatf("worst latency back to back: %0d cycles", worst_latency));

    // A served command must not be granted again: with one lane requesting, each command costs it one slot.
    note("one lane back to back with table commands");
    burst_lanes = 4'b0001 << $urandom_range(3);
    burst_mode = 1;
    start_ring_traffic();
    wait_cycles(100);
    begin_slot_window();
    wait_cycles(4000);
    end_slot_window("one lane");
    stop_ring_traffic();
    drain_lookups();
    burst_lanes = 4'hF;
    check_counters_exact("after the latency cases");
  endtask

  // hash, way priority and compare

  task automatic test_hash();
    logic [139:0] keys [256];
    logic [139:0] key;
    logic [139:0] variant;
    logic [255:0] word;
    int           way;

    note("checking the model's hash against a bitwise one");
    if (!self_test())
      fail("model hash does not give set 5B for the worked example");
    for (int i = 0; i < 2000; i++) begin
      key = random_key();
      if (set_index(key) !== bench_hash(key)) begin
        fail($sformatf("model hash %02h differs from %02h for key %035h", set_index(key), bench_hash(key), key));
        break;
      end
    end

    note("one entry in every set, spread over the four ways");
    gap_percent = '{0, 10, 20, 30};
    for (int set = 0; set < 256; set++) begin
      keys[set] = key_for_set(random_key(), 8'(set));
      way = (set + set / 4 + set / 16 + set / 64) % 4;
      write_entry(way, set, entry_word(1'b1, keys[set], 8'($urandom()), 24'($urandom())));
      issue(set % 4, keys[set]);
      issue((set + 1) % 4, keys[set / 2]);
      issue((set + 2) % 4, key_for_set(random_key(), 8'(set)));
    end
    drain_lookups();
    for (int set = 0; set < 256; set++) begin
      issue(set % 4, keys[set]);
      issue((set + 3) % 4, key_for_set(random_key(), 8'(set)));
      if (set % 8 == 7)
        wait_cycles(4);
    end
    drain_lookups();

    note("reading back entries of every way");
    for (int set = 0; set < 256; set += 17)
      for (int way = 0; way < 4; way++)
        check_entry(way, set, "read-back");

    note("the lowest way wins when several hit");
    for (int round = 0; round < 6; round++) begin
      int set;
      set = $urandom_range(255);
      key = keys[set];
      for (int way = 3; way >= 0; way--) begin
        write_entry(way, set, entry_word(1'b1, key, 8'($urandom()), 24'($urandom())));
        lookup_all_lanes(key);
        wait_cycles(10);
      end
      for (int way = 0; way < 4; way++) begin
        word = model.read_entry(way, set);
        word[255] = 1'b0;
        write_entry(way, set, word);
        lookup_all_lanes(key);
        wait_cycles(10);
      end
      drain_lookups();
    end

    note("keys that differ in one bit from a stored entry");
    for (int round = 0; round < 16; round++) begin
      int set;
      key = random_key();
      set = set_index(key);
      for (int way = 0; way < 4; way++) begin
        int flipped;
        variant = key;
        flipped = way == 0 ? 128 + $urandom_range(11) : $urandom_range(139);
        variant[flipped] = ~variant[flipped];
        write_entry(way, set, entry_word(1'b1, variant, 8'($urandom()), 24'($urandom())));
      end
      lookup_all_lanes(key);
      for (int way = 0; way < 4; way++)
        issue(way, entry_key(model.read_entry(way, set)) ^ (140'd1 << 128));
      wait_cycles(12);
    end
    drain_lookups();

    note("every field of an entry read back");
    for (int round = 0; round < 8; round++) begin
      int set;
      set = $urandom_range(255);
      way = $urandom_range(3);
      word = entry_word(1'($urandom()), random_key(), 8'($urandom()), 24'($urandom()));
      write_entry(way, set, word);
      check_entry(way, set, "field read-back");
    end
    word = {1'b1, 255'h0} | {1'b0, {12{1'b1}}, 243'h0} | {13'h0, {128{1'b1}}, 115'h0}
           | {141'h0, 8'hFF, 107'h0} | {149'h0, 24'hFFFFFF, 83'h0};
    write_entry(2, 8'h5A, word);
    check_entry(2, 8'h5A, "all ones");
    write_entry(2, 8'h5A, '0);
    check_entry(2, 8'h5A, "all zeros");
    check_entry(1, 8'hA5, "way 1 set A5");
    check_counters_exact("after the hash cases");
  endtask

  // registers, errors and busy node

  task automatic expect_error(logic [3:0] opcode, logic [3:0] table_number, logic [7:0] index, string what);
    logic [3:0]   status;
    logic [255:0] unused;
    table_command(opcode, table_number, index, {8{32'hC0DE_0000 | 32'(index)}}, 8, 0, status, unused);
    if (status !== STATUS_ERROR)
      fail($sformatf("%s (opcode %0d table %0d index %0d) ended with STATUS %h, expected done and error", what,
                     opcode, table_number, index, status));
  endtask

  task automatic test_registers();
    logic [31:0]  value;
    logic [31:0]  staged [8];
    logic [255:0] word;
    bit           ack;
    bit           returned;
    logic [31:0]  command_word;

    load_pool(8, 4);
    window_mode = 1;

    note("INFO, STAGE and COMMAND registers");
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO");
    for (int i = 0; i < 8; i++) begin
      staged[i] = $urandom();
      expect_write(ADDRESS_STAGE + 8'(i), staged[i], 1'b1, "STAGE");
    end
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_STAGE + 8'(i), staged[i], "STAGE read-back");
    check_entry(pool_ways[0], set_index(pool_keys[0]), "READ registers");
    word = model.read_entry(pool_ways[0], set_index(pool_keys[0]));
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_READ + 8'(i), word[32*i +: 32], "READ after a read command");
    expect_read(ADDRESS_COMMAND, {16'h0, set_index(pool_keys[0]), 4'(pool_ways[0]), OPCODE_READ_ENTRY},
                "COMMAND read-back");
    expect_read(ADDRESS_STATUS, {28'h0, STATUS_DONE}, "STATUS after a command");

    note("addresses that the node does not decode");
    for (int i = 0; i < 8; i++)
      staged[i] = $urandom();
    for (int i = 0; i < 8; i++)
      expect_write(ADDRESS_STAGE + 8'(i), staged[i], 1'b1, "STAGE");
    foreach (staged[i]) begin
      logic [7:0] alias_address;
      alias_address = (ADDRESS_STAGE + 8'(i)) ^ (8'h20 << (i % 3));
      expect_write(alias_address, ~staged[i], 1'b1, "undecoded write");
      expect_read(alias_address, 32'h0, "undecoded read");
      expect_write(8'h03 + 8'(i % 5), ~staged[i], 1'b1, "undecoded write");
      expect_read(8'h03 + 8'(i % 5), 32'h0, "undecoded read");
      expect_write(ADDRESS_READ + 8'(i) ^ 8'h40, ~staged[i], 1'b1, "undecoded write");
    end
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_STAGE + 8'(i), staged[i], "STAGE after undecoded writes");
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_READ + 8'(i), word[32*i +: 32], "READ after undecoded writes");
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO after undecoded writes");

    note("words for other nodes and idle words");
    raw_stream(300);
    if (raw_checked < 150)
      fail($sformatf("only %0d raw ring words checked", raw_checked));

    note("unknown opcodes, tables and registers");
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode == 0 || opcode > 4)
        expect_error(4'(opcode), 4'd0, 8'd3, "unknown opcode");
    for (int table_number = 4; table_number < 16; table_number++) begin
      expect_error(OPCODE_WRITE_ENTRY, 4'(table_number), 8'd3, "write to an unknown table");
      expect_error(OPCODE_READ_ENTRY, 4'(table_number), 8'd3, "read of an unknown table");
    end
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_READ + 8'(i), word[32*i +: 32], "READ after failed commands");
    for (int i = 0; i < 4; i++)
      check_entry(i, 3, "table after failed commands");
    foreach (staged[i]) begin
      logic [7:0] register;
      register = 8'($urandom());
      if (register == REGISTER_LOOKUPS || register == REGISTER_HITS)
        register = 8'd0;
      expect_error(OPCODE_READ_REGISTER, 4'd0, register, "read of an unknown register");
      expect_error(OPCODE_WRITE_REGISTER, 4'd0, register, "write to an unknown register");
    end
    expect_error(OPCODE_READ_REGISTER, 4'd0, 8'd18, "read of register 18");
    expect_error(OPCODE_READ_REGISTER, 4'd0, 8'd0, "read of register 0");
    expect_error(OPCODE_WRITE_REGISTER, 4'd0, REGISTER_LOOKUPS, "write to the lookups counter");
    expect_error(OPCODE_WRITE_REGISTER, 4'd0, REGISTER_HITS, "write to the hits counter");
    check_counters("counters after writes to them");

    note("writes to a busy node");
    for (int i = 0; i < 8; i++)
      staged[i] = $urandom();
    for (int i = 0; i < 8; i++)
      expect_write(ADDRESS_STAGE + 8'(i), staged[i], 1'b1, "STAGE");
    word = {staged[7], staged[6], staged[5], staged[4], staged[3], staged[2], staged[1], staged[0]};
    void'(open_write(1, 7, word));
    command_word = {16'h0, 8'd7, 4'd1, OPCODE_WRITE_ENTRY};
    ring_post(1'b1, ADDRESS_COMMAND, command_word);
    ring_post(1'b1, ADDRESS_STAGE, ~staged[0]);
    ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'd9, 4'd2, OPCODE_WRITE_ENTRY});
    ring_post(1'b0, ADDRESS_STAGE, 32'h0);
    ring_collect(returned, ack, value);
    if (!ack)
      fail("COMMAND write was not acknowledged");
    ring_collect(returned, ack, value);
    if (ack)
      fail("STAGE0 write to a busy node was acknowledged");
    ring_collect(returned, ack, value);
    if (ack)
      fail("COMMAND write to a busy node was acknowledged");
    ring_collect(returned, ack, value);
    if (!ack || value !== staged[0])
      fail($sformatf("STAGE0 read while busy gave ack %0b data %08h, expected %08h", ack, value, staged[0]));
    for (int polls = 0; polls < 20; polls++) begin
      ring_read(ADDRESS_STATUS, value, ack);
      if (value[0] === 1'b0)
        break;
    end
    if (value[3:0] !== STATUS_DONE)
      fail($sformatf("busy-case command ended with STATUS %h", value[3:0]));
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_STAGE + 8'(i), staged[i], "STAGE after writes while busy");
    expect_read(ADDRESS_COMMAND, command_word, "COMMAND after a write while busy");
    close_write(version);
    check_entry(1, 7, "entry written while writes were refused");
    check_entry(2, 9, "entry named by a refused command");

    note("writes to a node busy through the table clear");
    window_mode = 0;
    drain_lookups();
    for (int i = 0; i < 8; i++)
      expect_write(ADDRESS_STAGE + 8'(i), staged[i], 1'b1, "STAGE before a command in the clear");
    pulse_core_reset(rst_cycles);
    wait (ring_edge >= core_rise_ring_edge + 5);
    flush_lookups();
    void'(open_write(3, 200, word));
    command_word = {16'h0, 8'd200, 4'd3, OPCODE_WRITE_ENTRY};
    ring_post(1'b1, ADDRESS_COMMAND, command_word);
    for (int i = 0; i < 8; i++)
      ring_post(1'b1, ADDRESS_STAGE + 8'(i), ~staged[i]);
    ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'd201, 4'd3, OPCODE_WRITE_ENTRY});
    ring_post(1'b0, ADDRESS_STATUS, 32'h0);
    ring_collect(returned, ack, value);
    if (!ack)
      fail("COMMAND write during the clear was not acknowledged");
    begin
      int refused;
      refused = 0;
      for (int i = 0; i < 9; i++) begin
        ring_collect(returned, ack, value);
        if (returned && !ack)
          refused++;
      end
      if (refused != 9)
        fail($sformatf("%0d of 9 writes refused while a command waited for the clear, expected all", refused));
    end
    ring_collect(returned, ack, value);
    if (!ack || value[3:0] !== STATUS_BUSY)
      fail($sformatf("STATUS %h while a command waits for the clear", value[3:0]));
    for (int polls = 0; polls < 200; polls++) begin
      ring_read(ADDRESS_STATUS, value, ack);
      if (value[0] === 1'b0)
        break;
      if (clear_seen && edge_count > first_ready_edge + 80)
        fail("command still busy long after the clear ended");
    end
    if (!clear_seen)
      fail("command during the clear ended before the clear did");
    if (value[3:0] !== STATUS_DONE)
      fail($sformatf("command during the clear ended with STATUS %h", value[3:0]));
    close_write(version);
    for (int i = 0; i < 8; i++)
      expect_read(ADDRESS_STAGE + 8'(i), staged[i], "STAGE after writes refused in the clear");
    expect_read(ADDRESS_COMMAND, command_word, "COMMAND after a refused COMMAND");
    check_entry(3, 200, "entry written after the clear");
    check_entry(3, 201, "entry named by a refused command");
    check_entry(pool_ways[0], set_index(pool_keys[0]), "entry loaded before the reset");
    issue(0, entry_key(word));
    issue(1, pool_keys[0]);
    drain_lookups();
    check_counters_exact("after the clear");
  endtask

  // counters

  task automatic test_counters();
    longint target;
    int     reads;

    load_pool(24, 8);
    check_counters_exact("counters with lookups idle");

    note("counters read while they count across carries");
    target = 32'h0001_0000 + 256;
    void'($value$plusargs("counter_target=%d", target));
    burst_mode = 1;
    reads = 0;
    wait_cycles(20);
    begin_slot_window();
    while (lookups_served < target) begin
      check_counters($sformatf("read %0d at %0d lookups", reads, lookups_served));
      reads++;
      if (reads % 40 == 0)
        note($sformatf("%0d lookups, %0d hits", lookups_served, hits_served));
    end
    end_slot_window("counting");
    drain_lookups();
    note($sformatf("%0d counter reads, %0d lookups, %0d hits", reads, lookups_served, hits_served));
    check_counters_exact("after counting");
  endtask

  // Hold a hit key on every lane for a number of cycles, then let each lane drop valid once its last
  // request is taken and count the responses that are still on their way.
  task automatic run_hit_stream(longint cycles);
    logic         hit;
    logic [3:0]   taken;
    longint       chunk;

    drain_lookups();
    // take pool keys that still hit, since a later pool entry can overwrite an earlier one
    for (int lane = 0; lane < LANES; lane++) begin
      hit = 1'b0;
      for (int index = lane; index < pool_keys.size() && hit !== 1'b1; index += LANES) begin
        stream_key[lane] = pool_keys[index];
        model.lookup(stream_key[lane], hit, stream_template[lane], stream_instance[lane]);
      end
      if (hit !== 1'b1)
        fail($sformatf("lane %0d: no pool key hits", lane));
    end
    stream_lookups = 0;
    stream_hits = 0;
    streaming = 1;

    @(posedge clk);
    #(clk_period * 0.2);
    for (int lane = 0; lane < LANES; lane++)
      lookup_req_key[140*lane +: 140] = stream_key[lane];
    lookup_req_valid = 4'hF;
    for (longint run = 0; run < cycles; run += chunk) begin
      chunk = cycles - run < 262144 ? cycles - run : 262144;
      #(clk_period * real'(chunk));
      note($sformatf("streaming: %0d cycles, %0d lookups, %0d hits", run + chunk, stream_lookups, stream_hits));
    end

    // release each lane after an edge that takes its request
    while (lookup_req_valid != '0) begin
      #(clk_period * 0.55);
      taken = lookup_req_valid & lookup_req_ready;
      @(posedge clk);
      #(clk_period * 0.2);
      lookup_req_valid = lookup_req_valid & ~taken;
    end
    wait_cycles(20);
    streaming = 0;
    lookups_served += stream_lookups;
    hits_served += stream_hits;
    total_responses += stream_lookups;
    note($sformatf("streamed %0d lookups and %0d hits in %0d cycles", stream_lookups, stream_hits, cycles));
  endtask

  task automatic test_counter_wrap();
    logic [31:0] value;
    logic [3:0]  status;
    longint      cycles;

    load_pool(16, 6);

    note("mixed traffic before the long run");
    burst_mode = 1;
    wait_cycles(2000);
    drain_lookups();
    check_counters_exact("before streaming");
    note($sformatf("%0d lookups, %0d hits so far", lookups_served, hits_served));

    note("four lanes hitting back to back until the hit count passes bit 20");
    cycles = longint'(1) << 20;
    cycles = cycles + 4096 - hits_served;
    run_hit_stream(cycles);
    if (hits_served < (longint'(1) << 20) + 1024)
      fail($sformatf("only %0d hits streamed, short of bit 20", hits_served));
    read_counter(REGISTER_HITS, value, status);
    note($sformatf("hits counter %08h, expected %08h", value, 32'(hits_served)));
    if (status !== STATUS_DONE || value !== 32'(hits_served))
      fail($sformatf("hits counter %08h (STATUS %h) after the long run, expected %08h", value, status,
                     32'(hits_served)));
    read_counter(REGISTER_LOOKUPS, value, status);
    note($sformatf("lookups counter %08h, expected %08h", value, 32'(lookups_served)));
    if (status !== STATUS_DONE || value !== 32'(lookups_served))
      fail($sformatf("lookups counter %08h (STATUS %h) after the long run, expected %08h", value, status,
                     32'(lookups_served)));

    note("mixed traffic after the long run");
    burst_mode = 1;
    wait_cycles(2000);
    drain_lookups();
    check_counters_exact("after streaming");
  endtask

  // commands across resets

  localparam int ENTRY_CLEARED = 0;
  localparam int ENTRY_NEW = 1;
  localparam int ENTRY_OLD = 2;
  localparam int ENTRY_OTHER = 3;

  typedef struct {
    bit         taken;
    longint     command_edge;
    bit         ended;
    logic [3:0] status;
    longint     end_edge;
    bit         first_busy;
    bit         lost;
  } followed_t;

  function automatic string entry_name(int state);
    case (state)
      ENTRY_CLEARED: return "cleared";
      ENTRY_NEW: return "new";
      ENTRY_OLD: return "old";
      default: return "other";
    endcase
  endfunction

  function automatic int entry_state(logic [255:0] seen, logic [255:0] word, logic [255:0] old_word, bit has_old);
    if (seen === word)
      return ENTRY_NEW;
    if (has_old && seen === old_word)
      return ENTRY_OLD;
    if (seen === '0)
      return ENTRY_CLEARED;
    return ENTRY_OTHER;
  endfunction

  function automatic string status_name(followed_t command);
    if (command.command_edge < 0)
      return "never sent";
    if (!command.taken)
      return "COMMAND lost";
    if (!command.ended)
      return string'(command.lost ? "dropped" : "busy");
    case (command.status)
      STATUS_DONE: return "done";
      STATUS_ABORTED: return "aborted";
      default: return $sformatf("%h", command.status);
    endcase
  endfunction

  function automatic string signed_text(longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // follow a command to its end
  task automatic follow_command(output followed_t command, input int read_limit);
    ring_result_t result;
    int           in_flight;
    int           reads;
    command = '{taken: 0, command_edge: -1, ended: 0, status: 4'h0, end_edge: -1, first_busy: 0, lost: 0};
    ring_take(result);
    command.command_edge = result.taken_edge;
    command.taken = result.returned && result.ack;
    if (!command.taken) begin
      command.lost = 1;
      return;
    end
    repeat (2)
      ring_post(1'b0, ADDRESS_STATUS, 32'h0);
    in_flight = 2;
    reads = 0;
    while (in_flight > 0) begin
      ring_take(result);
      in_flight--;

      // resend a withdrawn read
      if (result.taken_edge < 0) begin
        if (!command.ended && !command.lost) begin
          ring_post(1'b0, ADDRESS_STATUS, 32'h0);
          in_flight++;
        end
        continue;
      end
      if (!(result.returned && result.ack)) begin
        command.lost = 1;
        continue;
      end
      if (command.ended) begin
        if (result.data[3:0] !== command.status)
          fail($sformatf("STATUS changed from %h to %h after the command ended", command.status,
                         result.data[3:0]));
        continue;
      end

      reads++;
      command.status = result.data[3:0];
      if (reads == 1)
        command.first_busy = result.data[0] === 1'b1;
      if (result.data[0] === 1'b0) begin
        command.ended = 1;
        command.end_edge = result.taken_edge;
      end else begin
        if (result.data[3:0] !== STATUS_BUSY)
          fail($sformatf("STATUS %h while a command is busy", result.data[3:0]));
        if (reads >= read_limit) begin
          fail($sformatf("command taken at ring edge %0d still busy after %0d STATUS reads",
                         command.command_edge, reads));
          command.lost = 1;
        end else if (!command.lost) begin
          ring_post(1'b0, ADDRESS_STATUS, 32'h0);
          in_flight++;
        end
      end
    end
  endtask

  // judge a command by the rst_n rules
  function automatic bit core_rule(followed_t command, int state, output string rule);
    longint after_fall;
    longint after_rise;
    bit     done;
    bit     aborted;
    after_fall = command.command_edge - core_fall_ring_edge;
    after_rise = command.command_edge - core_rise_ring_edge;
    done = command.ended && command.status === STATUS_DONE;
    aborted = command.ended && command.status === STATUS_ABORTED;
    if (!command.taken) begin
      rule = "COMMAND never taken: entry cleared";
      return command.command_edge < 0 && state == ENTRY_CLEARED;
    end
    if (after_rise >= 5) begin
      rule = "written from the 5th edge after the rise: done, entry new";
      return done && state == ENTRY_NEW;
    end
    if (after_rise >= 1) begin
      rule = "written at the 1st to 4th edge after the rise: aborted with the entry cleared, or done with it new";
      return aborted && state == ENTRY_CLEARED || done && state == ENTRY_NEW;
    end
    if (after_fall >= 4) begin
      rule = "written from the 4th edge after the fall to the rise: aborted, entry cleared";
      return aborted && state == ENTRY_CLEARED;
    end
    if (command.ended && command.end_edge <= core_fall_ring_edge) begin
      rule = "ended before the fall: done, entry cleared";
      return done && state == ENTRY_CLEARED;
    end
    rule = "in flight at the fall or written at the 1st to 3rd edge after it: done or aborted, entry cleared";
    return (done || aborted) && state == ENTRY_CLEARED;
  endfunction

  // judge a command by the ring_rst_n rule
  function automatic bit ring_rule(followed_t command, int state, output string rule);
    if (command.ended) begin
      rule = "ended before ring_rst_n acted: done, entry new";
      return command.status === STATUS_DONE && state == ENTRY_NEW;
    end
    if (command.command_edge < 0) begin
      rule = "COMMAND never sent: entry old";
      return state == ENTRY_OLD;
    end
    rule = "dropped by ring_rst_n: entry old or new";
    return state == ENTRY_OLD || state == ENTRY_NEW;
  endfunction

  // stage a whole entry
  task automatic stage_entry(logic [255:0] word, string what);
    bit          returned;
    bit          ack;
    logic [31:0] value;
    while (ring_pending() != 0)
      @(posedge ring_clk);
    for (int i = 0; i < 8; i++)
      ring_post(1'b1, ADDRESS_STAGE + 8'(i), word[32*i +: 32]);
    for (int i = 0; i < 8; i++) begin
      ring_collect(returned, ack, value);
      if (!ack)
        fail($sformatf("%s: STAGE%0d write came back with returned %0b ack %0b", what, i, returned, ack));
    end
  endtask

  // read an entry back after a reset
  task automatic read_back(int way, int set, string what, output logic [255:0] seen);
    logic [3:0] status;
    read_entry(way, set, seen, status);
    if (status !== STATUS_DONE)
      fail($sformatf("%s: read entry way %0d set %02h ended with STATUS %h", what, way, set, status));
  endtask

  // background table commands

  bit           background_on = 0;
  bit           background_running = 0;
  bit           background_lossy = 0;
  followed_t    background_last;
  int           background_way;
  int           background_set;
  int           background_record;
  logic [255:0] background_old;
  logic [255:0] background_new;
  int           background_commands = 0;

  task automatic background_loop();
    ring_result_t result;
    int           index;
    background_running = 1;
    while (background_on) begin
      index = $urandom_range(pool_keys.size() - 1);
      background_way = pool_ways[index];
      background_set = set_index(pool_keys[index]);
      background_old = model.read_entry(background_way, background_set);
      background_new = entry_word(1'b1, pool_keys[index], ~background_old[114:107], ~background_old[106:83]);
      background_record = open_write(background_way, background_set, background_new);
      background_commands++;

      ring_post(1'b0, ADDRESS_INFO, 32'h0);
      for (int i = 0; i < 8; i++)
        ring_post(1'b1, ADDRESS_STAGE + 8'(i), background_new[32*i +: 32]);
      ring_post(1'b1, ADDRESS_COMMAND,
                {16'h0, 8'(background_set), 4'(background_way), OPCODE_WRITE_ENTRY});
      for (int i = 0; i < 9; i++) begin
        ring_take(result);
        if (result.taken_edge < 0 || background_lossy && !(result.returned && result.ack))
          continue;
        if (!result.returned || !result.ack)
          fail($sformatf("%s word during traffic came back with returned %0b ack %0b",
                         i == 0 ? string'("INFO") : string'("STAGE"), result.returned, result.ack));
        else if (i == 0 && result.data !== INFO_VALUE)
          fail($sformatf("INFO during traffic: read %08h, expected %08h", result.data, INFO_VALUE));
      end
      follow_command(background_last, 80);
      if (!background_lossy && background_last.command_edge >= 0 && background_last.lost)
        fail("a table command during rst_n lost its COMMAND or STATUS words");
      if (background_last.ended && background_last.status === STATUS_DONE)
        close_write(background_record);
    end
    background_running = 0;
  endtask

  task automatic start_background(bit lossy);
    background_lossy = lossy;
    background_on = 1;
    fork
      background_loop();
    join_none
  endtask

  // stop the background commands at a reset's fall
  task automatic cut_background();
    background_on = 0;
    ring_withdraw();
  endtask

  // check the command that a reset cut
  task automatic check_background(bit core, bit ring, string what);
    logic [255:0] seen;
    int           state;
    string        rule;
    bit           ok;
    wait (!background_running);
    read_back(background_way, background_set, what, seen);
    state = entry_state(seen, background_new, background_old, !core);
    if (core) begin
      if (ring) begin
        rule = "both resets: entry cleared";
        ok = state == ENTRY_CLEARED;
      end else begin
        ok = core_rule(background_last, state, rule);
      end
      model.write_entry(background_way, background_set, seen);
    end else begin
      ok = ring_rule(background_last, state, rule);
      settle_write(background_record, seen);
    end
    note($sformatf("%s: %0d background commands, the last taken at ring edge %0d, STATUS %s, entry %s", what,
                   background_commands, background_last.command_edge, status_name(background_last),
                   entry_name(state)));
    if (!ok)
      fail($sformatf("%s: way %0d set %02h reads %064h (%s) after a command with STATUS %s, rule: %s", what,
                     background_way, background_set, seen, entry_name(state), status_name(background_last), rule));
  endtask

  // rst_n alone

  bit ring_reads = 0;
  bit ring_reads_running = 0;

  // Read INFO and STAGE5 over the ring in a loop, which rst_n must not disturb.
  task automatic ring_read_loop();
    ring_reads_running = 1;
    while (ring_reads) begin
      expect_read(ADDRESS_INFO, INFO_VALUE, "INFO during traffic");
      expect_read(ADDRESS_STAGE + 8'd5, 32'h5A5A_0005, "STAGE5 during traffic");
    end
    ring_reads_running = 0;
  endtask

  task automatic start_ring_reads();
    expect_write(ADDRESS_STAGE + 8'd5, 32'h5A5A_0005, 1'b1, "STAGE5");
    ring_reads = 1;
    fork
      ring_read_loop();
    join_none
  endtask

  task automatic stop_ring_reads();
    ring_reads = 0;
    wait (!ring_reads_running);
  endtask

  task automatic set_traffic(int kind);
    window_mode = kind == 0;
    burst_mode = kind != 0;
    for (int lane = 0; lane < LANES; lane++) begin
      window_phase[lane] = $urandom_range(7);
      gap_percent[lane] = kind == 2 ? $urandom_range(50) : 0;
    end
  endtask

  // Post COMMAND as rst_n rises. It goes out at the next falling edge of ring_clk, so it is taken at the 1st
  // or the 2nd edge after the rise.
  task automatic command_after_rise(realtime lead_time, logic [31:0] command_word, output followed_t command);
    int lead;
    lead = int'($ceil(real'(rst_cycles) * clk_period / ring_period)) + 2;
    while (ring_pending() != 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
    #(ring_period * real'(lead) - lead_time - clk_period * real'(rst_cycles));
    core_reset_pin(1'b0);
    #(clk_period * real'(rst_cycles));
    core_reset_pin(1'b1);
    ring_post(1'b1, ADDRESS_COMMAND, command_word);
    follow_command(command, 60);
  endtask

  task automatic test_reset_core();
    logic [3:0]   status;
    logic [255:0] word;
    logic [255:0] seen;
    logic [255:0] unused;
    followed_t    command;
    int           aborted_count;
    int           done_count;
    int           trials;
    real          phase;

    for (int round = 0; round < 4; round++) begin
      load_pool(16, 4);
      note($sformatf("rst_n for %0d cycles in mid-traffic, round %0d", rst_cycles, round));
      set_traffic(round % 3);
      if (round == 0)
        start_ring_reads();
      else
        start_background(0);
      wait_cycles(100 + $urandom_range(300));
      fork
        pulse_core_reset(rst_cycles);
        begin
          wait (rst_n === 1'b0);
          if (round != 0)
            cut_background();
        end
      join
      wait_clear();
      note($sformatf("clear ended, lookup_req_ready rose at edge %0d after rst_n rose, lanes %b accepted there",
                     first_ready_edge - core_rise_edge, first_ready_accepted));
      if (first_ready_accepted !== 4'hF)
        fail($sformatf("lanes %b presented at the first edge after the clear were not all accepted there",
                       first_ready_accepted));
      if (round == 0) begin
        wait_cycles(200);
        stop_ring_reads();
      end else begin
        wait (ring_edge >= core_rise_ring_edge + 5);
        check_background(1, 0, "command cut by rst_n in traffic");
      end
      set_traffic(1);
      load_pool(8, 4);
      wait_cycles(100);
      drain_lookups();
      check_counters_exact("after rst_n");
    end

    note("a table command started during the clear");
    window_mode = 1;
    pulse_core_reset(rst_cycles);
    wait (ring_edge >= core_rise_ring_edge + 5);
    busy_poll_limit = 60;
    word = entry_word(1'b1, random_key(), 8'h3C, 24'hC3C3C3);
    void'(open_write(1, set_index(entry_key(word)), word));
    table_command(OPCODE_WRITE_ENTRY, 4'd1, set_index(entry_key(word)), word, 8, 0, status, unused);
    close_write(version);
    busy_poll_limit = 8;
    if (!clear_seen)
      fail("a command during the clear ended before the clear");
    if (status !== STATUS_DONE)
      fail($sformatf("a command during the clear ended with STATUS %h", status));
    lookup_all_lanes(entry_key(word));
    check_entry(1, set_index(entry_key(word)), "entry written during the clear");
    drain_lookups();

    // A command in flight when rst_n falls may end done or aborted, and either way its entry reads cleared.
    note("a table command waiting for the clear when rst_n falls again");
    word = entry_word(1'b1, random_key(), 8'h5C, 24'hC5C5C5);
    for (int i = 0; i < 8; i++)
      expect_write(ADDRESS_STAGE + 8'(i), word[32*i +: 32], 1'b1, "STAGE before a command in the clear");
    pulse_core_reset(rst_cycles);
    wait (ring_edge >= core_rise_ring_edge + 5);
    busy_poll_limit = 200;
    expect_busy_first = 0;
    fork
      table_command(OPCODE_WRITE_ENTRY, 4'd3, 8'h66, word, 0, 0, status, unused);
      begin
        repeat (8)
          @(posedge ring_clk);
        pulse_core_reset(rst_cycles);
      end
    join
    if (status !== STATUS_ABORTED && status !== STATUS_DONE)
      fail($sformatf("a command waiting in the clear ended with STATUS %h when rst_n fell again", status));
    wait_clear();
    wait (ring_edge >= core_rise_ring_edge + 5);
    check_entry(3, 8'h66, "entry named by a command cut in the clear");
    busy_poll_limit = 8;
    expect_busy_first = 1;

    note("a table command in the first ring cycle after rst_n rises, the rise swept over a ring cycle");
    stage_entry(~word, "STAGE before rst_n");
    aborted_count = 0;
    done_count = 0;
    trials = 16;
    phase = real'($urandom_range(1, 999)) / 1000.0;
    for (int trial = 0; trial < trials; trial++) begin
      realtime lead_time;
      int      way;
      int      set;
      int      state;
      bit      ok;
      string   rule;
      way = trial % 4;
      set = 8'h67 + trial;
      lead_time = ring_period * (real'(trial) + phase) / real'(trials);
      command_after_rise(lead_time, {16'h0, 8'(set), 4'(way), OPCODE_WRITE_ENTRY}, command);
      wait_clear();
      wait (ring_edge >= core_rise_ring_edge + 5);
      read_back(way, set, "entry named by a command in the first ring cycle", seen);
      state = entry_state(seen, ~word, '0, 0);
      ok = core_rule(command, state, rule);
      if (command.command_edge - core_rise_ring_edge < 1 || command.command_edge - core_rise_ring_edge > 2)
        fail($sformatf("COMMAND taken at ring edge %0d after rst_n rose, not in the first ring cycle",
                       command.command_edge - core_rise_ring_edge));
      if (command.ended && command.status === STATUS_ABORTED)
        aborted_count++;
      if (command.ended && command.status === STATUS_DONE)
        done_count++;
      if (!ok)
        fail($sformatf("a command taken %0d ring edges after rst_n rose ended with STATUS %s, and way %0d set %02h reads %s (%064h), rule: %s",
                       command.command_edge - core_rise_ring_edge, status_name(command), way, set,
                       entry_name(state), seen, rule));
      model.write_entry(way, set, seen);
    end
    note($sformatf("first ring cycle after rst_n: %0d aborted, %0d done", aborted_count, done_count));
    if (aborted_count == 0 || done_count == 0)
      fail($sformatf("%0d rises gave no %s command in the first ring cycle after rst_n, so that case went untested",
                     trials, aborted_count == 0 ? string'("aborted") : string'("done")));

    note("a table command while rst_n is held");
    set_traffic(2);
    start_ring_reads();
    fork
      pulse_core_reset(400);
    join_none
    wait (core_rise_edge < core_fall_edge && ring_edge >= core_fall_ring_edge + 6);
    stop_ring_reads();
    expect_busy_first = 0;
    word = entry_word(1'b1, random_key(), 8'h77, 24'h777777);
    table_command(OPCODE_WRITE_ENTRY, 4'd2, 8'h44, word, 8, 0, status, unused);
    if (status !== STATUS_ABORTED)
      fail($sformatf("a command while rst_n is held ended with STATUS %h, expected aborted", status));
    table_command(OPCODE_READ_REGISTER, 4'd0, REGISTER_LOOKUPS, '0, 0, 0, status, unused);
    if (status !== STATUS_ABORTED)
      fail($sformatf("a register read while rst_n is held ended with STATUS %h, expected aborted", status));
    expect_busy_first = 1;
    expect_read(ADDRESS_INFO, INFO_VALUE, "INFO while rst_n is held");
    wait (core_rise_edge > core_fall_edge);
    wait_clear();
    wait (ring_edge >= core_rise_ring_edge + 5);
    expect_read(ADDRESS_STATUS, {28'h0, STATUS_ABORTED}, "STATUS after an aborted command");
    check_entry(2, 8'h44, "entry named by an aborted command");
    add_pool_entry();
    check_entry(pool_ways[pool_ways.size() - 1], set_index(pool_keys[pool_keys.size() - 1]), "first entry after rst_n");
    lookup_all_lanes(pool_keys[pool_keys.size() - 1]);
    drain_lookups();
    check_counters_exact("after the held rst_n");
  endtask

  // ring_rst_n alone and both resets

  task automatic prime_ring_registers();
    check_entry(pool_ways[0], set_index(pool_keys[0]), "READ registers before ring_rst_n");
    for (int i = 0; i < 8; i++)
      expect_write(ADDRESS_STAGE + 8'(i), $urandom() | 32'h1, 1'b1, "STAGE before ring_rst_n");
  endtask

  // read INFO and every register that ring_rst_n clears
  task automatic expect_ring_registers_cleared(string what);
    logic [7:0]  addresses [$];
    bit          returned;
    bit          ack;
    logic [31:0] value;
    logic [31:0] expected;
    addresses = '{ADDRESS_INFO, ADDRESS_COMMAND, ADDRESS_STATUS};
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(ADDRESS_STAGE + 8'(i));
      addresses.push_back(ADDRESS_READ + 8'(i));
    end
    while (ring_pending() != 0)
      @(posedge ring_clk);
    foreach (addresses[i])
      ring_post(1'b0, addresses[i], 32'h0);
    foreach (addresses[i]) begin
      ring_collect(returned, ack, value);
      expected = addresses[i] == ADDRESS_INFO ? INFO_VALUE : 32'h0;
      if (!ack || value !== expected)
        fail($sformatf("%s: read of %02h gave ack %0b data %08h, expected %08h", what, addresses[i], ack, value,
                       expected));
    end
  endtask

  task automatic ring_reset_in_stream(int offset);
    wait_ring_idle();
    for (int i = 0; i < offset + 24; i++)
      post_raw(random_raw_word());
    repeat (offset)
      @(posedge ring_clk);
    pulse_ring_reset(ring_cycles);
    wait_ring_idle();
    wait_ring_ready();
  endtask

  // cut background commands with ring_rst_n or both resets
  task automatic reset_background(bit core, int stagger);
    start_background(1);
    repeat (20 + $urandom_range(40))
      @(posedge ring_clk);
    fork
      begin
        if (stagger > 0)
          repeat (stagger)
            @(posedge ring_clk);
        pulse_ring_reset(ring_cycles);
      end
      begin
        if (core) begin
          if (stagger < 0)
            repeat (-stagger)
              @(posedge ring_clk);
          pulse_core_reset(rst_cycles);
        end
      end
      begin
        wait (ring_rst_n === 1'b0 || rst_n === 1'b0 && core);
        cut_background();
      end
    join
    wait (!background_running);
    wait_ring_ready();
  endtask

  task automatic test_reset_ring();
    load_pool(16, 6);
    for (int round = 0; round < 6; round++) begin
      note($sformatf("ring_rst_n for %0d cycles in mid-traffic, round %0d", ring_cycles, round));
      set_traffic(round % 3);
      prime_ring_registers();
      if (round < 4) begin
        raw_lost = 0;
        ring_reset_in_stream(4 + $urandom_range(10));
        note($sformatf("%0d raw words lost in the reset, %0d checked", raw_lost, raw_checked));
        if (raw_lost < 5)
          fail($sformatf("only %0d words lost across ring_rst_n, expected at least 5", raw_lost));
        expect_ring_registers_cleared("ring registers after ring_rst_n");
      end else begin
        reset_background(0, 0);
        expect_ring_registers_cleared("ring registers after ring_rst_n");
        check_background(0, 1, "command cut by ring_rst_n in traffic");
      end
      check_counters("counters after ring_rst_n");
      add_pool_entry();
      check_pool("tables after ring_rst_n");
    end
    drain_lookups();
    check_counters_exact("after ring_rst_n");
  endtask

  task automatic test_reset_both();
    load_pool(12, 4);
    for (int round = 0; round < 6; round++) begin
      int stagger;
      stagger = round == 0 || round == 3 ? 0 : int'($urandom_range(6)) - 3;
      note($sformatf("both resets at their minimum lengths, ring_rst_n %0d ring cycles after rst_n", stagger));
      set_traffic(round % 3);
      prime_ring_registers();
      if (round < 3) begin
        wait_ring_idle();
        for (int i = 0; i < 40; i++)
          post_raw(random_raw_word());
        repeat (4)
          @(posedge ring_clk);
        fork
          begin
            if (stagger > 0)
              repeat (stagger)
                @(posedge ring_clk);
            pulse_ring_reset(ring_cycles);
          end
          begin
            if (stagger < 0)
              repeat (-stagger)
                @(posedge ring_clk);
            pulse_core_reset(rst_cycles);
          end
        join
        wait_ring_idle();
        wait_ring_ready();
        expect_ring_registers_cleared("ring registers after both resets");
      end else begin
        reset_background(1, stagger);
        expect_ring_registers_cleared("ring registers after both resets");
      end
      wait_clear();
      wait (ring_edge >= core_rise_ring_edge + 5);
      if (round >= 3)
        check_background(1, 1, "command cut by both resets in traffic");
      load_pool(12, 4);
      check_pool("tables after both resets");
      wait_cycles(100);
      drain_lookups();
      check_counters_exact("after both resets");
    end
  endtask

  // resets across a command's crossing

  // sweep rst_n's fall across a table write
  task automatic core_crossing_sweep();
    int           first_step;
    int           last_step;
    int           lead;
    int           way;
    int           set;
    int           next_way;
    int           next_set;
    int           state;
    int           next_state;
    bit           fell;
    bit           ok;
    string        rule;
    string        line;
    logic [255:0] word;
    logic [255:0] seen;
    logic [255:0] next_seen;
    realtime      command_time;
    realtime      fall_time;
    longint       planned_edge;
    followed_t    command;
    followed_t    next_command;
    int           tally [string];

    first_step = -(rst_cycles + int'($ceil(ring_period / clk_period)) + 1);
    last_step = int'($ceil(4.5 * ring_period / clk_period));
    lead = int'($ceil(real'(-first_step) * clk_period / ring_period)) + 1;
    note($sformatf("rst_n of %0d clk cycles falling %0d to %0d clk cycles from the edge that takes COMMAND",
                   rst_cycles, first_step, last_step));
    for (int step = first_step; step <= last_step; step++) begin
      way = (step - first_step) % 4;
      set = (2 * (step - first_step)) % 256;
      next_way = (way + 1) % 4;
      next_set = set + 1;
      word = entry_word(1'b1, key_for_set(random_key(), 8'(set)), 8'($urandom()), 24'($urandom()));
      stage_entry(word, "STAGE before a crossing");

      fell = 0;
      @(posedge ring_clk);
      command_time = $realtime + ring_period * real'(lead);
      fork
        begin
          #(ring_period * real'(lead) + clk_period * real'(step));
          fall_time = $realtime;
          core_reset_pin(1'b0);
          fell = 1;
          #(clk_period * real'(rst_cycles));
          core_reset_pin(1'b1);
        end
        begin
          repeat (lead - 1)
            @(posedge ring_clk);
          #(ring_period * 0.1);
          planned_edge = ring_edge + 1;
          ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'(set), 4'(way), OPCODE_WRITE_ENTRY});
          follow_command(command, 60);

          // start the next command at the 5th edge after the rise
          wait (fell && core_rise_edge >= core_fall_edge && ring_edge >= core_rise_ring_edge + 4);
          ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'(next_set), 4'(next_way), OPCODE_WRITE_ENTRY});
          follow_command(next_command, 60);
        end
      join
      wait_clear();
      wait (ring_edge >= core_rise_ring_edge + 5);
      read_back(way, set, "entry after rst_n in a crossing", seen);
      read_back(next_way, next_set, "entry of the command after rst_n", next_seen);
      model.write_entry(way, set, seen);
      model.write_entry(next_way, next_set, next_seen);
      state = entry_state(seen, word, '0, 0);
      next_state = entry_state(next_seen, word, '0, 0);

      ok = core_rule(command, state, rule);
      line = $sformatf("rst_n fell %0.2f ns from the COMMAND edge: COMMAND at edge %s from the fall, %s from the rise; STATUS %s; entry %s; next STATUS %s, entry %s",
                       fall_time - command_time, signed_text(command.command_edge - core_fall_ring_edge),
                       signed_text(command.command_edge - core_rise_ring_edge), status_name(command),
                       entry_name(state), status_name(next_command),
                       next_state == ENTRY_NEW ? string'("written") : string'("not written"));
      note(line);
      if (command.command_edge != planned_edge)
        fail($sformatf("COMMAND taken at ring edge %0d, not at the sweep's edge", command.command_edge));
      if (!ok)
        fail($sformatf("command crossed by rst_n breaks the rule (%s): %s", rule, line));
      if (!next_command.ended || next_command.status !== STATUS_DONE || !next_command.first_busy
          || next_state != ENTRY_NEW)
        fail($sformatf("command after a crossing did not end on its own result (busy first %0b): %s",
                       next_command.first_busy, line));
      tally[$sformatf("%s, rule: %s", status_name(command), rule)]++;
    end
    foreach (tally[key])
      note($sformatf("rst_n sweep: %0d steps %s", tally[key], key));
  endtask

  // sweep ring_rst_n's fall, alone or with rst_n, across a write or a read
  task automatic ring_crossing_sweep(bit core, bit read);
    int           first_step;
    int           last_step;
    int           lead;
    int           way;
    int           set;
    int           next_way;
    int           next_set;
    int           record;
    int           next_record;
    int           state;
    int           next_state;
    bit           ok;
    string        rule;
    string        line;
    string        label;
    logic [255:0] word;
    logic [255:0] old_word;
    logic [255:0] next_word;
    logic [255:0] seen;
    logic [255:0] next_seen;
    realtime      command_time;
    realtime      fall_time;
    longint       planned_edge;
    followed_t    command;
    followed_t    next_command;
    int           tally [string];

    label = core ? string'("both resets") : string'("ring_rst_n");
    if (read)
      label = {label, " across a read"};
    first_step = -int'($ceil(1.5 * ring_period / clk_period));
    last_step = int'($ceil(3.5 * ring_period / clk_period));
    lead = 3;
    note($sformatf("%s falling %0d to %0d clk cycles from the edge that takes COMMAND", label, first_step,
                   last_step));
    for (int step = first_step; step <= last_step; step++) begin
      way = (step - first_step) % 4;
      set = 128 + (2 * (step - first_step)) % 128;
      next_way = (way + 2) % 4;
      next_set = set + 1;
      if (read) begin
        way = next_way;
        set = next_set;
        next_set = set - 1;
      end
      old_word = model.read_entry(way, set);
      if (read) begin
        word = old_word;
      end else begin
        word = entry_word(1'b1, key_for_set(random_key(), 8'(set)), 8'($urandom()), 24'($urandom()));
        record = open_write(way, set, word);
        stage_entry(word, "STAGE before a crossing");
      end

      @(posedge ring_clk);
      command_time = $realtime + ring_period * real'(lead);
      fork
        begin
          #(ring_period * real'(lead) + clk_period * real'(step));
          fall_time = $realtime;
          ring_reset_pin(1'b0);
          if (core)
            core_reset_pin(1'b0);
          fork
            begin
              #(ring_period * real'(ring_cycles));
              ring_reset_pin(1'b1);
            end
            begin
              if (core) begin
                #(clk_period * real'(rst_cycles));
                core_reset_pin(1'b1);
              end
            end
          join
        end
        begin
          repeat (lead - 1)
            @(posedge ring_clk);
          #(ring_period * 0.1);
          planned_edge = ring_edge + 1;
          ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'(set), 4'(way), read ? OPCODE_READ_ENTRY : OPCODE_WRITE_ENTRY});
          follow_command(command, 60);
        end
      join
      if (command.command_edge != planned_edge)
        fail($sformatf("COMMAND taken at ring edge %0d, not at the sweep's edge", command.command_edge));

      // send in the first cycle allowed
      wait_ring_ready();
      expect_ring_registers_cleared($sformatf("ring registers after %s in a crossing", label));

      // Settle the cut write before the next one opens, since the scoreboard takes writes to end in order.
      if (!core) begin
        read_back(way, set, $sformatf("entry after %s in a crossing", label), seen);
        if (!read)
          settle_write(record, seen);
      end

      // start the next command during any clear
      next_word = entry_word(1'b1, key_for_set(random_key(), 8'(next_set)), 8'($urandom()), 24'($urandom()));
      next_record = open_write(next_way, next_set, next_word);
      stage_entry(next_word, "STAGE after a crossing");
      ring_post(1'b1, ADDRESS_COMMAND, {16'h0, 8'(next_set), 4'(next_way), OPCODE_WRITE_ENTRY});
      follow_command(next_command, 60);
      close_write(next_record);
      if (core) begin
        wait_clear();
        wait (ring_edge >= core_rise_ring_edge + 5);
        read_back(way, set, $sformatf("entry after %s in a crossing", label), seen);
      end
      read_back(next_way, next_set, $sformatf("entry of the command after %s", label), next_seen);
      state = entry_state(seen, word, old_word, !core);
      next_state = entry_state(next_seen, next_word, '0, 0);
      if (core) begin
        rule = "both resets: entry cleared";
        ok = state == ENTRY_CLEARED;
        model.write_entry(way, set, seen);
        model.write_entry(next_way, next_set, next_seen);
      end else if (read) begin
        rule = "a read changes nothing: entry old";
        ok = seen === old_word;
        state = ok ? ENTRY_OLD : ENTRY_OTHER;
      end else begin
        ok = ring_rule(command, state, rule);
      end

      line = $sformatf("%s fell %0.2f ns from the COMMAND edge: COMMAND at edge %s from the fall, %s from the rise; STATUS %s; entry %s; next STATUS %s, entry %s",
                       label, fall_time - command_time, signed_text(command.command_edge - ring_fall_edge),
                       signed_text(command.command_edge - ring_rise_edge), status_name(command), entry_name(state),
                       status_name(next_command), next_state == ENTRY_NEW ? string'("written") : string'("not written"));
      note(line);
      if (!ok)
        fail($sformatf("command crossed by %s breaks the rule (%s): %s", label, rule, line));
      if (!next_command.ended || next_command.status !== STATUS_DONE || !next_command.first_busy
          || next_state != ENTRY_NEW)
        fail($sformatf("command after a crossing did not end on its own result (busy first %0b): %s",
                       next_command.first_busy, line));
      tally[$sformatf("%s, rule: %s", status_name(command), rule)]++;
    end
    foreach (tally[key])
      note($sformatf("%s sweep: %0d steps %s", label, tally[key], key));
  endtask

  task automatic test_reset_crossing();
    load_pool(8, 4);
    set_traffic(0);
    core_crossing_sweep();
    drain_lookups();
    check_counters_exact("after the crossings");
  endtask

  task automatic test_reset_ring_crossing();
    load_pool(8, 4);
    set_traffic(0);
    ring_crossing_sweep(0, 0);
    ring_crossing_sweep(0, 1);
    ring_crossing_sweep(1, 0);
    drain_lookups();
    check_counters_exact("after the crossings");
  endtask

  // select and run the test

  initial begin : main
    int seed;
    int watchdog_us;
    model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, clk period %0.3f ns", test_name, clk_period));
    set_reset_lengths();

    watchdog_us = test_name == "counter_wrap" ? 1500 : 300;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %s did not finish in %0d us", test_name, watchdog_us));
        finish_bench();
      end
    join_none

    power_on();
    feedthrough_checks = 1;

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "hash": test_hash();
      "registers": test_registers();
      "counters": test_counters();
      "counter_wrap": test_counter_wrap();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_crossing": test_reset_crossing();
      "reset_ring_crossing": test_reset_ring_crossing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_lookups();
    finish_bench();
  end

endmodule
