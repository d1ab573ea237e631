`timescale 1ns/1ps

module scan_shift_lane_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic       clk_core = 1'b0;
  logic [1:0] scan_in;
  wire  [1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  lpm_lane dut (
    .clk_core    (clk_core),
    .rst_sync_n  (1'b1),
    .ing_valid   (1'b0),
    .ing_field   ('0),
    .ing_symbol  ('0),
    .ing_release (),
    .coef_taps   ('0),
    .coef_scale  ('0),
    .ctl_load    (1'b0),
    .ctl_first   (1'b0),
    .ctl_hold    (1'b0),
    .ctl_bins    ('0),
    .ctl_busy    (),
    .ctl_done    (),
    .prof_req    (1'b0),
    .prof_addr   ('0),
    .prof_valid  (),
    .prof_data   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_player #(
    .CHAINS (2)
  ) u_player (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
