module lpm_product_cs #(
  parameter int TERMS = 1,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int WIDTH = 32,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter logic [WIDTH-1:0] ADDEND = '0
) (
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][DIGITS-1:0]             negative,
  input  logic [TERMS-1:0][DIGITS-1:0]             single,
  input  logic [TERMS-1:0][DIGITS-1:0]             double,
  output logic [WIDTH-1:0]                         sum,
  output logic [WIDTH-1:0]                         carry
);

  localparam int ROW_BITS = MULTIPLICAND_WIDTH + 1;
  localparam int LAST_NEGATIVE = 2 * (DIGITS - 1);

  // each row's sign is complemented and its weight folded into one constant
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = ADDEND;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (ROW_BITS - 1 + 2 * digit < WIDTH) begin
          value = value - (WIDTH'(1) << (ROW_BITS - 1 + 2 * digit));
        end
      end
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();
  localparam bit MERGE_LAST = (CONSTANT[LAST_NEGATIVE] == 1'b0);
  localparam int EXTRA_ROWS = MERGE_LAST ? TERMS - 1 : TERMS;
  localparam int ROWS = TERMS * DIGITS + EXTRA_ROWS + 1;

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [TERMS-1:0]           last_negative;

  // radix-4 partial products of recoded multipliers
  for (genvar term = 0; term < TERMS; term++) begin : g_term
    logic signed [ROW_BITS-1:0] single_value;
    logic signed [ROW_BITS-1:0] double_value;
    logic [DIGITS-1:0]          flip;

    assign single_value = {multiplicand[term][MULTIPLICAND_WIDTH-1], multiplicand[term]};
    assign double_value = {multiplicand[term], 1'b0};
    assign flip = negative[term] ^ {DIGITS{NEGATE[term]}};
    assign last_negative[term] = flip[DIGITS-1];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [ROW_BITS-1:0] magnitude;
      logic [ROW_BITS-1:0] partial;
      logic [WIDTH-1:0]    shifted;

      assign magnitude = single[term][digit] ? single_value : (double[term][digit] ? double_value : '0);
      assign partial = magnitude ^ {ROW_BITS{flip[digit]}};
      assign shifted = WIDTH'({~partial[ROW_BITS-1], partial[ROW_BITS-2:0]}) << (2 * digit);

      // the previous digit's increment sits in the free low bits
      if (digit == 0) begin : g_first
        assign rows[term * DIGITS + digit] = shifted;
      end else begin : g_next
        assign rows[term * DIGITS + digit] = shifted | (WIDTH'(flip[digit - 1]) << (2 * digit - 2));
      end
    end
  end

  // increments of the last digits and the constant
  if (MERGE_LAST) begin : g_merged
    assign rows[ROWS-1] = CONSTANT | (WIDTH'(last_negative[0]) << LAST_NEGATIVE);
    for (genvar term = 1; term < TERMS; term++) begin : g_extra
      assign rows[TERMS * DIGITS + term - 1] = WIDTH'(last_negative[term]) << LAST_NEGATIVE;
    end
  end else begin : g_separate
    assign rows[ROWS-1] = CONSTANT;
    for (genvar term = 0; term < TERMS; term++) begin : g_extra
      assign rows[TERMS * DIGITS + term] = WIDTH'(last_negative[term]) << LAST_NEGATIVE;
    end
  end

  lpm_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
