module lpm_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int count_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (count_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = tree_depth();

  // three rows to two at every level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int ABOVE = count_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first = g_level[level - 1].row[3 * group];
        assign second = g_level[level - 1].row[3 * group + 1];
        assign third = g_level[level - 1].row[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = majority << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[rest - GROUPS] = g_level[level - 1].row[rest];
      end
    end
  end

  if (count_at(LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].row[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
