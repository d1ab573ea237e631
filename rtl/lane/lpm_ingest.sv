module lpm_ingest (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        ctl_load,
  input  logic [15:0] coef_scale,
  input  logic        ing_valid,
  input  logic [39:0] ing_field,
  input  logic [11:0] ing_symbol,
  input  logic        ctl_first,
  output logic        write_valid,
  output logic        write_pair,
  output logic [7:0]  write_address,
  output logic [63:0] received_word,
  output logic [63:0] reference_word,
  output logic [1:0]  first_tag
);

  logic        load_clk;
  logic [15:0] scale;
  logic        beat_valid;
  logic [39:0] beat_field;
  logic [11:0] beat_symbol;
  logic        beat_first;
  logic [7:0]  count;
  logic        pair;

  // active scale
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ctl_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_sync_n) begin
      scale <= 16'd2048;
    end else begin
      scale <= coef_scale;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_field <= ing_field;
    beat_symbol <= ing_symbol;
    beat_first <= ctl_first;
  end

  // word count and pair
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count <= '0;
      pair <= 1'b0;
      first_tag <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      if (beat_valid) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          pair <= ~pair;
        end
        if (count == 8'd0) begin
          first_tag[pair] <= beat_first;
        end
      end
    end
  end

  // reference levels, following the scale a cycle after it loads
  logic        load_delayed;
  logic        level_clk;
  logic [15:0] level [8];

  always_ff @(posedge clk) begin
    load_delayed <= ctl_load;
  end

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (load_delayed | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  // 2i - 7 is i with a one appended, less eight
  function automatic logic [15:0] reference_level(logic [2:0] index, logic [15:0] value);
    logic signed [3:0]  factor;
    logic signed [19:0] product;
    factor = {~index[2], index[1:0], 1'b1};
    product = factor * $signed(value);
    if (product > 20'sd32767) begin
      return 16'h7fff;
    end
    if (product < -20'sd32768) begin
      return 16'h8000;
    end
    return product[15:0];
  endfunction

  always_ff @(posedge level_clk) begin
    for (int index = 0; index < 8; index++) begin
      level[index] <= reference_level(3'(index), scale);
    end
  end

  // mapping register
  logic        word_clk;
  logic [39:0] field;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (beat_valid | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_pair <= pair;
    write_address <= count;
    field <= beat_field;
    for (int rail = 0; rail < 4; rail++) begin
      reference_word[16*rail +: 16] <= level[beat_symbol[3*rail +: 3]];
    end
  end

  for (genvar rail = 0; rail < 4; rail++) begin : g_rail
    assign received_word[16*rail +: 16] = {{2{field[10*rail+9]}}, field[10*rail +: 10], 4'b0000};
  end

endmodule
