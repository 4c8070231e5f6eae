diff --git a/rtl/lane/ovp_lane.sv b/rtl/lane/ovp_lane.sv
index e8f5cf4..f3d3111 100644
--- a/rtl/lane/ovp_lane.sv
+++ b/rtl/lane/ovp_lane.sv
@@ -127,6 +127,7 @@ module ovp_lane
   logic [15:0]       vxlan_gpe_port;
   logic [15:0]       lisp_gpe_port;
   logic [6:0][31:0]  count;
+  logic [31:0]       drop_count;
 
   ovp_lane_control u_control (
     .clk                (clk),
@@ -150,7 +151,8 @@ module ovp_lane
     .table_write        (table_write),
     .vxlan_gpe_port     (vxlan_gpe_port),
     .lisp_gpe_port      (lisp_gpe_port),
-    .count              (count)
+    .count              (count),
+    .drop_count         (drop_count)
   );
 
   // window landing
@@ -204,6 +206,8 @@ module ovp_lane
   logic                     decide_ipv6;
   logic                     decide_ethernet;
   logic [7:0]               decide_length;
+  logic                     instance_drop;
+  logic                     decide_drop;
 
   ovp_lane_parser u_parser (
     .clk             (clk),
@@ -221,6 +225,7 @@ module ovp_lane
     .instance_id     (instance_id),
     .instance_hit    (instance_hit),
     .instance_permit (instance_permit),
+    .instance_drop   (instance_drop),
     .extract_fire    (extract_fire),
     .extract_slot    (extract_slot),
     .extract_shift   (extract_shift),
@@ -230,7 +235,8 @@ module ovp_lane
     .decide_status   (decide_status),
     .decide_ipv6     (decide_ipv6),
     .decide_ethernet (decide_ethernet),
-    .decide_length   (decide_length)
+    .decide_length   (decide_length),
+    .decide_drop     (decide_drop)
   );
 
   // instance table
@@ -250,7 +256,8 @@ module ovp_lane
     .command_read_data (instance_read_data),
     .hit               (instance_hit),
     .vrf               (instance_vrf),
-    .permit            (instance_permit)
+    .permit            (instance_permit),
+    .drop              (instance_drop)
   );
 
   // strip shifter and EID
@@ -328,6 +335,7 @@ module ovp_lane
   // rewrite and egress
   logic       count_fire;
   logic [2:0] count_status;
+  logic       drop_fire;
 
   ovp_lane_egress u_egress (
     .clk               (clk),
@@ -341,6 +349,7 @@ module ovp_lane
     .decide_lookup     (decide_lookup),
     .decide_status     (decide_status),
     .decide_length     (decide_length),
+    .decide_drop       (decide_drop),
     .stream            (stream),
     .response_fire     (response_fire),
     .response_hit      (response_hit),
@@ -357,16 +366,20 @@ module ovp_lane
     .out_length        (out_length),
     .out_status        (out_status),
     .count_fire        (count_fire),
-    .count_status      (count_status)
+    .count_status      (count_status),
+    .drop_fire         (drop_fire)
   );
 
   // status counters
   ovp_lane_counters u_counters (
     .clk          (clk),
     .reset_n      (reset_n),
+    .test_mode    (test_mode),
     .count_fire   (count_fire),
     .count_status (count_status),
-    .count        (count)
+    .drop_fire    (drop_fire),
+    .count        (count),
+    .drop_count   (drop_count)
   );
 
 endmodule
diff --git a/rtl/lane/ovp_lane_control.sv b/rtl/lane/ovp_lane_control.sv
index 1d73474..6b2fb9d 100644
--- a/rtl/lane/ovp_lane_control.sv
+++ b/rtl/lane/ovp_lane_control.sv
@@ -34,7 +34,8 @@ module ovp_lane_control
   // settings and counters
   output logic [15:0]              vxlan_gpe_port,
   output logic [15:0]              lisp_gpe_port,
