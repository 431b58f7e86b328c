diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index ca36f58..ccc17f1 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -69,7 +69,7 @@ module register_file (
   localparam logic [5:0]  PAGE_REMAP_B             = 6'h05;
   localparam logic [5:0]  PAGE_LINK                = 6'h08;
 
-  localparam logic [15:0] ID_VALUE                 = 16'hCA5A;
+  localparam logic [15:0] ID_VALUE                 = 16'hCA5B;
   localparam logic [2:0]  CTRL_RESET               = 3'b010;
   localparam logic [15:0] PACE_RESET               = 16'hD0B2;
 
@@ -220,7 +220,13 @@ module register_file (
   // Counters
   // --------------------------------------------------------------------------
   // A clearing write restarts the counter at the events of its own cycle, so
-  // no event is lost.
+  // no event is lost. A counter holds at 0xFFFF once the sum would pass it.
+  function automatic logic [15:0] saturating_add(logic [15:0] value, logic [2:0] events);
+    logic [16:0] sum;
+    sum = {1'b0, value} + {14'd0, events};
+    return sum[16] ? 16'hFFFF : sum[15:0];
+  endfunction
+
   logic [15:0] packets_a;
   logic [15:0] packets_b;
   logic [15:0] remap_errors_a;
@@ -267,10 +273,10 @@ module register_file (
       remap_errors_a <= '0;
       remap_errors_b <= '0;
     end else begin
-      packets_a      <= (clear_packets_a ? 16'd0 : packets_a) + {15'd0, ev_packet_sent_a};
-      packets_b      <= (clear_packets_b ? 16'd0 : packets_b) + {15'd0, ev_packet_sent_b};
-      remap_errors_a <= (clear_remap_errors_a ? 16'd0 : remap_errors_a) + {13'd0, refused_a};
-      remap_errors_b <= (clear_remap_errors_b ? 16'd0 : remap_errors_b) + {13'd0, refused_b};
+      packets_a      <= saturating_add(clear_packets_a ? 16'd0 : packets_a, {2'd0, ev_packet_sent_a});
+      packets_b      <= saturating_add(clear_packets_b ? 16'd0 : packets_b, {2'd0, ev_packet_sent_b});
+      remap_errors_a <= saturating_add(clear_remap_errors_a ? 16'd0 : remap_errors_a, refused_a);
+      remap_errors_b <= saturating_add(clear_remap_errors_b ? 16'd0 : remap_errors_b, refused_b);
     end
   end
 
@@ -281,7 +287,7 @@ module register_file (
       end
     end else begin
       for (int i = 0; i < 16; i++) begin
-        link_count[i] <= (link_clear[i] ? 16'd0 : link_count[i]) + {15'd0, link_event[i]};
+        link_count[i] <= saturating_add(link_clear[i] ? 16'd0 : link_count[i], {2'd0, link_event[i]});
       end
     end
   end
