diff --git a/tb/taiko_ovp_tb.sv b/tb/taiko_ovp_tb.sv
--- a/tb/taiko_ovp_tb.sv
+++ b/tb/taiko_ovp_tb.sv
@@ -223,16 +223,41 @@
   class expected_window;
     int serial;
     longint first_beat_cycle;
+    longint complete_cycle;
     window_t window;
     lane_result_t candidates [$];
 
     function void add(lane_result_t result);
       foreach (candidates[i])
         if (candidates[i].status === result.status && candidates[i].out_length === result.out_length
-            && candidates[i].out_meta === result.out_meta && candidates[i].out_window === result.out_window)
+            && candidates[i].out_meta === result.out_meta && candidates[i].out_window === result.out_window
+            && candidates[i].dropped == result.dropped)
           return;
       candidates.push_back(result);
     endfunction
+
+    function bit can_drop();
+      foreach (candidates[i])
+        if (candidates[i].dropped)
+          return 1;
+      return 0;
+    endfunction
+
+    function bit can_leave();
+      foreach (candidates[i])
+        if (!candidates[i].dropped)
+          return 1;
+      return 0;
+    endfunction
+
+    // a window that leaves starts with this beat and these fields
+    function bit leads_with(logic [127:0] beat, logic [42:0] fields);
+      foreach (candidates[i])
+        if (!candidates[i].dropped && candidates[i].out_window[1023:896] === beat
+            && {candidates[i].out_meta, candidates[i].out_length, candidates[i].status} === fields)
+          return 1;
+      return 0;
+    endfunction
   endclass
 
   // A window may meet a table change in flight, so it is checked against the
@@ -264,6 +289,7 @@
   int last_beats [LANES];
   bit ready_after_clear [LANES];
   int sent_windows [LANES];
+  int dropped_windows [LANES];
   int status_windows [LANES][8];
   int lookups = 0;
   int hits = 0;
@@ -318,6 +344,7 @@
       last_beats[l] = 0;
       ready_after_clear[l] = 0;
       sent_windows[l] = 0;
+      dropped_windows[l] = 0;
       for (int s = 0; s < 8; s++)
         status_windows[l][s] = 0;
       beats_during_clear[l] = 0;
@@ -352,6 +379,7 @@
     item = new();
     item.serial = window_serial++;
     item.first_beat_cycle = first_beat_cycle;
+    item.complete_cycle = cycle;
     item.window = window;
     item.add(model_result(committed, lane_index, window));
     if (pending != null)
@@ -363,6 +391,8 @@
 
   function automatic bit result_matches(lane_result_t result, window_t window, int beats,
                                         logic [31:0] meta, logic [7:0] length, logic [2:0] status);
+    if (result.dropped)
+      return 0;
     if (result.status !== status || result.out_length !== length || result.out_meta !== meta)
       return 0;
     for (int b = 0; b < beats; b++)
@@ -388,6 +418,28 @@
                      window_byte(leaving[lane_index], first_byte), window_byte(result.out_window, first_byte)));
   endfunction
 
+  // Windows ahead of the one now presented that could only have been dropped, or that could have been
+  // and do not start as it does, were dropped.
+  function automatic void settle_drops_ahead(int lane_index, logic [127:0] beat, logic [42:0] fields);
+    while (expected[lane_index].size() > 0 && expected[lane_index][0].can_drop()
+           && !expected[lane_index][0].leads_with(beat, fields)) begin
+      void'(expected[lane_index].pop_front());
+      dropped_windows[lane_index]++;
+    end
+  endfunction
+
+  // A dropped window at the head of an idle egress is gone once a leaving one would have shown.
+  function automatic void retire_drops(int lane_index);
+    longint age;
+    while (expected[lane_index].size() > 0 && !presented[lane_index] && leaving_beats[lane_index] == 0) begin
+      age = cycle - expected[lane_index][0].complete_cycle;
+      if (!(expected[lane_index][0].can_drop() && (age > 200 || (!expected[lane_index][0].can_leave() && age > 64))))
+        break;
+      void'(expected[lane_index].pop_front());
+      dropped_windows[lane_index]++;
+    end
+  endfunction
+
   // compare a whole window that has left
   function automatic void finish_window(int lane_index);
     expected_window item;
@@ -399,6 +451,10 @@
       return;
     end
     item = expected[lane_index].pop_front();
