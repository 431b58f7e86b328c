diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -58,14 +58,14 @@
       "+test=lanes",
       "+test=remap",
       "+test=errors",
-      "+test=short",
+      "+test=short+ring_reset",
       "+test=credits",
       "+test=conflicts+port_rate",
       "+test=core_reset+reset_write",
-      "+test=ring_reset",
       "+test=ring",
       "+test=flush",
-      "+test=alloc"
+      "+test=alloc",
+      "+test=saturation"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/agg_model.sv b/model/agg_model.sv
--- a/model/agg_model.sv
+++ b/model/agg_model.sv
@@ -23,7 +23,7 @@
   localparam bit [9:0] ADDR_REMAP_BASE[PORTS] = '{10'h040, 10'h050};
   localparam bit [9:0] ADDR_LINK_BASE    = 10'h080;
 
-  localparam bit [15:0] ID_VALUE         = 16'hCA5A;
+  localparam bit [15:0] ID_VALUE         = 16'hCA5B;
   localparam bit [15:0] PORT_CTRL_RESET  = 16'h0002;
   localparam bit [15:0] PORT_PACE_RESET  = 16'd53426;
 
@@ -124,6 +124,11 @@
   endfunction
 
 
+  // Counters hold at 0xFFFF once the sum would pass it
+  function automatic bit [15:0] saturating_add(bit [15:0] value, int events);
+    return (int'(value) + events > 65535) ? 16'hFFFF : 16'(int'(value) + events);
+  endfunction
+
   function automatic int lanes_of(bit [15:0] ctrl);
     case (ctrl[1:0])
       2'd0:    return 1;
@@ -396,7 +401,7 @@
     endfunction
 
     function void count(int link, int which);
-      link_counter[link][which] = link_counter[link][which] + 16'd1;
+      link_counter[link][which] = saturating_add(link_counter[link][which], 1);
     endfunction
 
     function void finish_packet(int link);
@@ -438,7 +443,7 @@
         bit [15:0] entry;
         entry = header_entry[link][p];
         if (entry[0] && entry[3] && dt == entry[9:4] && is_short(dt) != is_short(entry[15:10])) begin
-          port_remap_errors[p] = port_remap_errors[p] + 16'd1;
+          port_remap_errors[p] = saturating_add(port_remap_errors[p], 1);
           irq_status[12 + p] = 1'b1;
         end
       end
@@ -533,7 +538,7 @@
                        pending[p][l][0].describe(), got.size(), started);
             end
             void'(pending[p][l].pop_front());
-            port_packets[p] = port_packets[p] + 16'd1;
+            port_packets[p] = saturating_add(port_packets[p], 1);
             delivered[p]++;
             return;
           end
@@ -564,7 +569,7 @@
                                    lane_counts[m], modes[0],
                                    modes.size() > 1 ? $sformatf(" or %0d", modes[1]) : ""));
             void'(pending[p][l].pop_front());
-            port_packets[p] = port_packets[p] + 16'd1;
+            port_packets[p] = saturating_add(port_packets[p], 1);
             delivered[p]++;
             return;
           end
