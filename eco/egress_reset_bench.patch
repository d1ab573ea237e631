--- a/tb/lpm_tb.sv
+++ b/tb/lpm_tb.sv
@@ -64,10 +64,12 @@
 
   // run settings
   string test_name = "short";
+  string case_name = "";
   bit scan_window = 1'b0;
   string case_dir = "";
   int seed = 1;
   int errors = 0;
+  int error_limit = 20;
   bit checking = 1'b0;
   real core_period = 0.941;
   real core_high = 0.470;
@@ -143,6 +145,9 @@
   bit mgmt_held = 1'b0;
   realtime tap_rise_time = 0.0;
   realtime cfg_rise_time = 0.0;
+  bit phase_capture = 1'b0;
+  logic [32:0] phase_words [$];
+  realtime phase_first_time = 0.0;
 
   // scoreboard
   int expected_id [$];
@@ -175,7 +180,7 @@
   function automatic void fail(input string message);
     errors++;
     $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
-    if (errors >= 20) finish_bench();
+    if (errors >= error_limit) finish_bench();
   endfunction
 
   function automatic void fatal(input string message);
@@ -209,7 +214,7 @@
 
   task automatic load_case();
     int position;
-    case_dir = {"tests/cases/", test_name};
+    case_dir = {"tests/cases/", case_name};
     $readmemh({case_dir, "/counts.hex"}, count_mem);
     if ($isunknown(count_mem[0]) || count_mem[0] != STEP_TAPS)
       fatal($sformatf("%s/counts.hex was written for %0d taps, the package has %0d", case_dir, count_mem[0], STEP_TAPS));
@@ -351,6 +356,13 @@
 
   always @(res_valid or res_data) offer_cycle = core_cycle;
 
+  // words of a packet test phase
+  always @(posedge clk_mgmt)
+    if (phase_capture && res_valid === 1'b1 && res_ready === 1'b1) begin
+      if (phase_words.size() == 0) phase_first_time = $realtime;
+      phase_words.push_back({res_last, res_data});
+    end
+
   // result sink
 
   always @(posedge clk_mgmt) begin
@@ -1469,13 +1481,198 @@
     wait_results(20000);
   endtask
 
