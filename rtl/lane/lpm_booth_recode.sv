module lpm_booth_recode #(
  parameter int WIDTH = 16,
  parameter int DIGITS = (WIDTH + 1) / 2
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] single,
  output logic [DIGITS-1:0] double
);

  logic [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]   recode;

  if (2 * DIGITS > WIDTH) begin : g_odd
    assign extended = {value[WIDTH-1], value};
  end else begin : g_even
    assign extended = value;
  end

  assign recode = {extended, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = recode[2*digit +: 3];
    assign negative[digit] = triplet[2];
    assign single[digit] = triplet[1] ^ triplet[0];
    assign double[digit] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
  end

endmodule