diff --git a/tb/cassowary_agg_tb.sv b/tb/cassowary_agg_tb.sv
--- a/tb/cassowary_agg_tb.sv
+++ b/tb/cassowary_agg_tb.sv
@@ -2441,6 +2441,116 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // saturation
+  // --------------------------------------------------------------------------
+
+  // Stored with a corrected header and a refused substitution at port A, or
+  // dropped at an uncorrectable header
+  function automatic link_packet counted_short(int link, bit uncorrectable, int number);
+    link_packet packet;
+    packet = short_for(link, 2'd0, 6'h02, number);
+    if (uncorrectable) packet.beats[0][1:0] = ~packet.beats[0][1:0];
+    else packet.beats[0][8] = ~packet.beats[0][8];
+    return packet;
+  endfunction
+
+  task automatic check_saturated(bit [9:0] address, string name);
+    bit [15:0] value;
+    reg_read(address, value);
+    if (value != 16'hFFFF || model.read(address) != 16'hFFFF) begin
+      fail($sformatf("%t %s reads 0x%04h, model 0x%04h, expected 0xFFFF", $realtime, name, value,
+                     model.read(address)));
+    end
+  endtask
+
+  // An ingress holds one spare page and asks for the next only once it has
+  // used it, so link 0 stores a packet every five cycles at best. Its 65,540
+  // stored packets take 327,700 cycles and the whole run about 335,000, and
+  // the watchdog allows 10% more.
+  task automatic test_saturation();
+    localparam int STREAM = 65533;
+    string link_names[4] = '{"LINK_0_PACKETS", "LINK_0_CORRECTED", "LINK_0_HEADER_ERRORS", "LINK_0_DISCARDS"};
+    int sent[2];
+    int mark_early;
+    int mark_late;
+    bit [15:0] data;
+    bit error;
+    bit taken;
+
+    cycle_limit = cycle + 368000;
+    for (int l = 0; l < 4; l++) begin
+      set_entry(0, l, 0, entry(1, 2'd0, 1, 6'h02, 6'h2A));
+      set_entry(1, l, 0, entry(0, 2'd0));
+    end
+    ports_ready(READY_ALWAYS, READY_ALWAYS);
+
+    // Link 0 alternates stored and dropped packets, link 1 drops one a cycle
+    sent = '{0, 0};
+    while (sent[0] < STREAM || sent[1] < 65535) begin
+      if (sent[0] < STREAM && driver[0].queue.size() < 8) begin
+        driver[0].send(counted_short(0, 1'b0, sent[0]));
+        driver[0].send(counted_short(0, 1'b1, sent[0]));
+        sent[0]++;
+      end
+      if (sent[1] < 65535 && driver[1].queue.size() < 8) begin
+        driver[1].send(counted_short(1, 1'b1, sent[1]));
+        sent[1]++;
+      end
+      @(posedge clk_core);
+    end
+    wait_quiet(2000);
+    $display("%t saturation: %0d packets stored on link 0 by cycle %0d", $realtime,
+             model.outcome_count[0][OUTCOME_STORED], cycle);
+    reg_check(ADDR_PORT_BASE[0] + PORT_REMAP_ERRORS);
+
+    // Refusals on all four links in one cycle take PORT_A_REMAP_ERRORS from
+    // 0xFFFD past 0xFFFF
+    pause_all();
+    for (int l = 0; l < 4; l++) driver[l].send(counted_short(l, 1'b0, 16'h3F00 + l));
+    wait_core(40);
+    go_all();
+    wait_quiet(2000);
+
+    // Further events on every saturated counter
+    for (int i = 0; i < 4; i++) begin
+      if (i < 3) driver[0].send(counted_short(0, 1'b0, 16'h3F10 + i));
+      driver[0].send(counted_short(0, 1'b1, 16'h3F10 + i));
+    end
+    wait_quiet(2000);
+    foreach (link_names[c]) check_saturated(ADDR_LINK_BASE + 10'(c), link_names[c]);
+    check_saturated(ADDR_LINK_BASE + 10'(4 + LINK_HEADER_ERRORS), "LINK_1_HEADER_ERRORS");
+    check_saturated(ADDR_PORT_BASE[0] + PORT_PACKETS, "PORT_A_PACKETS");
+    check_saturated(ADDR_PORT_BASE[0] + PORT_REMAP_ERRORS, "PORT_A_REMAP_ERRORS");
+
+    // A saturated counter cleared while an event arrives every cycle restarts
+    // at the events from the cycle of the write on
+    for (int i = 0; i < 600; i++) driver[1].send(counted_short(1, 1'b1, 16'h2000 + i));
+    wait_core(150);
+    mark_early = driver[1].packets_sent;
+    wait_core(210);
+    ring_access(1'b1, ADDR_LINK_BASE + 10'(4 + LINK_HEADER_ERRORS), 16'h0000, data, error, taken);
+    mark_late = driver[1].packets_sent;
+    if (!taken || error) fail($sformatf("%t ring: clear of LINK_1_HEADER_ERRORS answered error %0b", $realtime, error));
+    model.write(ADDR_LINK_BASE + 10'(4 + LINK_HEADER_ERRORS), 16'h0000);
+    wait_quiet(4000);
+    reg_read(ADDR_LINK_BASE + 10'(4 + LINK_HEADER_ERRORS), data);
+    if (data < model.link_counter[1][LINK_HEADER_ERRORS]
+        || data > model.link_counter[1][LINK_HEADER_ERRORS] + (mark_late - mark_early)) begin
+      fail($sformatf("%t ring: LINK_1_HEADER_ERRORS reads %0d after a clear at 0xFFFF, expected %0d to %0d",
+                     $realtime, data, model.link_counter[1][LINK_HEADER_ERRORS],
+                     model.link_counter[1][LINK_HEADER_ERRORS] + (mark_late - mark_early)));
+    end
+    $display("%t saturation: LINK_1_HEADER_ERRORS restarted at 0xFFFF, reads %0d, at least %0d", $realtime,
+             data, model.link_counter[1][LINK_HEADER_ERRORS]);
+    model.link_counter[1][LINK_HEADER_ERRORS] = data;
+    check_saturated(ADDR_LINK_BASE + 10'(4 + LINK_DISCARDS), "LINK_1_DISCARDS");
+
+    reg_read(ADDR_ID, data);
+    if (data != 16'hCA5B) fail($sformatf("%t ring: ID reads 0x%04h, expected 0xCA5B", $realtime, data));
+    restore_tables();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run selection
   // --------------------------------------------------------------------------
 
@@ -2464,6 +2574,7 @@
       "flush":      test_flush();
       "alloc":      test_alloc();
       "discards":   test_discards();
+      "saturation": test_saturation();
       default:      fail($sformatf("unknown test %s", name));
     endcase
   endtask
