module lpm_correlator (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [1:0]  phase,
  input  logic [31:0] stepped,
  input  logic [15:0] reference_x_real,
  input  logic [31:0] reference_y,
  input  logic [15:0] nonlinear,
  input  logic        accumulate,
  input  logic        bin_start,
  output logic [31:0] received_x,
  output logic [39:0] bin_sum
);

  localparam int CHAIN = 6;

  logic       unit_clk;
  logic [3:0] phase_hot;
  logic       x_clk;
  logic       y_clk;
  logic       sum_clk;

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
    .enable      ((enable && phase_hot[0]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      ((enable && phase_hot[1]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (y_clk)
  );

  logic [31:0] received_y;

  always_ff @(posedge x_clk) begin
    received_x <= stepped;
  end

  always_ff @(posedge y_clk) begin
    received_y <= stepped;
  end

  // differences in product order -D_xQ, D_xI, -D_yQ, D_yI
  logic [15:0] minuend;
  logic [15:0] subtrahend;
  logic [16:0] difference;

  assign minuend = (stepped[31:16] & {16{phase_hot[2]}})
                 | (received_x[15:0] & {16{phase_hot[3]}})
                 | (reference_y[31:16] & {16{phase_hot[0]}})
                 | (received_y[15:0] & {16{phase_hot[1]}});
  assign subtrahend = (received_x[31:16] & {16{phase_hot[2]}})
                    | (reference_x_real & {16{phase_hot[3]}})
                    | (received_y[31:16] & {16{phase_hot[0]}})
                    | (reference_y[15:0] & {16{phase_hot[1]}});

  // operands registered ahead of the subtraction
  logic [15:0] minuend_held;
  logic [15:0] subtrahend_held;

  always_ff @(posedge unit_clk) begin
    minuend_held <= minuend;
    subtrahend_held <= subtrahend;
  end

  assign difference = {minuend_held[15], minuend_held} - {subtrahend_held[15], subtrahend_held};

  logic [16:0] difference_delay [CHAIN];

  always_ff @(posedge unit_clk) begin
    difference_delay[0] <= difference;
    for (int index = 1; index < CHAIN; index++) begin
      difference_delay[index] <= difference_delay[index - 1];
    end
  end

  // cross products to carry-save form
  logic [33:0] cross_sum_next;
  logic [33:0] cross_carry_next;
  logic [33:0] cross_sum;
  logic [33:0] cross_carry;

  logic [7:0] term_negative;
  logic [7:0] term_single;
  logic [7:0] term_double;

  lpm_booth_recode #(
    .WIDTH (16)
  ) u_recode (
    .value    (nonlinear),
    .negative (term_negative),
    .single   (term_single),
    .double   (term_double)
  );

  lpm_product_cs #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .WIDTH              (34)
  ) u_cross (
    .multiplicand (difference_delay[CHAIN-1]),
    .negative     (term_negative),
    .single       (term_single),
    .double       (term_double),
    .sum          (cross_sum_next),
    .carry        (cross_carry_next)
  );

  always_ff @(posedge unit_clk) begin
    cross_sum <= cross_sum_next;
    cross_carry <= cross_carry_next;
  end

  // four products of a symbol
  logic [33:0] symbol_sum;

  always_ff @(posedge unit_clk) begin
    symbol_sum <= (phase_hot[2] ? 34'd0 : symbol_sum) + cross_sum + cross_carry;
  end

  // bin accumulator, a one-cycle loop
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((accumulate && phase_hot[2]) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic [39:0] correlation;

  assign correlation = 40'($signed(symbol_sum[33:3]));

  always_ff @(posedge sum_clk) begin
    bin_sum <= (bin_start ? 40'd0 : bin_sum) + correlation;
  end

endmodule
