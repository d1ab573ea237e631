module flush_done_check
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

  // reset pins: each falls at any time and rises at an edge of its own clock after at least 4 cycles of
  // that clock low, as the specification requires; both start low at power-on
  // a pin that falls between two edges acts on the next edge of its clock, so a fall just after an edge
  // stands for every fall in that cycle, and the free clocks place it anywhere against the other clock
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

  // the whole top in functional mode; the proof cuts the words and handshakes that the units around the
  // two crossing FIFOs give them free, so the FIFOs see any traffic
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

  // the core reset bridge again, with the mutant's flush-done term
  logic mutant_rst_n;

  lpm_rst_bridge u_mutant (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (1'b0),
    .flush_done (`MUTANT_FLUSH_DONE),
    .side_rst_n (),
    .rst_n      (mutant_rst_n)
  );

  // the bridges' plain registers start unknown and differently, so the comparison starts once the power-on
  // reset has reached them; the internal core reset is also checked to last at least 4 cycles, which the
  // other proofs take from here
  logic [2:0] core_edges = 3'd0;
  logic       internal_was_running = 1'b0;
  logic [2:0] internal_low = 3'd0;

  always_ff @(posedge clk_core) begin
    if (core_edges != 3'd4) begin
      core_edges <= core_edges + 3'd1;
    end
    internal_was_running <= u_top.core_rst_n;
    if (u_top.core_rst_n) begin
      internal_low <= 3'd0;
    end else if (internal_low != 3'd4) begin
      internal_low <= internal_low + 3'd1;
    end
  end

  always_comb begin
    assume (!core_pin_next || rst_core_n || core_low >= 3'd3);
    assume (!mgmt_pin_next || rst_mgmt_n || mgmt_low >= 3'd3);
    if (core_edges == 3'd4) begin
      assert (mutant_rst_n == u_top.core_rst_n);
      assert (!u_top.core_rst_n || internal_was_running || internal_low == 3'd4);
    end
  end

endmodule
