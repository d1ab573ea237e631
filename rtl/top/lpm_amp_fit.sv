module lpm_amp_fit
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // span-lane ends in readout order
  input  logic        end_valid,
  input  logic [3:0]  end_span,
  input  logic [2:0]  end_lane,
  input  logic [15:0] end_start,
  input  logic [15:0] end_stop,

  // amplifier before the current span, settled 8 cycles after lane 7's end
  output logic [15:0] amp_gain,
  output logic [15:0] amp_tilt
);

  logic [15:0]        last_stop [LANES];

  logic               difference_valid;
  logic [2:0]         difference_lane;
  logic signed [16:0] difference;
  logic [1:0]         weight_index;

  logic               multiple_valid;
  logic [2:0]         multiple_lane;
  logic               multiple_negative;
  logic signed [19:0] multiple;

  logic               weighted_valid;
  logic [2:0]         weighted_lane;
  logic signed [20:0] weighted;

  logic signed [19:0] gain_sum;
  logic signed [21:0] tilt_sum;
  logic signed [19:0] gain_rounded;

  logic               finish;
  logic               partial_valid;
  logic signed [23:0] triple;
  logic               product_valid;
  logic signed [30:0] partial;
  logic               tilt_valid;
  logic signed [36:0] product;
  logic signed [20:0] tilt_rounded;

  // g = p_start(a) - p_end(a - 1) of the same lane
  always_ff @(posedge clk) begin
    if (end_valid) begin
      difference <= 17'(end_start) - 17'(last_stop[end_lane]);
      difference_lane <= end_lane;
      last_stop[end_lane] <= end_stop;
    end
  end

  // weight 2l - 7 as a sign and an odd magnitude
  assign weight_index = difference_lane[2] ? difference_lane[1:0] : ~difference_lane[1:0];

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      multiple_lane <= difference_lane;
      multiple_negative <= ~difference_lane[2];
      case (weight_index)
        2'd0: multiple <= 20'(difference);
        2'd1: multiple <= (20'(difference) <<< 1) + 20'(difference);
        2'd2: multiple <= (20'(difference) <<< 2) + 20'(difference);
        default: multiple <= (20'(difference) <<< 3) - 20'(difference);
      endcase
      if (difference_lane == 3'd0) begin
        gain_sum <= 20'(difference);
      end else begin
        gain_sum <= gain_sum + 20'(difference);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (multiple_valid) begin
      weighted_lane <= multiple_lane;
      weighted <= multiple_negative ? -21'(multiple) : 21'(multiple);
    end
  end

  always_ff @(posedge clk) begin
    if (weighted_valid) begin
      if (weighted_lane == 3'd0) begin
        tilt_sum <= 22'(weighted);
      end else begin
        tilt_sum <= tilt_sum + 22'(weighted);
      end
    end
  end

  // tilt product by 12483 = 3 * (64 * 65 + 1)
  always_ff @(posedge clk) begin
    if (finish) begin
      triple <= 24'(tilt_sum) + (24'(tilt_sum) <<< 1);
    end
    if (partial_valid) begin
      partial <= (31'(triple) <<< 6) + 31'(triple);
    end
    if (product_valid) begin
      product <= (37'(partial) <<< 6) + 37'(triple) + 37'sd32768;
    end
  end

  // rounding and saturation
  assign gain_rounded = (gain_sum + 20'sd4) >>> 3;
  assign tilt_rounded = 21'(product >>> 16);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amp_gain <= 16'd0;
      amp_tilt <= 16'd0;
    end else begin
      if (finish) begin
        if (gain_rounded > 20'sd32767) begin
          amp_gain <= 16'h7FFF;
        end else if (gain_rounded < -20'sd32768) begin
          amp_gain <= 16'h8000;
        end else begin
          amp_gain <= gain_rounded[15:0];
        end
      end
      if (tilt_valid) begin
        if (tilt_rounded > 21'sd32767) begin
          amp_tilt <= 16'h7FFF;
        end else if (tilt_rounded < -21'sd32768) begin
          amp_tilt <= 16'h8000;
        end else begin
          amp_tilt <= tilt_rounded[15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      multiple_valid <= 1'b0;
      weighted_valid <= 1'b0;
      finish <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      tilt_valid <= 1'b0;
    end else begin
      difference_valid <= end_valid & (end_span != 4'd0);
      multiple_valid <= difference_valid;
      weighted_valid <= multiple_valid;
      finish <= weighted_valid & (weighted_lane == 3'd7);
      partial_valid <= finish;
      product_valid <= partial_valid;
      tilt_valid <= product_valid;
    end
  end

endmodule
