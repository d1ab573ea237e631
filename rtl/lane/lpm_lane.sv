module lpm_lane
  import lpm_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_sync_n,

  // ingest, west
  input  logic                    ing_valid,
  input  logic [39:0]             ing_field,
  input  logic [11:0]             ing_symbol,
  output logic                    ing_release,

  // configuration and control, east
  input  logic [32*STEP_TAPS-1:0] coef_taps,
  input  logic [15:0]             coef_scale,
  input  logic                    ctl_load,
  input  logic                    ctl_first,
  input  logic                    ctl_hold,
  input  logic [7:0]              ctl_bins,
  output logic                    ctl_busy,
  output logic                    ctl_done,

  // profile readout, east
  input  logic                    prof_req,
  input  logic [6:0]              prof_addr,
  output logic                    prof_valid,
  output logic [63:0]             prof_data,

  // test, south
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // the reset is registered at the port like every other input, so its fan-out has a whole cycle
  logic                 reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_sync_n;
  end

  logic                 write_valid;
  logic                 write_pair;
  logic [7:0]           write_address;
  logic [63:0]          received_word;
  logic [63:0]          reference_word;
  logic [1:0]           first_tag;

  logic [63:0]          rx_rd_out [2];
  logic [63:0]          ref_rd_out [2];
  logic [7:0]           rx_addr [2];
  logic [7:0]           ref_addr [2];
  logic                 rx_ce [2];
  logic                 ref_ce [2];
  logic                 rx_we [2];
  logic                 ref_we [2];
  logic [63:0]          rx_wd [2];
  logic [63:0]          ref_wd [2];
  logic [63:0]          rx_word [2];
  logic [63:0]          ref_word [2];

  logic [1:0]           phase;
  logic                 fir_enable;
  logic                 manakov_enable;
  logic                 correlator_enable;
  logic [7:0]           feed_select;
  logic [STEP_TAPS-1:1] feed_taps;
  logic                 accumulate;
  logic                 bin_start;
  logic                 bin_end;
  logic                 first_bin;
  logic                 last_bin;
  logic                 first_snapshot;

  logic [31:0]          stepped;
  logic [31:0]          reference_x;
  logic [31:0]          reference_y;
  logic [15:0]          nonlinear;
  logic [31:0]          received_x;
  logic [39:0]          bin_sum;

  logic [63:0]          profile_rd_out;
  logic [6:0]           profile_addr;
  logic                 profile_ce;
  logic                 profile_we;
  logic [63:0]          profile_wd;

  lpm_ingest u_ingest (
    .clk            (clk_core),
    .rst_sync_n     (reset_n),
    .scan_en        (scan_en),
    .ctl_load       (ctl_load),
    .coef_scale     (coef_scale),
    .ing_valid      (ing_valid),
    .ing_field      (ing_field),
    .ing_symbol     (ing_symbol),
    .ctl_first      (ctl_first),
    .write_valid    (write_valid),
    .write_pair     (write_pair),
    .write_address  (write_address),
    .received_word  (received_word),
    .reference_word (reference_word),
    .first_tag      (first_tag)
  );

  lpm_step_engine u_step (
    .clk               (clk_core),
    .rst_sync_n        (reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .ctl_load          (ctl_load),
    .ctl_bins          (ctl_bins),
    .ctl_hold          (ctl_hold),
    .snapshot_done     (ctl_done),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_address     (write_address),
    .received_word     (received_word),
    .reference_word    (reference_word),
    .first_tag         (first_tag),
    .stepped           (stepped),
    .received_x        (received_x),
    .reference_x       (reference_x),
    .rx_rd_out         (rx_rd_out),
    .ref_rd_out        (ref_rd_out),
    .rx_addr           (rx_addr),
    .ref_addr          (ref_addr),
    .rx_ce             (rx_ce),
    .ref_ce            (ref_ce),
    .rx_we             (rx_we),
    .ref_we            (ref_we),
    .rx_wd             (rx_wd),
    .ref_wd            (ref_wd),
    .rx_word           (rx_word),
    .ref_word          (ref_word),
    .phase             (phase),
    .fir_enable        (fir_enable),
    .manakov_enable    (manakov_enable),
    .correlator_enable (correlator_enable),
    .feed_select       (feed_select),
    .feed_taps         (feed_taps),
    .accumulate        (accumulate),
    .bin_start         (bin_start),
    .bin_end           (bin_end),
    .first_bin         (first_bin),
    .last_bin          (last_bin),
    .first_snapshot    (first_snapshot),
    .ing_release       (ing_release),
    .ctl_busy          (ctl_busy)
  );

  // buffer pairs
  sram_256x64 u_rx_buf0 (
    .rd_out  (rx_rd_out[0]),
    .addr_in (rx_addr[0]),
    .we_in   (rx_we[0]),
    .wd_in   (rx_wd[0]),
    .clk     (clk_core),
    .ce_in   (rx_ce[0])
  );

  sram_256x64 u_ref_buf0 (
    .rd_out  (ref_rd_out[0]),
    .addr_in (ref_addr[0]),
    .we_in   (ref_we[0]),
    .wd_in   (ref_wd[0]),
    .clk     (clk_core),
    .ce_in   (ref_ce[0])
  );

  sram_256x64 u_rx_buf1 (
    .rd_out  (rx_rd_out[1]),
    .addr_in (rx_addr[1]),
    .we_in   (rx_we[1]),
    .wd_in   (rx_wd[1]),
    .clk     (clk_core),
    .ce_in   (rx_ce[1])
  );

  sram_256x64 u_ref_buf1 (
    .rd_out  (ref_rd_out[1]),
    .addr_in (ref_addr[1]),
    .we_in   (ref_we[1]),
    .wd_in   (ref_wd[1]),
    .clk     (clk_core),
    .ce_in   (ref_ce[1])
  );

  lpm_step_fir u_fir (
    .clk         (clk_core),
    .rst_sync_n  (reset_n),
    .scan_en     (scan_en),
    .ctl_load    (ctl_load),
    .coef_taps   (coef_taps),
    .enable      (fir_enable),
    .feed_select (feed_select),
    .feed_taps   (feed_taps),
    .rx_word     (rx_word),
    .ref_word    (ref_word),
    .stepped     (stepped)
  );

  lpm_manakov u_manakov (
    .clk         (clk_core),
    .rst_sync_n  (reset_n),
    .scan_en     (scan_en),
    .enable      (manakov_enable),
    .phase       (phase),
    .stepped     (stepped),
    .reference_x (reference_x),
    .reference_y (reference_y),
    .nonlinear   (nonlinear)
  );

  lpm_correlator u_corr (
    .clk              (clk_core),
    .rst_sync_n       (reset_n),
    .scan_en          (scan_en),
    .enable           (correlator_enable),
    .phase            (phase),
    .stepped          (stepped),
    .reference_x_real (reference_x[15:0]),
    .reference_y      (reference_y),
    .nonlinear        (nonlinear),
    .accumulate       (accumulate),
    .bin_start        (bin_start),
    .received_x       (received_x),
    .bin_sum          (bin_sum)
  );

  lpm_profile_port u_prof (
    .clk            (clk_core),
    .rst_sync_n     (reset_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .phase          (phase),
    .prof_req       (prof_req),
    .prof_addr      (prof_addr),
    .prof_valid     (prof_valid),
    .prof_data      (prof_data),
    .bin_end        (bin_end),
    .first_bin      (first_bin),
    .last_bin       (last_bin),
    .first_snapshot (first_snapshot),
    .bin_sum        (bin_sum),
    .ctl_done       (ctl_done),
    .rd_out         (profile_rd_out),
    .addr           (profile_addr),
    .ce             (profile_ce),
    .we             (profile_we),
    .wd             (profile_wd)
  );

  sram_128x64 u_profile (
    .rd_out  (profile_rd_out),
    .addr_in (profile_addr),
    .we_in   (profile_we),
    .wd_in   (profile_wd),
    .clk     (clk_core),
    .ce_in   (profile_ce)
  );

endmodule
