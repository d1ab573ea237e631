module load_order_check
  import lpm_pkg::*;
(
  input logic                   clk_core,
  input logic                   rst_core_n,
  input logic                   tap_valid,
  input logic [LANES*40-1:0]    tap_field,
  input logic [LANES*12-1:0]    tap_symbol,
  input logic                   clk_mgmt,
  input logic                   rst_mgmt_n,
  input logic                   cfg_valid,
  input logic [31:0]            cfg_data,
  input logic                   cfg_last,
  input logic                   res_ready,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  // the whole top in functional mode; the proof cuts the inputs of the sequencer and the distributor free, so
  // the committed set, the commits, the lanes' flags and the readout's answers take any value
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

  // every core reset lasts at least 4 cycles, the specification's least reset at the pin, which the reset
  // bridge passes on at least as long; the first one starts at power-on
  logic       was_running = 1'b0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk_core) begin
    was_running <= u_top.core_rst_n;
    if (u_top.core_rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  // a lane counts as loaded from the cycle after a ctl_load until its core reset; a beat in the first cycle
  // of a reset still leaves the distributor, whose reset is registered, and the lane drops it, since its
  // own reset is registered as well
  logic loaded;

  always_ff @(posedge clk_core) begin
    if (!u_top.core_rst_n) begin
      loaded <= 1'b0;
    end else if (u_top.ctl_load) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    assume (!u_top.core_rst_n || was_running || low_cycles == 3'd4);
    assert (u_top.ing_valid == '0 || loaded || !was_running);
  end

endmodule