+  // management reset across a packet
+
+  // each phase starts with a reset of both domains at the same point of the clocks' common period, so that only
+  // the release of rst_mgmt_n moves from one phase to the next
+  task automatic packet_phase_start(input realtime origin, input realtime common);
+    realtime start;
+    int cycles;
+    start = origin + mgmt_skew;
+    while (start <= $realtime) start += common;
+    delay_until(start);
+    rst_core_n = 1'b0;
+    rst_mgmt_n = 1'b0;
+    core_resets++;
+    mgmt_resets++;
+    fork
+      #(4 * core_period) rst_core_n = 1'b1;
+      #(4 * MGMT_PERIOD) rst_mgmt_n = 1'b1;
+    join
+    last_rise_time = $realtime;
+    fork
+      watch_release();
+    join_none
+    cycles = 0;
+    while (!(cfg_ready === 1'b1 && tap_ready === 1'b1) && cycles < 4000) begin
+      @(posedge clk_mgmt);
+      cycles++;
+    end
+    if (!(cfg_ready === 1'b1 && tap_ready === 1'b1)) fatal("cfg_ready and tap_ready not both high 4000 cycles after a reset of both");
+    cfg_next = 0;
+    snap_next = 0;
+    packet_next = 0;
+    phase_words.delete();
+    phase_capture = 1'b1;
+    send_cfg_packets(4);
+    delay_until($realtime + 200.0);
+    expect_packets(1);
+    send_snapshots(1);
+  endtask
+
+  // last word, then 40 quiet cycles
+  task automatic wait_packet_end();
+    int cycles;
+    cycles = 0;
+    while ((phase_words.size() == 0 || !phase_words[phase_words.size() - 1][32]) && cycles < 4000) begin
+      @(posedge clk_mgmt);
+      cycles++;
+    end
+    wait_mgmt(40);
+    phase_capture = 1'b0;
+    if (results_pending()) begin
+      fail($sformatf("the packet did not end within 4000 cycles, %0d words taken", phase_words.size()));
+      while (expected_id.size() > 0) pop_expected();
+      rx.delete();
+    end
+  endtask
+
+  function automatic string packet_outcome(input bit clean);
+    int start;
+    int length;
+    int same;
+    start = packet_start[0];
+    length = packet_length[0];
+    same = 0;
+    if (phase_words.size() == length) begin
+      while (same < length && phase_words[same] === res_mem[start + same]) same++;
+      if (same == length) return clean ? "whole" : "whole, but a check failed";
+    end else if (phase_words.size() == length - 1) begin
+      while (same < length - 1 && phase_words[same] === res_mem[start + 1 + same]) same++;
+      if (same == length - 1) return "header lost";
+    end
+    return "broken";
+  endfunction
+
+  task automatic run_mgmt_reset_packet();
+    int phases;
+    int first;
+    int last;
+    real hold_ns;
+    int core_ps;
+    int mgmt_ps;
+    int a;
+    int b;
+    int rest;
+    realtime common;
+    realtime origin;
+    realtime fall;
+    realtime rise;
+    realtime header_ns;
+    int mgmt_offset_ps;
+    int core_offset_ps;
+    int phase_errors;
+    int done;
+    int whole;
+    int lost;
+    int broken;
+    string outcome;
+    phases = 81;
+    hold_ns = 20000.0;
+    void'($value$plusargs("phases=%d", phases));
+    void'($value$plusargs("hold_ns=%f", hold_ns));
+    first = 0;
+    last = phases - 1;
+    if ($value$plusargs("phase=%d", first)) last = first;
+    if (phases < 1 || first < 0 || last >= phases) fatal($sformatf("no phase %0d among %0d phases", first, phases));
+
+    // common period of the clocks
+    core_ps = $rtoi(core_low * 1000.0 + 0.5) + $rtoi(core_high * 1000.0 + 0.5);
+    mgmt_ps = 2 * $rtoi(MGMT_PERIOD * 500.0 + 0.5);
+    a = core_ps;
+    b = mgmt_ps;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    common = (core_ps / a) * mgmt_ps / 1000.0;
+    @(posedge clk_mgmt);
+    origin = $realtime;
+
+    // reference phase without the reset
+    phase_errors = errors;
+    packet_phase_start(origin, common);
+    wait_packet_end();
+    header_ns = phase_first_time - last_beat_time;
+    outcome = packet_outcome(errors == phase_errors);
+    $display("PACKET REFERENCE: no management reset, %0d words, %s, header taken %0.3f ns after the last beat",
+             phase_words.size(), outcome, header_ns);
+    if (outcome != "whole") fatal("the packet is not whole without a management reset");
+    // a hold that ends before the reference header would not cover the packet's formation
+    if (500.0 + hold_ns <= header_ns)
+      fatal($sformatf("a hold of %0.0f ns ends before the header is offered, %0.3f ns after the last beat", hold_ns, header_ns));
+
+    // phases of the release
+    done = 0;
+    whole = 0;
+    lost = 0;
+    broken = 0;
+    for (int phase = first; phase <= last; phase++) begin
+      phase_errors = errors;
+      packet_phase_start(origin, common);
+      delay_until(last_beat_time + 500.0);
+      fall = $realtime;
+      rst_mgmt_n = 1'b0;
+      mgmt_resets++;
+      @(posedge clk_mgmt);
+      if ($realtime == fall) @(posedge clk_mgmt);
+      repeat (3) @(posedge clk_mgmt);
+      if (cfg_ready !== 1'b0 || res_valid !== 1'b0) fail("management port open at edge 4 of a management reset");
+      rise = fall + hold_ns + phase * MGMT_PERIOD / phases;
+      delay_until(rise - MGMT_PERIOD);
+      if (cfg_ready !== 1'b0 || res_valid !== 1'b0) fail("management port open at the end of the hold");
+      delay_until(rise);
+      mgmt_offset_ps = $rtoi(($realtime - mgmt_edge_time) * 1000.0 + 0.5) % mgmt_ps;
+      core_offset_ps = $rtoi(($realtime - core_edge_time) * 1000.0 + 0.5) % core_ps;
+      rst_mgmt_n = 1'b1;
+      last_rise_time = $realtime;
+      mark_mgmt_reset(1'b1);
+      fork
+        watch_release();
+      join_none
+      wait_packet_end();
+      outcome = packet_outcome(errors == phase_errors);
+      done++;
+      if (outcome == "whole") whole++;
+      else if (outcome == "header lost") lost++;
+      else broken++;
+      $display("PACKET PHASE %0d of %0d: rst_mgmt_n rose %0.3f ns after a clk_mgmt edge and %0.3f ns after a clk_core edge, %0d words, first %s, %s",
+               phase, phases, mgmt_offset_ps / 1000.0, core_offset_ps / 1000.0, phase_words.size(),
+               phase_words.size() > 0 ? $sformatf("%h", phase_words[0]) : "none", outcome);
+      if (outcome != "whole") fail($sformatf("phase %0d of %0d: %s", phase, phases, outcome));
+    end
+    $display("PACKET SWEEP: %0d of %0d phases, %0d whole, %0d header lost, %0d broken, management reset held %0.0f ns",
+             done, last - first + 1, whole, lost, broken, hold_ns);
+  endtask
+
   // watchdog
 
   initial begin
     real limit_us;
+    int phases;
+    real hold_ns;
     limit_us = 400.0;
     void'($value$plusargs("test=%s", test_name));
     if (test_name == "workload") limit_us = 1500.0;
+    if (test_name == "mgmt_reset_packet") begin
+      phases = 81;
+      hold_ns = 20000.0;
+      void'($value$plusargs("phases=%d", phases));
+      void'($value$plusargs("hold_ns=%f", hold_ns));
+      if ($test$plusargs("phase=")) phases = 1;
+      limit_us = 400.0 + (phases + 1) * (hold_ns / 1000.0 + 10.0);
+    end
     #(limit_us * 1000.0);
     fatal($sformatf("watchdog: %0.0f us of simulated time", limit_us));
   end
@@ -1485,6 +1682,12 @@
     void'($value$plusargs("seed=%d", seed));
     scan_window = $test$plusargs("scan_window");
     if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
+    // the packet test takes its stimulus and packet from the management reset case, and runs through failed phases
+    case_name = test_name;
+    if (test_name == "mgmt_reset_packet") begin
+      case_name = "mgmt_reset";
+      error_limit = 1000;
+    end
     tap_random = seeded(1);
     cfg_random = seeded(2);
     res_random = seeded(3);
@@ -1505,10 +1708,13 @@
       "dark": run_dark();
       "abort": run_abort();
       "commit_race": run_commit_race();
+      "mgmt_reset_packet": run_mgmt_reset_packet();
       default: fatal({"no run named ", test_name});
     endcase
-    if (packet_next != res_packets) fail($sformatf("%0d of %0d result packets were used", packet_next, res_packets));
-    if (cfg_next != cfg_words) fail($sformatf("%0d of %0d configuration words were sent", cfg_next, cfg_words));
+    if (case_name == test_name) begin
+      if (packet_next != res_packets) fail($sformatf("%0d of %0d result packets were used", packet_next, res_packets));
+      if (cfg_next != cfg_words) fail($sformatf("%0d of %0d configuration words were sent", cfg_next, cfg_words));
+    end
     finish_bench();
   end
 
