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

  localparam int CHAIN = 7;

  logic unit_clk;
  logic x_clk;
  logic y_clk;
  logic sum_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (enable | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // the stepped stream brings received X, received Y, reference X and reference Y in phases 3, 0, 1 and 2
  clock_gate u_x_gate (
    .clk         (clk),
    .enable      ((enable && phase == 2'd3) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  clock_gate u_y_gate (
    .clk         (clk),
    .enable      ((enable && phase == 2'd0) || !rst_sync_n),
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

  always_comb begin
    case (phase)
      2'd1: begin
        minuend = stepped[31:16];
        subtrahend = received_x[31:16];
      end
      2'd2: begin
        minuend = received_x[15:0];
        subtrahend = reference_x_real;
      end
      2'd3: begin
        minuend = reference_y[31:16];
        subtrahend = received_y[31:16];
      end
      default: begin
        minuend = received_y[15:0];
        subtrahend = reference_y[15:0];
      end
    endcase
  end

  assign difference = {minuend[15], minuend} - {subtrahend[15], subtrahend};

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

  lpm_product_cs #(
    .MULTIPLICAND_WIDTH (17),
    .MULTIPLIER_WIDTH   (16),
    .WIDTH              (34)
  ) u_cross (
    .multiplicand (difference_delay[CHAIN-1]),
    .multiplier   (nonlinear),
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
    symbol_sum <= ((phase == 2'd1) ? 34'd0 : symbol_sum) + cross_sum + cross_carry;
  end

  // bin accumulator, a one-cycle loop
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      ((accumulate && phase == 2'd1) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  logic [39:0] correlation;

  assign correlation = 40'($signed(symbol_sum[33:3]));

  always_ff @(posedge sum_clk) begin
    bin_sum <= (bin_start ? 40'd0 : bin_sum) + correlation;
  end

endmodule
