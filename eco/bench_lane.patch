diff --git a/tb/ovp_lane_tb.sv b/tb/ovp_lane_tb.sv
--- a/tb/ovp_lane_tb.sv
+++ b/tb/ovp_lane_tb.sv
@@ -132,10 +132,17 @@
     int      beats;
   } frame_t;
 
+  // what the table states that a window could see make of it
+  typedef enum int {PENDING, LEAVES, DROPPED, EITHER} outcome_t;
+
   typedef struct {
-    window_t window;
-    longint  first_edge;
-    int      number;
+    window_t  window;
+    longint   first_edge;
+    int       number;
+    longint   known_edge;
+    longint   held_at_own;
+    longint   held_at_first;
+    outcome_t outcome;
   } expected_t;
 
   typedef struct {
@@ -213,6 +220,27 @@
   int          observed_count [8];
   int          status_seen [8];
 
+  // dropped windows at the egress head
+  longint      release_edge = 0;
+  bit          last_beat_loaded = 0;
+  bit          removal_check = 0;
+  int          removed_number = -1;
+  longint      last_removal_edge = -10;
+  longint      previous_removal_edge = -10;
+  bit          drops_unsure = 0;
+  int          drops_counted = 0;
+  int          drops_seen = 0;
+  int          consecutive_removals = 0;
+  bit          carry_consecutive = 0;
+  int          in_flight = 0;
+  longint      held_edges = 0;
+  longint      assembly_held = 0;
+  longint      assembly_own_held = 0;
+  int          held_latency_max = 0;
+  bit          egress_hold = 0;
+  int          drop_traffic_percent = 0;
+  longint      watchdog_limit_ns = 400_000;
+
   // ring-domain state
   logic        previous_ring_rst_n = 1'b0;
   longint      ring_edge_count = 0;
@@ -336,6 +364,12 @@
     request_held = 0;
     for (int code = 0; code < 8; code++)
       observed_count[code] = 0;
+    in_flight = 0;
+    last_beat_loaded = 0;
+    removal_check = 0;
+    drops_unsure = 0;
+    drops_counted = 0;
+    release_edge = edge_count;
     fresh = new();
     fresh.model = new();
     fresh.from_edge = edge_count;
@@ -344,23 +378,42 @@
     snapshots.push_back(fresh);
   endtask
 
-  // check a finished output window against every table state it could have seen
-  task automatic check_window();
-    expected_t entry;
+  // which outcomes the table states that a window could see allow, from its first beat to its status
+  function automatic outcome_t drop_outcome(expected_t entry);
+    lane_result_t result;
+    bit can_drop;
+    bit can_leave;
+    can_drop = 0;
+    can_leave = 0;
+    foreach (snapshots[i]) begin
+      if (snapshots[i].from_edge > entry.known_edge || snapshots[i].until_edge < entry.first_edge)
+        continue;
+      result = snapshots[i].model.classify(entry.window);
+      if (result.dropped)
+        can_drop = 1;
+      else
+        can_leave = 1;
+    end
+    if (can_drop && can_leave)
+      return EITHER;
+    return can_drop ? DROPPED : LEAVES;
+  endfunction
+
+  task automatic record_drop(int number);
+    drops_counted++;
+    drops_seen++;
+    if (drops_counted == 32'h0001_0000)
+      carry_consecutive = last_removal_edge == edge_count && previous_removal_edge == edge_count - 1;
+  endtask
+
+  // match the finished output window against one window in flight
+  task automatic match_output(expected_t entry, output bit matched, output lane_result_t first_result);
     lane_result_t partial;
     lane_result_t result;
-    lane_result_t first_result;
-    bit matched;
     bit have_first;
-    int first_byte;
-
-    if (expected.size() == 0) begin
-      fail("output window with no window in flight");
-      return;
-    end
-    entry = expected.pop_front();
     matched = 0;
     have_first = 0;
+    first_result.status = STATUS_DROPPED;
     for (int i = 0; i < snapshots.size() && !matched; i++) begin
       if (snapshots[i].from_edge > edge_count || snapshots[i].until_edge < entry.first_edge)
         continue;
@@ -381,11 +434,11 @@
         end else begin
           result = partial;
         end
-        if (!have_first) begin
+        if (!have_first || first_result.dropped) begin
           first_result = result;
           have_first = 1;
         end
-        if (result.status === output_status && result.out_length === output_length
+        if (!result.dropped && result.status === output_status && result.out_length === output_length
             && result.out_meta === output_meta && result.out_window === output_window) begin
           matched = 1;
           if (partial.lookup_made)
@@ -393,6 +446,35 @@
         end
       end
     end
+  endtask
+
+  // check a finished output window against every table state it could have seen
+  task automatic check_window();
+    expected_t entry;
+    lane_result_t first_result;
+    bit matched;
+    int first_byte;
+
+    if (expected.size() == 0) begin
+      fail("output window with no window in flight");
+      return;
+    end
+    entry = expected.pop_front();
+    match_output(entry, matched, first_result);
+
+    // A window that could be dropped and does not match was dropped at an edge the bench could not time.
+    while (!matched && expected.size() > 0) begin
+      if (entry.outcome == PENDING)
+        entry.outcome = drop_outcome(entry);
+      if (entry.outcome == LEAVES)
+        break;
+      if (!drops_unsure)
+        fail($sformatf("dropped window %0d left the egress head before its removal edge", entry.number));
+      record_drop(entry.number);
+      in_flight--;
+      entry = expected.pop_front();
+      match_output(entry, matched, first_result);
+    end
 
     if (!matched) begin
       first_byte = -1;
@@ -407,6 +489,9 @@
         $display("  logged request key %h", request_log[0].key);
       if (first_result.lookup_made && request_log.size() > 0 && request_log[0].key === first_result.key)
         void'(request_log.pop_front());
+    end else if (drops_unsure) begin
+      // every window ahead is settled, so the removal edges behind this one can be timed again
+      drops_unsure = 0;
     end
 
     observed_count[output_status]++;
@@ -419,6 +504,62 @@
       void'(snapshots.pop_front());
   endtask
 
+  // Remove a dropped window at the edge that the model gives, so that the count, the free slot and the
+  // empty output register can be checked at that edge.
+  task automatic remove_dropped_window();
+    int c;
+    c = output_started ? 1 : 0;
+    if (expected.size() <= c || edge_count < expected[c].known_edge)
+      return;
+    if (expected[c].outcome == PENDING)
+      expected[c].outcome = drop_outcome(expected[c]);
+    if (expected[c].outcome == EITHER)
+      drops_unsure = 1;
+    if (drops_unsure) begin
+      settle_unsure_drops();
+      return;
+    end
+    if (expected[c].outcome != DROPPED)
+      return;
+    if (!removal_due(edge_count, release_edge, output_started && !last_beat_loaded, expected[c].known_edge,
+                     out_valid, out_ready))
+      return;
+    removed_number = expected[c].number;
+    previous_removal_edge = last_removal_edge;
+    last_removal_edge = edge_count;
+    if (previous_removal_edge == edge_count - 1)
+      consecutive_removals++;
+    record_drop(removed_number);
+    expected.delete(c);
+    release_edge = edge_count;
+    removal_check = 1;
+    in_flight--;
+  endtask
+
+  // With no window left to come out, windows that could only have been dropped were dropped.
+  task automatic settle_unsure_drops();
+    longint latest_known;
+    if (output_started || frame_queue.size() > 0 || frame_active || assembly_beats > 0)
+      return;
+    latest_known = 0;
+    foreach (expected[i]) begin
+      if (expected[i].outcome == PENDING && edge_count >= expected[i].known_edge)
+        expected[i].outcome = drop_outcome(expected[i]);
+      if (expected[i].outcome != DROPPED && expected[i].outcome != EITHER)
+        return;
+      if (expected[i].known_edge > latest_known)
+        latest_known = expected[i].known_edge;
+    end
+    if (edge_count < latest_known + 200)
+      return;
+    foreach (expected[i]) begin
+      record_drop(expected[i].number);
+      in_flight--;
+    end
+    expected.delete();
+    drops_unsure = 0;
+  endtask
+
   // watch and drive every port on clk
   always @(posedge clk) begin
     bit ingress_accepted;
@@ -462,6 +603,17 @@
       if (rst_n === 1'b1 && edge_count == rise_edge + 300 && !in_ready_seen)
         fail("in_ready did not rise after the table clear");
 
+      // a last beat shown for the first time went into the output register at the previous edge
+      if (!core_in_reset() && !core_settling() && !core_clearing()) begin
+        if (out_valid === 1'b1 && out_last === 1'b1 && !last_beat_loaded) begin
+          last_beat_loaded = 1;
+          release_edge = edge_count - 1;
+          in_flight--;
+        end
+        if (out_valid === 1'b1 && out_ready !== 1'b1)
+          held_edges++;
+      end
+
       // assemble accepted windows
       if (ingress_accepted && !core_in_reset() && !core_settling()) begin
         if (dropping) begin
@@ -471,6 +623,11 @@
           if (assembly_beats == 0) begin
             assembly = '0;
             assembly_first_edge = edge_count;
+            assembly_own_held = held_edges;
+            assembly_held = expected.size() > 0 ? expected[0].held_at_own : held_edges;
+            if (in_flight >= WINDOWS_IN_FLIGHT && !drops_unsure)
+              fail($sformatf("window %0d accepted with %0d windows in flight", windows_accepted, in_flight));
+            in_flight++;
           end
           assembly[1023 - 128*assembly_beats -: 128] = in_data;
           last_ingress_beat = assembly_beats;
@@ -481,6 +638,10 @@
             entry.window = assembly;
             entry.first_edge = assembly_first_edge;
             entry.number = windows_accepted;
+            entry.known_edge = status_known_edge(edge_count, assembly_beats == 8);
+            entry.held_at_own = assembly_own_held;
+            entry.held_at_first = assembly_held;
+            entry.outcome = PENDING;
             expected.push_back(entry);
             accept_edges.push_back(assembly_first_edge);
             windows_accepted++;
@@ -538,10 +699,13 @@
         if (!output_started) begin
           output_started = 1;
           output_first_edge = edge_count;
-          if (expected.size() > 0) begin
+          if (expected.size() > 0 && !drops_unsure) begin
             latency = int'(edge_count - 1 - expected[0].first_edge);
             if (latency > latency_max)
               latency_max = latency;
+            latency -= int'(held_edges - expected[0].held_at_first);
+            if (latency > held_latency_max)
+              held_latency_max = latency;
           end
           output_meta = out_meta;
           output_length = out_length;
@@ -561,9 +725,18 @@
             check_window();
             output_beats = 0;
             output_started = 0;
+            last_beat_loaded = 0;
           end
         end
       end
+
+      // dropped windows at the egress head
+      if (!core_in_reset() && !core_settling() && !core_clearing()) begin
+        if (removal_check && out_valid !== 1'b0)
+          fail($sformatf("out_valid is 1 in the cycle after dropped window %0d was removed", removed_number));
+        removal_check = 0;
+        remove_dropped_window();
+      end
     end
 
     // drive the next ingress beat
@@ -617,7 +790,7 @@
     end
 
     // stall egress at random
-    out_ready <= core_in_reset() || !chance(egress_stall_percent);
+    out_ready <= core_in_reset() || (!egress_hold && !chance(egress_stall_percent));
   end
 
   // follow ring_rst_n and check the idle ring
@@ -704,6 +877,8 @@
     end
     if (output_beats != 0)
       fail("a partial output window is left");
+    if (expected.size() == 0)
+      drops_unsure = 0;
   endtask
 
   // keep a few frames queued ahead of the driver
@@ -718,6 +893,7 @@
     logic [11:0] vrf;
     logic [2:0]  permitted;
     int          way;
+    bit          drop;
   } instance_t;
 
   typedef struct {
@@ -860,8 +1036,33 @@
       fail($sformatf("status %0d counter reads %0d with status %b, expected %0d to %0d", code, value, status, low, high));
   endtask
 
+  // Register 23 holds every drop removed before the read went out and none removed after it ended. Windows
+  // whose removal the bench could not time may be in it or not.
+  task automatic check_drop_counter();
+    logic [31:0] value;
+    logic [3:0] status;
+    int low;
+    int high;
+    low = drops_counted;
+    read_register(23, value, status);
+    high = drops_counted + (drops_unsure ? expected.size() : 0);
+    if (status !== 4'b0010 || int'(value) < low || int'(value) > high)
+      fail($sformatf("drop counter reads %0d with status %b, expected %0d to %0d", value, status, low, high));
+  endtask
+
+  // hold out_ready at 0 from the next edge, and let it go again
+  task automatic hold_egress();
+    egress_hold = 1;
+    out_ready = 1'b0;
+  endtask
+
+  task automatic release_egress();
+    egress_hold = 0;
+  endtask
+
   // load instances in both ways of a few sets, templates and map-cache keys
-  task automatic load_population(int instance_count, int template_count, int keys_per_protocol);
+  task automatic load_population(int instance_count, int template_count, int keys_per_protocol,
+                                 int drop_percent = 0);
     instance_t item;
     key_t key;
     way_entry_t way_entry;
@@ -890,9 +1091,10 @@
       end
       item.vrf = 12'(random_word());
       item.permitted = i < 2 || chance(60) ? 3'b111 : 3'(random_range(1, 7));
+      item.drop = drop_percent > 0 && chance(drop_percent);
       instances.push_back(item);
       write_entry(item.way, fold_instance(item.id),
-                  {64'h0, pack_instance_entry(1, item.id, item.vrf, item.permitted, 8'(random_word()))});
+                  {64'h0, pack_instance_entry(1, item.id, item.vrf, item.permitted, 8'(random_word()), item.drop)});
     end
 
     // templates, the last one left invalid
@@ -928,12 +1130,51 @@
              template_indices.size(), keys.size());
   endtask
 
+  function automatic int drop_instance();
+    int found [$];
+    foreach (instances[i])
+      if (instances[i].drop)
+        found.push_back(i);
+    return found.size() > 0 ? found[random_range(0, found.size() - 1)] : -1;
+  endfunction
+
+  // a VXLAN-GPE window whose next protocol its instance does not permit
+  function automatic packet_t drop_packet(int instance_number);
+    packet_t packet;
+    logic [2:0] refused;
+    packet = rewrite_packet(instance_number, 1);
+    packet.udp_port = latest().model.vxlan_gpe_port;
+    packet.flags = 8'h0C | 8'(random_word());
+    refused = ~instances[instance_number].permitted;
+    case (random_range(0, 5))
+      0: packet.next_protocol = 8'd0;
+      1: packet.next_protocol = 8'd4;
+      2: packet.next_protocol = 8'd5;
+      3: packet.next_protocol = 8'hFF;
+      4: packet.next_protocol = 8'(random_range(6, 254));
+      default: begin
+        packet.next_protocol = 8'd4;
+        for (int protocol = 1; protocol <= 3; protocol++)
+          if (refused[protocol - 1])
+            packet.next_protocol = 8'(protocol);
+      end
+    endcase
+    return packet;
+  endfunction
+
   function automatic packet_t random_packet();
     packet_t packet;
     instance_t item;
     key_t choices [$];
     int draw;
 
+    if (drop_traffic_percent > 0 && drop_instance() >= 0 && chance(drop_traffic_percent)) begin
+      packet = drop_packet(drop_instance());
+      packet.vlan_tags = random_range(0, 2);
+      packet.ipv6_outer = chance(25);
+      packet.ipv4_option_bytes = 4 * random_range(0, 10);
+      return packet;
+    end
     packet = basic_packet();
     packet.vlan_tags = random_range(0, 2);
     packet.ipv6_outer = chance(25);
@@ -1001,9 +1242,9 @@
   endtask
 
   task automatic print_histogram();
-    $display("windows checked %0d, lookups %0d, by status: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d",
+    $display("windows checked %0d, lookups %0d, by status: 0:%0d 1:%0d 2:%0d 3:%0d 4:%0d 5:%0d 6:%0d, dropped %0d",
              windows_checked, lookups, status_seen[0], status_seen[1], status_seen[2], status_seen[3],
-             status_seen[4], status_seen[5], status_seen[6]);
+             status_seen[4], status_seen[5], status_seen[6], drops_seen);
   endtask
 
   // start from both resets, each at its minimum length
@@ -1197,8 +1438,14 @@
   endtask
 
   task automatic after_core_reset(int code_of_first);
+    logic [31:0] value;
+    logic [3:0] status;
     wait_clear();
-    wait_cycles(1);
+
+    // the first command after the clear reads the drop counter
+    read_register(23, value, status);
+    if (status !== 4'b0010 || value !== 32'h0)
+      fail($sformatf("drop counter reads %0d with status %b as the first command after the clear", value, status));
     if (!first_ready_took_beat)
       fail("no beat was taken at the edge at which in_ready rose after the table clear");
     wait_idle();
@@ -1422,7 +1669,10 @@
     result = predict(window);
     if (result.status != 3'(code))
       fail($sformatf("case %s: model gives status %0d, not %0d", name, result.status, code));
-    $display("case %s: status %0d, length %0d", name, result.status, result.out_length);
+    if (result.dropped)
+      $display("case %s: dropped", name);
+    else
+      $display("case %s: status %0d, length %0d", name, result.status, result.out_length);
     send_window(window, beats);
   endtask
 
@@ -1505,6 +1755,64 @@
       fail($sformatf("throughput %0.1f Mpps is below 125", mpps));
     if (latency_max > 26)
       fail($sformatf("lane latency reached %0d cycles, above 26", latency_max));
+    drop_stream();
+  endtask
+
+  // Full-rate ingress with a third of the windows dropped, first with out_ready at 1, where the lane must
+  // accept 125 Mpps and meet the latency bound, then with out_ready at 0 one cycle in ten. There the bench
+  // takes as bound the same 26 cycles plus every cycle in which a beat was held since the first beat of the
+  // oldest window in flight, because each held cycle delays the windows behind it by at most one cycle.
+  task automatic drop_stream();
+    int count;
+    int first;
+    int drops_before;
+    int checked_before;
+    real mpps;
+    string ready_name;
+    count = 1000;
+    foreach (instances[i])
+      if (i % 2 == 0) begin
+        instances[i].drop = 1;
+        write_entry(instances[i].way, fold_instance(instances[i].id),
+                    {64'h0, pack_instance_entry(1, instances[i].id, instances[i].vrf, instances[i].permitted,
+                                                8'h00, 1)});
+      end
+    drop_traffic_percent = 33;
+    for (int phase = 0; phase < 2; phase++) begin
+      egress_stall_percent = phase == 0 ? 0 : 10;
+      latency_max = 0;
+      held_latency_max = 0;
+      drops_before = drops_seen;
+      checked_before = windows_checked;
+      first = windows_accepted;
+      for (int i = 0; i < count; i++) begin
+        keep_fed(4);
+        send_packet(random_packet());
+      end
+      wait_idle();
+      mpps = real'(count - 21) * 1000.0 / (real'(accept_edges[first + count - 1] - accept_edges[first + 20]) * period_ns);
+      ready_name = phase == 0 ? "at 1" : "at random";
+      $display("drop stream, out_ready %s: %0d windows left, %0d dropped, %0.1f Mpps accepted, latency at most %0d, less held cycles %0d",
+               ready_name, windows_checked - checked_before, drops_seen - drops_before, mpps,
+               latency_max, held_latency_max);
+      if (phase == 0)
+        $display("FIGURE drop_stream_mpps %0.1f", mpps);
+      if (phase == 0 && mpps < 125.0)
+        fail($sformatf("throughput with drops %0.1f Mpps is below 125", mpps));
+      if (phase == 0 && latency_max > 26)
+        fail($sformatf("lane latency with drops reached %0d cycles, above 26", latency_max));
+      if (held_latency_max > 26)
+        fail($sformatf("latency less held cycles reached %0d, above 26", held_latency_max));
+      if (drops_seen - drops_before < count / 5)
+        fail($sformatf("only %0d windows of the drop stream were dropped", drops_seen - drops_before));
+    end
+    if (consecutive_removals == 0)
+      fail("no two drops were removed at consecutive edges");
+    for (int code = 0; code < 7; code++)
+      check_counter(code);
+    check_drop_counter();
+    egress_stall_percent = 0;
+    drop_traffic_percent = 0;
   endtask
 
   task automatic test_random();
@@ -1515,14 +1823,18 @@
     lookup_max_latency = 9;
     if (seed % 2 == 0)
       framing_fault_percent = 4;
-    load_population(8, 6, 2);
+    drop_traffic_percent = 8;
+    load_population(8, 6, 2, 50);
     for (int round = 0; round < 3; round++) begin
       random_traffic(600);
       wait_idle();
-      $display("random: round %0d, %0d windows checked", round, windows_checked);
+      $display("random: round %0d, %0d windows checked, %0d dropped", round, windows_checked, drops_seen);
       for (int code = 0; code < 7; code++)
         check_counter(code);
+      check_drop_counter();
     end
+    if (drops_seen == 0)
+      fail("no window was dropped");
   endtask
 
   task automatic test_status();
@@ -1650,6 +1962,7 @@
     send_window(build_window(packet, random_word()), 11);
     directed("window after a long one", packet, 0);
     wait_idle();
+    drop_cases();
 
     // counters and registers
     for (int code = 0; code < 7; code++) begin
@@ -1657,13 +1970,122 @@
       if (status_seen[code] == 0)
         fail($sformatf("no window ended with status %0d", code));
     end
+    check_drop_counter();
     ring_register_checks();
   endtask
 
+  // set or clear bit 15 of instance 0's entry, with the permitted protocols given
+  task automatic set_drop(int way, bit drop, logic [2:0] permitted, logic [11:0] vrf_change = 12'h0);
+    write_entry(way, fold_instance(instances[0].id),
+                {64'h0, pack_instance_entry(1, instances[0].id, instances[0].vrf ^ vrf_change, permitted, 8'hA5, drop)});
+  endtask
+
+  task automatic drop_cases();
+    logic [7:0] protocol_cases [4] = '{8'd0, 8'd4, 8'd5, 8'd255};
+    packet_t packet;
+    logic [63:0] saved [2];
+    int set;
+    int drops_before;
+
+    set = fold_instance(instances[0].id);
+    saved[0] = latest().model.instance_way[0][set];
+    saved[1] = latest().model.instance_way[1][set];
+    drops_before = drops_seen;
+    set_drop(0, 1, 3'b111);
+    check_entry(0, set);
+
+    // protocols that no entry permits, on either port
+    foreach (protocol_cases[i]) begin
+      packet = rewrite_packet(0, 1);
+      packet.next_protocol = protocol_cases[i];
+      packet.vlan_tags = i % 3;
+      packet.ipv6_outer = i % 2;
+      directed($sformatf("next protocol %0d, drop bit set", packet.next_protocol), packet, STATUS_DROPPED);
+      packet.udp_port = 16'd4341;
+      directed($sformatf("next protocol %0d, drop bit set, LISP-GPE port", packet.next_protocol), packet, 3);
+    end
+
+    // permitted protocols are rewritten whatever bit 15 holds
+    for (int protocol = 1; protocol <= 3; protocol++) begin
+      packet = rewrite_packet(0, protocol);
+      packet.inner_destination = add_key(0, protocol, template_indices[0]);
+      directed($sformatf("protocol %0d permitted, drop bit set", protocol), packet, 0);
+      packet.udp_port = 16'd4341;
+      directed($sformatf("protocol %0d permitted, drop bit set, LISP-GPE port", protocol), packet, 0);
+    end
+
+    // dropped windows cut short, held back and run long
+    packet = rewrite_packet(0, 1);
+    packet.next_protocol = 8'd4;
+    packet.ipv6_outer = 0;
+    packet.vlan_tags = 0;
+    packet.ipv4_option_bytes = 0;
+    directed("dropped window cut to four beats", packet, STATUS_DROPPED, 4);
+    directed("dropped window cut to five beats", packet, STATUS_DROPPED, 5);
+    send_window(build_window(packet, random_word()), 10);
+    directed("dropped window after a long dropped one", packet, STATUS_DROPPED);
+    packet.vlan_tags = 2;
+    packet.ipv4_option_bytes = 40;
+    directed("dropped window behind the longest outer header", packet, STATUS_DROPPED);
+    wait_idle();
+
+    // a protocol masked in the entry is dropped on VXLAN-GPE only
+    for (int protocol = 1; protocol <= 3; protocol++) begin
+      set_drop(0, 1, 3'b111 ^ (3'b001 << (protocol - 1)));
+      packet = rewrite_packet(0, protocol);
+      directed($sformatf("protocol %0d masked, drop bit set", protocol), packet, STATUS_DROPPED);
+      packet.udp_port = 16'd4341;
+      directed($sformatf("protocol %0d masked, drop bit set, LISP-GPE port", protocol), packet, 3);
+      wait_idle();
+    end
+
+    // way 0 decides when both ways hold the instance
+    set_drop(0, 0, 3'b111);
+    set_drop(1, 1, 3'b111, 12'h001);
+    packet = rewrite_packet(0, 1);
+    packet.next_protocol = 8'd5;
+    directed("bit set in way 1 only", packet, 3);
+    wait_idle();
+    set_drop(0, 1, 3'b111);
+    set_drop(1, 0, 3'b111, 12'h001);
+    directed("bit set in way 0 only", packet, STATUS_DROPPED);
+    wait_idle();
+    write_entry(1, set, {64'h0, saved[1]});
+
+    // both port registers equal: a window to that port is VXLAN-GPE
+    write_port(1, 16'd4790);
+    check_port(1, 16'd4790);
+    packet = rewrite_packet(0, 1);
+    packet.next_protocol = 8'd4;
+    directed("ports equal, protocol 4", packet, STATUS_DROPPED);
+    packet.next_protocol = 8'd0;
+    packet.ipv6_outer = 1;
+    directed("ports equal, protocol 0, IPv6 outer", packet, STATUS_DROPPED);
+    packet = rewrite_packet(0, 2);
+    packet.inner_destination = add_key(0, 2, template_indices[0]);
+    directed("ports equal, protocol 2", packet, 0);
+    packet.udp_port = 16'd4341;
+    directed("ports equal, old LISP-GPE port", packet, 1);
+    wait_idle();
+    write_port(1, 16'd4341);
+
+    // drops counted apart from the status counters
+    write_entry(0, set, {64'h0, saved[0]});
+    check_entry(0, set);
+    packet = rewrite_packet(0, 1);
+    packet.next_protocol = 8'd4;
+    directed("drop bit cleared again", packet, 3);
+    wait_idle();
+    check_drop_counter();
+    if (drops_seen - drops_before != 15)
+      fail($sformatf("%0d windows dropped, not 15", drops_seen - drops_before));
+    $display("status: %0d windows dropped", drops_seen - drops_before);
+  endtask
+
   task automatic ring_register_checks();
     logic [7:0] undecoded [5] = '{8'h03, 8'h07, 8'h18, 8'h80, 8'hFF};
-    logic [31:0] faulty [10] = '{32'h0000, 32'h0005, 32'h002F, 32'h0931, 32'h09F2, 32'h0203, 32'h1704,
-                                 32'hFF04, 32'h1003, 32'h1603};
+    logic [31:0] faulty [11] = '{32'h0000, 32'h0005, 32'h002F, 32'h0931, 32'h09F2, 32'h0203, 32'h1804,
+                                 32'hFF04, 32'h1003, 32'h1603, 32'h1703};
     bit ack;
     bit returned;
     bit saw_busy;
@@ -1758,6 +2180,7 @@
     item.vrf = 12'(random_word());
     item.permitted = 3'b111;
     item.way = way;
+    item.drop = 0;
     instances.push_back(item);
     write_entry(way, set, {64'h0, pack_instance_entry(1, item.id, item.vrf, item.permitted, 8'(random_word()))});
     for (int protocol = 1; protocol <= 3; protocol++) begin
@@ -1841,7 +2264,8 @@
     lookup_stall_percent = 10;
     lookup_min_latency = 2;
     lookup_max_latency = 9;
-    load_population(6, 5, 2);
+    drop_traffic_percent = 15;
+    load_population(6, 5, 2, 50);
     traffic_done = 0;
     changes = 0;
     fork
@@ -1862,11 +2286,13 @@
             number = random_range(0, instances.size() - 1);
             set = fold_instance(instances[number].id);
             entry = latest().model.instance_way[instances[number].way][set];
-            case (random_range(0, 3))
+            case (random_range(0, 4))
               0: entry[38:27] = entry[38:27] ^ 12'(random_range(1, 4095));
               1: entry[26:24] = 3'(random_word());
               2: entry[63] = ~entry[63];
-              default: entry = pack_instance_entry(1, instances[number].id, instances[number].vrf, 3'b111, 8'(random_word()));
+              3: entry[INSTANCE_ENTRY_DROP] = ~entry[INSTANCE_ENTRY_DROP];
+              default: entry = pack_instance_entry(1, instances[number].id, instances[number].vrf, 3'b111, 8'(random_word()),
+                                                   instances[number].drop);
             endcase
             write_entry(instances[number].way, set, {64'h0, entry});
             check_entry(instances[number].way, set);
@@ -1882,7 +2308,11 @@
         end
       end
     join
-    $display("tables: %0d entries rewritten during traffic", changes);
+    $display("tables: %0d entries rewritten during traffic, %0d windows dropped", changes, drops_seen);
+    check_drop_counter();
+    if (drops_seen == 0)
+      fail("no window was dropped");
+    drop_traffic_percent = 0;
     ingress_gap_percent = 0;
     egress_stall_percent = 0;
     neighbour_sets();
@@ -1913,7 +2343,8 @@
     egress_stall_percent = 10;
     lookup_min_latency = 3;
     lookup_max_latency = 9;
-    load_population(6, 4, 2);
+    drop_traffic_percent = 15;
+    load_population(6, 4, 2, 50);
     traffic_done = 0;
     changes = 0;
     fork
@@ -1934,6 +2365,10 @@
           if (changes % 2 == 0) begin
             write_port(0, latest().model.vxlan_gpe_port == 16'd4790 ? 16'd4789 : 16'd4790);
             check_port(0, latest().model.vxlan_gpe_port);
+          end else if (changes % 6 == 3) begin
+            // both registers equal for a while, as when software swaps them
+            write_port(1, latest().model.vxlan_gpe_port);
+            check_port(1, latest().model.vxlan_gpe_port);
           end else begin
             write_port(1, latest().model.lisp_gpe_port == 16'd4341 ? 16'd4342 : 16'd4341);
             check_port(1, latest().model.lisp_gpe_port);
@@ -1943,7 +2378,10 @@
         end
       end
     join
-    $display("ports: %0d port changes during traffic", changes);
+    $display("ports: %0d port changes during traffic, %0d windows dropped", changes, drops_seen);
+    check_drop_counter();
+    if (drops_seen == 0)
+      fail("no window was dropped");
   endtask
 
   task automatic test_counter();
@@ -1988,19 +2426,192 @@
     join
     check_counter(1);
     $display("counter: %0d reads, final count %0d", reads, observed_count[1]);
+    stall_drops();
+    drop_bursts();
+  endtask
+
+  // Dropped windows while out_ready is 0. With the output register empty they are removed and their slots
+  // reused, and behind a held beat they wait.
+  task automatic stall_drops();
+    int first;
+    longint start;
+    instances[0].drop = 1;
+    write_entry(0, fold_instance(instances[0].id),
+                {64'h0, pack_instance_entry(1, instances[0].id, instances[0].vrf, 3'b111, 8'h00, 1)});
+
+    // six drops eight cycles apart with nothing ahead of them
+    hold_egress();
+    wait_cycles(2);
+    first = windows_accepted;
+    for (int i = 0; i < 6; i++)
+      send_window(build_window(drop_packet(0), random_word()));
+    start = edge_count;
+    while (windows_accepted < first + 6 && edge_count < start + 300)
+      @(negedge clk);
+    if (windows_accepted < first + 6)
+      fail($sformatf("%0d of six dropped windows accepted while out_ready was 0", windows_accepted - first));
+    $display("stall: six dropped windows accepted in %0d cycles with out_ready at 0", edge_count - start);
+    wait_cycles(10);
+    check_drop_counter();
+    if (out_ready !== 1'b0)
+      fail("out_ready rose during the stall");
+    release_egress();
+    wait_idle();
+
+    // a window held at its first or last beat, three drops behind it and a fifth window that needs a slot
+    for (int held_beat = 0; held_beat < 8; held_beat += 7) begin
+      first = windows_accepted;
+      if (held_beat == 0)
+        hold_egress();
+      send_window(build_window(rewrite_packet(1, 1 + held_beat % 3), random_word()));
+      for (int i = 0; i < 3; i++)
+        send_window(build_window(drop_packet(0), random_word()));
+      send_window(build_window(rewrite_packet(1, 2), random_word()));
+      if (held_beat > 0) begin
+        wait_egress_beat(windows_checked, held_beat - 1);
+        hold_egress();
+      end
+      start = edge_count;
+      while (windows_accepted < first + 4 && edge_count < start + 300)
+        @(negedge clk);
+      wait_cycles(40);
+
+      // The held window keeps its slot until its last beat is loaded, and the drops keep theirs.
+      if (windows_accepted != first + (held_beat == 7 ? 5 : 4))
+        fail($sformatf("%0d windows accepted behind a held beat %0d", windows_accepted - first, held_beat));
+      $display("stall: beat %0d held, %0d drops counted during the stall", held_beat, drops_counted);
+      check_drop_counter();
+      release_egress();
+      wait_idle();
+      check_drop_counter();
+    end
+  endtask
+
+  // About 70,000 drops in bursts behind leaving windows, with out_ready stalls, so that removals at consecutive
+  // edges carry into the upper half of register 23. The windows are short: four beats reach the instance ID of
+  // a plain IPv4 outer header, and one beat leaves as not an overlay.
+  task automatic drop_bursts();
+    window_t dropped [8];
+    window_t leaving [4];
+    packet_t packet;
+    lane_result_t result;
+    int sent;
+    int size;
+    int groups;
+    int reads;
+    int previous;
+    int low;
+    int high;
+    int carry_reads;
+    bit traffic_done;
+    logic [3:0] status;
+    logic [31:0] value;
+
+    watchdog_limit_ns = 3_000_000;
+    for (int i = 0; i < 8; i++) begin
+      packet = drop_packet(0);
+      packet.vlan_tags = 0;
+      packet.ipv6_outer = 0;
+      packet.ipv4_option_bytes = 0;
+      dropped[i] = build_window(packet, random_word());
+      for (int k = 64; k < 128; k++)
+        dropped[i] = set_byte(dropped[i], k, 8'h00);
+      result = predict(dropped[i]);
+      if (!result.dropped)
+        fail("a short window meant to be dropped is not dropped by the model");
+    end
+    for (int i = 0; i < 4; i++) begin
+      leaving[i] = build_window(rewrite_packet(1, 1), random_word());
+      for (int k = 16; k < 128; k++)
+        leaving[i] = set_byte(leaving[i], k, 8'h00);
+    end
+
+    egress_stall_percent = 10;
+    sent = drops_counted;
+    groups = 0;
+    reads = 0;
+    previous = drops_counted;
+    carry_reads = 0;
+    traffic_done = 0;
+    fork
+      begin
+        while (sent < 70_000) begin
+          // end a burst just before 0xFFFE, so that the next one holds 0xFFFE, 0xFFFF and 0x10000
+          size = random_range(1, 4) == 1 ? 1 : 3;
+          if (sent < 65_533 && sent + size >= 65_533)
+            size = 65_533 - sent;
+          if (sent == 65_533) begin
+            size = 3;
+            wait_idle();
+            hold_egress();
+          end
+          keep_fed(4);
+          send_window(leaving[random_range(0, 3)], 1);
+          for (int k = 0; k < size; k++)
+            send_window(dropped[random_range(0, 7)], 4);
+          sent += size;
+          groups++;
+          if (sent == 65_536) begin
+            wait_cycles(40);
+            release_egress();
+          end
+
+          // hold out_ready now and then, so that whole bursts wait behind a held beat
+          if (groups % 64 == 0 && !egress_hold) begin
+            hold_egress();
+            wait_cycles(random_range(10, 40));
+            release_egress();
+          end
+          if (groups % 5000 == 0)
+            $display("bursts: %0d drops queued, %0d counted", sent, drops_counted);
+        end
+        wait_idle();
+        traffic_done = 1;
+      end
+      begin
+        while (!traffic_done) begin
+          low = drops_counted;
+          stream_command(4'd4, 4'd0, 8'd23, '0, 0, status, value);
+          high = drops_counted;
+          reads++;
+          if (status !== 4'b0010 || int'(value) < low || int'(value) > high || int'(value) < previous)
+            fail($sformatf("drop counter reads %0d (status %b) while counting from %0d to %0d", value, status,
+                           low, high));
+          if (low < 32'h0001_0000 && high >= 32'h0001_0000)
+            carry_reads++;
+          previous = int'(value);
+        end
+      end
+    join
+    egress_stall_percent = 0;
+    check_drop_counter();
+    $display("bursts: %0d drops in %0d bursts, %0d removals at consecutive edges, %0d reads, %0d across the carry",
+             drops_counted, groups, consecutive_removals, reads, carry_reads);
+    $display("FIGURE drops_counted %0d", drops_counted);
+    if (drops_counted < 70_000)
+      fail($sformatf("only %0d drops counted", drops_counted));
+    if (!carry_consecutive)
+      fail("the count did not reach 0x10000 in removals at consecutive edges");
   endtask
 
   task automatic test_reset_ingress();
     for (int beat = 0; beat < 8; beat++) begin
       ingress_gap_percent = beat % 2 == 0 ? 0 : 30;
-      load_population(2, 2, 1);
+      load_population(2, 2, 1, 100);
       if (beat == 0)
         write_port(0, 16'd4789);
       random_traffic(12);
+      send_packet(drop_packet(0));
       wait_idle();
-      for (int i = 0; i < 6; i++)
-        send_packet(beat % 3 == 0 ? random_packet() : rewrite_packet(0, 1 + i % 3));
+      for (int i = 0; i < 6; i++) begin
+        if (i % 2 == 1)
+          send_packet(drop_packet(i / 2 % 2));
+        else
+          send_packet(beat % 3 == 0 ? random_packet() : rewrite_packet(0, 1 + i % 3));
+      end
       wait_ingress_beat(windows_accepted + 2, beat);
+      if (drops_counted == 0)
+        fail("no drop counted before rst_n");
       $display("reset_ingress: rst_n falls after ingress beat %0d", beat);
       pulse_core_reset(rst_n_cycles);
       ingress_gap_percent = 0;
@@ -2024,10 +2635,21 @@
       egress_stall_percent = beat % 2 == 0 ? 0 : 40;
       load_population(2, 2, 1);
       target = 200 + beat;
+
+      // nonzero drop count, and no drop in flight when rst_n falls
+      instances[1].drop = 1;
+      write_entry(instances[1].way, fold_instance(instances[1].id),
+                  {64'h0, pack_instance_entry(1, instances[1].id, instances[1].vrf, instances[1].permitted,
+                                              8'h00, 1)});
       entry = {random_wide()} | 128'h1 << 127;
       stage_words(entry, 4);
       random_traffic(12);
+      for (int i = 0; i <= beat % 3; i++)
+        send_packet(drop_packet(1));
       wait_idle();
+      check_drop_counter();
+      if (drops_counted == 0)
+        fail("no drop counted before rst_n");
       for (int i = 0; i < 6; i++)
         send_packet(rewrite_packet(i % 2, 1 + i % 3));
       wait_egress_beat(windows_checked + 1, beat);
@@ -2250,7 +2872,8 @@
     egress_stall_percent = 10;
     lookup_min_latency = 2;
     lookup_max_latency = 9;
-    load_population(6, 4, 2);
+    drop_traffic_percent = 15;
+    load_population(6, 4, 2, 50);
     traffic_done = 0;
     fork
       begin
@@ -2262,11 +2885,16 @@
         // ring_rst_n alone in mid-traffic
         for (int i = 0; i < 3; i++) begin
           wait_cycles(random_range(50, 300));
-          $display("reset_ring: ring_rst_n in mid-traffic, %0d windows checked", windows_checked);
+          for (int k = 0; k < 3; k++)
+            send_packet(drop_packet(drop_instance()));
+          wait_cycles(random_range(8, 24));
+          $display("reset_ring: ring_rst_n in mid-traffic, %0d windows checked, %0d dropped", windows_checked,
+                   drops_counted);
           pulse_ring_reset(ring_rst_n_cycles);
           check_ring_restart();
           check_counter(0);
           check_counter(1);
+          check_drop_counter();
         end
 
         // at each clk cycle of a write crossing, then of a read crossing
@@ -2321,6 +2949,9 @@
     join
     for (int code = 0; code < 7; code++)
       check_counter(code);
+    check_drop_counter();
+    if (drops_seen == 0)
+      fail("no window was dropped");
     random_start("reset_ring", 0, 1);
   endtask
 
@@ -2427,10 +3058,9 @@
 
   // watchdog
   initial begin
-    longint limit_ns;
-    limit_ns = 400_000;
-    void'($value$plusargs("watchdog_ns=%d", limit_ns));
-    #(real'(limit_ns));
+    void'($value$plusargs("watchdog_ns=%d", watchdog_limit_ns));
+    while ($realtime < real'(watchdog_limit_ns))
+      #(10_000.0);
     $display("watchdog expired in test %s", test_name);
     $display("BENCH FAIL");
     $finish;
