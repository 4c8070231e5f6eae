diff --git a/tb/model/ovp_lane_model.sv b/tb/model/ovp_lane_model.sv
index cd605b9..d4444bb 100644
--- a/tb/model/ovp_lane_model.sv
+++ b/tb/model/ovp_lane_model.sv
@@ -14,6 +14,7 @@ package ovp_lane_model;
     logic [31:0]  out_meta;
     int           inner_start;
     logic [7:0]   next_protocol;
+    bit           dropped;
   } lane_result_t;
 
   // The inner destination holds an IPv4 address in [31:0], a MAC in [47:0]
@@ -41,6 +42,27 @@ package ovp_lane_model;
   localparam logic [2:0] STATUS_BEYOND_WINDOW = 3'd5;
   localparam logic [2:0] STATUS_TEMPLATE_INVALID = 3'd6;
 
+  // A dropped window takes no status. Code 7 is never sent, so a dropped
+  // result matches no window that leaves.
+  localparam logic [2:0] STATUS_DROPPED = 3'd7;
+
+  localparam int WINDOWS_IN_FLIGHT = 4;
+  localparam int INSTANCE_ENTRY_DROP = 15;
+
+  // edge from which a window's status is known, counted from the edge that accepts its last beat
+  function automatic longint status_known_edge(input longint last_beat_edge, input bit eighth_beat);
+    return last_beat_edge + (eighth_beat ? 3 : 4);
+  endfunction
+
+  // A dropped window at the egress head is removed at the first edge at which the window ahead has
+  // been released at an earlier edge, its own status is known and the output register is free.
+  function automatic bit removal_due(input longint this_edge, input longint ahead_released_edge, input bit ahead_pending,
+                                     input longint known_edge, input logic out_valid, input logic out_ready);
+    if (ahead_pending || this_edge <= ahead_released_edge || this_edge < known_edge)
+      return 0;
+    return out_valid !== 1'b1 || out_ready === 1'b1;
+  endfunction
+
   typedef logic [7:0] window_bytes_t [128];
 
   function automatic logic [7:0] window_byte(input window_t window, input int k);
@@ -215,7 +237,8 @@ package ovp_lane_model;
   endfunction
 
   function automatic logic [63:0] pack_instance_entry(bit valid, logic [23:0] id, logic [11:0] vrf,
-                                                      logic [2:0] permitted, logic [7:0] flags);
+                                                      logic [2:0] permitted, logic [7:0] flags,
+                                                      bit drop_not_permitted = 0);
     logic [63:0] entry;
     entry = '0;
     entry[63] = valid;
@@ -223,6 +246,7 @@ package ovp_lane_model;
     entry[38:27] = vrf;
     entry[26:24] = permitted;
     entry[23:16] = flags;
+    entry[INSTANCE_ENTRY_DROP] = drop_not_permitted;
     return entry;
   endfunction
 
@@ -250,6 +274,7 @@ package ovp_lane_model;
     logic [15:0]  vxlan_gpe_port;
     logic [15:0]  lisp_gpe_port;
     logic [31:0]  status_count [8];
+    logic [31:0]  drop_count;
 
     function new();
       reset();
@@ -265,6 +290,7 @@ package ovp_lane_model;
       lisp_gpe_port = 16'd4341;
       for (int code = 0; code < 8; code++)
         status_count[code] = '0;
+      drop_count = '0;
     endfunction
 
     function lane copy();
@@ -275,6 +301,7 @@ package ovp_lane_model;
       twin.vxlan_gpe_port = vxlan_gpe_port;
       twin.lisp_gpe_port = lisp_gpe_port;
       twin.status_count = status_count;
+      twin.drop_count = drop_count;
       return twin;
     endfunction
 
@@ -308,6 +335,7 @@ package ovp_lane_model;
       result.out_meta = '0;
       result.inner_start = 0;
       result.next_protocol = 8'h00;
+      result.dropped = 0;
       bytes = window_tools::to_bytes(window);
 
       // Ethernet and up to two tags
@@ -365,9 +393,14 @@ package ovp_lane_model;
         return result;
       end
 
-      // permitted next protocol
+      // Permitted next protocol. The VXLAN-GPE register decides the overlay
+      // even when the LISP-GPE register holds the same port.
       if (result.next_protocol < 1 || result.next_protocol > 3 || entry[24 + result.next_protocol - 1] !== 1'b1) begin
         result.status = STATUS_NOT_PERMITTED;
+        if (port == vxlan_gpe_port && entry[INSTANCE_ENTRY_DROP] === 1'b1) begin
+          result.status = STATUS_DROPPED;
+          result.dropped = 1;
+        end
         return result;
       end
 
@@ -471,7 +504,10 @@ package ovp_lane_model;
         cache.lookup(result.key, hit, template_index, instance_id);
         result = complete(window, result, hit, template_index, instance_id);
       end
-      count_window(result.status);
+      if (result.dropped)
+        drop_count += 1;
+      else
+        count_window(result.status);
       return result;
     endfunction
   endclass
