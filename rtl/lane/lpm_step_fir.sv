module lpm_step_fir
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,
  input  logic                    ctl_load,
  input  logic [32*STEP_TAPS-1:0] coef_taps,
  input  logic                    enable,
  input  logic [7:0]              feed_select,
  input  logic [STEP_TAPS-1:1]    feed_taps,
  input  logic [63:0]             rx_word [2],
  input  logic [63:0]             ref_word [2],
  output logic [31:0]             stepped
);

  localparam int DELAY_LENGTH = 4 * (STEP_TAPS - 1);
  localparam int WIDTH = 35;

  logic load_clk;
  logic fir_clk;

  // active taps
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ctl_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  // kept as radix-4 digits, tap t at [t][part] with part 0 for h_I and 1 for h_Q
  logic [STEP_TAPS-1:0][1:0][7:0] tap_negative;
  logic [STEP_TAPS-1:0][1:0][7:0] tap_single;
  logic [STEP_TAPS-1:0][1:0][7:0] tap_double;

  for (genvar tap = 0; tap < STEP_TAPS; tap++) begin : g_load
    for (genvar part = 0; part < 2; part++) begin : g_part
      localparam logic [15:0] DEFAULT = (tap == STEP_DELAY && part == 0) ? 16'd16384 : 16'd0;

      logic [7:0] negative;
      logic [7:0] single;
      logic [7:0] double;
      logic [7:0] default_negative;
      logic [7:0] default_single;
      logic [7:0] default_double;

      lpm_booth_recode #(
        .WIDTH (16)
      ) u_recode (
        .value    (coef_taps[32*tap + 16*part +: 16]),
        .negative (negative),
        .single   (single),
        .double   (double)
      );

      lpm_booth_recode #(
        .WIDTH (16)
      ) u_default (
        .value    (DEFAULT),
        .negative (default_negative),
        .single   (default_single),
        .double   (default_double)
      );

      always_ff @(posedge load_clk) begin
        if (!rst_sync_n) begin
          tap_negative[tap][part] <= default_negative;
          tap_single[tap][part] <= default_single;
          tap_double[tap][part] <= default_double;
        end else begin
          tap_negative[tap][part] <= negative;
          tap_single[tap][part] <= single;
          tap_double[tap][part] <= double;
        end
      end
    end
  end

  clock_gate u_fir_gate (
    .clk         (clk),
    .enable      (enable | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (fir_clk)
  );

  // received X, received Y, reference X, reference Y of each pair
  logic [7:0][31:0] source;
  logic [31:0]      sample;

  assign source = {ref_word[1], rx_word[1], ref_word[0], rx_word[0]};

  always_comb begin
    sample = '0;
    for (int index = 0; index < 8; index++) begin
      sample = sample | (source[index] & {32{feed_select[index]}});
    end
  end

  // sample register and the tap masks of its slot
  logic [31:0]          current;
  logic [STEP_TAPS-1:1] current_taps;

  always_ff @(posedge fir_clk) begin
    current <= sample;
    current_taps <= feed_taps;
  end

  // delay line, four streams interleaved
  logic [31:0] delay [DELAY_LENGTH];

  always_ff @(posedge fir_clk) begin
    delay[0] <= current;
    for (int index = 1; index < DELAY_LENGTH; index++) begin
      delay[index] <= delay[index - 1];
    end
  end

  // products of each tap to carry-save form
  logic [STEP_TAPS-1:0][WIDTH-1:0] real_sum;
  logic [STEP_TAPS-1:0][WIDTH-1:0] real_carry;
  logic [STEP_TAPS-1:0][WIDTH-1:0] imag_sum;
  logic [STEP_TAPS-1:0][WIDTH-1:0] imag_carry;

  for (genvar tap = 0; tap < STEP_TAPS; tap++) begin : g_tap
    logic [31:0]      value;
    logic [1:0][7:0]  single;
    logic [1:0][7:0]  double;
    logic [WIDTH-1:0] real_sum_next;
    logic [WIDTH-1:0] real_carry_next;
    logic [WIDTH-1:0] imag_sum_next;
    logic [WIDTH-1:0] imag_carry_next;

    if (tap == 0) begin : g_newest
      assign value = current;
    end else begin : g_older
      assign value = delay[4 * tap - 1];
    end

    // samples before symbol 0 read as zero
    if (tap == 0) begin : g_present
      assign single = tap_single[tap];
      assign double = tap_double[tap];
    end else begin : g_past
      assign single = tap_single[tap] & {16{current_taps[tap]}};
      assign double = tap_double[tap] & {16{current_taps[tap]}};
    end

    lpm_product_cs #(
      .TERMS              (2),
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (8),
      .WIDTH              (WIDTH),
      .NEGATE             (2'b10),
      .ADDEND             ((tap == 0) ? WIDTH'(8192) : WIDTH'(0))
    ) u_real (
      .multiplicand ({value[31:16], value[15:0]}),
      .negative     (tap_negative[tap]),
      .single       (single),
      .double       (double),
      .sum          (real_sum_next),
      .carry        (real_carry_next)
    );

    lpm_product_cs #(
      .TERMS              (2),
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (8),
      .WIDTH              (WIDTH),
      .ADDEND             ((tap == 0) ? WIDTH'(8192) : WIDTH'(0))
    ) u_imag (
      .multiplicand ({value[15:0], value[31:16]}),
      .negative     (tap_negative[tap]),
      .single       (single),
      .double       (double),
      .sum          (imag_sum_next),
      .carry        (imag_carry_next)
    );

    always_ff @(posedge fir_clk) begin
      real_sum[tap] <= real_sum_next;
      real_carry[tap] <= real_carry_next;
      imag_sum[tap] <= imag_sum_next;
      imag_carry[tap] <= imag_carry_next;
    end
  end

  // tap sum and rounding shift
  logic [WIDTH-1:0] real_total_sum;
  logic [WIDTH-1:0] real_total_carry;
  logic [WIDTH-1:0] imag_total_sum;
  logic [WIDTH-1:0] imag_total_carry;
  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;
  logic [20:0]      real_rounded;
  logic [20:0]      imag_rounded;

  lpm_csa_tree #(
    .ROWS  (2 * STEP_TAPS),
    .WIDTH (WIDTH)
  ) u_real_tree (
    .rows  ({real_carry, real_sum}),
    .sum   (real_total_sum),
    .carry (real_total_carry)
  );

  lpm_csa_tree #(
    .ROWS  (2 * STEP_TAPS),
    .WIDTH (WIDTH)
  ) u_imag_tree (
    .rows  ({imag_carry, imag_sum}),
    .sum   (imag_total_sum),
    .carry (imag_total_carry)
  );

  assign real_total = real_total_sum + real_total_carry;
  assign imag_total = imag_total_sum + imag_total_carry;

  always_ff @(posedge fir_clk) begin
    real_rounded <= real_total[WIDTH-1:14];
    imag_rounded <= imag_total[WIDTH-1:14];
  end

  // saturation to 16 bits
  function automatic logic [15:0] saturate(logic [20:0] value);
    if (value[20:15] == 6'b000000 || value[20:15] == 6'b111111) begin
      return value[15:0];
    end
    return value[20] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge fir_clk) begin
    stepped <= {saturate(imag_rounded), saturate(real_rounded)};
  end

endmodule
