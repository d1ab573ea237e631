`timescale 1ns/1ps

module lpm_overlap_tb;

  import lpm_pkg::STEP_TAPS;

  localparam real CORE_PERIOD = 0.941;
  localparam real CORE_HIGH = 0.470;
  localparam real MGMT_PERIOD = 2.5;
  localparam real CORE_SKEW = 0.235;
  localparam real MGMT_SKEW = 0.625;
  // the release bound and the reset window of the interface
  localparam real WINDOW = 30.1;
  localparam int RESET_CYCLES = 4;
  int core_cycles = RESET_CYCLES;
  int mgmt_cycles = RESET_CYCLES;
  // core cycles by which the management pin's edges pass each core pin edge
  localparam int MARGIN_CYCLES = 40;
  localparam int BEATS = 256;
  localparam int LANES = 8;
  localparam int DEFAULT_BINS = 128;
  localparam int DEFAULT_SCALE = 2048;
  localparam int CHECK_BINS = 4;
  localparam logic [31:0] TRAILER = 32'hE000_0000;
  localparam logic [31:0] ABORT_TRAILER = 32'hE0AB_0000;
  localparam logic [31:0] COMMIT = 32'h0500_0000;

  typedef enum int {OVERLAPPING, WINDOW_PAIR, SEPARATE} pair_t;
  typedef enum int {PACKET_WHOLE, PACKET_ABORTED, PACKET_CUT} packet_t;
  typedef enum int {READY_MANUAL, READY_RANDOM, READY_HIGH} ready_t;

  // ports
  logic clk_core = 1'b0;
  // high at time 0, so that a pin held high from power-on never falls there
  logic rst_core_n = 1'b1;
  logic tap_valid = 1'b0;
  logic [319:0] tap_field = '0;
  logic [95:0] tap_symbol = '0;
  wire tap_ready;
  logic clk_mgmt = 1'b0;
  logic rst_mgmt_n = 1'b1;
  logic cfg_valid = 1'b0;
  logic [31:0] cfg_data = '0;
  logic cfg_last = 1'b0;
  wire cfg_ready;
  wire res_valid;
  wire [31:0] res_data;
  wire res_last;
  logic res_ready = 1'b0;
  wire [20:0] scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  // run settings
  int seed = 1;
  int first_offset;
  int last_offset;
  int default_every = 8;
  int repeats = 1;
  bit checking_core = 1'b0;
  bit checking_mgmt = 1'b0;
  // a power-on trial: one run from a random state, the pins applied from time 0
  bit power_on = 1'b0;
  int power_offset = 0;
  // a power-on trial with a short set commits a 4-bin set before its first beat, as the sweep's other trials do
  int short_set = 0;
  logic [31:0] random_state = 32'h1;

  // results
  int failures = 0;
  int trials = 0;
  int failed_trials = 0;
  int class_count [3] = '{0, 0, 0};
  int window_both = 0;
  int window_alone = 0;
  int window_either = 0;
  string first_failure = "";
  int offset = 0;
  bit trial_failed = 1'b0;
  string trial_reason = "";

  // clocks
  realtime core_edge_time = 0.0;
  realtime mgmt_edge_time = 0.0;
  real mgmt_stretch = 0.0;

  // pins
  int core_falls = 0;
  int mgmt_falls = 0;
  realtime core_fall_time = -1.0;
  realtime mgmt_fall_time = -1.0;

  // trial record
  bit recording = 1'b0;
  realtime core_edges [$];
  bit core_tap [$];
  realtime mgmt_edges [$];
  bit mgmt_cfg [$];
  bit mgmt_res [$];
  realtime tap_rises [$];
  realtime cfg_rises [$];
  realtime res_rises [$];
  logic [32:0] trial_words [$];
  realtime trial_word_times [$];
  realtime packet_start [$];
  int packet_first [$];
  int packet_size [$];
  packet_t packet_kind [$];
  realtime commit_times [$];
  realtime beat0_time = -1.0;
  realtime last_beat_time = -1.0;
  realtime tc0, tc1, tm0, tm1, tl;
  bit core_first;
  bit default_set;
  pair_t pair;
  logic [415:0] check_beats [BEATS];
  logic [32:0] expected [$];
  logic [32:0] pending_words [$];

  // result stream
  logic [32:0] rx [$];
  realtime rx_start = 0.0;
  int rx_spans = 0;
  int rx_length = 0;
  bit rx_skip = 1'b0;
  int mgmt_edges_since_fall = 99;
  bit res_held = 1'b0;
  logic [32:0] res_held_word = '0;
  bit mgmt_fell = 1'b0;
  ready_t res_mode = READY_MANUAL;
  // words are judged once both domains have been reset; a word offered before that is not
  bit stream_open = 1'b0;
  realtime stream_open_time = 0.0;
  bit stale_word = 1'b0;

  // snapshot integrity
  int snapshot_beats = 0;
  bit core_fell = 1'b0;

  // reporting

  function automatic void fail(input string message);
    string place;
    failures++;
    place = power_on ? $sformatf("offset %0d, seed %0d", offset, seed) : $sformatf("offset %0d", offset);
    if (first_failure == "") first_failure = $sformatf("%0.3f ns, %s: %s", $realtime, place, message);
    if (!trial_failed) trial_reason = message;
    trial_failed = 1'b1;
    $display("CHECK FAIL %0.3f ns %s: %s", $realtime, place, message);
  endfunction

  // random numbers

  function automatic int below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % limit);
  endfunction

  function automatic logic [415:0] random_beat();
    logic [415:0] beat;
    for (int i = 0; i < 13; i++) beat[32*i +: 32] = below(32'h7FFF_FFFF) ^ (below(2) << 31);
    return beat;
  endfunction

  // the reference rail is +-2048 at symbol 3 or 4, and the received rail leans so that most symbols add power
  function automatic logic [415:0] check_beat();
    logic [415:0] beat;
    int level [4];
    int lean;
    beat = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int rail = 0; rail < 4; rail++) begin
        level[rail] = 3 + below(2);
        beat[320 + 12*lane + 3*rail +: 3] = 3'(level[rail]);
      end
      for (int rail = 0; rail < 4; rail++) begin
        lean = below(81) - 16;
        // {Y_Q, Y_I, X_Q, X_I}: the I rail leans with its Q level, the Q rail against its I level
        if (rail % 2 == 0) lean = (level[rail + 1] == 4) ? lean : -lean;
        else lean = (level[rail - 1] == 4) ? -lean : lean;
        beat[40*lane + 10*rail +: 10] = 10'((level[rail] == 4 ? 128 : -128) + lean);
      end
    end
    return beat;
  endfunction

  // clocks

  // a power-on trial starts each clock at a phase drawn from its seed
  function automatic real first_edge(input logic [31:0] salt, input real period, input real sweep_edge);
    int power_seed;
    int unused;
    logic [31:0] mixed;
    power_seed = 1;
    if (!$value$plusargs("power_on=%d", unused)) return sweep_edge;
    void'($value$plusargs("seed=%d", power_seed));
    mixed = (power_seed * 32'h9E37_79B9) ^ salt;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    return (1 + mixed % $rtoi(period * 1000.0)) / 1000.0;
  endfunction

  initial begin
    #(first_edge(32'h0000_C04E, CORE_PERIOD, CORE_PERIOD - CORE_HIGH));
    forever begin
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(CORE_HIGH) clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin
    #(first_edge(32'h0000_4D67, MGMT_PERIOD, 0.3 + MGMT_PERIOD / 2.0));
    forever begin
      mgmt_edge_time = $realtime;
      clk_mgmt = 1'b1;
      #(MGMT_PERIOD / 2.0) clk_mgmt = 1'b0;
      #(MGMT_PERIOD / 2.0 + mgmt_stretch);
      mgmt_stretch = 0.0;
    end
  end

  // pins

  always @(negedge rst_core_n) begin
    core_falls++;
    core_fall_time = $realtime;
    core_fell = 1'b1;
  end

  always @(negedge rst_mgmt_n) begin
    mgmt_falls++;
    mgmt_fall_time = $realtime;
    mgmt_fell = 1'b1;
  end

  // port monitors

  always @(tap_ready) begin
    if (checking_core && $realtime != core_edge_time) fail("tap_ready moved between clk_core edges");
    if (recording && tap_ready === 1'b1) tap_rises.push_back($realtime);
  end

  always @(cfg_ready) begin
    if (checking_mgmt && $realtime != mgmt_edge_time) fail("cfg_ready moved between clk_mgmt edges");
    if (recording && cfg_ready === 1'b1) cfg_rises.push_back($realtime);
  end

  always @(res_valid) begin
    if (checking_mgmt && $realtime != mgmt_edge_time) fail("res_valid moved between clk_mgmt edges");
    if (recording && res_valid === 1'b1) res_rises.push_back($realtime);
  end

  always @(posedge clk_core) begin
    // the ports of a domain never reset are not judged
    if (power_on && core_falls > 0) checking_core = 1'b1;
    if (recording) begin
      core_edges.push_back($realtime);
      core_tap.push_back(tap_ready === 1'b1);
    end
    if (checking_core) begin
      if ($isunknown(tap_ready)) fail("tap_ready is unknown");
      if (rst_core_n !== 1'b1 || core_fell) begin
        snapshot_beats = 0;
      end else begin
        if (snapshot_beats > 0 && tap_ready !== 1'b1)
          fail($sformatf("tap_ready fell after beat %0d of a snapshot", snapshot_beats));
        if (tap_valid === 1'b1 && tap_ready === 1'b1) snapshot_beats = (snapshot_beats + 1) % BEATS;
      end
      core_fell = 1'b0;
    end
  end

  always @(posedge clk_mgmt) begin
    if (power_on && mgmt_falls > 0) checking_mgmt = 1'b1;
    if (recording) begin
      mgmt_edges.push_back($realtime);
      mgmt_cfg.push_back(cfg_ready === 1'b1);
      mgmt_res.push_back(res_valid === 1'b1);
    end
    if (checking_mgmt) begin
      if ($isunknown(cfg_ready)) fail("cfg_ready is unknown");
      if ($isunknown(res_valid)) fail("res_valid is unknown");
      if (res_valid === 1'b1 && $isunknown({res_last, res_data})) fail("an offered result word is unknown");
      if (mgmt_fell) mgmt_edges_since_fall = 0;
      mgmt_edges_since_fall++;
      // the rest of a packet that the management reset cut never leaves
      if (mgmt_edges_since_fall == 4 && rx.size() > 0) close_packet(PACKET_CUT);
      if (res_held && !mgmt_fell && rst_mgmt_n === 1'b1)
        if (res_valid !== 1'b1 || {res_last, res_data} !== res_held_word)
          fail($sformatf("result word %h was withdrawn or changed before it was taken", res_held_word));
      mgmt_fell = 1'b0;
      // at power-on, from the later domain's reset on: the core pin has fallen and the management port has closed
      if (!stream_open && core_falls > 0 && mgmt_falls > 0 && mgmt_edges_since_fall >= 3) begin
        stream_open = 1'b1;
        stream_open_time = $realtime;
        stale_word = (res_valid === 1'b1);
      end
      if (res_valid !== 1'b1) stale_word = 1'b0;
      if (res_valid === 1'b1 && res_ready === 1'b1 && stream_open) begin
        if (stale_word) stale_word = 1'b0;
        else take_word({res_last, res_data});
      end
      res_held = (res_valid === 1'b1 && res_ready !== 1'b1);
      res_held_word = {res_last, res_data};
    end
  end

  always @(posedge clk_mgmt) begin
    #(MGMT_SKEW);
    case (res_mode)
      READY_RANDOM: res_ready = below(2);
      READY_HIGH: res_ready = 1'b1;
      default: ;
    endcase
  end

  // result packets

  function automatic void close_packet(input packet_t kind);
    if (recording) begin
      packet_start.push_back(rx_start);
      packet_first.push_back(trial_words.size() - rx.size());
      packet_size.push_back(rx.size());
      packet_kind.push_back(kind);
    end
    rx.delete();
  endfunction

  function automatic void take_word(input logic [32:0] word);
    int index;
    int body;
    int span;
    int place;
    if (recording) begin
      trial_words.push_back(word);
      trial_word_times.push_back($realtime);
    end
    if (rx_skip) begin
      rx_skip = !word[32];
      return;
    end
    if (rx.size() == 0) rx_start = $realtime;
    rx.push_back(word);
    index = rx.size() - 1;
    if (word[31:0] == ABORT_TRAILER) begin
      if (word[32] !== 1'b1) fail("abort trailer without res_last");
      if (core_fall_time < tc0) fail("an abort trailer left with no core reset");
      close_packet(PACKET_ABORTED);
      return;
    end
    if (index == 0) begin
      rx_spans = word[23:16];
      rx_length = word[15:0];
      if (word[31:24] != 8'h80 || rx_spans < 1 || rx_spans > 16 || rx_length != 17 * rx_spans + 1 || word[32]) begin
        fail($sformatf("result word %h taken where a header was due", word));
        rx.delete();
        rx_skip = !word[32];
      end
      return;
    end
    if (index == rx_length) begin
      if (word !== {1'b1, TRAILER}) fail($sformatf("result word %h taken where the trailer was due", word));
      close_packet(PACKET_WHOLE);
      return;
    end
    if (word[32]) begin
      fail($sformatf("res_last on word %0d of a packet of %0d", index, rx_length + 1));
      close_packet(PACKET_CUT);
      return;
    end
    if (index >= 2) begin
      body = index - 2;
      if (body < 2 * LANES) begin
        span = 0;
        place = body;
      end else begin
        span = 1 + (body - 2 * LANES) / (2 * LANES + 1);
        place = (body - 2 * LANES) % (2 * LANES + 1);
      end
      if (place < 2 * LANES && place % 2 == 0 && (word[15:12] != span[3:0] || word[11:8] != place / 2))
        fail($sformatf("result word %h holds span %0d lane %0d, expected span %0d lane %0d", word, word[15:12],
                       word[11:8], span, place / 2));
    end
  endfunction

  // expected result of the check snapshot, from the interface's formulas; the step taps are at their
  // defaults after the reset, so every step passes the fields unchanged and every bin holds the same word

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint lane_profile(input int lane, input int scale);
    longint total;
    longint received [4];
    longint reference [4];
    longint difference [4];
    longint product [4];
    longint power;
    longint level;
    longint term;
    logic [39:0] field;
    logic [11:0] symbol;
    logic [39:0] wrapped;
    total = 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      field = check_beats[beat][40*lane +: 40];
      symbol = check_beats[beat][320 + 12*lane +: 12];
      power = 0;
      for (int rail = 0; rail < 4; rail++) begin
        received[rail] = longint'($signed(field[10*rail +: 10])) * 16;
        reference[rail] = sat16((2 * longint'(symbol[3*rail +: 3]) - 7) * scale);
        power += reference[rail] * reference[rail];
      end
      level = (power + 32768) >> 16;
      if (level > 65535) level = 65535;
      for (int rail = 0; rail < 4; rail++) begin
        product[rail] = sat16((level * reference[rail] + 32768) >>> 16);
        difference[rail] = received[rail] - reference[rail];
      end
      // rails in order X_I, X_Q, Y_I, Y_Q
      term = product[1] * difference[0] - product[0] * difference[1] + product[3] * difference[2] - product[2] * difference[3];
      total += term >>> 3;
    end
    wrapped = total[39:0];
    return longint'($signed(wrapped));
  endfunction

  function automatic int log_code(input longint value);
    int top;
    longint fraction;
    if (value <= 0) return 0;
    top = 62;
    while (!value[top]) top--;
    if (top >= 8) fraction = (value >> (top - 8)) & 255;
    else fraction = (value << (8 - top)) & 255;
    return int'((771 * (256 * longint'(top) + fraction) + 128) >> 8);
  endfunction

  function automatic longint span_slope(input int bin_count, input int code);
    longint sx, sxx, den, sy, sxy, num, reciprocal, rounded;
    int length;
    sx = bin_count * (bin_count - 1) / 2;
    sxx = (bin_count - 1) * bin_count * (2 * bin_count - 1) / 6;
    den = bin_count * sxx - sx * sx;
    sy = 0;
    sxy = 0;
    for (int j = 0; j < bin_count; j++) begin
      sy += code;
      sxy += j * code;
    end
    num = bin_count * sxy - sx * sy;
    length = 0;
    while ((den >> length) != 0) length++;
    reciprocal = ((longint'(1) << (length + 23)) - 1) / den;
    rounded = (num * reciprocal + (longint'(1) << (length + 18))) >>> (length + 19);
    return sat16(rounded);
  endfunction

  function automatic void expect_packet(input int span_count, input int bins_of [2]);
    longint profile;
    int code [LANES];
    longint gain, tilt, sum, weighted;
    expected.delete();
    expected.push_back({1'b0, 8'h80, 8'(span_count), 16'(17 * span_count + 1)});
    expected.push_back({1'b0, 32'h0});
    for (int lane = 0; lane < LANES; lane++) code[lane] = log_code(lane_profile(lane, DEFAULT_SCALE));
    for (int span = 0; span < span_count; span++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        profile = lane_profile(lane, DEFAULT_SCALE);
        expected.push_back({1'b0, 16'(span_slope(bins_of[span], code[lane])), 4'(span), 4'(lane),
                            8'(profile <= 0 ? bins_of[span] : 0)});
        expected.push_back({1'b0, 16'(code[lane]), 16'(code[lane])});
      end
      if (span > 0) begin
        sum = 0;
        weighted = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          sum += code[lane] - code[lane];
          weighted += (2 * lane - 7) * (code[lane] - code[lane]);
        end
        gain = sat16((sum + 4) >>> 3);
        tilt = sat16((weighted * 12483 + 32768) >>> 16);
        expected.push_back({1'b0, 16'(gain), 16'(tilt)});
      end
    end
    expected.push_back({1'b1, TRAILER});
  endfunction

  // waits

  task automatic delay_until(input realtime target);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(posedge clk_mgmt);
  endtask

  // configuration source, words offered until taken

  task automatic send_words();
    @(posedge clk_mgmt);
    #(MGMT_SKEW);
    while (pending_words.size() > 0) begin
      if (below(100) < 30) begin
        cfg_valid = 1'b0;
        wait_mgmt(1 + below(4));
        #(MGMT_SKEW);
      end
      {cfg_last, cfg_data} = pending_words[0];
      cfg_valid = 1'b1;
      do @(posedge clk_mgmt); while (cfg_ready !== 1'b1);
      void'(pending_words.pop_front());
      #(MGMT_SKEW);
    end
    cfg_valid = 1'b0;
  endtask

  function automatic void add_word(input logic last, input logic [31:0] word);
    pending_words.push_back({last, word});
  endfunction

  // snapshot source

  task automatic send_beats(input int count);
    int gap;
    @(posedge clk_core);
    #(CORE_SKEW);
    for (int beat = 0; beat < count; beat++) begin
      if (below(100) < 20) begin
        tap_valid = 1'b0;
        gap = 1 + below(4);
        repeat (gap) @(posedge clk_core);
        #(CORE_SKEW);
      end
      {tap_symbol, tap_field} = random_beat();
      tap_valid = 1'b1;
      do @(posedge clk_core); while (tap_ready !== 1'b1);
      #(CORE_SKEW);
    end
    tap_valid = 1'b0;
    last_beat_time = $realtime;
  endtask

  // random state before the resets

  task automatic random_state_before();
    int bin_count, count, spans, split, taken, keep, length;
    logic [31:0] header;
    realtime deadline;
    bin_count = 2 + below(4);
    count = 1 + below(2);
    if (below(3) == 0) begin
      add_word(1'b0, {8'h01, 8'(below(LANES)), 16'(STEP_TAPS)});
      for (int tap = 0; tap < STEP_TAPS; tap++) add_word(tap == STEP_TAPS - 1, {16'(below(8192) - 4096), 16'(below(32768))});
    end
    if (below(3) == 0) begin
      add_word(1'b0, {8'h02, 8'h00, 16'd1});
      add_word(1'b1, {16'h0, 16'(256 + below(4096))});
    end
    // an unknown opcode, so that the status is not 0 before the reset
    if (below(3) == 0) add_word(1'b1, {8'h0F, 8'h00, 16'd0});
    add_word(1'b0, {8'h03, 8'h00, 16'd1});
    add_word(1'b1, {16'h0, 8'(count), 8'(bin_count)});
    spans = (bin_count >= 4 && below(2) == 1) ? 2 : 1;
    add_word(1'b0, {8'h04, 8'(spans), 16'(spans)});
    if (spans == 1) begin
      add_word(1'b1, {16'h0, 8'(bin_count), 8'd0});
    end else begin
      split = 2 + below(bin_count - 3);
      add_word(1'b0, {16'h0, 8'(split), 8'd0});
      add_word(1'b1, {16'h0, 8'(bin_count - split), 8'(split)});
    end
    add_word(1'b1, COMMIT);
    send_words();
    wait_mgmt(40);
    res_mode = READY_MANUAL;
    #(MGMT_SKEW);
    res_ready = 1'b0;
    send_beats(count * BEATS);
    deadline = $realtime + (count * bin_count * 1100 + 20000) * CORE_PERIOD;
    do @(posedge clk_mgmt); while (res_valid !== 1'b1 && $realtime < deadline);
    if (res_valid !== 1'b1) begin
      fail("no result packet came from the random traffic");
      return;
    end
    header = res_data;
    length = header[15:0] + 1;
    keep = below(length - 1);
    taken = 0;
    if (keep > 0) begin
      #(MGMT_SKEW);
      res_ready = 1'b1;
      while (taken < keep) begin
        @(posedge clk_mgmt);
        if (res_valid === 1'b1) taken++;
      end
      #(MGMT_SKEW);
      res_ready = 1'b0;
    end
    // the packet left part sent: COEF or SPANS, valid, with its first words taken
    if (below(2) == 0) begin
      length = STEP_TAPS + 1;
      add_word(1'b0, {8'h01, 8'(below(LANES)), 16'(STEP_TAPS)});
      for (int tap = 0; tap < STEP_TAPS; tap++) add_word(tap == STEP_TAPS - 1, {16'(below(4096)), 16'(below(4096))});
    end else begin
      spans = 2 + below(5);
      length = spans + 1;
      add_word(1'b0, {8'h04, 8'(spans), 16'(spans)});
      for (int span = 0; span < spans; span++) add_word(span == spans - 1, {16'h0, 8'd2, 8'(2 * span)});
    end
    keep = 1 + below(length - 1);
    while (pending_words.size() > length - keep) begin
      @(posedge clk_mgmt);
      #(MGMT_SKEW);
      {cfg_last, cfg_data} = pending_words[0];
      cfg_valid = 1'b1;
      do @(posedge clk_mgmt); while (cfg_ready !== 1'b1);
      void'(pending_words.pop_front());
      #(MGMT_SKEW);
      cfg_valid = 1'b0;
    end
    wait_mgmt(below(8));
  endtask

  // configuration source while the pins move: the cut packet goes on while only the core is in reset, and
  // after each pin's fall one COMMIT waits at the port from a cycle in which cfg_ready is low

  task automatic configure_through_resets();
    realtime phase_end;
    realtime arm_time;
    bit armed;
    bit pending;
    bit resume;
    bit sampled;
    int seen_core;
    int seen_mgmt;
    int edges;
    phase_end = tl + WINDOW + 40 * MGMT_PERIOD;
    armed = 1'b0;
    pending = 1'b0;
    resume = 1'b0;
    arm_time = 0.0;
    seen_core = core_falls;
    seen_mgmt = mgmt_falls;
    edges = 99;
    while ($realtime < phase_end || pending) begin
      @(posedge clk_mgmt);
      if ($realtime > phase_end + 40 * MGMT_PERIOD) begin
        fail($sformatf("a COMMIT offered at the port was not taken within %0.1f ns of the later pin rise",
                       $realtime - tl));
        break;
      end
      edges++;
      if (cfg_valid === 1'b1 && cfg_ready === 1'b1) begin
        if (pending) begin
          commit_times.push_back($realtime);
          pending = 1'b0;
          if ($realtime >= arm_time) armed = 1'b0;
        end else if (resume) begin
          void'(pending_words.pop_front());
        end
      end
      if (mgmt_falls != seen_mgmt) begin
        seen_mgmt = mgmt_falls;
        edges = 1;
        resume = 1'b0;
        pending_words.delete();
        pending = 1'b0;
        armed = 1'b1;
      end
      if (core_falls != seen_core) begin
        seen_core = core_falls;
        // at power-on a port of a management side never reset is not offered a word
        if (!power_on || mgmt_falls > 0) armed = 1'b1;
        // words taken for about 3 cycles of each clock after the core pin falls are lost
        if (core_fall_time + 3 * CORE_PERIOD + 4 * MGMT_PERIOD > arm_time)
          arm_time = core_fall_time + 3 * CORE_PERIOD + 4 * MGMT_PERIOD;
        if (rst_mgmt_n === 1'b1 && pending_words.size() > 0) resume = 1'b1;
      end
      sampled = (cfg_ready === 1'b1);
      #(MGMT_SKEW);
      if (resume && pending_words.size() > 0) begin
        {cfg_last, cfg_data} = pending_words[0];
        cfg_valid = 1'b1;
      end else begin
        resume = 1'b0;
        if (!pending && armed && $realtime >= arm_time && edges >= 4 && !sampled) begin
          {cfg_last, cfg_data} = {1'b1, COMMIT};
          pending = 1'b1;
        end
        cfg_valid = pending;
      end
    end
    #(MGMT_SKEW);
    cfg_valid = 1'b0;
    pending_words.delete();
  endtask

  // first beat of the check snapshot, offered once the core port has closed

  task automatic tap_through_resets();
    realtime deadline;
    delay_until(tc0);
    repeat (4) @(posedge clk_core);
    #(CORE_SKEW);
    {tap_symbol, tap_field} = check_beats[0];
    tap_valid = 1'b1;
    deadline = tl + 4000 * CORE_PERIOD;
    do @(posedge clk_core); while (tap_ready !== 1'b1 && $realtime < deadline);
    if (tap_ready !== 1'b1) begin
      fail("tap_ready did not rise within 4000 core cycles of the later pin rise");
      #(CORE_SKEW) tap_valid = 1'b0;
      return;
    end
    beat0_time = $realtime;
    send_rest_of_check();
  endtask

  // beats 1 to 255 of the check snapshot, right after the edge that took beat 0
  task automatic send_rest_of_check();
    int gap;
    realtime deadline;
    deadline = $realtime + 4000 * CORE_PERIOD;
    for (int beat = 1; beat < BEATS; beat++) begin
      #(CORE_SKEW);
      if (below(100) < 20) begin
        tap_valid = 1'b0;
        gap = 1 + below(4);
        repeat (gap) @(posedge clk_core);
        #(CORE_SKEW);
      end
      {tap_symbol, tap_field} = check_beats[beat];
      tap_valid = 1'b1;
      do @(posedge clk_core); while (tap_ready !== 1'b1 && $realtime < deadline);
      if (tap_ready !== 1'b1) begin
        fail($sformatf("beat %0d of the check snapshot was not taken", beat));
        break;
      end
    end
    last_beat_time = $realtime;
    #(CORE_SKEW) tap_valid = 1'b0;
    check_admission_closed();
  endtask

  // an accumulation of one snapshot ends its admission with its 256th beat
  task automatic check_admission_closed();
    for (int edge_count = 1; edge_count <= 20; edge_count++) begin
      @(posedge clk_core);
      if (edge_count >= 2 && tap_ready === 1'b1) begin
        fail("tap_ready still high after the 256th beat of a one-snapshot accumulation");
        break;
      end
    end
  endtask

  // record queries

  function automatic realtime core_edge_after(input realtime at, input int count);
    int seen;
    seen = 0;
    foreach (core_edges[i])
      if (core_edges[i] > at) begin
        seen++;
        if (seen == count) return core_edges[i];
      end
    return -1.0;
  endfunction

  function automatic realtime mgmt_edge_after(input realtime at, input int count);
    int seen;
    seen = 0;
    foreach (mgmt_edges[i])
      if (mgmt_edges[i] > at) begin
        seen++;
        if (seen == count) return mgmt_edges[i];
      end
    return -1.0;
  endfunction

  // first edge in [from, to] at which the port was sampled high, or -1
  function automatic realtime tap_high_within(input realtime from, input realtime to);
    foreach (core_edges[i])
      if (core_edges[i] >= from && core_edges[i] <= to && core_tap[i]) return core_edges[i];
    return -1.0;
  endfunction

  function automatic realtime cfg_high_within(input realtime from, input realtime to);
    foreach (mgmt_edges[i])
      if (mgmt_edges[i] >= from && mgmt_edges[i] <= to && mgmt_cfg[i]) return mgmt_edges[i];
    return -1.0;
  endfunction

  function automatic realtime cfg_low_within(input realtime from, input realtime to);
    foreach (mgmt_edges[i])
      if (mgmt_edges[i] >= from && mgmt_edges[i] <= to && !mgmt_cfg[i]) return mgmt_edges[i];
    return -1.0;
  endfunction

  function automatic realtime res_high_within(input realtime from, input realtime to);
    foreach (mgmt_edges[i])
      if (mgmt_edges[i] >= from && mgmt_edges[i] <= to && mgmt_res[i]) return mgmt_edges[i];
    return -1.0;
  endfunction

  function automatic realtime first_after(input realtime list [$], input realtime at);
    foreach (list[i]) if (list[i] > at) return list[i];
    return -1.0;
  endfunction

  function automatic realtime last_before(input realtime list [$], input realtime at);
    realtime found;
    found = -1.0;
    foreach (list[i]) if (list[i] < at) found = list[i];
    return found;
  endfunction

  // trial

  string common_miss [$];
  string both_miss [$];
  string alone_miss [$];
  realtime cfg_release;
  realtime tap_release;
  realtime late_abort;
  int commit_count;
  int packet_index;

  task automatic clear_trial();
    core_edges.delete();
    core_tap.delete();
    mgmt_edges.delete();
    mgmt_cfg.delete();
    mgmt_res.delete();
    tap_rises.delete();
    tc0 = 1.0e15;
    cfg_rises.delete();
    res_rises.delete();
    trial_words.delete();
    trial_word_times.delete();
    packet_start.delete();
    packet_first.delete();
    packet_size.delete();
    packet_kind.delete();
    commit_times.delete();
    common_miss.delete();
    both_miss.delete();
    alone_miss.delete();
    beat0_time = -1.0;
    last_beat_time = -1.0;
    trial_failed = 1'b0;
    trial_reason = "";
    cfg_release = -1.0;
    tap_release = -1.0;
    late_abort = -1.0;
    commit_count = -1;
    packet_index = -1;
  endtask

  // checks of every class
  task automatic judge_common(output int sure, output int optional);
    realtime close_core, open_core, close_mgmt, open_mgmt, cut_edge, found, rise, closing, judged_from;
    int first;
    int taken;
    close_core = core_edge_after(tc0, 4);
    open_core = core_edge_after(tc1, 1);
    close_mgmt = mgmt_edge_after(tm0, 4);
    open_mgmt = mgmt_edge_after(tm1, 1);
    cut_edge = mgmt_edge_after(tm0, 3);
    found = tap_high_within(close_core, open_core);
    if (found >= 0.0) common_miss.push_back($sformatf("tap_ready high at %0.3f ns while the core pin was low", found));
    found = cfg_high_within(close_mgmt, open_mgmt);
    if (found >= 0.0) common_miss.push_back($sformatf("cfg_ready high at %0.3f ns while the management pin was low", found));
    found = res_high_within(close_mgmt, open_mgmt);
    if (found >= 0.0) common_miss.push_back($sformatf("res_valid high at %0.3f ns while the management pin was low", found));

    // result stream after the management port closed; an abort trailer after a core reset that came later
    // belongs to a core reset alone
    judged_from = (cut_edge > stream_open_time) ? cut_edge : stream_open_time;
    late_abort = -1.0;
    packet_index = -1;
    foreach (packet_start[i])
      if (packet_index < 0 && packet_start[i] > judged_from && packet_kind[i] != PACKET_ABORTED) packet_index = i;
    foreach (trial_word_times[i])
      if (trial_word_times[i] > judged_from && (packet_index < 0 || i < packet_first[packet_index])) begin
        if (trial_words[i] === {1'b1, ABORT_TRAILER} && tc0 > cut_edge && trial_word_times[i] > tc0) begin
          if (late_abort < 0.0) late_abort = trial_word_times[i];
        end else begin
          common_miss.push_back($sformatf("result word %h left at %0.3f ns after the management port closed",
                                          trial_words[i], trial_word_times[i]));
          break;
        end
      end
    foreach (res_rises[i]) begin
      rise = res_rises[i];
      if (rise <= judged_from || rise > last_beat_time) continue;
      taken = -1;
      foreach (trial_word_times[j]) if (taken < 0 && trial_word_times[j] > rise) taken = j;
      if (late_abort >= 0.0 && taken >= 0 && trial_word_times[taken] == late_abort) continue;
      common_miss.push_back($sformatf("res_valid rose at %0.3f ns, before the new accumulation's snapshot was in", rise));
      break;
    end
    if (packet_index < 0) begin
      common_miss.push_back("no result packet after the resets");
    end else if (packet_kind[packet_index] != PACKET_WHOLE) begin
      common_miss.push_back($sformatf("the first result packet after the resets, from %0.3f ns, was not whole",
                                      packet_start[packet_index]));
    end else begin
      first = packet_first[packet_index];
      if (packet_size[packet_index] != expected.size()) begin
        common_miss.push_back($sformatf("the first result packet after the resets has %0d words, expected %0d",
                                        packet_size[packet_index], expected.size()));
      end else begin
        for (int i = 0; i < expected.size(); i++) begin
          if (i == 1) begin
            if (trial_words[first + 1][31:8] !== 24'h0)
              common_miss.push_back($sformatf("info word %h: acc_number %0d and status %h, expected 0 and 00",
                                              trial_words[first + 1], trial_words[first + 1][31:16],
                                              trial_words[first + 1][15:8]));
            commit_count = trial_words[first + 1][7:0];
          end else if (trial_words[first + i] !== expected[i]) begin
            common_miss.push_back($sformatf("word %0d of the first result packet after the resets is %h, expected %h",
                                            i, trial_words[first + i], expected[i]));
            break;
          end
        end
      end
    end

    // every COMMIT was offered while cfg_ready was low and taken in the first cycle that it was high; one taken
    // before the core pin fell is cleared by the core reset, one taken while the core port closed is lost, and
    // one taken before the management port closed after the core reset may be lost in the flush
    sure = 0;
    optional = 0;
    closing = tc0 + 3 * CORE_PERIOD + 4 * MGMT_PERIOD;
    foreach (commit_times[i]) begin
      rise = last_before(cfg_rises, commit_times[i]);
      if (mgmt_edge_after(rise, 1) != commit_times[i])
        common_miss.push_back($sformatf("the COMMIT taken at %0.3f ns was not taken in the first cycle of cfg_ready high",
                                        commit_times[i]));
      if (commit_times[i] < tc0) ;
      else if (commit_times[i] <= closing) optional++;
      else if (core_first && commit_times[i] < close_mgmt) optional++;
      else sure++;
    end
    if (commit_times.size() == 0 || commit_times[commit_times.size() - 1] <= tl)
      common_miss.push_back("no COMMIT was taken after the later pin rose");
    if (!default_set) sure++;
    if (beat0_time < 0.0) begin
      common_miss.push_back("the first beat of the check snapshot was not taken");
    end else begin
      rise = last_before(tap_rises, beat0_time);
      if (core_edge_after(rise, 1) != beat0_time)
        common_miss.push_back($sformatf("the first beat, taken at %0.3f ns, was not taken in the first cycle of tap_ready high",
                                        beat0_time));
    end
  endtask

  // one reset of both domains
  task automatic judge_both(input int sure);
    realtime release_cfg, release_tap;
    release_cfg = first_after(cfg_rises, mgmt_edge_after(tm0, 3));
    release_tap = first_after(tap_rises, core_edge_after(tc0, 3));
    if (release_cfg < 0.0) both_miss.push_back("cfg_ready did not rise after the resets");
    else if (release_cfg <= tl)
      both_miss.push_back($sformatf("cfg_ready rose at %0.3f ns, %0.3f ns before the later pin rose", release_cfg, tl - release_cfg));
    else if (release_cfg - tl > WINDOW)
      both_miss.push_back($sformatf("cfg_ready rose %0.3f ns after the later pin rose, beyond %0.1f ns", release_cfg - tl, WINDOW));
    if (release_tap < 0.0) both_miss.push_back("tap_ready did not rise after the resets");
    else if (release_tap <= tl)
      both_miss.push_back($sformatf("tap_ready rose at %0.3f ns, %0.3f ns before the later pin rose", release_tap, tl - release_tap));
    else if (tm1 > tc1 && release_cfg >= 0.0 && release_tap < release_cfg - MGMT_PERIOD - 10 * CORE_PERIOD)
      // cfg_ready is high in the first cycle after the management side's reset ends, and the core's ends at
      // most 10 core cycles before it
      both_miss.push_back($sformatf("tap_ready rose at %0.3f ns, %0.3f ns before cfg_ready, so the core left its reset more than 10 core cycles before the management side",
                                    release_tap, release_cfg - release_tap));
    if (late_abort >= 0.0)
      both_miss.push_back($sformatf("an abort trailer left at %0.3f ns, after the management port closed", late_abort));
    foreach (commit_times[i])
      if (commit_times[i] < release_cfg || release_cfg < 0.0) begin
        both_miss.push_back($sformatf("a COMMIT was taken at %0.3f ns, before cfg_ready rose after the resets", commit_times[i]));
        break;
      end
    if (commit_count >= 0 && commit_count != sure)
      both_miss.push_back($sformatf("commit_count %0d, expected %0d: a COMMIT as the first packet after the resets did not pass",
                                    commit_count, sure));
  endtask

  // two resets alone
  task automatic judge_alone(input int sure, input int optional);
    realtime release_cfg, release_tap, low;
    release_cfg = first_after(cfg_rises, mgmt_edge_after(tm0, 3));
    release_tap = first_after(tap_rises, core_edge_after(tc0, 3));
    if (release_cfg < 0.0) alone_miss.push_back("cfg_ready did not rise after the management reset");
    else if (release_cfg <= tm1)
      alone_miss.push_back($sformatf("cfg_ready rose at %0.3f ns, before the management pin rose", release_cfg));
    else if (release_cfg - tm1 > WINDOW)
      alone_miss.push_back($sformatf("cfg_ready rose %0.3f ns after the management pin rose, beyond %0.1f ns", release_cfg - tm1, WINDOW));
    if (release_tap < 0.0) alone_miss.push_back("tap_ready did not rise after the core reset");
    else if (release_tap <= tc1)
      alone_miss.push_back($sformatf("tap_ready rose at %0.3f ns, before the core pin rose", release_tap));
    if (!core_first) begin
      if (release_cfg > mgmt_edge_after(tc0, 4))
        alone_miss.push_back($sformatf("the management side left its reset at %0.3f ns, after it saw the core pin low",
                                       release_cfg));
      low = cfg_low_within(mgmt_edge_after(release_cfg, 1), tc1 + WINDOW + 40 * MGMT_PERIOD);
      if (low < 0.0) alone_miss.push_back("cfg_ready did not fall for the core reset");
    end
    if (commit_count >= 0 && (commit_count < sure || commit_count > sure + optional))
      alone_miss.push_back($sformatf("commit_count %0d, expected %0d to %0d", commit_count, sure, sure + optional));
  endtask

  task automatic run_trial(input int trial_offset, input bit from_power_on);
    realtime start, deadline, earliest;
    int sure, optional;
    int bins_of [2];
    string outcome;
    string class_name;
    string set_name;
    bit passed;
    offset = trial_offset;
    clear_trial();
    recording = 1'b1;
    // the default set's accumulation takes 128 bins, so only some trials take their first beat right after
    // the reset: every overlapping offset and every Nth of the others
    default_set = (default_every > 0) && ((trial_offset - first_offset) % default_every == 0
                                          || (trial_offset > -mgmt_cycles * MGMT_PERIOD / CORE_PERIOD
                                              && trial_offset < core_cycles));

    if (from_power_on) begin
      // the result packet is the only place where the COMMIT's effect shows, so an accumulation follows, of the
      // default set or of a 4-bin set committed after it
      default_set = (short_set == 0);
      for (int beat = 0; beat < BEATS; beat++) check_beats[beat] = check_beat();
      start = $realtime;
    end else begin
      // a new phase of the management clock
      mgmt_stretch = below(2500) / 1000.0;
      wait_mgmt(2);
      random_state_before();
      for (int beat = 0; beat < BEATS; beat++) check_beats[beat] = check_beat();

      // the pins, the core pin's fall at a random phase of its clock
      @(posedge clk_core);
      start = $realtime + 5 * CORE_PERIOD + (50 + below(850)) / 1000.0;
    end
    tc0 = start + ((trial_offset < 0) ? -trial_offset : 0) * CORE_PERIOD;
    tm0 = tc0 + trial_offset * CORE_PERIOD;
    tc1 = tc0 + core_cycles * CORE_PERIOD;
    tm1 = tm0 + mgmt_cycles * MGMT_PERIOD;
    tl = (tc1 > tm1) ? tc1 : tm1;
    core_first = tc0 < tm0;
    earliest = core_first ? tc0 : tm0;
    fork
      begin
        // nonblocking, so that a fall at time 0 reaches every process
        delay_until(tc0);
        rst_core_n <= 1'b0;
        tc0 = $realtime;
        delay_until(tc1);
        rst_core_n <= 1'b1;
        tc1 = $realtime;
      end
      begin
        delay_until(tm0);
        rst_mgmt_n <= 1'b0;
        tm0 = $realtime;
        delay_until(tm1);
        rst_mgmt_n <= 1'b1;
        tm1 = $realtime;
      end
      begin
        delay_until(earliest);
        res_mode = READY_RANDOM;
      end
      configure_through_resets();
      if (default_set) tap_through_resets();
    join
    res_mode = READY_HIGH;
    tl = (tc1 > tm1) ? tc1 : tm1;
    core_first = tc0 < tm0;
    if (tc0 == tm0 || (core_first && tm0 < tc1) || (!core_first && tc0 < tm1)) pair = OVERLAPPING;
    else if ((core_first ? tm0 - tc1 : tc0 - tm1) <= WINDOW) pair = WINDOW_PAIR;
    else pair = SEPARATE;

    if (default_set) begin
      bins_of = '{DEFAULT_BINS, 0};
      expect_packet(1, bins_of);
    end else begin
      // the check snapshot after a COMMIT of a short set, its first beat offered while the reload holds
      // tap_ready low
      deadline = tl + 4000 * CORE_PERIOD;
      while (tap_ready !== 1'b1 && $realtime < deadline) @(posedge clk_core);
      wait_mgmt(40);
      add_word(1'b0, {8'h03, 8'h00, 16'd1});
      add_word(1'b1, {16'h0, 8'd1, 8'(CHECK_BINS)});
      add_word(1'b0, {8'h04, 8'd2, 16'd2});
      add_word(1'b0, {16'h0, 8'd2, 8'd0});
      add_word(1'b1, {16'h0, 8'd2, 8'd2});
      add_word(1'b1, COMMIT);
      send_words();
      deadline = $realtime + 400 * CORE_PERIOD;
      do @(posedge clk_core); while (tap_ready !== 1'b0 && $realtime < deadline);
      if (tap_ready !== 1'b0) begin
        fail("tap_ready did not fall for a COMMIT before the first beat of an accumulation");
      end else begin
        #(CORE_SKEW);
        {tap_symbol, tap_field} = check_beats[0];
        tap_valid = 1'b1;
        do @(posedge clk_core); while (tap_ready !== 1'b1 && $realtime < deadline + 4000 * CORE_PERIOD);
        if (tap_ready === 1'b1) begin
          beat0_time = $realtime;
          send_rest_of_check();
        end else begin
          fail("tap_ready did not rise again after a COMMIT before the first beat");
          #(CORE_SKEW) tap_valid = 1'b0;
        end
      end
      bins_of = '{2, 2};
      expect_packet(2, bins_of);
    end
    deadline = $realtime + ((default_set ? DEFAULT_BINS : CHECK_BINS) * 1100 + 5000) * CORE_PERIOD;
    while ($realtime < deadline && !(packet_start.size() > 0 && packet_start[packet_start.size() - 1] > tl
                                     && packet_kind[packet_kind.size() - 1] == PACKET_WHOLE))
      @(posedge clk_mgmt);
    wait_mgmt(20);
    recording = 1'b0;

    judge_common(sure, optional);
    tap_release = first_after(tap_rises, core_edge_after(tc0, 3));
    cfg_release = -1.0;
    foreach (commit_times[i])
      if (cfg_release < 0.0 && commit_times[i] > tl) cfg_release = last_before(cfg_rises, commit_times[i]);
    judge_both(sure);
    judge_alone(sure, optional);
    class_count[pair]++;
    trials++;
    case (pair)
      OVERLAPPING: begin
        class_name = "overlapping";
        passed = common_miss.size() == 0 && both_miss.size() == 0;
        outcome = both_miss.size() == 0 ? "one reset of both" : (alone_miss.size() == 0 ? "two resets alone" : "neither");
        if (!passed) fail(common_miss.size() > 0 ? common_miss[0] : both_miss[0]);
      end
      SEPARATE: begin
        class_name = "separate";
        passed = common_miss.size() == 0 && alone_miss.size() == 0;
        outcome = alone_miss.size() == 0 ? "two resets alone" : (both_miss.size() == 0 ? "one reset of both" : "neither");
        if (!passed) fail(common_miss.size() > 0 ? common_miss[0] : alone_miss[0]);
      end
      default: begin
        class_name = "window";
        passed = common_miss.size() == 0 && (both_miss.size() == 0 || alone_miss.size() == 0);
        if (both_miss.size() == 0 && alone_miss.size() == 0) begin
          outcome = "either";
          window_either++;
        end else if (both_miss.size() == 0) begin
          outcome = "one reset of both";
          window_both++;
        end else if (alone_miss.size() == 0) begin
          outcome = "two resets alone";
          window_alone++;
        end else begin
          outcome = "neither";
        end
        if (!passed) fail(common_miss.size() > 0 ? common_miss[0]
                          : $sformatf("%s; as two resets alone: %s", both_miss[0], alone_miss[0]));
      end
    endcase
    if (trial_failed) failed_trials++;
    if (default_set) set_name = "default";
    else set_name = "short";
    $display("%sTRIAL offset %0d %s: %s, core pin %0.3f to %0.3f ns, management pin %0.3f to %0.3f ns, cfg_ready %s, tap_ready %s from the later pin rise, commit_count %0d, %s set, %s",
             power_on ? $sformatf("POWER-ON seed %0d ", seed) : "", trial_offset, class_name, outcome, tc0, tc1, tm0, tm1,
             cfg_release >= 0.0 ? $sformatf("%0.3f ns", cfg_release - tl) : "never",
             tap_release >= 0.0 ? $sformatf("%0.3f ns", tap_release - tl) : "never",
             commit_count, set_name, trial_failed ? {"FAIL: ", trial_reason} : "pass");
    if (trial_failed) begin
      foreach (common_miss[i]) if (i > 0) $display("  also: %s", common_miss[i]);
      if (pair != SEPARATE) foreach (both_miss[i]) $display("  as one reset of both: %s", both_miss[i]);
      if (pair != OVERLAPPING) foreach (alone_miss[i]) $display("  as two resets alone: %s", alone_miss[i]);
    end
  endtask

  // watchdog

  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = $test$plusargs("power_on=") ? 400.0 : 20000.0;
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog: %0.0f us of simulated time, %0d trials done, offset %0d", limit_us, trials, offset);
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("mgmt_cycles=%d", mgmt_cycles));
    first_offset = -$rtoi($ceil(MARGIN_CYCLES + mgmt_cycles * MGMT_PERIOD / CORE_PERIOD));
    last_offset = core_cycles + MARGIN_CYCLES;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first=%d", first_offset));
    void'($value$plusargs("last=%d", last_offset));
    void'($value$plusargs("default_every=%d", default_every));
    void'($value$plusargs("repeats=%d", repeats));
    void'($value$plusargs("short_set=%d", short_set));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);

    // a power-on trial: for an offset d, the pin that falls first is low from time 0, the other falls d core
    // cycles after the core pin's fall
    if ($value$plusargs("power_on=%d", power_offset)) begin
      power_on = 1'b1;
      $display("POWER-ON TRIAL offset %0d core cycles from the core pin's fall, seed %0d, pins of %0d core and %0d management cycles",
               power_offset, seed, core_cycles, mgmt_cycles);
      run_trial(power_offset, 1'b1);
      $display("POWER-ON: %0d of 1 trials, %0d failed", trials, failed_trials);
      if (failures == 0 && trials == 1) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %0d of %0d trials, first at %s", failed_trials, trials, first_failure);
        $fatal(1, "%0d checks failed", failures);
      end
    end else begin
      // power-on reset of the sweep
      rst_core_n = 1'b0;
      rst_mgmt_n = 1'b0;
      repeat (16) @(posedge clk_mgmt);
      @(posedge clk_core);
      #(CORE_SKEW) rst_core_n = 1'b1;
      @(posedge clk_mgmt);
      #(MGMT_SKEW) rst_mgmt_n = 1'b1;
      repeat (40) @(posedge clk_mgmt);
      if (cfg_ready !== 1'b1 || tap_ready !== 1'b1) fail("the ports did not open after the power-on reset");
      checking_core = 1'b1;
      checking_mgmt = 1'b1;
      stream_open = 1'b1;

      $display("OVERLAP SWEEP offsets %0d to %0d core cycles from the core pin's fall, seed %0d, the default set every %0d trials, pins of %0d core and %0d management cycles",
               first_offset, last_offset, seed, default_every, core_cycles, mgmt_cycles);
      for (int trial_offset = first_offset; trial_offset <= last_offset; trial_offset++)
        repeat (repeats) run_trial(trial_offset, 1'b0);

      $display("OVERLAP SWEEP: %0d of %0d trials, %0d overlapping, %0d window (%0d one reset of both, %0d two resets alone, %0d either), %0d separate, %0d failed",
               trials, repeats * (last_offset - first_offset + 1), class_count[OVERLAPPING], class_count[WINDOW_PAIR], window_both, window_alone, window_either,
               class_count[SEPARATE], failed_trials);
      if (failures == 0 && trials == repeats * (last_offset - first_offset + 1)) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL %0d of %0d trials, first at %s", failed_trials, trials, first_failure);
        $fatal(1, "%0d checks failed", failures);
      end
    end
  end

endmodule
