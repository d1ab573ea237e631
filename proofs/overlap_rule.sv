// checks and bounds of the task, written by its .sby file
`include "overlap_checks.vh"

module overlap_rule
  import lpm_pkg::*;
(
  input logic                   clk_core,
  input logic                   clk_mgmt,
  input logic                   step,
  input logic                   core_pin_next,
  input logic                   mgmt_pin_next,
  input logic                   tap_valid,
  input logic [LANES*40-1:0]    tap_field,
  input logic [LANES*12-1:0]    tap_symbol,
  input logic                   cfg_valid,
  input logic [31:0]            cfg_data,
  input logic                   cfg_last,
  input logic                   res_ready,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  // reset pins, each held low for at least 4 cycles of its own clock, as in the port model of the flush-done
  // survivor; each pin changes on an edge of its own clock and is asynchronous to the other clock
  logic       rst_core_n = 1'b0;
  logic       rst_mgmt_n = 1'b0;
  logic [2:0] core_low = 3'd0;
  logic [2:0] mgmt_low = 3'd0;

  always_ff @(posedge clk_core) begin
    rst_core_n <= core_pin_next;
    if (rst_core_n) begin
      core_low <= 3'd0;
    end else if (core_low != 3'd4) begin
      core_low <= core_low + 3'd1;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    rst_mgmt_n <= mgmt_pin_next;
    if (rst_mgmt_n) begin
      mgmt_low <= 3'd0;
    end else if (mgmt_low != 3'd4) begin
      mgmt_low <= mgmt_low + 3'd1;
    end
  end

  // clock ratio as in the port model: the management clock rises at least once in every 3 core edges, and
  // the core clock at least once between two management edges
  logic       mgmt_toggle = 1'b0;
  logic       mgmt_toggle_seen = 1'b0;
  logic [2:0] core_without_mgmt = 3'd0;
  logic       core_toggle = 1'b0;
  logic       core_toggle_seen = 1'b0;
  logic [1:0] mgmt_without_core = 2'd0;

  always_ff @(posedge clk_mgmt) begin
    mgmt_toggle <= ~mgmt_toggle;
    core_toggle_seen <= core_toggle;
    if (core_toggle != core_toggle_seen) begin
      mgmt_without_core <= 2'd1;
    end else if (mgmt_without_core != 2'd3) begin
      mgmt_without_core <= mgmt_without_core + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    core_toggle <= ~core_toggle;
  end

  always_ff @(posedge clk_core) begin
    mgmt_toggle_seen <= mgmt_toggle;
    if (mgmt_toggle != mgmt_toggle_seen) begin
      core_without_mgmt <= 3'd1;
    end else if (core_without_mgmt != 3'd7) begin
      core_without_mgmt <= core_without_mgmt + 3'd1;
    end
  end

  lpm_top u_top (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_valid  (tap_valid),
    .tap_field  (tap_field),
    .tap_symbol (tap_symbol),
    .tap_ready  (),
    .clk_mgmt   (clk_mgmt),
    .rst_mgmt_n (rst_mgmt_n),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_last   (cfg_last),
    .cfg_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_last   (),
    .res_ready  (res_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // power-on: the first edges of each clock may still carry the unknown state of the synchronizer's plain
  // stages, so a release or a fall before the third edge of the domain's clock is not judged
  logic [1:0] core_edges = 2'd0;
  logic [1:0] mgmt_edges = 2'd0;

  always_ff @(posedge clk_core) begin
    if (core_edges != 2'd3) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  always_ff @(posedge clk_mgmt) begin
    if (mgmt_edges != 2'd3) begin
      mgmt_edges <= mgmt_edges + 2'd1;
    end
  end

  // the registers below run on the model's step, the global clock of the two-clock model (the script turns
  // them into global flip-flops), so each holds the value of the step before and sees every change of
  // either domain; a pair of resets overlaps when both pins are low in the same step, which is the
  // interface's second pin falling before the first pin rises, and a fall and a rise in the same step is
  // the window's edge at 0 ns, not an overlap
  logic       both_low;
  logic       both_high;
  logic [1:0] core_requests;
  logic [1:0] mgmt_requests;

  assign both_low = !rst_core_n && !rst_mgmt_n;
  assign both_high = rst_core_n && rst_mgmt_n;
  assign core_requests = {u_top.u_cfg_fifo.rd_req, u_top.u_res_fifo.wr_req};
  assign mgmt_requests = {u_top.u_cfg_fifo.wr_req, u_top.u_res_fifo.rd_req};

  logic       core_running_was = 1'b1;
  logic       mgmt_running_was = 1'b1;
  logic [1:0] core_requests_was = 2'b00;
  logic [1:0] mgmt_requests_was = 2'b00;
  logic       both_high_was = 1'b0;
  logic       clk_core_was = 1'b1;
  logic       clk_mgmt_was = 1'b1;

  always_ff @(posedge step) begin
    core_running_was <= u_top.core_rst_n;
    mgmt_running_was <= u_top.mgmt_rst_n;
    core_requests_was <= core_requests;
    mgmt_requests_was <= mgmt_requests;
    both_high_was <= both_high;
    clk_core_was <= clk_core;
    clk_mgmt_was <= clk_mgmt;
  end

  logic core_release;
  logic mgmt_release;
  logic core_fall;
  logic mgmt_fall;

  assign core_release = u_top.core_rst_n && !core_running_was && core_edges == 2'd3;
  assign mgmt_release = u_top.mgmt_rst_n && !mgmt_running_was && mgmt_edges == 2'd3;
  assign core_fall = !u_top.core_rst_n && core_running_was && core_edges == 2'd3;
  assign mgmt_fall = !u_top.mgmt_rst_n && mgmt_running_was && mgmt_edges == 2'd3;

  // since the last overlap: each pin seen high in a later step, and each request of that pin's domain
  // seen to fall after that; a request is held high while its side is in reset, so its fall after the pin
  // rose ends that reset's flush
  logic       core_pin_rose = 1'b0;
  logic       mgmt_pin_rose = 1'b0;
  logic [1:0] core_requests_dropped = 2'b00;
  logic [1:0] mgmt_requests_dropped = 2'b00;
  logic       core_pin_rose_next;
  logic       mgmt_pin_rose_next;
  logic [1:0] core_requests_dropped_next;
  logic [1:0] mgmt_requests_dropped_next;

  assign core_pin_rose_next = rst_core_n | (core_pin_rose & !both_low);
  assign mgmt_pin_rose_next = rst_mgmt_n | (mgmt_pin_rose & !both_low);
  assign core_requests_dropped_next = both_low ? 2'b00
                                    : core_requests_dropped | ({2{core_pin_rose}} & core_requests_was & ~core_requests);
  assign mgmt_requests_dropped_next = both_low ? 2'b00
                                    : mgmt_requests_dropped | ({2{mgmt_pin_rose}} & mgmt_requests_was & ~mgmt_requests);

  always_ff @(posedge step) begin
    core_pin_rose <= core_pin_rose_next;
    mgmt_pin_rose <= mgmt_pin_rose_next;
    core_requests_dropped <= core_requests_dropped_next;
    mgmt_requests_dropped <= mgmt_requests_dropped_next;
  end

  // A domain's overlap is judged at its next release once the domain's pin has been low for 2 edges of its
  // clock in or after the overlap. A pin that falls while the domain's previous reset is ending can see
  // that release in the edge after its fall, before the synchronizer passes the fall. That release ends
  // the previous reset and is judged against that reset's overlap, with the far pin and requests followed
  // since then; a later overlap supersedes, since its terms imply the earlier ones.
  logic       core_pending = 1'b0;
  logic       mgmt_pending = 1'b0;
  logic       core_armed = 1'b0;
  logic       mgmt_armed = 1'b0;
  logic       core_far_rose = 1'b0;
  logic       mgmt_far_rose = 1'b0;
  logic [1:0] core_far_dropped = 2'b00;
  logic [1:0] mgmt_far_dropped = 2'b00;
  logic       core_arm;
  logic       mgmt_arm;

  assign core_arm = (core_pending | both_low) && !rst_core_n && core_low >= 3'd2;
  assign mgmt_arm = (mgmt_pending | both_low) && !rst_mgmt_n && mgmt_low >= 3'd2;

  always_ff @(posedge step) begin
    if (core_release && core_armed) begin
      core_pending <= both_low;
      core_armed <= 1'b0;
    end else begin
      core_pending <= core_pending | both_low;
      core_armed <= core_armed | core_arm;
    end
    if (core_arm) begin
      core_far_rose <= mgmt_pin_rose_next;
      core_far_dropped <= mgmt_requests_dropped_next;
    end else begin
      core_far_rose <= core_far_rose | rst_mgmt_n;
      core_far_dropped <= core_far_dropped | ({2{core_far_rose}} & mgmt_requests_was & ~mgmt_requests);
    end
  end

  always_ff @(posedge step) begin
    if (mgmt_release && mgmt_armed) begin
      mgmt_pending <= both_low;
      mgmt_armed <= 1'b0;
    end else begin
      mgmt_pending <= mgmt_pending | both_low;
      mgmt_armed <= mgmt_armed | mgmt_arm;
    end
    if (mgmt_arm) begin
      mgmt_far_rose <= core_pin_rose_next;
      mgmt_far_dropped <= core_requests_dropped_next;
    end else begin
      mgmt_far_rose <= mgmt_far_rose | rst_core_n;
      mgmt_far_dropped <= mgmt_far_dropped | ({2{mgmt_far_rose}} & core_requests_was & ~core_requests);
    end
  end

  // the core's tap port after a release: the result FIFO's write side seen done at or after the release
  logic result_done_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    result_done_seen <= u_top.core_rst_n ? (result_done_seen | u_top.res_wr_flush_done) : u_top.res_wr_flush_done;
  end

  // a FIFO write side held blocked for good: the read side acknowledges a request that has already
  // dropped while the write pointer is not zero, so the acknowledge waits for a zero pointer that the
  // blocked side cannot write, with no request raised or crossing that would clear it and both reset
  // synchronizers settled high
  logic resets_settled;
  logic result_write_stuck;
  logic config_write_stuck;
  logic write_stuck;
  logic write_stuck_was = 1'b0;

  assign resets_settled =
      u_top.u_rst_core.u_sync.sync_stage == 2'b11 && u_top.u_rst_core.u_sync.hold_stage == 2'b11
      && u_top.u_rst_mgmt.u_sync.sync_stage == 2'b11 && u_top.u_rst_mgmt.u_sync.hold_stage == 2'b11;
  assign result_write_stuck =
      u_top.u_res_fifo.rd_ack && !u_top.u_res_fifo.wr_req && !u_top.u_res_fifo.rd_req
      && u_top.u_res_fifo.wr_bin != '0 && u_top.u_res_fifo.wr_gray != '0
      && u_top.u_res_fifo.u_wr_gray_sync.stage1 != '0 && u_top.u_res_fifo.u_wr_gray_sync.stage2 != '0
      && !u_top.u_res_fifo.u_wr_flush_sync.stage1[1] && !u_top.u_res_fifo.u_wr_flush_sync.stage2[1]
      && u_top.u_res_fifo.u_rd_flush_sync.stage1 == 2'b01 && u_top.u_res_fifo.u_rd_flush_sync.stage2 == 2'b01;
  assign config_write_stuck =
      u_top.u_cfg_fifo.rd_ack && !u_top.u_cfg_fifo.wr_req && !u_top.u_cfg_fifo.rd_req
      && u_top.u_cfg_fifo.wr_bin != '0 && u_top.u_cfg_fifo.wr_gray != '0
      && u_top.u_cfg_fifo.u_wr_gray_sync.stage1 != '0 && u_top.u_cfg_fifo.u_wr_gray_sync.stage2 != '0
      && !u_top.u_cfg_fifo.u_wr_flush_sync.stage1[1] && !u_top.u_cfg_fifo.u_wr_flush_sync.stage2[1]
      && u_top.u_cfg_fifo.u_rd_flush_sync.stage1 == 2'b01 && u_top.u_cfg_fifo.u_rd_flush_sync.stage2 == 2'b01;
  assign write_stuck = resets_settled && (result_write_stuck || config_write_stuck);

  always_ff @(posedge step) begin
    write_stuck_was <= write_stuck;
  end

  // a clean start: both pins held low for the first 16 core edges, so that no power-on state is left
  logic [4:0] start_edges = 5'd0;

  always_ff @(posedge clk_core) begin
    if (start_edges != 5'd16) begin
      start_edges <= start_edges + 5'd1;
    end
  end

  // release bound: core and management edges after the later pin rises, with both pins high since
  logic       core_edge;
  logic       mgmt_edge;
  logic [5:0] core_since = 6'd0;
  logic [5:0] mgmt_since = 6'd0;
  logic [5:0] core_since_now;
  logic [5:0] mgmt_since_now;

  assign core_edge = clk_core && !clk_core_was;
  assign mgmt_edge = clk_mgmt && !clk_mgmt_was;
  assign core_since_now = core_since + 6'(core_edge && both_high_was && core_since != 6'd63);
  assign mgmt_since_now = mgmt_since + 6'(mgmt_edge && both_high_was && mgmt_since != 6'd63);

  always_ff @(posedge step) begin
    core_since <= both_high ? core_since_now : 6'd0;
    mgmt_since <= both_high ? mgmt_since_now : 6'd0;
  end

  // result FIFO reads, taken on a management edge with the values of the step before
  logic result_read;
  logic result_read_was = 1'b0;

  assign result_read = u_top.res_rd_valid && u_top.res_rd_ready;

  always_ff @(posedge step) begin
    result_read_was <= result_read;
  end

  always_comb begin
    assume (!core_pin_next || rst_core_n || core_low >= 3'd3);
    assume (!mgmt_pin_next || rst_mgmt_n || mgmt_low >= 3'd3);
    assume (core_without_mgmt <= 3'd3);
    assume (mgmt_without_core <= 2'd1);
`ifdef CHECK_OVERLAP_CORE
    // the core leaves a reset that overlapped a management reset only after the management pin has risen
    // and both management requests have dropped
    assert (!core_release || !core_armed || (core_far_rose && core_far_dropped == 2'b11));
`endif
`ifdef CHECK_OVERLAP_MGMT
    assert (!mgmt_release || !mgmt_armed || (mgmt_far_rose && mgmt_far_dropped == 2'b11));
`endif
`ifdef CHECK_REENTRY_CORE
    // a domain out of reset enters it again only on a fall of its own pin
    assert (!core_fall || !rst_core_n);
`endif
`ifdef CHECK_REENTRY_MGMT
    assert (!mgmt_fall || !rst_mgmt_n);
`endif
`ifdef CLEAN_START
    if (start_edges != 5'd16) begin
      assume (!core_pin_next && !mgmt_pin_next);
    end
`endif
`ifdef CHECK_STUCK
    // pin sequences that leave a write side blocked with both pins high
    assert (!(both_high && write_stuck));
`endif
`ifdef CHECK_STUCK_HOLDS
    // once there, nothing but a pin's fall leaves it
    assert (!(write_stuck_was && both_high && both_high_was) || write_stuck);
`endif
`ifdef SETTLED_PINS
    // a pin falls again only once its domain has left the reset of its previous fall
    assume (!rst_core_n || core_pin_next || u_top.core_rst_n);
    assume (!rst_mgmt_n || mgmt_pin_next || u_top.mgmt_rst_n);
`endif
`ifdef CHECK_LATE_SEEN
    // the management side's requests cross in 2 edges, which the late-resolving synchronizers must break
    if (core_edges == 2'd3) begin
      assert (u_top.u_cfg_fifo.u_wr_flush_sync.stage1 == u_top.u_cfg_fifo.u_wr_flush_sync.data_before);
    end
`endif
`ifdef CHECK_TAP_FLUSH
    // no word is taken at the tap while the core's own flush of the result FIFO has not ended
    if (core_edges == 2'd3) begin
      assert (!u_top.tap_ready || result_done_seen || u_top.res_wr_flush_done);
    end
`endif
`ifdef CHECK_RESULT_READ
    // a word popped while the management side's internal reset holds is lost
    if (mgmt_edges == 2'd3 && mgmt_edge) begin
      assert (!result_read_was || mgmt_running_was);
    end
`endif
`ifdef CORE_ALONE
    // after the clean start only the core pin moves
    if (start_edges == 5'd16) begin
      assume (mgmt_pin_next);
    end
`endif
`ifdef CHECK_FLUSH_ANSWER
    // a domain leaves its reset only once the far side's acknowledge of each of its requests, and the far
    // side's view of that request, have dropped
    if (core_edges == 2'd3 && mgmt_edges == 2'd3) begin
      assert (!core_release || !(u_top.u_cfg_fifo.wr_ack || u_top.u_cfg_fifo.rd_req_at_wr
                                 || u_top.u_res_fifo.rd_ack || u_top.u_res_fifo.wr_req_at_rd));
      assert (!mgmt_release || !(u_top.u_cfg_fifo.rd_ack || u_top.u_cfg_fifo.wr_req_at_rd
                                 || u_top.u_res_fifo.wr_ack || u_top.u_res_fifo.rd_req_at_wr));
    end
`endif
`ifdef CHECK_BOUND
    // a bound of 0 is not checked
    if (both_high && ((`BOUND_CORE != 0 && core_since_now >= 6'(`BOUND_CORE))
                      || (`BOUND_MGMT != 0 && mgmt_since_now >= 6'(`BOUND_MGMT)))) begin
      assert (u_top.core_rst_n && u_top.mgmt_rst_n);
    end
`endif
  end

endmodule