-  input  logic [6:0][31:0]         count
+  input  logic [6:0][31:0]         count,
+  input  logic [31:0]              drop_count
 );
 
   // walk every table address once after reset
@@ -62,6 +63,7 @@ module ovp_lane_control
   logic table_known;
   logic port_register;
   logic count_register;
+  logic drop_register;
   logic error;
   logic granted;
   logic [2:0] count_index;
@@ -77,6 +79,7 @@ module ovp_lane_control
   assign table_known = command_table <= LANE_TABLE_TEMPLATE;
   assign port_register = (command_index == LANE_REGISTER_VXLAN_GPE_PORT) | (command_index == LANE_REGISTER_LISP_GPE_PORT);
   assign count_register = (command_index >= LANE_REGISTER_STATUS_COUNT0) & (command_index < LANE_REGISTER_STATUS_COUNT0 + 8'd7);
+  assign drop_register = command_index == LANE_REGISTER_DROP_COUNT;
   assign count_index = 3'(command_index - LANE_REGISTER_STATUS_COUNT0);
 
   always_comb begin
@@ -86,7 +89,7 @@ module ovp_lane_control
     end else if (write_register) begin
       error = ~port_register;
     end else if (read_register) begin
-      error = ~(port_register | count_register);
+      error = ~(port_register | count_register | drop_register);
     end
   end
 
@@ -145,6 +148,8 @@ module ovp_lane_control
       command_read_data[15:0] = lisp_gpe_port;
     end else if (count_register) begin
       command_read_data[31:0] = count_value;
+    end else if (drop_register) begin
+      command_read_data[31:0] = drop_count;
     end
   end
 
diff --git a/rtl/lane/ovp_lane_counters.sv b/rtl/lane/ovp_lane_counters.sv
index 3e5c1bb..9ecb50b 100644
--- a/rtl/lane/ovp_lane_counters.sv
+++ b/rtl/lane/ovp_lane_counters.sv
@@ -3,12 +3,17 @@
 module ovp_lane_counters (
   input  logic            clk,
   input  logic            reset_n,
+  input  logic            test_mode,
 
   // window leaving
   input  logic            count_fire,
   input  logic [2:0]      count_status,
 
-  output logic [6:0][31:0] count
+  // dropped window removed
+  input  logic            drop_fire,
+
+  output logic [6:0][31:0] count,
+  output logic [31:0]      drop_count
 );
 
   logic [6:0] event_q;
@@ -44,4 +49,35 @@ module ovp_lane_counters (
     end
   end
 
+  // register the removal, as the status events are
+  logic drop_event;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      drop_event <= 1'b0;
+    end else begin
+      drop_event <= drop_fire;
+    end
+  end
+
+  // Count dropped windows with a whole 32-bit add, because removals can come in
+  // consecutive cycles. The gate stays open during reset so that the clear lands.
+  // The add is qualified by the event as well, because test_mode holds the gate open.
+  logic drop_clk;
+
+  ovp_clock_gate u_drop_gate (
+    .clk       (clk),
+    .enable    (drop_event | ~reset_n),
+    .test_mode (test_mode),
+    .gated_clk (drop_clk)
+  );
+
+  always_ff @(posedge drop_clk) begin
+    if (!reset_n) begin
+      drop_count <= 32'd0;
+    end else if (drop_event) begin
+      drop_count <= drop_count + 32'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/lane/ovp_lane_egress.sv b/rtl/lane/ovp_lane_egress.sv
index a3a9a1e..a6b51f8 100644
--- a/rtl/lane/ovp_lane_egress.sv
+++ b/rtl/lane/ovp_lane_egress.sv
@@ -18,6 +18,7 @@ module ovp_lane_egress
   input  logic                           decide_lookup,
   input  logic [2:0]                     decide_status,
   input  logic [7:0]                     decide_length,
+  input  logic                           decide_drop,
   input  logic [639:0]                   stream,
 
   // registered map-cache response
@@ -42,7 +43,10 @@ module ovp_lane_egress
 
   // window counted as its last beat leaves
   output logic                           count_fire,
-  output logic [2:0]                     count_status
+  output logic [2:0]                     count_status,
+
+  // dropped window removed at the head
+  output logic                           drop_fire
 );
 
   logic [3:0]                         final_status;
@@ -61,6 +65,7 @@ module ovp_lane_egress
   logic       advance;
   logic       load;
   logic [3:0] slot_release_q;
+  logic [3:0] dropped;
 
   // record each window's status as its stages finish
   always_ff @(posedge clk) begin
@@ -81,6 +86,19 @@ module ovp_lane_egress
     end
   end
 
+  // mark the windows to drop as they are decided
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dropped <= 4'b0000;
+    end else begin
+      for (int s = 0; s < 4; s++) begin
+        if (decide_fire & (decide_slot == 2'(s))) begin
+          dropped[s] <= decide_drop;
+        end
+      end
+    end
+  end
+
   // Reset the status to a code that leaves unchanged, so that the egress fields
   // settle to known values while no window is waiting.
   always_ff @(posedge clk) begin
@@ -176,7 +194,8 @@ module ovp_lane_egress
   assign load = ~out_valid | out_ready;
   assign advance = load & final_status[head];
 
-  // send the head window beat by beat
+  // Send the head window beat by beat. A dropped window is removed at the edge that
+  // would have loaded its first beat, so nothing is loaded and beat stays at 0.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       out_valid <= 1'b0;
@@ -184,11 +203,13 @@ module ovp_lane_egress
       head <= 2'd0;
       beat <= 3'd0;
     end else if (load) begin
-      out_valid <= final_status[head];
+      out_valid <= final_status[head] & ~dropped[head];
       if (final_status[head]) begin
         out_last <= beat == 3'd7;
-        beat <= beat + 3'd1;
-        if (beat == 3'd7) begin
+        if (~dropped[head]) begin
+          beat <= beat + 3'd1;
+        end
+        if ((beat == 3'd7) | dropped[head]) begin
           head <= head + 2'd1;
         end
       end
@@ -215,13 +236,17 @@ module ovp_lane_egress
 
   assign {out_data, out_meta, out_length, out_status} = fields;
 
-  // Free the slot once its last beat is in the output register. The landing sees the
-  // release at once, and the status flag a cycle later, off the out_ready path.
+  // Free the slot once its last beat is in the output register, or as it is removed.
+  // The landing sees the release at once, and the status flag a cycle later, off the
+  // out_ready path.
   always_comb begin
     slot_release = 4'b0000;
-    slot_release[head] = advance & (beat == 3'd7);
+    slot_release[head] = advance & ((beat == 3'd7) | dropped[head]);
   end
 
+  // flag the removal for the drop counter
+  assign drop_fire = advance & dropped[head];
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       slot_release_q <= 4'b0000;
diff --git a/rtl/lane/ovp_lane_instance.sv b/rtl/lane/ovp_lane_instance.sv
index 9a8b72b..479d479 100644
--- a/rtl/lane/ovp_lane_instance.sv
+++ b/rtl/lane/ovp_lane_instance.sv
@@ -26,7 +26,8 @@ module ovp_lane_instance
   // result
   output logic                     hit,
   output logic [VRF_BITS-1:0]      vrf,
-  output logic [2:0]               permit
+  output logic [2:0]               permit,
+  output logic                     drop
 );
 
   logic [1:0][63:0] way_data;
@@ -35,6 +36,7 @@ module ovp_lane_instance
   logic [1:0]       way_match;
   logic [1:0][VRF_BITS-1:0] way_vrf;
   logic [1:0][2:0]  way_permit;
+  logic [1:0]       way_drop;
 
   // A parser read takes the cycle, and a command waits for a free one.
   assign command_go = (|command_request) & ~read & ~clearing;
@@ -94,6 +96,7 @@ module ovp_lane_instance
                       & (way_data[w][INSTANCE_ENTRY_ID_LSB +: INSTANCE_BITS] == read_id);
         way_vrf[w] <= way_data[w][INSTANCE_ENTRY_VRF_LSB +: VRF_BITS];
         way_permit[w] <= way_data[w][INSTANCE_ENTRY_PERMIT_LSB +: 3];
+        way_drop[w] <= way_data[w][INSTANCE_ENTRY_DROP];
       end
     end
   end
@@ -102,5 +105,6 @@ module ovp_lane_instance
   assign hit = |way_match;
   assign vrf = way_match[0] ? way_vrf[0] : way_vrf[1];
   assign permit = way_match[0] ? way_permit[0] : way_permit[1];
+  assign drop = way_match[0] ? way_drop[0] : way_drop[1];
 
 endmodule
diff --git a/rtl/lane/ovp_lane_parser.sv b/rtl/lane/ovp_lane_parser.sv
index 82c2a80..2c97146 100644
--- a/rtl/lane/ovp_lane_parser.sv
+++ b/rtl/lane/ovp_lane_parser.sv
@@ -24,6 +24,7 @@ module ovp_lane_parser
   output logic [INSTANCE_BITS-1:0] instance_id,
   input  logic                    instance_hit,
   input  logic [2:0]              instance_permit,
+  input  logic                    instance_drop,
 
   // extraction start
   output logic                    extract_fire,
@@ -37,7 +38,8 @@ module ovp_lane_parser
   output logic [2:0]              decide_status,
   output logic                    decide_ipv6,
   output logic                    decide_ethernet,
-  output logic [7:0]              decide_length
+  output logic [7:0]              decide_length,
+  output logic                    decide_drop
 );
 
   // overlay fields from the UDP header start
@@ -254,6 +256,10 @@ module ovp_lane_parser
     end
   end
 
+  // Drop a VXLAN-GPE window that would take status 3 when its entry asks for it. The
+  // VXLAN-GPE port wins while both port registers hold the same value.
+  assign decide_drop = overlay & (destination_port == vxlan_gpe_port) & instance_hit & ~permitted & instance_drop;
+
   assign decide_ipv6 = next_protocol == NEXT_PROTOCOL_IPV6;
   assign decide_ethernet = next_protocol == NEXT_PROTOCOL_ETHERNET;
 
diff --git a/rtl/pkg/ovp_pkg.sv b/rtl/pkg/ovp_pkg.sv
index 16bfc2e..a554cf6 100644
--- a/rtl/pkg/ovp_pkg.sv
+++ b/rtl/pkg/ovp_pkg.sv
@@ -66,6 +66,7 @@ package ovp_pkg;
   localparam logic [7:0] LANE_REGISTER_VXLAN_GPE_PORT = 8'd0;
   localparam logic [7:0] LANE_REGISTER_LISP_GPE_PORT = 8'd1;
   localparam logic [7:0] LANE_REGISTER_STATUS_COUNT0 = 8'd16;
+  localparam logic [7:0] LANE_REGISTER_DROP_COUNT = 8'd23;
 
   // map-cache registers
   localparam logic [7:0] MAP_CACHE_REGISTER_LOOKUPS = 8'd16;
@@ -81,6 +82,7 @@ package ovp_pkg;
   localparam int INSTANCE_ENTRY_VRF_LSB = 27;
   localparam int INSTANCE_ENTRY_PERMIT_LSB = 24;
   localparam int INSTANCE_ENTRY_FLAGS_LSB = 16;
+  localparam int INSTANCE_ENTRY_DROP = 15;
 
   // template entry, 128 bits
   localparam int TEMPLATE_ENTRY_VALID = 127;
