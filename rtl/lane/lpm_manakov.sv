module lpm_manakov (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  phase,
  input  logic [31:0] stepped,
  output logic [31:0] reference_x,
  output logic [31:0] reference_y,
  output logic [15:0] nonlinear
);

  localparam int CHAIN = 5;

  logic       unit_clk;
  logic [3:0] phase_hot;
  logic       x_clk;
  logic       y_clk;
  logic       scale_clk;

  // one-hot phase, registered from the count of the cycle before
  always_ff @(posedge clk) begin
    phase_hot <= 4'b0001 << (phase + 2'd1);
  end

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the stepped stream brings received X, received Y, reference X and reference Y in phases 0 to 3
  clock_gate u_x_gate (
    .clk         (clk),
    .enable      ((enable && phase_hot[2]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      ((enable && phase_hot[3]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  always_ff @(posedge x_clk) begin
    reference_x <= stepped;
  end

  always_ff @(posedge y_clk) begin
    reference_y <= stepped;
  end

  // rails in the order A_xI, A_xQ, A_yI, A_yQ
  logic [15:0] rail;

  assign rail = (stepped[15:0] & {16{phase_hot[2]}})
              | (reference_x[31:16] & {16{phase_hot[3]}})
              | (reference_y[15:0] & {16{phase_hot[0]}})
              | (reference_y[31:16] & {16{phase_hot[1]}});

  // squares to carry-save form
  logic [32:0] square_sum_next;
  logic [32:0] square_carry_next;
  logic [32:0] square_sum;
  logic [32:0] square_carry;

  logic [7:0] rail_negative;
  logic [7:0] rail_single;
  logic [7:0] rail_double;

  lpm_booth_recode #(
    .WIDTH (16)
  ) u_rail_recode (
    .value    (rail),
    .negative (rail_negative),
    .single   (rail_single),
    .double   (rail_double)
  );

  lpm_product_cs #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (33)
  ) u_square (
    .multiplicand (rail),
    .negative     (rail_negative),
    .single       (rail_single),
    .double       (rail_double),
    .sum          (square_sum_next),
    .carry        (square_carry_next)
  );

  always_ff @(posedge unit_clk) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
  end

  // power with the rounding half added first
  logic [32:0] power;
  logic [32:0] power_next;

  assign power_next = (phase_hot[3] ? 33'd32768 : power) + square_sum + square_carry;

  always_ff @(posedge unit_clk) begin
    power <= power_next;
  end

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((enable && phase_hot[2]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  logic [15:0] power_scale;

  always_ff @(posedge scale_clk) begin
    power_scale <= power_next[32] ? 16'hffff : power_next[31:16];
  end

  // rails wait for the power of their symbol
  logic [15:0] rail_delay [CHAIN];

  always_ff @(posedge unit_clk) begin
    rail_delay[0] <= rail;
    for (int index = 1; index < CHAIN; index++) begin
      rail_delay[index] <= rail_delay[index - 1];
    end
  end

  // nonlinear term to carry-save form, rounding half included
  logic [32:0] term_sum_next;
  logic [32:0] term_carry_next;
  logic [32:0] term_sum;
  logic [32:0] term_carry;
  logic [32:0] term;

  logic [7:0] delayed_negative;
  logic [7:0] delayed_single;
  logic [7:0] delayed_double;

  lpm_booth_recode #(
    .WIDTH (16)
  ) u_term_recode (
    .value    (rail_delay[CHAIN-1]),
    .negative (delayed_negative),
    .single   (delayed_single),
    .double   (delayed_double)
  );

  lpm_product_cs #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .WIDTH              (33),
    .ADDEND             (33'd32768)
  ) u_term (
    .multiplicand ({1'b0, power_scale}),
    .negative     (delayed_negative),
    .single       (delayed_single),
    .double       (delayed_double),
    .sum          (term_sum_next),
    .carry        (term_carry_next)
  );

  always_ff @(posedge unit_clk) begin
    term_sum <= term_sum_next;
    term_carry <= term_carry_next;
  end

  assign term = term_sum + term_carry;

  // the product range keeps the shifted term within 16 bits, so it needs no saturation
  always_ff @(posedge unit_clk) begin
    nonlinear <= term[31:16];
  end

endmodule
