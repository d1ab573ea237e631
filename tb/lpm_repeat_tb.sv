`timescale 1ns/1ps

module lpm_repeat_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real CORE_HIGH = 0.470;
  localparam real MGMT_PERIOD = 2.5;
  localparam int CORE_PERIOD_PS = 941;
  localparam int CORE_FIRST_PS = 471;
  localparam int MGMT_PERIOD_PS = 2500;
  localparam real CORE_SKEW = 0.235;
  localparam real MGMT_SKEW = 0.625;
  localparam real STEP = 0.001;
  localparam real RELEASE_BOUND = 30.1;
  localparam real TRIAL_LIMIT = 2000.0;
  localparam real LONG_PULSE = 60.0;
  localparam int MINIMUM_CYCLES = 4;
  localparam int CLEAN_CYCLES = 20;
  localparam int TAP_CYCLES = 13;
  localparam int SETTLE_CYCLES = 10;
  localparam int CASES = 4;
  localparam int PRINT_LIMIT = 40;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_mgmt_n = 1'b0;
  wire tap_ready;
  wire cfg_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire res_last;
  wire [20:0] scan_out;

  lpm_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tap_valid(1'b0),
    .tap_field(320'd0),
    .tap_symbol(96'd0),
    .tap_ready(tap_ready),
    .clk_mgmt(clk_mgmt),
    .rst_mgmt_n(rst_mgmt_n),
    .cfg_valid(1'b0),
    .cfg_data(32'd0),
    .cfg_last(1'b0),
    .cfg_ready(cfg_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  // internal resets and the far side of each domain's flushes
  wire core_reset_n = dut.core_rst_n;
  wire mgmt_reset_n = dut.mgmt_rst_n;
  wire [3:0] core_far = {dut.u_cfg_fifo.wr_ack, dut.u_cfg_fifo.rd_req_at_wr,
                         dut.u_res_fifo.rd_ack, dut.u_res_fifo.wr_req_at_rd};
  wire [3:0] mgmt_far = {dut.u_cfg_fifo.rd_ack, dut.u_cfg_fifo.wr_req_at_rd,
                         dut.u_res_fifo.wr_ack, dut.u_res_fifo.rd_req_at_wr};
  string core_far_names [4] = '{"u_res_fifo.wr_req_at_rd", "u_res_fifo.rd_ack",
                                "u_cfg_fifo.rd_req_at_wr", "u_cfg_fifo.wr_ack"};
  string mgmt_far_names [4] = '{"u_res_fifo.rd_req_at_wr", "u_res_fifo.wr_ack",
                                "u_cfg_fifo.wr_req_at_rd", "u_cfg_fifo.rd_ack"};

  // cases
  string case_names [CASES] = '{"core_long", "core_short", "mgmt_long", "mgmt_short"};
  bit case_core [CASES] = '{1'b1, 1'b1, 1'b0, 1'b0};
  bit case_long [CASES] = '{1'b1, 1'b0, 1'b1, 1'b0};
  int case_gaps [CASES] = '{10, 10, 6, 6};
  int case_widths [CASES] = '{2, 1, 2, 1};
  int widths [2] = '{MINIMUM_CYCLES, 2 * MINIMUM_CYCLES};

  // run settings
  int phases = 25;
  int first_case = 0;
  int last_case = CASES - 1;
  bit late_sync = 1'b0;
  real cfg_fall_bound;

  // results
  int errors = 0;
  int printed = 0;
  int planned = 0;
  int trials_done = 0;
  int case_trials [CASES];
  int case_failed [CASES];
  int case_rule [CASES];
  int case_port [CASES];
  int case_release [CASES];
  int case_timeouts [CASES];
  real worst_core_release [CASES];
  real worst_mgmt_release [CASES];
  real worst_cfg_open [CASES];
  real worst_tap_open [CASES];
  real worst_cfg_close [CASES];
  int phase_failed;

  // trial state
  bit active = 1'b0;
  int trial_case;
  int trial_phase;
  int trial_gap;
  int trial_width;
  bit trial_failed;
  bit rule_failed;
  bit port_failed;
  bit release_failed;
  realtime last_pin_rise;
  realtime core_reset_rise;
  realtime mgmt_reset_rise;
  realtime core_reset_fall;
  realtime mgmt_reset_fall;
  realtime cfg_rise;
  realtime cfg_fall;
  realtime tap_rise;
  realtime core_far_time = -1.0;
  realtime mgmt_far_time = -1.0;
  logic [3:0] core_far_now = '0;
  logic [3:0] core_far_before = '0;
  logic [3:0] mgmt_far_now = '0;
  logic [3:0] mgmt_far_before = '0;

  // clocks
  int mgmt_stretch_ps = 0;

  initial begin
    #(CORE_PERIOD - CORE_HIGH);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  // a stretch set while the clock is high lengthens the low phase that follows
  initial begin
    #(MGMT_PERIOD / 2.0);
    forever begin
      clk_mgmt = 1'b1;
      #(MGMT_PERIOD / 2.0) clk_mgmt = 1'b0;
      #(MGMT_PERIOD / 2.0 + mgmt_stretch_ps / 1000.0);
      mgmt_stretch_ps = 0;
    end
  end

  // reporting

  function automatic string place();
    return $sformatf("%s phase %0d gap %0d width %0d", case_names[trial_case], trial_phase, trial_gap, trial_width);
  endfunction

  function automatic void fail(input string kind, input string message);
    errors++;
    trial_failed = 1'b1;
    if (kind == "rule") rule_failed = 1'b1;
    else if (kind == "release") release_failed = 1'b1;
    else port_failed = 1'b1;
    if (printed < PRINT_LIMIT) $display("REPEAT FAIL %0.3f ns, %s: %s", $realtime, place(), message);
    else if (printed == PRINT_LIMIT) $display("REPEAT FAIL further failures counted, not printed");
    printed++;
  endfunction

  function automatic string high_names(input logic [3:0] value, input string names [4]);
    string text;
    text = "";
    for (int i = 3; i >= 0; i--)
      if (value[i] !== 1'b0) text = {text, text == "" ? "" : ", ", names[i], value[i] === 1'b1 ? "" : " unknown"};
    return text;
  endfunction

  // times and waits

  function automatic int phase_offset_ps(input int phase);
    return ((2 * phase + 1) * MGMT_PERIOD_PS) / (2 * phases);
  endfunction

  function automatic int now_ps();
    return $rtoi($realtime * 1000.0 + 0.5);
  endfunction

  task automatic delay_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  // the far signals as they stood just before the present time step
  always @(core_far) begin
    if ($realtime != core_far_time) core_far_before = core_far_now;
    core_far_now = core_far;
    core_far_time = $realtime;
  end

  always @(mgmt_far) begin
    if ($realtime != mgmt_far_time) mgmt_far_before = mgmt_far_now;
    mgmt_far_now = mgmt_far;
    mgmt_far_time = $realtime;
  end

  // internal-reset rule

  task automatic check_core_rise();
    realtime rise;
    logic [3:0] held;
    rise = $realtime;
    #(STEP);
    held = (core_far_time == rise) ? core_far_before : core_far_now;
    if (core_far !== 4'b0000 || held !== 4'b0000)
      fail("rule", $sformatf("core_rst_n rose with %s raised", high_names(core_far | held, core_far_names)));
  endtask

  task automatic check_mgmt_rise();
    realtime rise;
    logic [3:0] held;
    rise = $realtime;
    #(STEP);
    held = (mgmt_far_time == rise) ? mgmt_far_before : mgmt_far_now;
    if (mgmt_far !== 4'b0000 || held !== 4'b0000)
      fail("rule", $sformatf("mgmt_rst_n rose with %s raised", high_names(mgmt_far | held, mgmt_far_names)));
  endtask

  always @(posedge core_reset_n) begin
    core_reset_rise = $realtime;
    if (active) check_core_rise();
  end

  always @(posedge mgmt_reset_n) begin
    mgmt_reset_rise = $realtime;
    if (active) check_mgmt_rise();
  end

  // the domain that is not reset stays up
  always @(negedge core_reset_n) begin
    core_reset_fall = $realtime;
    if (active && !case_core[trial_case]) fail("port", "core_rst_n fell in a management reset alone");
  end

  always @(negedge mgmt_reset_n) begin
    mgmt_reset_fall = $realtime;
    if (active && case_core[trial_case]) fail("port", "mgmt_rst_n fell in a core reset alone");
  end

  // port records

  always @(posedge cfg_ready) cfg_rise = $realtime;
  always @(negedge cfg_ready) cfg_fall = $realtime;
  always @(posedge tap_ready) tap_rise = $realtime;

  // no accumulation runs, so no result word is ever offered
  always @(posedge clk_mgmt) begin
    #(STEP);
    if (active && res_valid !== 1'b0) fail("port", "res_valid high with no accumulation run");
    if (active && ($isunknown(cfg_ready) || $isunknown(tap_ready))) fail("port", "a ready port is unknown");
  end

  // port figures after each pin fall

  // a port closes on the 3rd or 4th edge of its own clock after its pin falls and stays closed while the pin is low
  task automatic watch_port(input bit core_side, input realtime fall);
    int edges;
    edges = 0;
    forever begin
      if (core_side) @(posedge clk_core);
      else @(posedge clk_mgmt);
      if ($realtime > fall) edges++;
      if ((core_side ? rst_core_n : rst_mgmt_n) !== 1'b0) break;
      #(STEP);
      if (edges >= MINIMUM_CYCLES) begin
        if (core_side && tap_ready !== 1'b0)
          fail("port", $sformatf("tap_ready high at edge %0d of a core pin's fall", edges));
        if (!core_side && (cfg_ready !== 1'b0 || res_valid !== 1'b0))
          fail("port", $sformatf("management port open at edge %0d of a management pin's fall", edges));
      end
    end
  endtask

  // cfg_ready falls within 3 core and 4 management cycles of a core pin's fall, 5 with a late synchronizer
  task automatic watch_cfg_close(input realtime fall);
    bit was_high;
    was_high = (cfg_ready === 1'b1);
    delay_until(fall + cfg_fall_bound + STEP);
    if (cfg_ready !== 1'b0)
      fail("port", $sformatf("cfg_ready high %0.3f ns after the core pin fell at %0.3f ns", cfg_fall_bound, fall));
    else if (was_high && cfg_fall - fall > worst_cfg_close[trial_case])
      worst_cfg_close[trial_case] = cfg_fall - fall;
  endtask

  task automatic pin_fall(input bit core_side);
    realtime fall;
    fall = $realtime;
    if (core_side) rst_core_n = 1'b0;
    else rst_mgmt_n = 1'b0;
    fork
      watch_port(core_side, fall);
    join_none
    if (core_side)
      fork
        watch_cfg_close(fall);
      join_none
  endtask

  task automatic pin_rise(input bit core_side);
    if (core_side) rst_core_n = 1'b1;
    else rst_mgmt_n = 1'b1;
    last_pin_rise = $realtime;
  endtask

  // clean state: both pins low together for 20 cycles of each clock, then both high until the ports open

  task automatic clean_start();
    realtime limit;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    #(CLEAN_CYCLES * MGMT_PERIOD + CORE_SKEW);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    limit = $realtime + TRIAL_LIMIT;
    while (!(core_reset_n === 1'b1 && mgmt_reset_n === 1'b1 && tap_ready === 1'b1 && cfg_ready === 1'b1)
           && $realtime < limit)
      #(MGMT_PERIOD);
    if ($realtime >= limit) fail("release", "no clean state within 2 us of the pins' rise");
    repeat (SETTLE_CYCLES) @(posedge clk_mgmt);
  endtask

  // the management edges fall at the phase's offset from the core edge returned
  task automatic align_phase(output int anchor_ps);
    int offset_ps;
    int next_ps;
    int stretch_ps;
    offset_ps = phase_offset_ps(trial_phase);
    @(posedge clk_mgmt);
    next_ps = now_ps() + MGMT_PERIOD_PS;
    anchor_ps = next_ps + CORE_PERIOD_PS;
    anchor_ps = CORE_FIRST_PS + ((anchor_ps - CORE_FIRST_PS + CORE_PERIOD_PS - 1) / CORE_PERIOD_PS) * CORE_PERIOD_PS;
    stretch_ps = (anchor_ps + offset_ps - next_ps) % MGMT_PERIOD_PS;
    mgmt_stretch_ps = stretch_ps;
  endtask

  // one trial: a pulse, the pin high for the gap, a second pulse, then the release

  task automatic run_trial(input int case_index, input int phase, input int gap, input int width);
    int anchor_ps;
    bit core_side;
    real period;
    realtime start;
    realtime limit;
    realtime second_rise;
    trial_case = case_index;
    trial_phase = phase;
    trial_gap = gap;
    trial_width = width;
    trial_failed = 1'b0;
    rule_failed = 1'b0;
    port_failed = 1'b0;
    release_failed = 1'b0;
    core_side = case_core[case_index];
    period = core_side ? CORE_PERIOD : MGMT_PERIOD;

    clean_start();
    align_phase(anchor_ps);
    active = 1'b1;

    // pin edges a quarter period after the pin's own clock edges
    if (core_side) start = (anchor_ps + 8 * CORE_PERIOD_PS) / 1000.0 + CORE_SKEW;
    else start = (anchor_ps + phase_offset_ps(trial_phase) + 2 * MGMT_PERIOD_PS) / 1000.0 + MGMT_SKEW;
    delay_until(start);
    pin_fall(core_side);
    #(case_long[case_index] ? LONG_PULSE : MINIMUM_CYCLES * period);
    pin_rise(core_side);
    #(gap * period);
    pin_fall(core_side);
    #(width * period);
    pin_rise(core_side);
    second_rise = last_pin_rise;

    // release
    limit = second_rise + TRIAL_LIMIT;
    while (!(core_reset_n === 1'b1 && mgmt_reset_n === 1'b1 && tap_ready === 1'b1 && cfg_ready === 1'b1)
           && $realtime < limit)
      @(posedge clk_mgmt);
    if ($realtime >= limit) begin
      fail("release", $sformatf("core_rst_n %b, mgmt_rst_n %b, tap_ready %b, cfg_ready %b 2 us after the last pin rose",
                                core_reset_n, mgmt_reset_n, tap_ready, cfg_ready));
      case_timeouts[case_index]++;
    end else begin
      repeat (SETTLE_CYCLES) @(posedge clk_mgmt);
      judge_release(core_side, second_rise);
    end
    active = 1'b0;

    case_trials[case_index]++;
    trials_done++;
    if (trial_failed) begin
      case_failed[case_index]++;
      phase_failed++;
    end
    if (rule_failed) case_rule[case_index]++;
    if (port_failed) case_port[case_index]++;
    if (release_failed) case_release[case_index]++;
  endtask

  task automatic judge_release(input bit core_side, input realtime rise);
    real core_release;
    real mgmt_release;
    real cfg_open;
    real tap_open;
    if (cfg_ready !== 1'b1 || tap_ready !== 1'b1 || core_reset_n !== 1'b1 || mgmt_reset_n !== 1'b1)
      fail("release", "a port or an internal reset fell again after the release");
    cfg_open = cfg_rise - rise;
    if (core_side) begin
      core_release = core_reset_rise - rise;
      tap_open = tap_rise - rise;
      if (core_release <= 0.0) fail("release", "the second core pulse did not reset the core");
      else if (core_release > RELEASE_BOUND)
        fail("release", $sformatf("core_rst_n rose %0.3f ns after the last pin rose", core_release));
      if (cfg_open <= 0.0 || cfg_open > RELEASE_BOUND)
        fail("port", $sformatf("cfg_ready rose %0.3f ns after the last pin rose", cfg_open));
      if (tap_open <= 0.0 || tap_open > RELEASE_BOUND + TAP_CYCLES * CORE_PERIOD)
        fail("port", $sformatf("tap_ready rose %0.3f ns after the last pin rose", tap_open));
      if (core_release > worst_core_release[trial_case]) worst_core_release[trial_case] = core_release;
      if (tap_open > worst_tap_open[trial_case]) worst_tap_open[trial_case] = tap_open;
    end else begin
      mgmt_release = mgmt_reset_rise - rise;
      if (mgmt_release <= 0.0) fail("release", "the second management pulse did not reset the management side");
      else if (mgmt_release > RELEASE_BOUND)
        fail("release", $sformatf("mgmt_rst_n rose %0.3f ns after the last pin rose", mgmt_release));
      // cfg_ready opens in the first cycle after the management side's reset ends
      if (cfg_rise < mgmt_reset_rise || cfg_rise > mgmt_reset_rise + MGMT_PERIOD + STEP)
        fail("port", $sformatf("cfg_ready rose %0.3f ns after mgmt_rst_n", cfg_rise - mgmt_reset_rise));
      if (mgmt_release > worst_mgmt_release[trial_case]) worst_mgmt_release[trial_case] = mgmt_release;
    end
    if (cfg_open > worst_cfg_open[trial_case]) worst_cfg_open[trial_case] = cfg_open;
  endtask

  // sweep

  initial begin
    string sync_name;
    int case_count;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("first_case=%d", first_case));
    void'($value$plusargs("last_case=%d", last_case));
    late_sync = $value$plusargs("late_sync=%s", sync_name);
    cfg_fall_bound = 3 * CORE_PERIOD + (late_sync ? 5 : 4) * MGMT_PERIOD;
    if (phases < 1 || first_case < 0 || last_case >= CASES || first_case > last_case) begin
      $display("BENCH FAIL 1 errors: phases %0d, cases %0d to %0d", phases, first_case, last_case);
      $fatal(1, "bad run settings");
    end
    for (int c = first_case; c <= last_case; c++) planned += phases * case_gaps[c] * case_widths[c];
    for (int c = 0; c < CASES; c++) begin
      case_trials[c] = 0;
      case_failed[c] = 0;
      case_rule[c] = 0;
      case_port[c] = 0;
      case_release[c] = 0;
      case_timeouts[c] = 0;
      worst_core_release[c] = 0.0;
      worst_mgmt_release[c] = 0.0;
      worst_cfg_open[c] = 0.0;
      worst_tap_open[c] = 0.0;
      worst_cfg_close[c] = 0.0;
    end

    for (int phase = 0; phase < phases; phase++) begin
      phase_failed = 0;
      case_count = 0;
      for (int c = first_case; c <= last_case; c++)
        for (int w = 0; w < case_widths[c]; w++)
          for (int gap = 1; gap <= case_gaps[c]; gap++) begin
            run_trial(c, phase, gap, case_long[c] ? widths[w] : MINIMUM_CYCLES);
            case_count++;
          end
      $display("REPEAT PHASE %0d of %0d: management edges %0.3f ns after a core edge, %0d trials, %0d failed",
               phase + 1, phases, phase_offset_ps(phase) / 1000.0, case_count, phase_failed);
    end

    for (int c = first_case; c <= last_case; c++)
      $display("REPEAT CASE %s: %0d trials, %0d failed, %0d broke the internal-reset rule, %0d a port figure, %s%s",
               case_names[c], case_trials[c], case_failed[c], case_rule[c], case_port[c],
               $sformatf("%0d a release figure (%0d timed out), ", case_release[c], case_timeouts[c]),
               $sformatf("worst core release %0.3f ns, management release %0.3f ns, cfg_ready open %0.3f ns, tap_ready open %0.3f ns, cfg_ready close %0.3f ns",
                         worst_core_release[c], worst_mgmt_release[c], worst_cfg_open[c], worst_tap_open[c],
                         worst_cfg_close[c]));
    begin
      int failed;
      int rule;
      failed = 0;
      rule = 0;
      for (int c = first_case; c <= last_case; c++) begin
        failed += case_failed[c];
        rule += case_rule[c];
      end
      $display("REPEAT SWEEP: %0d of %0d trials, %0d failed, %0d broke the internal-reset rule", trials_done, planned,
               failed, rule);
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors in %0d trials", errors, trials_done);
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  end

  // watchdog, 3 us a planned trial
  initial begin
    #1;
    #(planned * 3000.0);
    $display("BENCH FAIL watchdog: %0.0f us of simulated time", $realtime / 1000.0);
    $fatal(1, "watchdog");
  end

endmodule
