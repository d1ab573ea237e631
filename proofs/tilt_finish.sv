module tilt_finish_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        end_valid,
  input logic [3:0]  end_span,
  input logic [2:0]  end_lane,
  input logic [15:0] end_start,
  input logic [15:0] end_stop
);

  logic [15:0] original_gain;
  logic [15:0] original_tilt;
  logic [15:0] mutant_gain;
  logic [15:0] mutant_tilt;

  lpm_amp_fit u_original (
    .clk       (clk),
    .rst_n     (rst_n),
    .end_valid (end_valid),
    .end_span  (end_span),
    .end_lane  (end_lane),
    .end_start (end_start),
    .end_stop  (end_stop),
    .amp_gain  (original_gain),
    .amp_tilt  (original_tilt)
  );

  lpm_amp_fit_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .end_valid (end_valid),
    .end_span  (end_span),
    .end_lane  (end_lane),
    .end_start (end_start),
    .end_stop  (end_stop),
    .amp_gain  (mutant_gain),
    .amp_tilt  (mutant_tilt)
  );

  // ages of the last lane 7 end of a span after the first, and of the first end after it
  logic       lane_seven;
  logic [3:0] lane_seven_age;
  logic       later;
  logic [3:0] later_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_seven <= 1'b0;
      later <= 1'b0;
    end else if (end_valid && end_lane == 3'd7 && end_span != 4'd0) begin
      lane_seven <= 1'b1;
      lane_seven_age <= 4'd1;
      later <= 1'b0;
    end else begin
      if (lane_seven_age != 4'd15) begin
        lane_seven_age <= lane_seven_age + 4'd1;
      end
      if (end_valid && !later) begin
        later <= 1'b1;
        later_age <= 4'd1;
      end else if (later && later_age != 4'd15) begin
        later_age <= later_age + 4'd1;
      end
    end
  end

  // the amplifier words settle 8 cycles after lane 7's end and hold until a later end can reach them, which
  // takes at least 5 cycles; in that window the mutant's outputs must equal the original's
  // any input sequence after a power-on reset, later resets of any length included; every register powers
  // up with the same unknown value in both copies, since they stand for one circuit
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      for (int lane = 0; lane < 8; lane++) begin
        assume (u_mutant.last_stop[lane] == u_original.last_stop[lane]);
      end
      assume (u_mutant.difference == u_original.difference);
      assume (u_mutant.difference_lane == u_original.difference_lane);
      assume (u_mutant.multiple == u_original.multiple);
      assume (u_mutant.multiple_lane == u_original.multiple_lane);
      assume (u_mutant.multiple_negative == u_original.multiple_negative);
      assume (u_mutant.weighted == u_original.weighted);
      assume (u_mutant.weighted_lane == u_original.weighted_lane);
      assume (u_mutant.gain_sum == u_original.gain_sum);
      assume (u_mutant.tilt_sum == u_original.tilt_sum);
      assume (u_mutant.triple == u_original.triple);
      assume (u_mutant.partial == u_original.partial);
      assume (u_mutant.product == u_original.product);
      assume (u_mutant.difference_valid == u_original.difference_valid);
      assume (u_mutant.multiple_valid == u_original.multiple_valid);
      assume (u_mutant.weighted_valid == u_original.weighted_valid);
      assume (u_mutant.finish == u_original.finish);
      assume (u_mutant.partial_valid == u_original.partial_valid);
      assume (u_mutant.product_valid == u_original.product_valid);
      assume (u_mutant.tilt_valid == u_original.tilt_valid);
      assume (u_mutant.amp_gain == u_original.amp_gain);
      assume (u_mutant.amp_tilt == u_original.amp_tilt);
    end
    // the mutation reaches only the finish and what follows it, so every register before it stays equal
    if (!initial_cycle) begin
      for (int lane = 0; lane < 8; lane++) begin
        assert (u_mutant.last_stop[lane] == u_original.last_stop[lane]);
      end
      assert (u_mutant.difference_valid == u_original.difference_valid);
      assert (u_mutant.multiple_valid == u_original.multiple_valid);
      assert (u_mutant.weighted_valid == u_original.weighted_valid);
      assert (u_mutant.difference == u_original.difference);
      assert (u_mutant.difference_lane == u_original.difference_lane);
      assert (u_mutant.multiple == u_original.multiple);
      assert (u_mutant.multiple_lane == u_original.multiple_lane);
      assert (u_mutant.multiple_negative == u_original.multiple_negative);
      assert (u_mutant.weighted == u_original.weighted);
      assert (u_mutant.weighted_lane == u_original.weighted_lane);
      assert (u_mutant.gain_sum == u_original.gain_sum);
      assert (u_mutant.tilt_sum == u_original.tilt_sum);
    end
    if (!initial_cycle && lane_seven && lane_seven_age >= 4'd8 && (!later || later_age <= 4'd4)) begin
      assert (mutant_gain == original_gain);
      assert (mutant_tilt == original_tilt);
    end
  end

endmodule
