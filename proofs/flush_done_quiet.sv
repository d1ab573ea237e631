module flush_done_quiet
  import lpm_pkg::*;
(
  input logic                   clk,
  input logic                   tap_valid,
  input logic [LANES*40-1:0]    tap_field,
  input logic [LANES*12-1:0]    tap_symbol,
  input logic                   cfg_valid,
  input logic [31:0]            cfg_data,
  input logic                   cfg_last,
  input logic                   res_ready,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  // core edges after the internal core reset ends during which the result path must stay idle
  localparam int QUIET_LIMIT = `QUIET_LIMIT;

  // one clock for both domains: the proof cuts the internal core reset and every signal that the two
  // crossing FIFOs give the core free, so the management side plays no part
  lpm_top u_top (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .tap_valid  (tap_valid),
    .tap_field  (tap_field),
    .tap_symbol (tap_symbol),
    .tap_ready  (),
    .clk_mgmt   (clk),
    .rst_mgmt_n (1'b1),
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

  // count from the end of an internal reset of at least 4 cycles, which the reset length proof gives
  logic [2:0] reset_cycles = 3'd0;
  logic       tracked = 1'b0;
  logic [6:0] since_release = 7'd0;

  always_ff @(posedge clk) begin
    if (!u_top.core_rst_n) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      tracked <= reset_cycles >= 3'd3;
      since_release <= 7'd0;
    end else begin
      reset_cycles <= 3'd0;
      if (since_release != 7'd127) begin
        since_release <= since_release + 7'd1;
      end
    end
  end

  always_comb begin
    if (tracked && u_top.core_rst_n && since_release < QUIET_LIMIT) begin
      assert (!u_top.fmt_valid);
      assert (!u_top.u_res_drop.in_packet);
      assert (!u_top.u_res_drop.dropping);
    end
  end

endmodule
