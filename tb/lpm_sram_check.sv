`timescale 1ns/1ps

module lpm_sram_check
  import lpm_pkg::LANES;
(
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         tap_valid,
  input logic         tap_ready,
  input logic [319:0] tap_field,
  input logic [95:0]  tap_symbol,
  input logic         test_mode
);

  localparam int BEATS = 256;
  localparam int BUFFER_WORDS = 256;
  localparam int PROFILE_WORDS = 128;
  localparam int RX = 0;
  localparam int REF = 1;
  localparam int MAX_REPORTS = 20;

  // A beat taken at the port at edge 0 passes the port, channel, ingest and mapping registers at
  // edges 0 to 3 and is written into its buffer SRAM at edge 4, as the interface gives. The
  // requirement's five cycles hold the port register and the SRAM write, so edge 4 ends the fifth
  // cycle when the beat's cycle at the pins counts as the first. The plan's budget row counts from
  // edge 0 and would allow edge 5, so the check holds every write to edge 4.
  localparam int WRITE_EDGE = 4;

  // a beat still unwritten this many edges after its capture is reported missing
  localparam int GIVE_UP_EDGE = 8;

  typedef struct {
    longint         cycle;
    int             pair;
    int             address;
    logic [319:0]   field;
    logic [95:0]    symbol;
    logic [LANES-1:0] rx_done;
    logic [LANES-1:0] ref_done;
  } beat_t;

  // macro pins by lane, pair and kind
  logic        buffer_ce [LANES][2][2];
  logic        buffer_we [LANES][2][2];
  logic [7:0]  buffer_addr [LANES][2][2];
  logic [63:0] buffer_wd [LANES][2][2];
  logic        profile_ce [LANES];
  logic        ctl_load [LANES];
  logic [15:0] coef_scale [LANES];

  logic [63:0] saved_buffer [LANES][2][2][BUFFER_WORDS];
  logic [63:0] saved_profile [LANES][PROFILE_WORDS];

`define LANE_PINS(lane) \
  assign buffer_ce[lane][0][RX] = u_lane``lane.u_rx_buf0.u_macro.ce_in; \
  assign buffer_we[lane][0][RX] = u_lane``lane.u_rx_buf0.u_macro.we_in; \
  assign buffer_addr[lane][0][RX] = u_lane``lane.u_rx_buf0.u_macro.addr_in; \
  assign buffer_wd[lane][0][RX] = u_lane``lane.u_rx_buf0.u_macro.wd_in; \
  assign buffer_ce[lane][0][REF] = u_lane``lane.u_ref_buf0.u_macro.ce_in; \
  assign buffer_we[lane][0][REF] = u_lane``lane.u_ref_buf0.u_macro.we_in; \
  assign buffer_addr[lane][0][REF] = u_lane``lane.u_ref_buf0.u_macro.addr_in; \
  assign buffer_wd[lane][0][REF] = u_lane``lane.u_ref_buf0.u_macro.wd_in; \
  assign buffer_ce[lane][1][RX] = u_lane``lane.u_rx_buf1.u_macro.ce_in; \
  assign buffer_we[lane][1][RX] = u_lane``lane.u_rx_buf1.u_macro.we_in; \
  assign buffer_addr[lane][1][RX] = u_lane``lane.u_rx_buf1.u_macro.addr_in; \
  assign buffer_wd[lane][1][RX] = u_lane``lane.u_rx_buf1.u_macro.wd_in; \
  assign buffer_ce[lane][1][REF] = u_lane``lane.u_ref_buf1.u_macro.ce_in; \
  assign buffer_we[lane][1][REF] = u_lane``lane.u_ref_buf1.u_macro.we_in; \
  assign buffer_addr[lane][1][REF] = u_lane``lane.u_ref_buf1.u_macro.addr_in; \
  assign buffer_wd[lane][1][REF] = u_lane``lane.u_ref_buf1.u_macro.wd_in; \
  assign profile_ce[lane] = u_lane``lane.u_profile.u_macro.ce_in; \
  assign ctl_load[lane] = u_lane``lane.ctl_load; \
  assign coef_scale[lane] = u_lane``lane.coef_scale; \
  always @(posedge test_mode) begin \
    saved_buffer[lane][0][RX] = u_lane``lane.u_rx_buf0.u_macro.words; \
    saved_buffer[lane][0][REF] = u_lane``lane.u_ref_buf0.u_macro.words; \
    saved_buffer[lane][1][RX] = u_lane``lane.u_rx_buf1.u_macro.words; \
    saved_buffer[lane][1][REF] = u_lane``lane.u_ref_buf1.u_macro.words; \
    saved_profile[lane] = u_lane``lane.u_profile.u_macro.words; \
  end \
  always @(negedge test_mode) begin \
    compare_buffer(lane, 0, RX, u_lane``lane.u_rx_buf0.u_macro.words); \
    compare_buffer(lane, 0, REF, u_lane``lane.u_ref_buf0.u_macro.words); \
    compare_buffer(lane, 1, RX, u_lane``lane.u_rx_buf1.u_macro.words); \
    compare_buffer(lane, 1, REF, u_lane``lane.u_ref_buf1.u_macro.words); \
    compare_profile(lane, u_lane``lane.u_profile.u_macro.words); \
  end

  `LANE_PINS(0)
  `LANE_PINS(1)
  `LANE_PINS(2)
  `LANE_PINS(3)
  `LANE_PINS(4)
  `LANE_PINS(5)
  `LANE_PINS(6)
  `LANE_PINS(7)
