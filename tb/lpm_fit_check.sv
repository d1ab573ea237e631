`timescale 1ns/1ps

module lpm_fit_check
  import lpm_pkg::MAX_SPANS;
(
  input logic clk_core,
  input logic core_rst_n
);

  localparam int MAX_REPORTS = 20;

  // The amplifier fit's proof holds gain and tilt from 8 cycles after a lane 7 end of a span other than 0
  // until 4 cycles after the first end that follows it, so the formatter must take its word in that window.
  localparam int SETTLE_CYCLES = 8;
  localparam int HOLD_CYCLES = 4;

  localparam logic [1:0] READOUT_IDLE = 2'd0;

  // amplifier fit inputs
  logic       end_valid;
  logic [3:0] end_span;
  logic [2:0] end_lane;

  assign end_valid = u_amp_fit.end_valid;
  assign end_span = u_amp_fit.end_span;
  assign end_lane = u_amp_fit.end_lane;

  // the formatter's choice of word, in its own order of priority
  logic       amp_read;
  logic       started;
  logic       packet_done;
  logic [4:0] span_count;

  assign amp_read = u_res_fmt.push & u_res_fmt.amp_due & ~u_res_fmt.started & ~u_res_fmt.info_due
                  & ~u_res_fmt.fit_valid & ~u_res_fmt.second_due;
  assign started = u_res_fmt.started;
  assign packet_done = u_res_fmt.packet_done;
  assign span_count = u_res_fmt.span_count;

  // span table as the readout reads it
  logic [1:0]                 readout_state;
  logic [4:0]                 table_count;
  logic [MAX_SPANS*8-1:0]     table_first;
  logic [MAX_SPANS*8-1:0]     table_bins;

  assign readout_state = u_readout.state;
  assign table_count = u_seq.span_count;
  assign table_first = u_seq.span_first;
  assign table_bins = u_seq.span_bins;

  // state
  longint cycle = 0;
  int     errors = 0;
  bit     lane_seven = 1'b0;
  longint lane_seven_cycle;
  bit     later = 1'b0;
  longint later_cycle;
  logic [3:0] last_span;
  bit     packet_open = 1'b0;
  int     packet_spans;
  int     packet_reads;
  bit     table_seen = 1'b0;
  logic [4:0]             last_count;
  logic [MAX_SPANS*8-1:0] last_first;
  logic [MAX_SPANS*8-1:0] last_bins;

  // results
  int     reads_judged = 0;
  int     reads_in_reset = 0;
  int     nearest_settle = -1;
  int     farthest_hold = -1;
  int     shortest_gap = -1;
  int     packets_judged = 0;
  int     packets_dropped = 0;
  longint busy_cycles = 0;
  int     table_changes = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("FIT FAIL %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // the formatter's read against the last lane 7 end and the first end after it
  function automatic void judge_read();
    int settle;
    int hold;
    reads_judged++;
    packet_reads++;
    if (!lane_seven) begin
      fail("amplifier word taken with no lane 7 end of a span other than 0 since the core reset");
      return;
    end
    settle = int'(cycle - lane_seven_cycle);
    if (nearest_settle < 0 || settle < nearest_settle) nearest_settle = settle;
    if (settle < SETTLE_CYCLES)
      fail($sformatf("amplifier word taken %0d cycles after the lane 7 end of span %0d, at least %0d needed",
                     settle, last_span, SETTLE_CYCLES));
    if (later) begin
      hold = int'(cycle - later_cycle);
      if (hold > farthest_hold) farthest_hold = hold;
      if (hold > HOLD_CYCLES)
        fail($sformatf("amplifier word taken %0d cycles after the next span-lane end, at most %0d allowed",
                       hold, HOLD_CYCLES));
    end
  endfunction

  function automatic void track_ends();
    if (end_valid !== 1'b1) return;
    if (end_lane === 3'd7 && end_span !== 4'd0) begin
      lane_seven = 1'b1;
      lane_seven_cycle = cycle;
      last_span = end_span;
      later = 1'b0;
    end else if (lane_seven && !later) begin
      later = 1'b1;
      later_cycle = cycle;
      if (shortest_gap < 0 || cycle - lane_seven_cycle < shortest_gap) shortest_gap = int'(cycle - lane_seven_cycle);
    end
  endfunction

  // every readout that ends with its trailer takes one amplifier word for each span after the first
  function automatic void track_packets();
    if (started === 1'b1) begin
      if (packet_open) packets_dropped++;
      packet_open = 1'b1;
      packet_spans = int'(span_count);
      packet_reads = 0;
    end
    if (packet_done === 1'b1 && packet_open) begin
      packets_judged++;
      if (packet_reads != packet_spans - 1)
        fail($sformatf("result packet of %0d spans took %0d amplifier words, %0d expected",
                       packet_spans, packet_reads, packet_spans - 1));
      packet_open = 1'b0;
    end
  endfunction

  // The readout's spacing proof assumes that its span table holds still in every cycle in which the
  // readout is not idle, compared with the cycle before. An unknown state counts as not idle.
  function automatic void judge_table();
    bit changed;
    changed = table_seen && (table_count !== last_count || table_first !== last_first || table_bins !== last_bins);
    if (changed) table_changes++;
    if (table_seen && readout_state !== READOUT_IDLE) begin
      busy_cycles++;
      if (changed)
        fail($sformatf("span table changed while the readout is in state %0d: count %0d to %0d, %s",
                       readout_state, last_count, table_count,
                       table_bins !== last_bins ? "bins changed" : "bins held"));
    end
    last_count = table_count;
    last_first = table_first;
    last_bins = table_bins;
    table_seen = 1'b1;
  endfunction

  // signals are sampled as the registers see them at this edge
  always @(posedge clk_core) begin
    cycle++;
    judge_table();
    if (core_rst_n !== 1'b1) begin
      // a word taken in a reset cycle never leaves, since the reset empties the formatter's queue
      if (amp_read === 1'b1) reads_in_reset++;
      if (packet_open) packets_dropped++;
      packet_open = 1'b0;
      lane_seven = 1'b0;
      later = 1'b0;
    end else begin
      if (amp_read === 1'b1) judge_read();
      track_packets();
      track_ends();
    end
  end

  final begin
    if (packet_open) packets_dropped++;
    $display("FIT CHECK %s: %0d amplifier words judged, %0d taken in a reset cycle, nearest %0d cycles after a lane 7 end, farthest %0d cycles after a later end, shortest gap %0d cycles from a lane 7 end to the next, %0d packets judged, %0d unfinished, %0d busy readout cycles judged, %0d span table changes, %0d errors",
             errors == 0 ? "PASS" : "FAIL", reads_judged, reads_in_reset, nearest_settle, farthest_hold, shortest_gap,
             packets_judged, packets_dropped, busy_cycles, table_changes, errors);
  end

endmodule

// The sign-off bench may not reach inside the design, so only the project's own check compiles this file
// with the bench. The checker reads the formatter, the amplifier fit, the readout and the sequencer from
// within the top.
bind lpm_top lpm_fit_check u_fit_check (
  .clk_core   (clk_core),
  .core_rst_n (core_rst_n)
);
