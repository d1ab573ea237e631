module scale_gate_miter (
  input logic        clk,
  input logic        rst_sync_n,
  input logic        ctl_load,
  input logic [15:0] coef_scale,
  input logic        ing_valid,
  input logic [39:0] ing_field,
  input logic [11:0] ing_symbol,
  input logic        ctl_first
);

  // the lane registers its reset before the ingest unit, as lpm_lane does; functional mode, scan_en low
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  localparam int OUTPUT_BITS = 1 + 1 + 8 + 64 + 64 + 2;

  logic [OUTPUT_BITS-1:0] original;
  logic [OUTPUT_BITS-1:0] mutant;

  lpm_ingest u_original (
    .clk            (clk),
    .rst_sync_n     (reset_n),
    .scan_en        (1'b0),
    .ctl_load       (ctl_load),
    .coef_scale     (coef_scale),
    .ing_valid      (ing_valid),
    .ing_field      (ing_field),
    .ing_symbol     (ing_symbol),
    .ctl_first      (ctl_first),
    .write_valid    (original[0]),
    .write_pair     (original[1]),
    .write_address  (original[9:2]),
    .received_word  (original[73:10]),
    .first_tag      (original[75:74]),
    .reference_word (original[139:76])
  );

  lpm_ingest_mutant u_mutant (
    .clk            (clk),
    .rst_sync_n     (reset_n),
    .scan_en        (1'b0),
    .ctl_load       (ctl_load),
    .coef_scale     (coef_scale),
    .ing_valid      (ing_valid),
    .ing_field      (ing_field),
    .ing_symbol     (ing_symbol),
    .ctl_first      (ctl_first),
    .write_valid    (mutant[0]),
    .write_pair     (mutant[1]),
    .write_address  (mutant[9:2]),
    .received_word  (mutant[73:10]),
    .first_tag      (mutant[75:74]),
    .reference_word (mutant[139:76])
  );

  // every core reset lasts at least 4 cycles, the specification's least reset at the pin, which the reset
  // bridge passes on at least as long; the first one starts at power-on
  logic       was_running = 1'b0;
  logic [2:0] low_cycles = 3'd0;

  always_ff @(posedge clk) begin
    was_running <= rst_sync_n;
    if (rst_sync_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  // after a reset the top sends no beat before the cycle after a ctl_load, as the load order proof shows
  // for the sequencer and the distributor; a beat in the first cycle of a reset is dropped by the lane
  logic loaded;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      loaded <= 1'b0;
    end else if (ctl_load) begin
      loaded <= 1'b1;
    end
  end

  // registers without reset start unknown and differently in the two copies, so the outputs are compared
  // once the power-on reset has loaded every gated register
  logic [3:0] settle = 4'd0;

  always_ff @(posedge clk) begin
    if (settle != 4'd8) begin
      settle <= settle + 4'd1;
    end
  end

  // the buffers take the reference word only with write_valid
  always_comb begin
    assume (!rst_sync_n || was_running || low_cycles == 3'd4);
    assume (!ing_valid || loaded || !was_running);
    if (settle == 4'd8) begin
      assert (mutant[75:0] == original[75:0]);
      if (original[0]) begin
        assert (mutant == original);
      end
    end
  end

endmodule
