`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        clk_mgmt = 1'b0;
  logic [20:0] scan_in;
  wire  [20:0] scan_out;

  // the management clock rises a quarter period after the core clock, so that both have
  // exactly one rising edge between two samples of the player
  always #(SHIFT_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #(SHIFT_PERIOD / 4.0);
    forever #(SHIFT_PERIOD / 2.0) clk_mgmt = ~clk_mgmt;
  end

  lpm_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .tap_valid  (1'b0),
    .tap_field  ('0),
    .tap_symbol ('0),
    .tap_ready  (),
    .clk_mgmt   (clk_mgmt),
    .rst_mgmt_n (1'b1),
    .cfg_valid  (1'b0),
    .cfg_data   ('0),
    .cfg_last   (1'b0),
    .cfg_ready  (),
    .res_valid  (),
    .res_data   (),
    .res_last   (),
    .res_ready  (1'b0),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_player #(
    .CHAINS (21)
  ) u_player (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
