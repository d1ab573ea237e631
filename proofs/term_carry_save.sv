module term_carry_save_miter (
  input logic [15:0] rail,
  input logic [15:0] power_scale
);

  // the nonlinear term's product as the Manakov unit builds it (u_term_recode and u_term), once with the
  // original carry-save tree and once with the mutated one; the unit registers the two rows and keeps only
  // bits 31 to 16 of their sum
  logic [7:0]  negative;
  logic [7:0]  single;
  logic [7:0]  double;
  logic [32:0] original_sum;
  logic [32:0] original_carry;
  logic [32:0] mutant_sum;
  logic [32:0] mutant_carry;
  logic [32:0] original_term;
  logic [32:0] mutant_term;

  lpm_booth_recode #(
    .WIDTH (16)
  ) u_recode (
    .value    (rail),
    .negative (negative),
    .single   (single),
    .double   (double)
  );

  lpm_product_cs #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .WIDTH              (33),
    .ADDEND             (33'd32768)
  ) u_original (
    .multiplicand ({1'b0, power_scale}),
    .negative     (negative),
    .single       (single),
    .double       (double),
    .sum          (original_sum),
    .carry        (original_carry)
  );

  lpm_product_cs_mutant #(
    .MULTIPLICAND_WIDTH (17),
    .DIGITS             (8),
    .WIDTH              (33),
    .ADDEND             (33'd32768)
  ) u_mutant (
    .multiplicand ({1'b0, power_scale}),
    .negative     (negative),
    .single       (single),
    .double       (double),
    .sum          (mutant_sum),
    .carry        (mutant_carry)
  );

  assign original_term = original_sum + original_carry;
  assign mutant_term = mutant_sum + mutant_carry;

  always_comb begin
    assert (mutant_term[31:16] == original_term[31:16]);
  end

endmodule