+    while (!item.can_leave() && expected[lane_index].size() > 0) begin
+      dropped_windows[lane_index]++;
+      item = expected[lane_index].pop_front();
+    end
     match = -1;
     foreach (item.candidates[i])
       if (match < 0 && result_matches(item.candidates[i], leaving[lane_index], 8, leaving_meta[lane_index],
@@ -554,6 +610,7 @@
     // latency to the first presentation of beat 0
     if (checking && out_valid[l] === 1'b1 && leaving_beats[l] == 0 && !presented[l]) begin
       presented[l] = 1;
+      settle_drops_ahead(l, data, fields);
       if (expected[l].size() > 0) begin
         int latency;
         latency = int'(cycle - expected[l][0].first_beat_cycle);
@@ -656,6 +713,8 @@
       if (checking && out_valid[l] === 1'b1 && out_ready[l] === 1'b1)
         egress_beat_now[l] = leaving_beats[l];
       monitor_egress(l);
+      if (checking)
+        retire_drops(l);
     end
 
     if (rst_n === 1'b0 && reset_low_edges == 4)
@@ -989,6 +1048,7 @@
     logic [11:0] vrf;
     logic [2:0] permitted;
     bit valid;
+    bit drop;
   } instance_t;
 
   typedef struct {
@@ -1040,7 +1100,7 @@
 
   function automatic void add_instance(logic [23:0] id, int way, logic [11:0] vrf, logic [2:0] permitted,
                                        bit valid);
-    instances.push_back('{id, way, vrf, permitted, valid});
+    instances.push_back('{id, way, vrf, permitted, valid, 1'b0});
   endfunction
 
   function automatic void add_route(logic [11:0] vrf, logic [7:0] protocol, logic [127:0] destination, int way,
@@ -1112,7 +1172,7 @@
         commands.push_back(entry_command(lane_node(l), instances[i].way, fold_instance(instances[i].id),
                                          {192'h0, pack_instance_entry(instances[i].valid, instances[i].id,
                                                                       instances[i].vrf, instances[i].permitted,
-                                                                      8'($urandom))}));
+                                                                      8'($urandom), instances[i].drop)}));
       foreach (template_indexes[t])
         commands.push_back(entry_command(lane_node(l), 2, template_indexes[t],
                                          {128'h0, template_for(l, template_indexes[t], template_indexes[t] != 8'd3)}));
@@ -1132,14 +1192,22 @@
     KIND_BEYOND,
     KIND_NOT_OVERLAY,
     KIND_LONGEST,
-    KIND_NOISE
+    KIND_NOISE,
+    KIND_DROP
   } traffic_kind_t;
 
-  int kind_weight [8];
+  int kind_weight [9];
+  int drop_weight = 0;
 
   function automatic void set_mix(int hit, int miss, int unknown, int not_permitted, int beyond, int not_overlay,
                                   int longest, int noise);
-    kind_weight = '{hit, miss, unknown, not_permitted, beyond, not_overlay, longest, noise};
+    kind_weight = '{hit, miss, unknown, not_permitted, beyond, not_overlay, longest, noise, drop_weight};
+  endfunction
+
+  // Instances 0x0A0B0C and 0x123456 drop what they do not permit on every lane.
+  function automatic void mark_drop_instances();
+    foreach (instances[i])
+      instances[i].drop = instances[i].id == 24'h0A0B0C || instances[i].id == 24'h123456;
   endfunction
 
   function automatic traffic_kind_t pick_kind();
@@ -1232,6 +1300,25 @@
           packet.next_protocol = choice == 2 ? 8'd4 : 8'($urandom_range(5, 255));
         end
       end
+      KIND_DROP: begin
+        table_state state;
+        state = pending != null ? pending : committed;
+        packet.udp_port = state.lanes[lane_index].vxlan_gpe_port;
+        choice = $urandom_range(0, 5);
+        if (choice == 0) begin
+          packet.instance_id = 24'h123456;
+          packet.next_protocol = 8'($urandom_range(2, 3));
+        end else begin
+          packet.instance_id = 24'h0A0B0C;
+          case (choice)
+            1: packet.next_protocol = 8'd0;
+            2: packet.next_protocol = 8'd4;
+            3: packet.next_protocol = 8'd5;
+            4: packet.next_protocol = 8'hFF;
+            default: packet.next_protocol = 8'($urandom_range(6, 254));
+          endcase
+        end
+      end
       KIND_BEYOND: begin
         packet.vlan_tags = $urandom_range(1, 2);
         packet.ipv6_outer = 0;
@@ -1476,6 +1563,8 @@
       return index < 20 ? last_beats[index - 16] : sent_windows[index - 20];
     if (node == MAP_CACHE_NODE)
       return index == 16 ? lookups : hits;
+    if (index == 23)
+      return dropped_windows[node - 1];
     return status_windows[node - 1][index - 16];
   endfunction
 
@@ -1484,14 +1573,17 @@
     command_t round [$];
     logic [3:0] statuses [$];
     logic [255:0] results [$];
+    logic [31:0] top_count [24];
+    logic [31:0] lane_drops [LANES];
+    logic [31:0] left_in_block;
+    logic [31:0] all_drops;
     int total;
     total = 0;
     for (int index = 16; index < 24; index++) begin
       round = {};
       round.push_back(make_command(TOP_NODE, READ_REGISTER, 4'd0, 8'(index), '0));
-      if (index < 23)
-        for (int l = 0; l < LANES; l++)
-          round.push_back(make_command(lane_node(l), READ_REGISTER, 4'd0, 8'(index), '0));
+      for (int l = 0; l < LANES; l++)
+        round.push_back(make_command(lane_node(l), READ_REGISTER, 4'd0, 8'(index), '0));
       if (index < 18)
         round.push_back(make_command(MAP_CACHE_NODE, READ_REGISTER, 4'd0, 8'(index), '0));
       run_commands(round, statuses, results);
@@ -1502,10 +1594,28 @@
           fail($sformatf("node %0d counter %0d reads %0d, expected %0d", round[c].node, index, results[c][31:0],
                          expected_counter(round[c].node, index)));
         total++;
+        if (round[c].node == TOP_NODE)
+          top_count[index] = results[c][31:0];
+        else if (index == 23 && round[c].node != MAP_CACHE_NODE)
+          lane_drops[round[c].node - 1] = results[c][31:0];
       end
     end
-    note($sformatf("checked %0d counters: windows in %0d %0d %0d %0d, lookups %0d, hits %0d", total,
-                   accepted_windows[0], accepted_windows[1], accepted_windows[2], accepted_windows[3], lookups, hits));
+
+    // windows taken in and not sent are the lanes' drops, as read over the ring
+    left_in_block = '0;
+    all_drops = '0;
+    for (int l = 0; l < LANES; l++) begin
+      if (top_count[16 + l] - top_count[20 + l] !== lane_drops[l])
+        fail($sformatf("lane %0d: the top took %0d windows and sent %0d, but the lane counts %0d drops", l,
+                       top_count[16 + l], top_count[20 + l], lane_drops[l]));
+      left_in_block += top_count[16 + l] - top_count[20 + l];
+      all_drops += lane_drops[l];
+    end
+    if (left_in_block !== all_drops)
+      fail($sformatf("the top took %0d windows more than it sent, and the lanes dropped %0d", left_in_block, all_drops));
+    note($sformatf("checked %0d counters: windows in %0d %0d %0d %0d, lookups %0d, hits %0d, dropped %0d %0d %0d %0d",
+                   total, accepted_windows[0], accepted_windows[1], accepted_windows[2], accepted_windows[3], lookups,
+                   hits, lane_drops[0], lane_drops[1], lane_drops[2], lane_drops[3]));
   endtask
 
   // ------------------------------------------------------------------
@@ -1934,11 +2044,13 @@
     watchdog_ns = 40000;
     start_run();
     check_ring_basics();
+    mark_drop_instances();
     load_tables();
     verify_tables(seed % LANES);
     check_entry_round_trip();
 
-    note("random traffic with gaps, early in_last, extra beats and egress backpressure");
+    note("random traffic with gaps, early in_last, extra beats, egress backpressure and drops");
+    drop_weight = 8;
     set_mix(40, 10, 10, 10, 8, 12, 8, 2);
     early_last_percent = 5;
     extra_beat_percent = 5;
@@ -1963,6 +2075,42 @@
     if (longest_rewritten == 0)
       fail("no window with the longest outer header was rewritten");
     note($sformatf("%0d windows with the longest outer header rewritten", longest_rewritten));
+    for (int l = 0; l < LANES; l++)
+      if (dropped_windows[l] == 0)
+        fail($sformatf("lane %0d dropped no window", l));
+    note($sformatf("statuses seen: %0d %0d %0d %0d %0d %0d %0d", run_status_seen[0], run_status_seen[1],
+                   run_status_seen[2], run_status_seen[3], run_status_seen[4], run_status_seen[5], run_status_seen[6]));
+  endtask
+
+  // ------------------------------------------------------------------
+  // Drops on every lane at once
+
+  task automatic test_drops();
+    int windows_per_lane;
+    windows_per_lane = 200;
+    void'($value$plusargs("windows=%d", windows_per_lane));
+    watchdog_ns = 40000;
+    start_run();
+    mark_drop_instances();
+    load_tables();
+
+    // a third of the windows dropped, out_ready at 1 and then at random
+    drop_weight = 40;
+    set_mix(40, 4, 4, 6, 2, 6, 2, 0);
+    for (int pass = 0; pass < 2; pass++) begin
+      note($sformatf("drops on every lane at once, out_ready %s", pass == 0 ? "at 1" : "at random"));
+      for (int l = 0; l < LANES; l++) begin
+        gap_percent[l] = pass * 10;
+        ready_percent[l] = pass == 0 ? 100 : $urandom_range(50, 90);
+      end
+      early_last_percent = pass * 5;
+      start_traffic(windows_per_lane);
+      drain(100 * windows_per_lane);
+      check_counters();
+    end
+    for (int l = 0; l < LANES; l++)
+      if (dropped_windows[l] == 0)
+        fail($sformatf("lane %0d dropped no window", l));
     note($sformatf("statuses seen: %0d %0d %0d %0d %0d %0d %0d", run_status_seen[0], run_status_seen[1],
                    run_status_seen[2], run_status_seen[3], run_status_seen[4], run_status_seen[5], run_status_seen[6]));
   endtask
@@ -3306,6 +3454,7 @@
         case (test_name)
           "workload": test_workload();
           "traffic": test_traffic();
+          "drops": test_drops();
           "rewrite": test_rewrite();
           "core_reset": test_core_reset();
           "ring_reset": test_ring_reset();