`undef LANE_PINS

  // state
  longint cycle = 0;
  int     errors = 0;
  bit     judging = 1'b0;
  bit     reset_seen = 1'b0;
  int     beat_index = 0;
  int     snapshot = 0;
  beat_t  pending [$];

  bit     open [LANES][2][2];
  int     handled [LANES][2][2];
  logic [15:0] scale [LANES];
  bit     scale_known [LANES];
  longint load_cycle [LANES];

  // results
  int     beats_judged = 0;
  int     beats_dropped = 0;
  int     beats_exempt = 0;
  int     writes_judged = 0;
  int     largest [LANES];
  int     windows = 0;
  longint window_cycles = 0;
  int     sram_compares = 0;

  function automatic string buffer_name(input int lane, input int pair, input int kind);
    return $sformatf("lane %0d %s buffer %0d", lane, kind == RX ? "received" : "reference", pair);
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("SRAM FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // expected words, mapped as the interface gives
  function automatic logic [63:0] received_word(input logic [39:0] field);
    logic [63:0] word;
    for (int rail = 0; rail < 4; rail++) begin
      word[16*rail +: 16] = {{2{field[10*rail+9]}}, field[10*rail +: 10], 4'b0000};
    end
    return word;
  endfunction

  function automatic logic [63:0] reference_word(input logic [11:0] symbol, input logic [15:0] level_scale);
    logic [63:0] word;
    int level;
    for (int rail = 0; rail < 4; rail++) begin
      level = (2 * int'(symbol[3*rail +: 3]) - 7) * int'($signed(level_scale));
      if (level > 32767) level = 32767;
      if (level < -32768) level = -32768;
      word[16*rail +: 16] = 16'(level);
    end
    return word;
  endfunction

  // contents across a scan window
  function automatic void compare_buffer(input int lane, input int pair, input int kind,
                                         input logic [63:0] words [BUFFER_WORDS]);
    int changed;
    int first;
    changed = 0;
    first = -1;
    for (int address = 0; address < BUFFER_WORDS; address++) begin
      if (words[address] !== saved_buffer[lane][pair][kind][address]) begin
        changed++;
        if (first < 0) first = address;
      end
    end
    sram_compares++;
    if (changed > 0)
      fail($sformatf("%s: %0d words changed while test_mode was 1, the first at address %0d",
                     buffer_name(lane, pair, kind), changed, first));
  endfunction

  function automatic void compare_profile(input int lane, input logic [63:0] words [PROFILE_WORDS]);
    int changed;
    int first;
    changed = 0;
    first = -1;
    for (int address = 0; address < PROFILE_WORDS; address++) begin
      if (words[address] !== saved_profile[lane][address]) begin
        changed++;
        if (first < 0) first = address;
      end
    end
    sram_compares++;
    if (changed > 0)
      fail($sformatf("lane %0d profile: %0d words changed while test_mode was 1, the first at address %0d",
                     lane, changed, first));
  endfunction

  // every SRAM blocked in test mode
  function automatic void check_blocked();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int kind = RX; kind <= REF; kind++) begin
          if (buffer_ce[lane][pair][kind] !== 1'b0)
            fail($sformatf("%s enabled while test_mode is 1", buffer_name(lane, pair, kind)));
        end
      end
      if (profile_ce[lane] !== 1'b0) fail($sformatf("lane %0d profile enabled while test_mode is 1", lane));
    end
  endfunction

  // A core reset or a scan window ends the judging of beats in flight, since the interface does not
  // say which of them are still written. Judging starts again at the first beat after a core reset.
  function automatic void stop_judging(input bit by_reset);
    beats_dropped += pending.size();
    pending.delete();
    foreach (open[lane, pair, kind]) open[lane][pair][kind] = 1'b0;
    judging = 1'b0;
    reset_seen = by_reset;
    if (by_reset) begin
      foreach (scale_known[lane]) scale_known[lane] = 1'b0;
    end
  endfunction

  function automatic void load_scales();
    for (int lane = 0; lane < LANES; lane++) begin
      if (ctl_load[lane] === 1'b1) begin
        scale[lane] = coef_scale[lane];
        scale_known[lane] = 1'b1;
        load_cycle[lane] = cycle;
      end
    end
  endfunction

  function automatic void judge_write(input int lane, input int pair, input int kind);
    int index;
    int oldest;
    int latency;
    logic [63:0] expected;
    bit done;

    // the beat of the written address, else the oldest beat still due in this buffer
    index = -1;
    oldest = -1;
    for (int i = 0; i < pending.size(); i++) begin
      done = (kind == RX) ? pending[i].rx_done[lane] : pending[i].ref_done[lane];
      if (pending[i].pair != pair || done) continue;
      if (oldest < 0) oldest = i;
      if (index < 0 && buffer_addr[lane][pair][kind] === 8'(pending[i].address)) index = i;
    end
    if (index < 0) index = oldest;
    if (index < 0) begin
      fail($sformatf("%s written at address %0d with no beat due, a doubled or stray write",
                     buffer_name(lane, pair, kind), buffer_addr[lane][pair][kind]));
      return;
    end
    latency = int'(cycle - pending[index].cycle);
    if (kind == RX) begin
      expected = received_word(pending[index].field[40*lane +: 40]);
      pending[index].rx_done[lane] = 1'b1;
    end else begin
      if (!scale_known[lane])
        fail($sformatf("lane %0d took a beat with no ctl_load since the core reset", lane));
      else if (load_cycle[lane] > pending[index].cycle + 1)
        fail($sformatf("lane %0d loaded its scale at cycle %0d, after the beat of cycle %0d reached it",
                       lane, load_cycle[lane], pending[index].cycle));
      expected = reference_word(pending[index].symbol[12*lane +: 12], scale[lane]);
      pending[index].ref_done[lane] = 1'b1;
    end
    handled[lane][pair][kind]++;
    writes_judged++;
    if (latency > largest[lane]) largest[lane] = latency;
    if (latency != WRITE_EDGE)
      fail($sformatf("%s: word %0d of a snapshot written %0d cycles after the port took it, the interface gives %0d",
                     buffer_name(lane, pair, kind), pending[index].address, latency, WRITE_EDGE));
    if (buffer_addr[lane][pair][kind] !== 8'(pending[index].address))
      fail($sformatf("%s: word %0d of a snapshot written at address %0d", buffer_name(lane, pair, kind),
                     pending[index].address, buffer_addr[lane][pair][kind]));
    if (buffer_wd[lane][pair][kind] !== expected)
      fail($sformatf("%s: word %0d of a snapshot written as %h, expected %h", buffer_name(lane, pair, kind),
                     pending[index].address, buffer_wd[lane][pair][kind], expected));
  endfunction

  // writes and reads of the buffers that a snapshot is filling
  function automatic void judge_buffers();
    bit enabled;
    bit writing;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pair = 0; pair < 2; pair++) begin
        for (int kind = RX; kind <= REF; kind++) begin
          enabled = (buffer_ce[lane][pair][kind] === 1'b1);
          writing = (buffer_we[lane][pair][kind] === 1'b1);
          if (!open[lane][pair][kind] || !enabled) continue;
          if (!writing) begin
            // the first read after the last word is the step engine taking the pair
            if (handled[lane][pair][kind] < BEATS)
              fail($sformatf("%s read while its snapshot is written, after %0d of %0d words",
                             buffer_name(lane, pair, kind), handled[lane][pair][kind], BEATS));
            open[lane][pair][kind] = 1'b0;
          end else begin
            judge_write(lane, pair, kind);
          end
        end
      end
    end
  endfunction

  function automatic void judge_overdue();
    for (int i = 0; i < pending.size(); i++) begin
      if (cycle - pending[i].cycle < GIVE_UP_EDGE) continue;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!pending[i].rx_done[lane]) begin
          fail($sformatf("%s: word %0d of a snapshot never written", buffer_name(lane, pending[i].pair, RX),
                         pending[i].address));
          pending[i].rx_done[lane] = 1'b1;
          handled[lane][pending[i].pair][RX]++;
        end
        if (!pending[i].ref_done[lane]) begin
          fail($sformatf("%s: word %0d of a snapshot never written", buffer_name(lane, pending[i].pair, REF),
                         pending[i].address));
          pending[i].ref_done[lane] = 1'b1;
          handled[lane][pending[i].pair][REF]++;
        end
      end
    end
    while (pending.size() > 0 && &pending[0].rx_done && &pending[0].ref_done) begin
      void'(pending.pop_front());
      beats_judged++;
    end
  endfunction

  function automatic void take_beat();
    beat_t beat;
    if (!judging && reset_seen) begin
      judging = 1'b1;
      beat_index = 0;
      snapshot = 0;
    end
    if (!judging) begin
      beats_exempt++;
      return;
    end
    beat.cycle = cycle;
    beat.pair = snapshot % 2;
    beat.address = beat_index;
    beat.field = tap_field;
    beat.symbol = tap_symbol;
    beat.rx_done = '0;
    beat.ref_done = '0;
    if (beat_index == 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int kind = RX; kind <= REF; kind++) begin
          open[lane][beat.pair][kind] = 1'b1;
          handled[lane][beat.pair][kind] = 0;
        end
      end
    end
    pending.push_back(beat);
    beat_index++;
    if (beat_index == BEATS) begin
      beat_index = 0;
      snapshot++;
    end
  endfunction

  // the pins are sampled as the macros see them at this edge
  always @(posedge clk_core) begin
    cycle++;
    load_scales();
    if (test_mode === 1'b1) begin
      check_blocked();
      window_cycles++;
      stop_judging(1'b0);
      if (tap_valid === 1'b1 && tap_ready === 1'b1 && rst_core_n === 1'b1) beats_exempt++;
    end else if (rst_core_n !== 1'b1) begin
      stop_judging(1'b1);
    end else begin
      judge_buffers();
      judge_overdue();
      if (tap_valid === 1'b1 && tap_ready === 1'b1) take_beat();
    end
  end

  always @(posedge test_mode) windows++;

  final begin
    string latencies;
    beats_dropped += pending.size();
    latencies = "";
    for (int lane = 0; lane < LANES; lane++) latencies = {latencies, $sformatf(" %0d", largest[lane])};
    $display("SRAM CHECK %s: %0d beats judged, %0d dropped by a core reset or scan window, %0d taken while not judged, %0d writes judged, largest write latency by lane%s, %0d scan windows of %0d cycles, %0d SRAMs compared across them, %0d errors",
             errors == 0 ? "PASS" : "FAIL", beats_judged, beats_dropped, beats_exempt, writes_judged, latencies,
             windows, window_cycles, sram_compares, errors);
  end

endmodule

// The sign-off bench may not reach inside the design, so only the project's own SRAM check compiles
// this file with the bench, and the checker watches the 40 macros from within the top.
bind lpm_top lpm_sram_check u_sram_check (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .tap_valid  (tap_valid),
  .tap_ready  (tap_ready),
  .tap_field  (tap_field),
  .tap_symbol (tap_symbol),
  .test_mode  (test_mode)
);
