module readout_receive_miter
  import lpm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   go,
  input  logic                   lanes_ready,
  input  logic [4:0]             span_count,
  input  logic [MAX_SPANS*8-1:0] span_first,
  input  logic [MAX_SPANS*8-1:0] span_bins,
  input  logic [2:0]             space,
  input  logic [LANES-1:0]       prof_valid,
  input  logic [LANES*64-1:0]    prof_data
);

  localparam int OUTPUT_BITS = 1 + 1 + 3 + LANES + 7 + 1 + 16 + 1 + 4 + 3 + 1 + 1;

  logic [OUTPUT_BITS-1:0] original;
  logic [OUTPUT_BITS-1:0] mutant;

  lpm_readout #(
    .FIT_SPACING (26)
  ) u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .go            (go),
    .lanes_ready   (lanes_ready),
    .span_count    (span_count),
    .span_first    (span_first),
    .span_bins     (span_bins),
    .started       (original[0]),
    .space         (space),
    .reserve_valid (original[1]),
    .reserve_words (original[4:2]),
    .prof_req      (original[12:5]),
    .prof_addr     (original[19:13]),
    .prof_valid    (prof_valid),
    .prof_data     (prof_data),
    .code_valid    (original[20]),
    .code          (original[36:21]),
    .code_floored  (original[37]),
    .code_span     (original[41:38]),
    .code_lane     (original[44:42]),
    .code_first    (original[45]),
    .code_last     (original[46])
  );

  lpm_readout_mutant #(
    .FIT_SPACING (26)
  ) u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .go            (go),
    .lanes_ready   (lanes_ready),
    .span_count    (span_count),
    .span_first    (span_first),
    .span_bins     (span_bins),
    .started       (mutant[0]),
    .space         (space),
    .reserve_valid (mutant[1]),
    .reserve_words (mutant[4:2]),
    .prof_req      (mutant[12:5]),
    .prof_addr     (mutant[19:13]),
    .prof_valid    (prof_valid),
    .prof_data     (prof_data),
    .code_valid    (mutant[20]),
    .code          (mutant[36:21]),
    .code_floored  (mutant[37]),
    .code_span     (mutant[41:38]),
    .code_lane     (mutant[44:42]),
    .code_first    (mutant[45]),
    .code_last     (mutant[46])
  );

  // every core reset lasts at least 4 cycles, the specification's least reset at the pin, which the reset
  // bridge passes on at least as long; the first one starts at power-on
  logic       was_running = 1'b0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk) begin
    was_running <= rst_n;
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  // a lane returns a word only three cycles after the request at its port, with no lane reset between, as
  // the profile latency proof shows for the lane's profile port; the lanes take the same core reset a
  // cycle later
  logic             lane_reset_n;
  logic [LANES-1:0] carried_one;
  logic [LANES-1:0] carried_two;
  logic [LANES-1:0] carried_three;

  always_ff @(posedge clk) begin
    lane_reset_n <= rst_n;
    carried_one <= original[12:5] & {LANES{lane_reset_n}};
    carried_two <= carried_one & {LANES{lane_reset_n}};
    carried_three <= carried_two & {LANES{lane_reset_n}};
  end

  // registers without reset start unknown and differently in the two copies, so the outputs are compared once the
  // data pipeline (two word registers and four conversion stages) has been refilled from the inputs
  logic [3:0] settle = 4'd0;

  always_ff @(posedge clk) begin
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
  end

  always_comb begin
    assume (!rst_n || was_running || low_cycles == 3'd4);
    if (settle >= 4'd2) begin
      assume ((prof_valid & ~carried_three) == '0);
    end
    if (settle == 4'd8) begin
      assert (mutant[20:0] == original[20:0]);
      if (original[20]) begin
        assert (mutant == original);
      end
    end
  end

endmodule
