module readout_idle_miter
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

  // power-on reset, then any input sequence, later resets of any length included
  // registers without reset start unknown and differently in the two copies, so the outputs are compared once the
  // data pipeline (two word registers and four conversion stages) has been refilled from the inputs
  logic       initial_cycle = 1'b1;
  logic [3:0] settle = 4'd0;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
    if (settle == 4'd8) begin
      assert (mutant == original);
    end
  end

endmodule
