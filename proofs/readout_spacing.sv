module readout_spacing_check
  import lpm_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   go,
  input logic                   lanes_ready,
  input logic [4:0]             span_count,
  input logic [MAX_SPANS*8-1:0] span_first,
  input logic [MAX_SPANS*8-1:0] span_bins,
  input logic [2:0]             space,
  input logic [LANES-1:0]       prof_valid,
  input logic [LANES*64-1:0]    prof_data
);

  lpm_readout #(
    .FIT_SPACING (26)
  ) u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .go            (go),
    .lanes_ready   (lanes_ready),
    .span_count    (span_count),
    .span_first    (span_first),
    .span_bins     (span_bins),
    .started       (),
    .space         (space),
    .reserve_valid (),
    .reserve_words (),
    .prof_req      (),
    .prof_addr     (),
    .prof_valid    (prof_valid),
    .prof_data     (prof_data),
    .code_valid    (),
    .code          (),
    .code_floored  (),
    .code_span     (),
    .code_lane     (),
    .code_first    (),
    .code_last     ()
  );

  // cycles since the last span-lane end, counted from a power-on reset and restarted by every reset
  logic       span_lane_end;
  logic [4:0] since_end;

  assign span_lane_end = u_readout.issue_now & u_readout.issue_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_end <= 5'd31;
    end else if (span_lane_end) begin
      since_end <= 5'd1;
    end else if (since_end != 5'd31) begin
      since_end <= since_end + 5'd1;
    end
  end

  // the sequencer writes its active span table only in its load state, which follows the result packet's
  // trailer, so the table holds still from the start of a readout to its end
  logic                   initial_cycle = 1'b1;
  logic [MAX_SPANS*8-1:0] last_span_bins;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    last_span_bins <= span_bins;
  end

  // the ends of two span-lanes are at least 27 cycles apart
  always_comb begin
    if (!initial_cycle && u_readout.state != 2'd0) begin
      assume (span_bins == last_span_bins);
    end
    if (initial_cycle) begin
      assume (!rst_n);
    end else if (rst_n && span_lane_end) begin
      assert (since_end >= 5'd27);
    end
  end

endmodule
