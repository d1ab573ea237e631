module lpm_top
  import lpm_pkg::*;
(
  // core clock and snapshot tap
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   tap_valid,
  input  logic [LANES*40-1:0]    tap_field,
  input  logic [LANES*12-1:0]    tap_symbol,
  output logic                   tap_ready,

  // management clock and packet streams
  input  logic                   clk_mgmt,
  input  logic                   rst_mgmt_n,
  input  logic                   cfg_valid,
  input  logic [31:0]            cfg_data,
  input  logic                   cfg_last,
  output logic                   cfg_ready,
  output logic                   res_valid,
  output logic [31:0]            res_data,
  output logic                   res_last,
  input  logic                   res_ready,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // span fit spacing that the readout keeps between span-lane ends
  localparam int FIT_SPACING = 26;

  logic                          core_rst_n;
  logic                          core_side_rst_n;
  logic                          mgmt_rst_n;
  logic                          mgmt_side_rst_n;

  logic                          cfg_in_valid;
  logic [32:0]                   cfg_in_data;
  logic                          cfg_in_ready;
  logic                          cfg_wr_far_reset;
  logic                          cfg_wr_flush_done;
  logic                          cfg_rd_valid;
  logic [32:0]                   cfg_rd_data;
  logic                          cfg_rd_ready;
  logic                          cfg_rd_far_reset;
  logic                          cfg_rd_flush_done;

  logic                          res_wr_valid;
  logic [32:0]                   res_wr_data;
  logic                          res_wr_ready;
  logic                          res_wr_far_reset;
  logic                          res_wr_flush_done;
  logic                          res_rd_valid;
  logic [32:0]                   res_rd_data;
  logic                          res_rd_ready;
  logic                          res_rd_far_reset;
  logic                          res_rd_flush_done;

  logic [LANES*STEP_TAPS*32-1:0] cm_taps;
  logic [15:0]                   cm_scale;
  logic [7:0]                    cm_bins;
  logic [7:0]                    cm_acc_count;
  logic [4:0]                    cm_span_count;
  logic [MAX_SPANS*8-1:0]        cm_span_first;
  logic [MAX_SPANS*8-1:0]        cm_span_bins;
  logic                          commit_pulse;
  logic [7:0]                    commit_count;
  logic [7:0]                    status;
  logic                          status_clear;

  logic                          admit;
  logic                          admit_first;
  logic                          snapshot_start;
  logic                          snapshot_end;
  logic [LANES-1:0]              release_seen;

  logic [LANES-1:0]              ing_valid;
  logic [LANES*40-1:0]           ing_field;
  logic [LANES*12-1:0]           ing_symbol;
  logic [LANES-1:0]              ing_release;
  logic [LANES-1:0]              lane_first;
  logic                          ctl_load;
  logic                          ctl_hold;
  logic [LANES-1:0]              ctl_busy;
  logic [LANES-1:0]              ctl_done;
  logic [LANES-1:0]              prof_req;
  logic [6:0]                    prof_addr;
  logic [LANES-1:0]              prof_valid;
  logic [LANES*64-1:0]           prof_data;

  logic [4:0]                    span_count;
  logic [MAX_SPANS*8-1:0]        span_first;
  logic [MAX_SPANS*8-1:0]        span_bins;
  logic [MAX_SPANS*24-1:0]       recip;
  logic [MAX_SPANS*5-1:0]        recip_exponent;
  logic                          readout_go;
  logic                          lanes_ready;
  logic                          readout_started;
  logic                          packet_done;
  logic [15:0]                   acc_number;

  logic [2:0]                    space;
  logic                          reserve_valid;
  logic [2:0]                    reserve_words;
  logic                          code_valid;
  logic [15:0]                   code;
  logic                          code_floored;
  logic [3:0]                    code_span;
  logic [2:0]                    code_lane;
  logic                          code_first;
  logic                          code_last;

  logic                          end_valid;
  logic [3:0]                    end_span;
  logic [2:0]                    end_lane;
  logic [7:0]                    end_floored;
  logic [15:0]                   end_start;
  logic [15:0]                   end_stop;
  logic                          fit_valid;
  logic [15:0]                   fit_slope;
  logic [15:0]                   amp_gain;
  logic [15:0]                   amp_tilt;

  logic                          fmt_valid;
  logic [31:0]                   fmt_data;
  logic                          fmt_last;
  logic                          fmt_ready;

  // resets
  lpm_rst_bridge u_rst_core (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .test_mode  (test_mode),
    .flush_done (cfg_rd_flush_done & res_wr_flush_done),
    .side_rst_n (core_side_rst_n),
    .rst_n      (core_rst_n)
  );

  lpm_rst_bridge u_rst_mgmt (
    .clk        (clk_mgmt),
    .rst_pin_n  (rst_mgmt_n),
    .test_mode  (test_mode),
    .flush_done (cfg_wr_flush_done & res_rd_flush_done),
    .side_rst_n (mgmt_side_rst_n),
    .rst_n      (mgmt_rst_n)
  );

  // configuration path
  lpm_cfg_ingress u_cfg_in (
    .clk        (clk_mgmt),
    .rst_n      (mgmt_rst_n),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_last   (cfg_last),
    .cfg_ready  (cfg_ready),
    .fifo_valid (cfg_in_valid),
    .fifo_data  (cfg_in_data),
    .fifo_ready (cfg_in_ready),
    .far_reset  (cfg_wr_far_reset)
  );

  lpm_async_fifo #(
    .WIDTH (33)
  ) u_cfg_fifo (
    .wr_clk        (clk_mgmt),
    .wr_side_rst_n (mgmt_side_rst_n),
    .wr_valid      (cfg_in_valid),
    .wr_data       (cfg_in_data),
    .wr_ready      (cfg_in_ready),
    .wr_far_reset  (cfg_wr_far_reset),
    .wr_flush_done (cfg_wr_flush_done),
    .rd_clk        (clk_core),
    .rd_side_rst_n (core_side_rst_n),
    .rd_valid      (cfg_rd_valid),
    .rd_data       (cfg_rd_data),
    .rd_ready      (cfg_rd_ready),
    .rd_far_reset  (cfg_rd_far_reset),
    .rd_flush_done (cfg_rd_flush_done)
  );

  lpm_cfg_dec u_cfg_dec (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (cfg_rd_valid),
    .in_data       (cfg_rd_data[31:0]),
    .in_last       (cfg_rd_data[32]),
    .in_ready      (cfg_rd_ready),
    .in_cut        (cfg_rd_far_reset),
    .cm_taps       (cm_taps),
    .cm_scale      (cm_scale),
    .cm_bins       (cm_bins),
    .cm_acc_count  (cm_acc_count),
    .cm_span_count (cm_span_count),
    .cm_span_first (cm_span_first),
    .cm_span_bins  (cm_span_bins),
    .commit_pulse  (commit_pulse),
    .commit_count  (commit_count),
    .status        (status),
    .status_clear  (status_clear)
  );

  // snapshot tap and accumulations
  lpm_dist u_dist (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .tap_valid      (tap_valid),
    .tap_field      (tap_field),
    .tap_symbol     (tap_symbol),
    .tap_ready      (tap_ready),
    .admit          (admit),
    .admit_first    (admit_first),
    .commit_pulse   (commit_pulse),
    .snapshot_start (snapshot_start),
    .snapshot_end   (snapshot_end),
    .release_seen   (release_seen),
    .ing_valid      (ing_valid),
    .ing_field      (ing_field),
    .ing_symbol     (ing_symbol),
    .lane_first     (lane_first),
    .ing_release    (ing_release)
  );

  lpm_seq u_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cm_bins         (cm_bins),
    .cm_acc_count    (cm_acc_count),
    .cm_span_count   (cm_span_count),
    .cm_span_first   (cm_span_first),
    .cm_span_bins    (cm_span_bins),
    .commit_pulse    (commit_pulse),
    .admit           (admit),
    .admit_first     (admit_first),
    .snapshot_start  (snapshot_start),
    .snapshot_end    (snapshot_end),
    .release_seen    (release_seen),
    .ctl_load        (ctl_load),
    .ctl_hold        (ctl_hold),
    .ctl_busy        (ctl_busy),
    .ctl_done        (ctl_done),
    .span_count      (span_count),
    .span_first      (span_first),
    .span_bins       (span_bins),
    .recip           (recip),
    .recip_exponent  (recip_exponent),
    .readout_go      (readout_go),
    .lanes_ready     (lanes_ready),
    .readout_started (readout_started),
    .packet_done     (packet_done),
    .acc_number      (acc_number)
  );

  // lanes
  lpm_lane u_lane0 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[0]),
    .ing_field   (ing_field[39:0]),
    .ing_symbol  (ing_symbol[11:0]),
    .ing_release (ing_release[0]),
    .coef_taps   (cm_taps[0*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[0]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[0]),
    .ctl_done    (ctl_done[0]),
    .prof_req    (prof_req[0]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[0]),
    .prof_data   (prof_data[63:0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  lpm_lane u_lane1 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[1]),
    .ing_field   (ing_field[79:40]),
    .ing_symbol  (ing_symbol[23:12]),
    .ing_release (ing_release[1]),
    .coef_taps   (cm_taps[1*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[1]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[1]),
    .ctl_done    (ctl_done[1]),
    .prof_req    (prof_req[1]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[1]),
    .prof_data   (prof_data[127:64]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  lpm_lane u_lane2 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[2]),
    .ing_field   (ing_field[119:80]),
    .ing_symbol  (ing_symbol[35:24]),
    .ing_release (ing_release[2]),
    .coef_taps   (cm_taps[2*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[2]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[2]),
    .ctl_done    (ctl_done[2]),
    .prof_req    (prof_req[2]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[2]),
    .prof_data   (prof_data[191:128]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  lpm_lane u_lane3 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[3]),
    .ing_field   (ing_field[159:120]),
    .ing_symbol  (ing_symbol[47:36]),
    .ing_release (ing_release[3]),
    .coef_taps   (cm_taps[3*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[3]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[3]),
    .ctl_done    (ctl_done[3]),
    .prof_req    (prof_req[3]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[3]),
    .prof_data   (prof_data[255:192]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  lpm_lane u_lane4 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[4]),
    .ing_field   (ing_field[199:160]),
    .ing_symbol  (ing_symbol[59:48]),
    .ing_release (ing_release[4]),
    .coef_taps   (cm_taps[4*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[4]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[4]),
    .ctl_done    (ctl_done[4]),
    .prof_req    (prof_req[4]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[4]),
    .prof_data   (prof_data[319:256]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  lpm_lane u_lane5 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[5]),
    .ing_field   (ing_field[239:200]),
    .ing_symbol  (ing_symbol[71:60]),
    .ing_release (ing_release[5]),
    .coef_taps   (cm_taps[5*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[5]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[5]),
    .ctl_done    (ctl_done[5]),
    .prof_req    (prof_req[5]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[5]),
    .prof_data   (prof_data[383:320]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:10]),
    .scan_out    (scan_out[11:10])
  );

  lpm_lane u_lane6 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[6]),
    .ing_field   (ing_field[279:240]),
    .ing_symbol  (ing_symbol[83:72]),
    .ing_release (ing_release[6]),
    .coef_taps   (cm_taps[6*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[6]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[6]),
    .ctl_done    (ctl_done[6]),
    .prof_req    (prof_req[6]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[6]),
    .prof_data   (prof_data[447:384]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[13:12]),
    .scan_out    (scan_out[13:12])
  );

  lpm_lane u_lane7 (
    .clk_core    (clk_core),
    .rst_sync_n  (core_rst_n),
    .ing_valid   (ing_valid[7]),
    .ing_field   (ing_field[319:280]),
    .ing_symbol  (ing_symbol[95:84]),
    .ing_release (ing_release[7]),
    .coef_taps   (cm_taps[7*STEP_TAPS*32 +: STEP_TAPS*32]),
    .coef_scale  (cm_scale),
    .ctl_load    (ctl_load),
    .ctl_first   (lane_first[7]),
    .ctl_hold    (ctl_hold),
    .ctl_bins    (cm_bins),
    .ctl_busy    (ctl_busy[7]),
    .ctl_done    (ctl_done[7]),
    .prof_req    (prof_req[7]),
    .prof_addr   (prof_addr),
    .prof_valid  (prof_valid[7]),
    .prof_data   (prof_data[511:448]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:14]),
    .scan_out    (scan_out[15:14])
  );

  assign scan_out[SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // readout and fits
  lpm_readout #(
    .FIT_SPACING (FIT_SPACING)
  ) u_readout (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .go            (readout_go),
    .lanes_ready   (lanes_ready),
    .span_count    (span_count),
    .span_first    (span_first),
    .span_bins     (span_bins),
    .started       (readout_started),
    .space         (space),
    .reserve_valid (reserve_valid),
    .reserve_words (reserve_words),
    .prof_req      (prof_req),
    .prof_addr     (prof_addr),
    .prof_valid    (prof_valid),
    .prof_data     (prof_data),
    .code_valid    (code_valid),
    .code          (code),
    .code_floored  (code_floored),
    .code_span     (code_span),
    .code_lane     (code_lane),
    .code_first    (code_first),
    .code_last     (code_last)
  );

  lpm_span_fit u_span_fit (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .in_valid       (code_valid),
    .in_code        (code),
    .in_floored     (code_floored),
    .in_span        (code_span),
    .in_lane        (code_lane),
    .in_first       (code_first),
    .in_last        (code_last),
    .recip          (recip),
    .recip_exponent (recip_exponent),
    .end_valid      (end_valid),
    .end_span       (end_span),
    .end_lane       (end_lane),
    .end_floored    (end_floored),
    .end_start      (end_start),
    .end_stop       (end_stop),
    .fit_valid      (fit_valid),
    .fit_slope      (fit_slope)
  );

  lpm_amp_fit u_amp_fit (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .end_valid (end_valid),
    .end_span  (end_span),
    .end_lane  (end_lane),
    .end_start (end_start),
    .end_stop  (end_stop),
    .amp_gain  (amp_gain),
    .amp_tilt  (amp_tilt)
  );

  // result path
  lpm_res_fmt u_res_fmt (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .started       (readout_started),
    .reserve_valid (reserve_valid),
    .reserve_words (reserve_words),
    .space         (space),
    .span_count    (span_count),
    .acc_number    (acc_number),
    .status        (status),
    .commit_count  (commit_count),
    .status_clear  (status_clear),
    .fit_valid     (fit_valid),
    .fit_slope     (fit_slope),
    .fit_span      (end_span),
    .fit_lane      (end_lane),
    .fit_floored   (end_floored),
    .fit_start     (end_start),
    .fit_stop      (end_stop),
    .amp_gain      (amp_gain),
    .amp_tilt      (amp_tilt),
    .packet_done   (packet_done),
    .out_valid     (fmt_valid),
    .out_data      (fmt_data),
    .out_last      (fmt_last),
    .out_ready     (fmt_ready)
  );

  lpm_res_drop u_res_drop (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (fmt_valid),
    .in_data    (fmt_data),
    .in_last    (fmt_last),
    .in_ready   (fmt_ready),
    .fifo_valid (res_wr_valid),
    .fifo_data  (res_wr_data),
    .fifo_ready (res_wr_ready),
    .far_reset  (res_wr_far_reset)
  );

  lpm_async_fifo #(
    .WIDTH (33)
  ) u_res_fifo (
    .wr_clk        (clk_core),
    .wr_side_rst_n (core_side_rst_n),
    .wr_valid      (res_wr_valid),
    .wr_data       (res_wr_data),
    .wr_ready      (res_wr_ready),
    .wr_far_reset  (res_wr_far_reset),
    .wr_flush_done (res_wr_flush_done),
    .rd_clk        (clk_mgmt),
    .rd_side_rst_n (mgmt_side_rst_n),
    .rd_valid      (res_rd_valid),
    .rd_data       (res_rd_data),
    .rd_ready      (res_rd_ready),
    .rd_far_reset  (res_rd_far_reset),
    .rd_flush_done (res_rd_flush_done)
  );

  lpm_res_egress u_res_out (
    .clk        (clk_mgmt),
    .rst_n      (mgmt_rst_n),
    .fifo_valid (res_rd_valid),
    .fifo_data  (res_rd_data),
    .fifo_ready (res_rd_ready),
    .far_reset  (res_rd_far_reset),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready)
  );

endmodule
