module flush_done_ports
  import lpm_pkg::*;
(
  input logic                   clk_core,
  input logic                   clk_mgmt,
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

  // the core reset bridge's window after its release, in core edges, that the quiet-core proof covers
  localparam int WINDOW_LIMIT = `WINDOW_LIMIT;

  // reset pins, each held low for at least 4 cycles of its own clock, as in the flush-done model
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

  // clock ratio: the management clock of 2.5 ns rises at least once in every 3 core edges of 941 ps, and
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

  // the window opens when the internal core reset ends and closes once the result FIFO's write side has
  // finished its flush; its bound is checked for a core reset alone, since a management request that
  // reaches the core after its release holds the window open for as long as that reset lasts
  logic                           result_done_seen = 1'b0;
  logic [$clog2(WINDOW_LIMIT+2):0] window_edges = '0;
  logic                           window_open;
  logic [2:0]                     core_edges = 3'd0;

  assign window_open = u_top.core_rst_n & ~result_done_seen & ~u_top.res_wr_flush_done;

  always_ff @(posedge clk_core) begin
    if (core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
    if (!u_top.core_rst_n) begin
      result_done_seen <= 1'b0;
      window_edges <= '0;
    end else begin
      result_done_seen <= result_done_seen | u_top.res_wr_flush_done;
      if (window_open && window_edges != '1) begin
        window_edges <= window_edges + 1'b1;
      end
    end
  end

  // the core's internal reset ending while the management pin is low
  logic core_was_running = 1'b0;

  always_ff @(posedge clk_core) begin
    core_was_running <= u_top.core_rst_n;
  end

  // a core reset alone: its pin falls while the management side runs, and the management pin stays high
  // until the window closes
  logic core_pin_was = 1'b0;
  logic core_alone = 1'b0;
  logic window_alone = 1'b0;

  always_ff @(posedge clk_core) begin
    core_pin_was <= rst_core_n;
    if (core_pin_was && !rst_core_n) begin
      core_alone <= rst_mgmt_n && u_top.mgmt_rst_n;
    end else if (!rst_mgmt_n) begin
      core_alone <= 1'b0;
    end
    if (!u_top.core_rst_n) begin
      window_alone <= 1'b0;
    end else if (!core_was_running) begin
      window_alone <= core_alone && rst_mgmt_n;
    end else if (!rst_mgmt_n) begin
      window_alone <= 1'b0;
    end
  end

  always_comb begin
    assume (!core_pin_next || rst_core_n || core_low >= 3'd3);
    assume (!mgmt_pin_next || rst_mgmt_n || mgmt_low >= 3'd3);
    assume (core_without_mgmt <= 3'd3);
    assume (mgmt_without_core <= 2'd1);
    if (core_edges == 3'd4) begin
`ifdef CHECK_WINDOW
      assert (!window_alone || window_edges <= WINDOW_LIMIT);
`endif
`ifdef CHECK_TAP
      assert (!u_top.tap_ready || result_done_seen || u_top.res_wr_flush_done);
`endif
`ifdef CHECK_OVERLAP
      assert (!u_top.core_rst_n || core_was_running || rst_mgmt_n);
`endif
    end
  end

endmodule
