`timescale 1ns/1ps

module lpm_tb;

  import lpm_pkg::STEP_TAPS;
  import lpm_pkg::SCAN_CHAINS;

  localparam int BEATS = 256;
  localparam int MAX_BEATS = 16 * BEATS;
  localparam int MAX_CFG_WORDS = 4096;
  localparam int MAX_RES_WORDS = 16384;
  localparam int MAX_PACKETS = 512;
  localparam int MAX_PACKET_WORDS = 4096;
  localparam logic [31:0] TRAILER = 32'hE000_0000;
  localparam logic [31:0] ABORT_TRAILER = 32'hE0AB_0000;
  localparam real MGMT_PERIOD = 2.5;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_MANUAL} ready_mode_t;

  // ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic tap_valid = 1'b0;
  logic [319:0] tap_field = '0;
  logic [95:0] tap_symbol = '0;
  wire tap_ready;
  logic clk_mgmt = 1'b0;
  logic rst_mgmt_n = 1'b0;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_last = 1'b0;
  wire cfg_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire res_last;
  logic res_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  lpm_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tap_valid(tap_valid),
    .tap_field(tap_field),
    .tap_symbol(tap_symbol),
    .tap_ready(tap_ready),
    .clk_mgmt(clk_mgmt),
    .rst_mgmt_n(rst_mgmt_n),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_last(cfg_last),
    .cfg_ready(cfg_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(res_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "short";
  bit scan_window = 1'b0;
  string case_dir = "";
  int seed = 1;
  int errors = 0;
  bit checking = 1'b0;
  real core_period = 0.941;
  real core_high = 0.470;
  real core_low = 0.471;
  real core_skew = 0.235;
  real mgmt_skew = 0.625;

  // case data
  logic [415:0] beat_mem [MAX_BEATS];
  logic [32:0] cfg_mem [MAX_CFG_WORDS];
  logic [32:0] res_mem [MAX_RES_WORDS];
  logic [31:0] count_mem [8];
  int stored_snapshots = 0;
  int cfg_words = 0;
  int res_words = 0;
  int res_packets = 0;
  int sweep [4];
  int packet_start [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int cfg_next = 0;
  int snap_next = 0;
  int packet_next = 0;

  // random streams
  logic [31:0] tap_random = 32'h1;
  logic [31:0] cfg_random = 32'h1;
  logic [31:0] res_random = 32'h1;
  logic [31:0] run_random = 32'h1;

  // stimulus controls
  int tap_gap_percent = 0;
  int tap_gap_max = 4;
  bit tap_hold = 1'b0;
  int cfg_gap_percent = 0;
  int cfg_gap_max = 6;
  bit traffic_stop = 1'b0;
  bit cfg_abandoned = 1'b0;
  bit check_cfg_ready = 1'b0;
  ready_mode_t res_mode = READY_HIGH;
  int res_ready_percent = 60;
  int res_low_run = 0;

  // observations
  longint core_cycle = 0;
  longint mgmt_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime mgmt_edge_time = 0.0;
  int snapshot_beats = 0;
  int beats_taken = 0;
  int snapshots_started = 0;
  longint first_beat_cycle [$];
  longint last_beat_cycle = 0;
  longint last_beat_cycles [$];
  realtime last_beat_time = 0.0;
  int tap_ready_lows = 0;
  int lows_at_first_beat = 0;
  longint header_cycle [$];
  longint offer_cycle = 0;
  int cfg_taken = 0;
  int res_taken = 0;
  bit tap_pending = 1'b0;
  logic [415:0] tap_pending_word = '0;
  bit cfg_pending = 1'b0;
  logic [32:0] cfg_pending_word = '0;
  bit res_pending = 1'b0;
  logic [32:0] res_pending_word = '0;
  bit mgmt_reset_seen = 1'b0;
  bit core_reset_seen = 1'b0;
  int core_resets = 0;
  int mgmt_resets = 0;
  realtime last_rise_time = 0.0;

  // scoreboard
  int expected_id [$];
  bit expected_optional [$];
  bit expected_abortable [$];
  int expected_cut [$];
  logic [32:0] rx [$];
  bit lone_abort_allowed = 1'b0;
  int packets_whole = 0;
  int packets_aborted = 0;
  int packets_dropped = 0;
  int lone_aborts = 0;
  int cut_words = -1;

  // reporting

  function automatic void finish_bench();
    $display("RUN %s: %0d whole packets, %0d aborted, %0d dropped, %0d lone abort trailers, %0d beats, %0d cfg words, %0d result words, %0d core and %0d management resets",
             test_name, packets_whole, packets_aborted, packets_dropped, lone_aborts, beats_taken, cfg_taken, res_taken,
             core_resets, mgmt_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
      $fatal(1, "%0d checks failed", errors);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors >= 20) finish_bench();
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    finish_bench();
  endfunction

  // random numbers

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    return int'(value % limit);
  endfunction

  function automatic logic [31:0] seeded(input int stream);
    logic [31:0] state;
    state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD) ^ (stream * 32'h2545_F491);
    if (state == 0) state = 32'h1;
    return state;
  endfunction

  // case files

  task automatic load_case();
    int position;
    case_dir = {"tests/cases/", test_name};
    $readmemh({case_dir, "/counts.hex"}, count_mem);
    if ($isunknown(count_mem[0]) || count_mem[0] != STEP_TAPS)
      fatal($sformatf("%s/counts.hex was written for %0d taps, the package has %0d", case_dir, count_mem[0], STEP_TAPS));
    if (count_mem[1] == 0 || count_mem[1] % BEATS != 0 || count_mem[1] > MAX_BEATS)
      fatal($sformatf("%s holds %0d beats", case_dir, count_mem[1]));
    if (count_mem[2] > MAX_CFG_WORDS || count_mem[3] == 0 || count_mem[3] > MAX_RES_WORDS)
      fatal($sformatf("%s holds %0d configuration and %0d result words", case_dir, count_mem[2], count_mem[3]));
    stored_snapshots = count_mem[1] / BEATS;
    cfg_words = count_mem[2];
    res_words = count_mem[3];
    for (int i = 0; i < 4; i++) sweep[i] = count_mem[4 + i];
    $readmemh({case_dir, "/taps.hex"}, beat_mem);
    $readmemh({case_dir, "/res.hex"}, res_mem);
    if (cfg_words > 0) $readmemh({case_dir, "/cfg.hex"}, cfg_mem);
    for (int i = 0; i < stored_snapshots * BEATS; i++)
      if ($isunknown(beat_mem[i])) fatal($sformatf("%s/taps.hex ends at line %0d", case_dir, i + 1));
    for (int i = 0; i < cfg_words; i++)
      if ($isunknown(cfg_mem[i])) fatal($sformatf("%s/cfg.hex ends at line %0d", case_dir, i + 1));
    position = 0;
    res_packets = 0;
    for (int i = 0; i < res_words; i++) begin
      if ($isunknown(res_mem[i])) fatal($sformatf("%s/res.hex ends at line %0d", case_dir, i + 1));
      if (res_mem[i][32]) begin
        if (res_packets == MAX_PACKETS) fatal("too many result packets");
        packet_start[res_packets] = position;
        packet_length[res_packets] = i + 1 - position;
        res_packets++;
        position = i + 1;
      end
    end
    if (position != res_words) fatal($sformatf("%s/res.hex ends inside a packet", case_dir));
  endtask

  // clocks

  task automatic start_clocks();
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    core_skew = core_period / 4.0;
    fork
      forever begin
        #(core_low);
        core_edge_time = $realtime;
        clk_core = 1'b1;
        #(core_high) clk_core = 1'b0;
      end
      begin
        #0.3;
        forever begin
          #(MGMT_PERIOD / 2.0);
          mgmt_edge_time = $realtime;
          clk_mgmt = 1'b1;
          #(MGMT_PERIOD / 2.0) clk_mgmt = 1'b0;
        end
      end
    join_none
  endtask

  // monitors

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    if (checking) begin
      if ($isunknown(tap_ready)) fail("tap_ready is unknown");
      if (tap_pending && !core_reset_seen && rst_core_n === 1'b1 && !traffic_stop)
        if (tap_valid !== 1'b1 || {tap_symbol, tap_field} !== tap_pending_word) fail("a tap beat was withdrawn before it was taken");
      core_reset_seen = (rst_core_n !== 1'b1);
      if (rst_core_n !== 1'b1) begin
        snapshot_beats = 0;
      end else begin
        if (tap_ready !== 1'b1) tap_ready_lows++;
        if (snapshot_beats > 0 && tap_ready !== 1'b1)
          fail($sformatf("tap_ready fell after beat %0d of a snapshot", snapshot_beats));
        if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
          if (snapshot_beats == 0) begin
            first_beat_cycle.push_back(core_cycle);
            lows_at_first_beat = tap_ready_lows;
            snapshots_started++;
          end
          beats_taken++;
          snapshot_beats++;
          if (snapshot_beats == BEATS) begin
            snapshot_beats = 0;
            last_beat_cycle = core_cycle;
            last_beat_cycles.push_back(core_cycle);
            last_beat_time = $realtime;
          end
        end
      end
      tap_pending = (tap_valid === 1'b1 && tap_ready !== 1'b1);
      tap_pending_word = {tap_symbol, tap_field};
    end
  end

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_mgmt_n) mgmt_reset_seen = 1'b1;

  always @(posedge clk_mgmt) begin
    bit exempt;
    mgmt_cycle = mgmt_cycle + 1;
    if (checking) begin
      if ($isunknown(cfg_ready)) fail("cfg_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown({res_last, res_data})) fail("an offered result word is unknown");
      exempt = mgmt_reset_seen || rst_mgmt_n !== 1'b1;
      if (res_pending && !exempt)
        if (res_valid !== 1'b1 || {res_last, res_data} !== res_pending_word)
          fail($sformatf("result word %h was withdrawn or changed before it was taken", res_pending_word));
      if (cfg_pending && !exempt && !traffic_stop)
        if (cfg_valid !== 1'b1 || {cfg_last, cfg_data} !== cfg_pending_word) fail("a configuration word was withdrawn before it was taken");
      mgmt_reset_seen = (rst_mgmt_n !== 1'b1);
      if (check_cfg_ready && cfg_valid === 1'b1 && cfg_ready !== 1'b1) fail("cfg_ready low while no result was being read");
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1) cfg_taken++;
      if (res_valid === 1'b1 && res_ready === 1'b1) take_word({res_last, res_data});
      res_pending = (res_valid === 1'b1 && res_ready !== 1'b1);
      res_pending_word = {res_last, res_data};
      cfg_pending = (cfg_valid === 1'b1 && cfg_ready !== 1'b1);
      cfg_pending_word = {cfg_last, cfg_data};
    end
  end

  // ready and valid come straight from registers, so they move only on their clock's edge
  always @(tap_ready)
    if (checking && $realtime != core_edge_time) fail("tap_ready moved between clk_core edges");
  always @(cfg_ready)
    if (checking && $realtime != mgmt_edge_time) fail("cfg_ready moved between clk_mgmt edges");
  always @(res_valid)
    if (checking && $realtime != mgmt_edge_time) fail("res_valid moved between clk_mgmt edges");

  always @(res_valid or res_data) offer_cycle = core_cycle;

  // result sink

  always @(posedge clk_mgmt) begin
    #(mgmt_skew);
    case (res_mode)
      READY_HIGH: res_ready = 1'b1;
      READY_RANDOM: begin
        if (res_low_run > 0) begin
          res_low_run--;
          res_ready = 1'b0;
        end else if (below(res_random, 100) < 2) begin
          res_low_run = 20 + below(res_random, 300);
          res_ready = 1'b0;
        end else begin
          res_ready = below(res_random, 100) < res_ready_percent;
        end
      end
      default: ;
    endcase
  end

  // scoreboard

  function automatic bit prefix_matches(input int count);
    int start;
    if (expected_id.size() == 0) return 1'b0;
    if (count > packet_length[expected_id[0]] - 1) return 1'b0;
    start = packet_start[expected_id[0]];
    for (int i = 0; i < count; i++)
      if (rx[i] !== res_mem[start + i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_mismatch();
    int id;
    int start;
    int length;
    int index;
    id = expected_id[0];
    start = packet_start[id];
    length = packet_length[id];
    index = 0;
    while (index < rx.size() && index < length && rx[index] === res_mem[start + index]) index++;
    if (index < rx.size() && index < length)
      fail($sformatf("result packet %0d: word %0d is %h, expected %h (%0d words, expected %0d)",
                     id, index, rx[index], res_mem[start + index], rx.size(), length));
    else
      fail($sformatf("result packet %0d: %0d words, expected %0d", id, rx.size(), length));
  endfunction

  function automatic void pop_expected();
    void'(expected_id.pop_front());
    void'(expected_optional.pop_front());
    void'(expected_abortable.pop_front());
    void'(expected_cut.pop_front());
  endfunction

  function automatic void finish_packet();
    int count;
    bit aborted;
    bit done;
    count = rx.size();
    aborted = (rx[count - 1][31:0] == ABORT_TRAILER);
    cut_words = aborted ? count - 1 : -1;
    done = 1'b0;
    if (aborted && count == 1 && lone_abort_allowed) begin
      lone_abort_allowed = 1'b0;
      lone_aborts++;
      done = 1'b1;
    end
    while (!done && expected_id.size() > 0) begin
      if (expected_cut[0] >= 0) begin
        if (!aborted || count - 1 != expected_cut[0] || !prefix_matches(count - 1))
          fail($sformatf("result packet %0d should end with the abort trailer after %0d words, got %0d words ending %h",
                         expected_id[0], expected_cut[0], count, rx[count - 1]));
        else
          packets_aborted++;
        pop_expected();
        done = 1'b1;
      end else if (aborted && expected_abortable[0] && prefix_matches(count - 1)) begin
        if (count == 1) lone_aborts++;
        else packets_aborted++;
        pop_expected();
        done = 1'b1;
      end else if (!aborted && count == packet_length[expected_id[0]] && prefix_matches(count - 1)
                   && rx[count - 1] === res_mem[packet_start[expected_id[0]] + count - 1]) begin
        packets_whole++;
        pop_expected();
        done = 1'b1;
      end else if (expected_optional[0]) begin
        packets_dropped++;
        pop_expected();
      end else begin
        report_mismatch();
        pop_expected();
        done = 1'b1;
      end
    end
    if (!done) fail($sformatf("a result packet of %0d words arrived that no case expects", count));
    rx.delete();
  endfunction

  function automatic void take_word(input logic [32:0] word);
    if (rx.size() == 0) header_cycle.push_back(offer_cycle);
    rx.push_back(word);
    res_taken++;
    if (word[32]) begin
      finish_packet();
    end else if (rx.size() >= MAX_PACKET_WORDS) begin
      fail("a result packet never ended");
      rx.delete();
    end
  endfunction

  function automatic void expect_packets(input int count);
    for (int i = 0; i < count; i++) begin
      if (packet_next >= res_packets) fatal("the case has no more result packets");
      expected_id.push_back(packet_next);
      expected_optional.push_back(1'b0);
      expected_abortable.push_back(1'b0);
      expected_cut.push_back(-1);
      packet_next++;
    end
  endfunction

  function automatic void expect_cut_packet(input int words);
    expect_packets(1);
    expected_cut[expected_cut.size() - 1] = words;
  endfunction

  function automatic void mark_core_reset();
    for (int i = 0; i < expected_id.size(); i++) begin
      expected_optional[i] = 1'b1;
      expected_abortable[i] = 1'b1;
    end
  endfunction

  // the rest of a packet that a management reset cut never leaves
  function automatic void mark_mgmt_reset(input bit keep_head);
    if (rx.size() > 0) begin
      if (!prefix_matches(rx.size()))
        fail($sformatf("the %0d words taken before a management reset are no prefix of the expected packet", rx.size()));
      packets_dropped++;
      if (expected_id.size() > 0) pop_expected();
      rx.delete();
    end else if (expected_id.size() > 0 && !keep_head) begin
      expected_optional[0] = 1'b1;
    end
  endfunction

  function automatic bit results_pending();
    if (rx.size() > 0) return 1'b1;
    for (int i = 0; i < expected_id.size(); i++)
      if (!expected_optional[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_results(input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (results_pending() && $realtime < deadline) @(posedge clk_mgmt);
    if (results_pending())
      fatal($sformatf("%0d result packets still expected, %0d words of one taken", expected_id.size(), rx.size()));
    if (expected_id.size() > 0) begin
      repeat (400) @(posedge clk_mgmt);
      while (expected_id.size() > 0) begin
        packets_dropped++;
        pop_expected();
      end
    end
  endtask

  // the edge time is set before the edge, so a caller woken by the edge still waits
  task automatic set_res_ready(input logic value);
    if ($realtime == mgmt_edge_time) #(mgmt_skew);
    res_ready = value;
  endtask

  // waits

  task automatic delay_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(posedge clk_mgmt);
  endtask

  task automatic settle();
    wait_mgmt(40);
  endtask

  task automatic wait_tap_ready(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (tap_ready !== 1'b1 && cycles < limit);
    if (tap_ready !== 1'b1) fatal($sformatf("tap_ready stayed low for %0d cycles", limit));
  endtask

  task automatic wait_cfg_blocked(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_mgmt);
      cycles++;
    end while (cfg_ready !== 1'b0 && cycles < limit);
    if (cfg_ready !== 1'b0) fatal("cfg_ready never fell");
  endtask

  task automatic wait_taken(input int words, input int limit);
    int cycles;
    cycles = 0;
    while (res_taken < words && cycles < limit) begin
      @(posedge clk_mgmt);
      cycles++;
    end
    if (res_taken < words) fatal($sformatf("%0d result words taken, waited for %0d", res_taken, words));
  endtask

  task automatic wait_offered(input int limit);
    int cycles;
    cycles = 0;
    do begin
      @(posedge clk_mgmt);
      cycles++;
    end while (res_valid !== 1'b1 && cycles < limit);
    if (res_valid !== 1'b1) fatal("no result word was offered");
  endtask

  task automatic wait_snapshot_beats(input int beats, input int limit);
    int cycles;
    cycles = 0;
    while (snapshot_beats < beats && cycles < limit) begin
      @(posedge clk_core);
      cycles++;
    end
    if (snapshot_beats < beats) fatal($sformatf("the snapshot stopped at beat %0d", snapshot_beats));
  endtask

  // configuration source

  function automatic int packet_words(input int packets);
    int index;
    int done;
    index = cfg_next;
    done = 0;
    while (done < packets) begin
      if (index >= cfg_words) fatal("the case has no more configuration packets");
      if (cfg_mem[index][32]) done++;
      index++;
    end
    return index - cfg_next;
  endfunction

  // a management reset makes the source give up the word it was offering
  task automatic send_cfg_words(input int count);
    int gap;
    int resets;
    cfg_abandoned = 1'b0;
    @(posedge clk_mgmt);
    #(mgmt_skew);
    for (int i = 0; i < count && !traffic_stop && !cfg_abandoned; i++) begin
      if (cfg_next >= cfg_words) fatal("the case has no more configuration words");
      if (cfg_gap_percent > 0 && below(cfg_random, 100) < cfg_gap_percent) begin
        gap = 1 + below(cfg_random, cfg_gap_max);
        cfg_valid = 1'b0;
        repeat (gap) @(posedge clk_mgmt);
        #(mgmt_skew);
      end
      cfg_data = cfg_mem[cfg_next][31:0];
      cfg_last = cfg_mem[cfg_next][32];
      cfg_valid = 1'b1;
      resets = mgmt_resets;
      do @(posedge clk_mgmt);
      while (cfg_ready !== 1'b1 && !traffic_stop && mgmt_resets == resets && rst_mgmt_n === 1'b1);
      if (cfg_ready === 1'b1 && !traffic_stop) cfg_next++;
      else if (!traffic_stop) cfg_abandoned = 1'b1;
      #(mgmt_skew);
    end
    cfg_valid = 1'b0;
  endtask

  task automatic send_cfg_packets(input int packets);
    send_cfg_words(packet_words(packets));
  endtask

  function automatic void skip_cfg_packet();
    while (cfg_next < cfg_words && !cfg_mem[cfg_next][32]) cfg_next++;
    cfg_next++;
  endfunction

  // snapshot source: a core reset makes the source drop the snapshot it was sending

  task automatic send_snapshots(input int count);
    int index;
    int gap;
    int beat;
    @(posedge clk_core);
    #(core_skew);
    for (int s = 0; s < count && !traffic_stop; s++) begin
      index = (snap_next % stored_snapshots) * BEATS;
      snap_next++;
      beat = 0;
      while (beat < BEATS) begin
        if (tap_gap_percent > 0 && below(tap_random, 100) < tap_gap_percent) begin
          gap = 1 + below(tap_random, tap_gap_max);
          tap_valid = 1'b0;
          repeat (gap) @(posedge clk_core);
          #(core_skew);
        end
        {tap_symbol, tap_field} = beat_mem[index + beat];
        tap_valid = 1'b1;
        do @(posedge clk_core); while (tap_ready !== 1'b1 && rst_core_n === 1'b1 && !traffic_stop);
        if (rst_core_n !== 1'b1 || traffic_stop) begin
          #(core_skew);
          tap_valid = 1'b0;
          return;
        end
        beat++;
        #(core_skew);
      end
      if (!tap_hold) tap_valid = 1'b0;
    end
    tap_valid = 1'b0;
  endtask

  // resets

  task automatic watch_core_reset(input realtime fall, input realtime width, input bit strict);
    bit blocked;
    realtime strict_from;
    realtime limit;
    blocked = 1'b0;
    strict_from = fall + 8 * core_period + 8 * MGMT_PERIOD;
    limit = fall + width + 8 * core_period + 8 * MGMT_PERIOD;
    while ($realtime < limit) begin
      @(posedge clk_mgmt);
      if (cfg_ready === 1'b0) blocked = 1'b1;
      else if (strict && $realtime >= strict_from && $realtime < fall + width) fail("cfg_ready high during a core reset");
    end
    if (!blocked) fail("cfg_ready never fell for a core reset");
  endtask

  task automatic watch_release();
    realtime limit;
    @(posedge clk_mgmt);
    limit = last_rise_time + 10 * core_period + 10 * MGMT_PERIOD;
    while ($realtime < limit && cfg_ready !== 1'b1) @(posedge clk_mgmt);
    if (cfg_ready !== 1'b1 && rst_core_n === 1'b1 && rst_mgmt_n === 1'b1 && $realtime >= last_rise_time + 10 * core_period + 10 * MGMT_PERIOD)
      fail("cfg_ready still low 10 cycles of each clock after a reset ended");
  endtask

  task automatic core_reset(input int cycles, input bit strict);
    realtime fall;
    int edges;
    fall = $realtime;
    rst_core_n = 1'b0;
    core_resets++;
    mark_core_reset();
    fork
      watch_core_reset(fall, cycles * core_period, strict);
    join_none
    // an edge at the very time of the fall counts as the one before it
    edges = 0;
    while (edges < cycles) begin
      @(posedge clk_core);
      if ($realtime > fall) edges++;
      if (edges >= 4 && tap_ready !== 1'b0) fail($sformatf("tap_ready high at edge %0d of a core reset", edges));
    end
    delay_until(fall + cycles * core_period);
    rst_core_n = 1'b1;
    last_rise_time = $realtime;
    fork
      watch_release();
    join_none
  endtask

  task automatic mgmt_reset(input int cycles, input bit keep_head);
    realtime fall;
    int edges;
    fall = $realtime;
    rst_mgmt_n = 1'b0;
    mgmt_resets++;
    edges = 0;
    while (edges < cycles) begin
      @(posedge clk_mgmt);
      if ($realtime > fall) edges++;
      if (edges >= 4 && (cfg_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("management port open at edge %0d of a management reset", edges));
    end
    delay_until(fall + cycles * MGMT_PERIOD);
    rst_mgmt_n = 1'b1;
    last_rise_time = $realtime;
    mark_mgmt_reset(keep_head);
    fork
      watch_release();
    join_none
  endtask

  task automatic both_resets();
    realtime fall;
    fall = $realtime;
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    core_resets++;
    mgmt_resets++;
    mark_core_reset();
    lone_abort_allowed = 1'b1;
    fork
      begin
        @(posedge clk_core);
        if ($realtime == fall) @(posedge clk_core);
        repeat (3) @(posedge clk_core);
        if (tap_ready !== 1'b0) fail("tap_ready high at edge 4 of a core reset");
      end
      begin
        @(posedge clk_mgmt);
        if ($realtime == fall) @(posedge clk_mgmt);
        repeat (3) @(posedge clk_mgmt);
        if (cfg_ready !== 1'b0 || res_valid !== 1'b0) fail("management port open at edge 4 of a management reset");
      end
      begin
        #(4 * core_period);
        rst_core_n = 1'b1;
      end
      begin
        #(4 * MGMT_PERIOD);
        rst_mgmt_n = 1'b1;
      end
    join
    last_rise_time = $realtime;
    mark_mgmt_reset(1'b0);
    fork
      watch_release();
    join_none
  endtask

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_mgmt_n = 1'b0;
    wait_mgmt(16);
    if (tap_ready !== 1'b0 || cfg_ready !== 1'b0 || res_valid !== 1'b0)
      fail("a port is open at the end of the power-on reset");
    @(posedge clk_core);
    #(core_skew);
    rst_core_n = 1'b1;
    @(posedge clk_mgmt);
    #(mgmt_skew);
    rst_mgmt_n = 1'b1;
    last_rise_time = $realtime;
    checking = 1'b1;
    watch_release();
  endtask

  // A scan test in the middle of a snapshot: its last beats arrive and its stepping starts while
  // test_mode is 1, and three shift bursts open the clock gates. The interface gives the logic no
  // state after a scan test, so a core reset follows and the snapshot gives no result.
  task automatic scan_test();
    @(posedge clk_core);
    #(core_skew);
    test_mode = 1'b1;
    wait_core(200);
    repeat (3) begin
      #(core_skew);
      scan_en = 1'b1;
      wait_core(64);
      #(core_skew);
      scan_en = 1'b0;
      wait_core(1);
    end
    wait_core(1000);
    #(core_skew);
    test_mode = 1'b0;
  endtask

  // one accumulation of its snapshots, with its packet expected

  task automatic accumulation(input int snapshots);
    expect_packets(1);
    send_snapshots(snapshots);
  endtask

  // runs

  task automatic run_short();
    send_cfg_packets(3);
    settle();
    accumulation(1);
    wait_results(20000);

    // a snapshot at the reference saturation, then taps of every digit pattern
    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);
    send_cfg_packets(12);
    settle();
    accumulation(1);
    wait_results(20000);
  endtask

  task automatic run_config();
    int phases [8];
    phases = '{12, 4, 11, 5, 3, 10, 12, 0};
    foreach (phases[i]) begin
      if (phases[i] > 0) send_cfg_packets(phases[i]);
      settle();
      accumulation(1);
      wait_results(30000);
    end
  endtask

  task automatic run_workload();
    longint worst;
    longint cycles;
    int count;
    count = res_packets;
    tap_hold = 1'b1;
    expect_packets(count);
    fork
      send_snapshots(count);
      begin
        wait_snapshot_beats(1, 100000);
        send_cfg_packets(12);
      end
    join
    wait_results(200000);
    if (header_cycle.size() != count || first_beat_cycle.size() != count)
      fatal($sformatf("%0d snapshots and %0d packets seen, expected %0d of each", first_beat_cycle.size(), header_cycle.size(), count));
    worst = 0;
    for (int i = 0; i < count; i++) begin
      cycles = header_cycle[i] - first_beat_cycle[i];
      $display("snapshot %0d: %0d cycles from its first beat to its header at the result port", i, cycles);
      if (cycles > worst) worst = cycles;
    end
    // an upper bound of the snapshot time: the header leaves the core logic in the
    // cycle after the last profile write, then crosses the result FIFO
    $display("FIGURE snapshot_cycles %0d", worst);
  endtask

  task automatic run_stalls();
    tap_gap_percent = 30;
    cfg_gap_percent = 40;
    res_mode = READY_MANUAL;
    set_res_ready(1'b0);
    send_cfg_packets(12);
    settle();
    expect_packets(3);
    fork
      send_snapshots(6);
      begin
        wait_snapshot_beats(1, 100000);
        send_cfg_packets(6);
      end
      begin
        wait_offered(200000);
        wait_mgmt(400);
        res_mode = READY_RANDOM;
      end
    join
    wait_results(100000);
  endtask

  // stepping starts only when a pair is full, and the next snapshot of the accumulation
  // comes in the last 300 cycles of the running one, so it never waits for a whole snapshot
  function automatic void check_admission(input int first, input int count, input int bin_count);
    longint stepping;
    longint lead;
    stepping = bin_count * 1032;
    for (int k = first; k < first + count - 1; k++) begin
      lead = last_beat_cycles[k] + stepping - first_beat_cycle[k + 1];
      if (lead > 300) fail($sformatf("snapshot %0d admitted %0d cycles before the running one can end its stepping", k + 1, lead));
      if (k == first && lead <= -4) fail($sformatf("snapshot %0d admitted only after the running one ended its stepping", k + 1));
      if (k > first && first_beat_cycle[k + 1] - first_beat_cycle[k] >= stepping + 261)
        fail($sformatf("snapshot %0d waited for a whole snapshot", k + 1));
    end
  endfunction

  task automatic run_accumulate();
    tap_hold = 1'b1;
    check_cfg_ready = 1'b1;
    send_cfg_packets(12);
    settle();
    expect_packets(2);
    fork
      send_snapshots(4);
      begin
        wait_snapshot_beats(1, 100000);
        wait (snapshots_started == 2);
        wait_snapshot_beats(60, 10000);
        send_cfg_packets(11);
      end
    join
    check_admission(0, 3, 3);
    res_mode = READY_MANUAL;
    wait (packets_whole == 1);
    set_res_ready(1'b0);
    wait_offered(100000);
    send_cfg_packets(6);
    settle();
    res_mode = READY_HIGH;
    tap_hold = 1'b0;
    wait_results(20000);
    check_cfg_ready = 1'b0;
    accumulation(2);
    wait_results(20000);
  endtask

  task automatic run_core_reset();
    send_cfg_packets(12);
    settle();
    accumulation(1);
    wait_results(20000);

    fork
      send_snapshots(1);
      begin
        wait_snapshot_beats(100, 10000);
        if (scan_window) scan_test();
        @(posedge clk_core);
        #(core_skew);
        core_reset(64, 1'b1);
      end
      begin
        wait (rst_core_n === 1'b0);
        wait_cfg_blocked(100);
        send_cfg_packets(3);
      end
    join
    settle();
    accumulation(1);
    wait_results(20000);

    send_cfg_words(2);
    wait_mgmt(20);
    fork
      core_reset(64, 1'b0);
      begin
        wait_cfg_blocked(100);
        send_cfg_words(packet_words(5));
      end
    join
    settle();
    accumulation(1);
    wait_results(20000);

    res_mode = READY_MANUAL;
    set_res_ready(1'b1);
    accumulation(1);
    wait_taken(res_taken + 5, 100000);
    set_res_ready(1'b0);
    wait_offered(100);
    wait_mgmt(10);
    core_reset(64, 1'b1);
    wait_mgmt(20);
    res_mode = READY_HIGH;
    wait_results(5000);
    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);
  endtask

  task automatic run_mgmt_reset();
    int started;
    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);

    send_cfg_words(2);
    wait_mgmt(20);
    fork
      mgmt_reset(6, 1'b0);
      begin
        wait (rst_mgmt_n === 1'b0);
        skip_cfg_packet();
        wait (rst_mgmt_n === 1'b1);
        send_cfg_packets(1);
      end
    join
    settle();

    expect_packets(1);
    started = snapshots_started;
    fork
      send_snapshots(1);
      begin
        wait (snapshots_started == started + 1);
        wait_core(1000);
        mgmt_reset(6, 1'b1);
      end
    join
    wait_results(20000);

    expect_packets(2);
    send_snapshots(1);
    wait_taken(res_taken + 4, 100000);
    mgmt_reset(6, 1'b0);
    send_snapshots(1);
    wait_results(20000);

    send_cfg_words(1);
    wait_mgmt(20);
    mgmt_reset(6, 1'b0);
    skip_cfg_packet();
    settle();
    accumulation(1);
    wait_results(20000);
  endtask

  task automatic run_reset_sweep();
    longint latency;
    realtime latency_ns;
    int whole;

    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);
    latency = header_cycle[0] - last_beat_cycle;
    latency_ns = latency * core_period;
    $display("reset_sweep: header seen %0d cycles after the last beat", latency);

    // configuration word crossing, core reset from 4 cycles before the word is taken
    for (int point = 0; point < sweep[0]; point++) begin
      send_cfg_words(1);
      wait_mgmt(20);
      fork
        begin
          @(posedge clk_mgmt);
          send_cfg_words(1);
        end
        begin
          @(posedge clk_mgmt);
          #(2 * MGMT_PERIOD + (point - 4) * core_period);
          core_reset(4, 1'b0);
        end
      join
      wait_mgmt(20);
      send_cfg_packets(4);
      settle();
      accumulation(1);
      wait_results(20000);
    end

    // configuration word crossing, management reset from 3 cycles before the word is taken
    for (int point = 0; point < sweep[1]; point++) begin
      send_cfg_words(1);
      wait_mgmt(20);
      fork
        begin
          @(posedge clk_mgmt);
          wait_mgmt(3);
          send_cfg_words(1);
        end
        begin
          @(posedge clk_mgmt);
          #(5 * MGMT_PERIOD + (point - 3) * MGMT_PERIOD + mgmt_skew);
          mgmt_reset(4, 1'b0);
        end
      join
      if (cfg_abandoned) skip_cfg_packet();
      wait_mgmt(20);
      send_cfg_packets(3);
      settle();
      accumulation(1);
      wait_results(20000);
    end

    // result word crossing, core reset from 4 cycles before the sink frees a word
    for (int point = 0; point < sweep[2]; point++) begin
      res_mode = READY_MANUAL;
      set_res_ready(1'b1);
      accumulation(1);
      wait_taken(res_taken + 8, 100000);
      set_res_ready(1'b0);
      wait_mgmt(40);
      fork
        begin
          @(posedge clk_mgmt);
          @(posedge clk_mgmt);
          #(mgmt_skew);
          res_ready = 1'b1;
          @(posedge clk_mgmt);
          #(mgmt_skew);
          res_ready = 1'b0;
        end
        begin
          @(posedge clk_mgmt);
          #(2 * MGMT_PERIOD + (point - 4) * core_period);
          core_reset(4, 1'b0);
        end
      join
      wait_mgmt(20);
      res_mode = READY_HIGH;
      wait_results(5000);
      $display("reset_sweep: core reset %0d cycles from the freed word, %0d words before the abort trailer",
               point - 4, cut_words);
      send_cfg_packets(4);
      settle();
    end
    accumulation(1);
    wait_results(20000);

    // result word crossing, management reset from 9 cycles before the header is seen
    for (int point = 0; point < sweep[3]; point++) begin
      whole = packets_whole;
      accumulation(1);
      delay_until(last_beat_time + latency_ns + (point - 9) * MGMT_PERIOD);
      mgmt_reset(4, 1'b0);
      wait_results(20000);
      $display("reset_sweep: management reset %0d cycles from the header, packet %0s", point - 9,
               packets_whole > whole ? "kept" : "dropped");
      accumulation(1);
      wait_results(20000);
    end
  endtask

  task automatic run_reset_both();
    realtime reset_at;
    int after_reset;
    send_cfg_packets(12);
    settle();
    after_reset = cfg_next + packet_words(sweep[0]);
    tap_gap_percent = 20;
    cfg_gap_percent = 30;
    res_mode = READY_RANDOM;
    reset_at = $realtime + below(run_random, 7000);
    $display("reset_both: both resets at %0.3f ns", reset_at);
    expect_packets(sweep[1]);
    fork
      send_snapshots(sweep[1]);
      send_cfg_packets(sweep[0]);
      begin
        delay_until(reset_at);
        traffic_stop = 1'b1;
        both_resets();
      end
    join
    traffic_stop = 1'b0;
    cfg_next = after_reset;
    snap_next = sweep[1];
    tap_gap_percent = 0;
    cfg_gap_percent = 0;
    res_mode = READY_HIGH;
    wait_results(5000);
    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);
  endtask

  task automatic run_dark();
    repeat (3) begin
      send_cfg_packets(12);
      settle();
      accumulation(1);
      wait_results(20000);
    end
  endtask

  task automatic run_abort();
    int length;
    send_cfg_packets(4);
    settle();

    // the abort trailer takes the place of the trailer
    length = packet_length[packet_next];
    expect_cut_packet(length - 1);
    res_mode = READY_MANUAL;
    set_res_ready(1'b0);
    send_snapshots(1);
    for (int i = 0; i < length - 2; i++) begin
      wait_offered(100000);
      #(mgmt_skew);
      res_ready = 1'b1;
      @(posedge clk_mgmt);
      #(mgmt_skew);
      res_ready = 1'b0;
    end
    wait_offered(1000);
    wait_mgmt(40);
    core_reset(8, 1'b0);
    wait_mgmt(20);
    res_mode = READY_HIGH;
    wait_results(5000);

    // a word offered when the core reset comes is kept
    send_cfg_packets(4);
    settle();
    expect_cut_packet(0);
    set_res_ready(1'b1);
    res_mode = READY_MANUAL;
    send_snapshots(1);
    wait_taken(res_taken + 5, 100000);
    set_res_ready(1'b0);
    wait_offered(100);
    expected_cut[0] = rx.size() + 1;
    wait_mgmt(10);
    core_reset(8, 1'b0);
    wait_mgmt(20);
    res_mode = READY_HIGH;
    wait_results(5000);

    // an abort trailer still owed when a second core reset comes is kept
    send_cfg_packets(4);
    settle();
    expect_cut_packet(0);
    set_res_ready(1'b1);
    res_mode = READY_MANUAL;
    send_snapshots(1);
    wait_taken(res_taken + 5, 100000);
    set_res_ready(1'b0);
    wait_offered(100);
    expected_cut[0] = rx.size() + 1;
    wait_mgmt(10);
    core_reset(8, 1'b0);
    wait_mgmt(40);
    core_reset(8, 1'b0);
    wait_mgmt(40);
    res_mode = READY_HIGH;
    wait_results(5000);

    send_cfg_packets(4);
    settle();
    accumulation(1);
    wait_results(20000);
  endtask

  task automatic run_commit_race();
    int doubles [3];
    int offset;
    int lows;
    bit reloaded;
    int old_set;
    int new_set;
    doubles = '{6, 4, 5};
    send_cfg_packets(4);
    settle();
    old_set = 0;
    new_set = 0;
    for (int point = 0; point < sweep[0]; point++) begin
      send_cfg_packets(2);
      wait_tap_ready(100000);
      wait_core(8);
      if (tap_ready !== 1'b1) fail("tap_ready fell with no COMMIT");
      send_cfg_words(1);
      lows = tap_ready_lows;
      offset = (point < sweep[0] - 1) ? point : 200;
      wait_core(offset);
      fork
        send_snapshots(1);
        begin
          wait (snapshots_started == point + 1);
          reloaded = lows_at_first_beat > lows;
          if (reloaded) begin
            new_set++;
            packet_next++;
            expect_packets(1);
          end else begin
            old_set++;
            expect_packets(1);
            packet_next++;
          end
          if (offset == 0 && reloaded) fail("a beat taken right after the COMMIT waited for a reload");
          if (offset == 200 && !reloaded) fail("a COMMIT 200 cycles before the first beat did not reload the lanes");
        end
      join
      wait_results(20000);
    end
    $display("commit_race: %0d accumulations kept the loaded set, %0d were reloaded", old_set, new_set);

    // a second COMMIT that may land while the first one's set is being loaded
    foreach (doubles[i]) begin
      wait_tap_ready(100000);
      wait_core(8);
      lows = tap_ready_lows;
      send_cfg_packets(doubles[i]);
      wait_core(200);
      accumulation(1);
      if (lows_at_first_beat == lows) fail("two COMMITs before the first beat did not reload the lanes");
      wait_results(20000);
    end

    // two COMMITs a management cycle apart, each pair a management cycle later against the core clock
    send_cfg_packets(2);
    for (int point = 0; point < sweep[1]; point++) begin
      wait_tap_ready(100000);
      wait_core(8);
      wait_mgmt(point);
      lows = tap_ready_lows;
      send_cfg_packets(1);
      send_cfg_packets(1);
      wait_core(200);
      if (tap_ready_lows == lows) fail("two COMMITs before the first beat did not reload the lanes");
    end
    accumulation(1);
    wait_results(20000);
  endtask

  // watchdog

  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload") limit_us = 1500.0;
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: %0.0f us of simulated time", limit_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    scan_window = $test$plusargs("scan_window");
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    tap_random = seeded(1);
    cfg_random = seeded(2);
    res_random = seeded(3);
    run_random = seeded(4);
    load_case();
    start_clocks();
    initial_reset();
    case (test_name)
      "short": run_short();
      "config": run_config();
      "workload": run_workload();
      "stalls": run_stalls();
      "accumulate": run_accumulate();
      "core_reset": run_core_reset();
      "mgmt_reset": run_mgmt_reset();
      "reset_sweep": run_reset_sweep();
      "reset_both": run_reset_both();
      "dark": run_dark();
      "abort": run_abort();
      "commit_race": run_commit_race();
      default: fatal({"no run named ", test_name});
    endcase
    if (packet_next != res_packets) fail($sformatf("%0d of %0d result packets were used", packet_next, res_packets));
    if (cfg_next != cfg_words) fail($sformatf("%0d of %0d configuration words were sent", cfg_next, cfg_words));
    finish_bench();
  end

endmodule
