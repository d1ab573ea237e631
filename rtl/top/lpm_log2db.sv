module lpm_log2db #(
  parameter int TAG_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [63:0]          in_word,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_code,
  output logic                 out_floored,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic [63:0]          magnitude;
  logic [7:0]           group_any;
  logic [2:0]           group_top [8];

  logic                 group_valid;
  logic [63:0]          group_word;
  logic [7:0]           group_any_q;
  logic [2:0]           group_top_q [8];
  logic [TAG_WIDTH-1:0] group_tag;

  logic [2:0]           lead_group;
  logic [15:0]          window;

  logic                 lead_valid;
  logic                 lead_positive;
  logic [5:0]           lead_exponent;
  logic [15:0]          lead_window;
  logic [TAG_WIDTH-1:0] lead_tag;

  logic                 level_valid;
  logic                 level_positive;
  logic [13:0]          level;
  logic [TAG_WIDTH-1:0] level_tag;
  logic [15:0]          level_code;

  // leading one within each byte, the sign bit masked
  assign magnitude = {1'b0, in_word[62:0]};

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |magnitude[group*8 +: 8];
      group_top[group] = 3'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (magnitude[group*8 + bit_index]) begin
          group_top[group] = 3'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_word <= in_word;
    group_any_q <= group_any;
    group_top_q <= group_top;
    group_tag <= in_tag;
  end

  // leading byte and the sixteen bits from it down
  always_comb begin
    lead_group = 3'd0;
    for (int group = 0; group < 8; group++) begin
      if (group_any_q[group]) begin
        lead_group = 3'(group);
      end
    end
  end

  always_comb begin
    if (lead_group == 3'd0) begin
      window = {group_word[7:0], 8'd0};
    end else begin
      window = group_word[lead_group*8 - 8 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    lead_positive <= ~group_word[63] & (|group_any_q);
    lead_exponent <= {lead_group, group_top_q[lead_group]};
    lead_window <= window;
    lead_tag <= group_tag;
  end

  // level = 256 e + f
  always_ff @(posedge clk) begin
    level_positive <= lead_positive;
    level <= {lead_exponent, 8'(lead_window >> lead_exponent[2:0])};
    level_tag <= lead_tag;
  end

  // code = (771 level + 128) >> 8
  assign level_code = 16'(((24'(level) << 9) + (24'(level) << 8) + (24'(level) << 1) + 24'(level) + 24'd128) >> 8);

  always_ff @(posedge clk) begin
    out_code <= level_positive ? level_code : 16'd0;
    out_floored <= ~level_positive;
    out_tag <= level_tag;
  end

  // valid pipe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      lead_valid <= 1'b0;
      level_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      group_valid <= in_valid;
      lead_valid <= group_valid;
      level_valid <= lead_valid;
      out_valid <= level_valid;
    end
  end

endmodule
