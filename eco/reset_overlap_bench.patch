--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -139,6 +139,10 @@
   int core_resets = 0;
   int mgmt_resets = 0;
   realtime last_rise_time = 0.0;
+  bit core_held = 1'b0;
+  bit mgmt_held = 1'b0;
+  realtime tap_rise_time = 0.0;
+  realtime cfg_rise_time = 0.0;
 
   // scoreboard
   int expected_id [$];
@@ -335,6 +339,16 @@
   always @(res_valid)
     if (checking && $realtime != mgmt_edge_time) fail("res_valid moved between clk_mgmt edges");
 
+  // a domain is held from its own pin's fall in an overlapping pair until the later pin rises
+  always @(posedge tap_ready) begin
+    if (tap_rise_time == 0.0) tap_rise_time = $realtime;
+    if (checking && core_held) fail("tap_ready rose before the later pin of an overlapping pair rose");
+  end
+  always @(posedge cfg_ready) begin
+    if (cfg_rise_time == 0.0) cfg_rise_time = $realtime;
+    if (checking && mgmt_held) fail("cfg_ready rose before the later pin of an overlapping pair rose");
+  end
+
   always @(res_valid or res_data) offer_cycle = core_cycle;
 
   // result sink
@@ -781,6 +795,93 @@
     join_none
   endtask
 
+  // a pair of resets held core_cycles and mgmt_cycles, the second pin falling lead ns before the first one rises
+  task automatic overlapping_resets(input bit core_first, input real lead, input int core_cycles, input int mgmt_cycles);
+    realtime start;
+    realtime core_fall;
+    realtime mgmt_fall;
+    realtime later_rise;
+    realtime earliest;
+    bit core_last;
+    string first;
+    int cycles;
+    @(posedge clk_mgmt);
+    #(mgmt_skew);
+    start = $realtime;
+    core_fall = core_first ? start : start + mgmt_cycles * MGMT_PERIOD - lead;
+    mgmt_fall = core_first ? start + core_cycles * core_period - lead : start;
+    core_last = core_fall + core_cycles * core_period > mgmt_fall + mgmt_cycles * MGMT_PERIOD;
+    core_resets++;
+    mgmt_resets++;
+    fork
+      begin
+        delay_until(core_fall);
+        rst_core_n = 1'b0;
+        core_held = 1'b1;
+        @(posedge clk_core);
+        if ($realtime == core_fall) @(posedge clk_core);
+        repeat (3) @(posedge clk_core);
+        if (tap_ready !== 1'b0) fail("tap_ready high at edge 4 of a core reset");
+        delay_until(core_fall + core_cycles * core_period);
+        rst_core_n = 1'b1;
+      end
+      begin
+        delay_until(mgmt_fall);
+        rst_mgmt_n = 1'b0;
+        mgmt_held = 1'b1;
+        @(posedge clk_mgmt);
+        if ($realtime == mgmt_fall) @(posedge clk_mgmt);
+        repeat (3) @(posedge clk_mgmt);
+        if (cfg_ready !== 1'b0 || res_valid !== 1'b0) fail("management port open at edge 4 of a management reset");
+        delay_until(mgmt_fall + mgmt_cycles * MGMT_PERIOD);
+        rst_mgmt_n = 1'b1;
+      end
+    join
+    later_rise = $realtime;
+    last_rise_time = later_rise;
+    core_held = 1'b0;
+    mgmt_held = 1'b0;
+    tap_rise_time = 0.0;
+    cfg_rise_time = 0.0;
+    mark_mgmt_reset(1'b0);
+
+    // the other domain sees the later pin high 5 edges after its rise at the earliest, and leaves its reset
+    // only after two cycles of that; the header is offered before cfg_ready rises, so the first cycle of the
+    // open port takes it
+    fork
+      begin
+        if (core_last) begin
+          @(posedge clk_mgmt);
+          if ($realtime == later_rise) @(posedge clk_mgmt);
+          repeat (6) @(posedge clk_mgmt);
+        end else begin
+          @(posedge clk_core);
+          if ($realtime == later_rise) @(posedge clk_core);
+          repeat (6) @(posedge clk_core);
+        end
+        earliest = $realtime;
+      end
+      begin
+        delay_until(later_rise + 30.1);
+        if (cfg_rise_time == 0.0) fail("cfg_ready still low 30.1 ns after the later pin of an overlapping pair rose");
+      end
+      send_cfg_packets(4);
+    join
+    cycles = 0;
+    while (tap_rise_time == 0.0 && cycles < 2000) begin
+      @(posedge clk_core);
+      cycles++;
+    end
+    if (tap_rise_time == 0.0) fatal("tap_ready stayed low for 2000 cycles after an overlapping pair");
+    if (core_last && cfg_rise_time < earliest)
+      fail($sformatf("cfg_ready rose %0.3f ns after the core pin, before the 7th clk_mgmt edge after it", cfg_rise_time - later_rise));
+    if (!core_last && tap_rise_time < earliest)
+      fail($sformatf("tap_ready rose %0.3f ns after the management pin, before the 7th clk_core edge after it", tap_rise_time - later_rise));
+    first = core_first ? "core" : "management";
+    $display("reset_both: pins held %0d core and %0d management cycles, %0s first, the other falling %0.3f ns before its rise; after the later rise cfg_ready %0.3f ns, tap_ready %0.3f ns",
+             core_cycles, mgmt_cycles, first, lead, cfg_rise_time - later_rise, tap_rise_time - later_rise);
+  endtask
+
   task automatic initial_reset();
     rst_core_n = 1'b0;
     rst_mgmt_n = 1'b0;
@@ -1166,6 +1267,11 @@
   task automatic run_reset_both();
     realtime reset_at;
     int after_reset;
+    int final_packet;
+    bit core_firsts [9];
+    real leads [9];
+    int core_lengths [9];
+    int mgmt_lengths [9];
     send_cfg_packets(12);
     settle();
     after_reset = cfg_next + packet_words(sweep[0]);
@@ -1191,10 +1297,28 @@
     cfg_gap_percent = 0;
     res_mode = READY_HIGH;
     wait_results(5000);
+    final_packet = packet_next;
     send_cfg_packets(4);
     settle();
     accumulation(1);
     wait_results(20000);
+
+    // overlapping pairs, first at the minimum lengths in both orders of the rises, then with the later pin held
+    // 20 to 40 ns past the other, so that the far pin's release is what ends the other domain's reset; after
+    // each the last packets and snapshot are sent again, which give the same result after any reset of both
+    core_firsts = '{0, 0, 0, 0, 1, 0, 0, 1, 1};
+    leads = '{0.3, 1.5, 3.5, 6.0, 0.3, 0.3, 5.0, 30.0, 0.3};
+    core_lengths = '{4, 4, 4, 4, 4, 40, 40, 40, 4};
+    mgmt_lengths = '{4, 4, 4, 4, 4, 4, 4, 4, 16};
+    foreach (leads[i]) begin
+      cfg_next = after_reset;
+      snap_next = sweep[1];
+      packet_next = final_packet;
+      overlapping_resets(core_firsts[i], leads[i], core_lengths[i], mgmt_lengths[i]);
+      settle();
+      accumulation(1);
+      wait_results(20000);
+    end
   endtask
 
   task automatic run_dark();
