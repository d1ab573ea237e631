module profile_latency_check (
  input logic        clk,
  input logic        rst_sync_n,
  input logic [1:0]  phase,
  input logic        prof_req,
  input logic [6:0]  prof_addr,
  input logic        bin_end,
  input logic        first_bin,
  input logic        last_bin,
  input logic        first_snapshot,
  input logic [39:0] bin_sum,
  input logic [63:0] rd_out
);

  // the lane registers its reset before the profile port, as lpm_lane does
  logic        reset_n;
  logic        prof_valid;
  logic [63:0] prof_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  lpm_profile_port u_prof (
    .clk            (clk),
    .rst_sync_n     (reset_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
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
    .ctl_done       (),
    .rd_out         (rd_out),
    .addr           (),
    .ce             (),
    .we             (),
    .wd             ()
  );

  // a request at the lane port, carried three cycles and dropped by a reset on the way
  logic [2:0] carried = 3'b000;

  always_ff @(posedge clk) begin
    carried <= {carried[1:0], prof_req} & {3{reset_n}};
  end

  // the top holds its core reset for the first two cycles from power-on
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle < 2'd2) begin
      assume (!rst_sync_n);
    end
    if (cycle >= 2'd2) begin
      assert (!prof_valid || carried[2]);
    end
  end

endmodule
