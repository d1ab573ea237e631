module lpm_span_fit
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // log codes in readout order
  input  logic                     in_valid,
  input  logic [15:0]              in_code,
  input  logic                     in_floored,
  input  logic [3:0]               in_span,
  input  logic [2:0]               in_lane,
  input  logic                     in_first,
  input  logic                     in_last,

  // reciprocals of the active span table
  input  logic [MAX_SPANS*24-1:0]  recip,
  input  logic [MAX_SPANS*5-1:0]   recip_exponent,

  // span-lane end, held until the next one
  output logic                     end_valid,
  output logic [3:0]               end_span,
  output logic [2:0]               end_lane,
  output logic [7:0]               end_floored,
  output logic [15:0]              end_start,
  output logic [15:0]              end_stop,

  // slope, 25 cycles after end_valid
  output logic                     fit_valid,
  output logic [15:0]              fit_slope
);

  localparam int ACC_WIDTH = 42;

  // engine steps, each digit's rows registered a step before they are added
  localparam logic [4:0] STEP_TRIPLE = 5'd1;
  localparam logic [4:0] STEP_NUM_ROWS = 5'd2;
  localparam logic [4:0] STEP_NUM_FIRST = 5'd3;
  localparam logic [4:0] STEP_NUM_LAST = 5'd9;
  localparam logic [4:0] STEP_NUM_TAKE = 5'd10;
  localparam logic [4:0] STEP_PRODUCT_ROWS = 5'd11;
  localparam logic [4:0] STEP_PRODUCT_FIRST = 5'd12;
  localparam logic [4:0] STEP_PRODUCT_LAST = 5'd23;
  localparam logic [4:0] STEP_SCALE = 5'd24;
  localparam logic [4:0] STEP_ROUND = 5'd25;

  logic [22:0]                  sum_code;
  logic [28:0]                  sum_prefix;
  logic [12:0]                  sum_bin;
  logic [7:0]                   count;
  logic [7:0]                   floored_count;
  logic [15:0]                  power_start;
  logic [22:0]                  sum_code_next;
  logic [28:0]                  sum_prefix_next;
  logic [12:0]                  sum_bin_next;
  logic [7:0]                   count_next;
  logic [7:0]                   floored_next;
  logic [15:0]                  power_start_next;
  logic                         capture;

  logic [4:0]                   step;
  logic signed [36:0]           multiplicand;
  logic signed [38:0]           triple;
  logic [28:0]                  prefix;
  logic [30:0]                  prefix_triple;
  logic [23:0]                  digits;
  logic [7:0]                   count_digits;
  logic signed [ACC_WIDTH-1:0]  acc;
  logic [11:0]                  low;
  logic signed [ACC_WIDTH-1:0]  acc_base;
  logic signed [ACC_WIDTH-1:0]  row_code;
  logic signed [ACC_WIDTH-1:0]  row_prefix;
  logic                         digit_shift;
  logic signed [36:0]           num;
  logic signed [ACC_WIDTH-1:0]  product_high;
  logic [4:0]                   exponent;
  logic [23:0]                  span_recip;

  function automatic logic signed [ACC_WIDTH-1:0] pick(
    input logic signed [ACC_WIDTH-1:0] base,
    input logic signed [ACC_WIDTH-1:0] base_triple,
    input logic [1:0]                  digit
  );
    case (digit)
      2'd0: pick = '0;
      2'd1: pick = base;
      2'd2: pick = base <<< 1;
      default: pick = base_triple;
    endcase
  endfunction

  // sums over a span-lane, Sxy taken as (n - 1) Sy - sum of the running Sy before each bin
  assign sum_code_next = in_first ? 23'(in_code) : sum_code + 23'(in_code);
  assign sum_prefix_next = in_first ? 29'd0 : sum_prefix + 29'(sum_code);
  assign sum_bin_next = in_first ? 13'd0 : sum_bin + 13'(count);
  assign count_next = in_first ? 8'd1 : count + 8'd1;
  assign floored_next = in_first ? 8'(in_floored) : floored_count + 8'(in_floored);
  assign power_start_next = in_first ? in_code : power_start;
  assign capture = in_valid & in_last;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_code <= sum_code_next;
      sum_prefix <= sum_prefix_next;
      sum_bin <= sum_bin_next;
      count <= count_next;
      floored_count <= floored_next;
      power_start <= power_start_next;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      end_span <= in_span;
      end_lane <= in_lane;
      end_floored <= floored_next;
      end_start <= power_start_next;
      end_stop <= in_code;
    end
  end

  // num = Sx Sy - n B with B the sum of the running Sy, then num R, by radix-4 digits of Sx, n and R
  assign span_recip = recip[end_span*24 +: 24];
  assign exponent = recip_exponent[end_span*5 +: 5];
  assign digit_shift = ((step >= STEP_NUM_ROWS) && (step < STEP_NUM_LAST))
                     || ((step >= STEP_PRODUCT_ROWS) && (step < STEP_PRODUCT_LAST));
  assign num = {acc[24:0], low};
  assign product_high = {acc[38:0], low[11:9]};

  always_comb begin
    if ((step == STEP_NUM_FIRST) || (step == STEP_PRODUCT_FIRST)) begin
      acc_base = '0;
    end else begin
      acc_base = acc >>> 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
      end_valid <= 1'b0;
      fit_valid <= 1'b0;
    end else begin
      end_valid <= capture;
      fit_valid <= (step == STEP_ROUND);
      if (capture) begin
        step <= STEP_TRIPLE;
      end else if (step == STEP_ROUND) begin
        step <= 5'd0;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    row_code <= pick(ACC_WIDTH'(multiplicand), ACC_WIDTH'(triple), digits[1:0]);
    row_prefix <= pick(ACC_WIDTH'(prefix), ACC_WIDTH'(prefix_triple), count_digits[1:0]);
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      digits <= 24'(sum_bin_next);
      count_digits <= count_next;
    end else if (step == STEP_NUM_TAKE) begin
      digits <= span_recip;
    end else if (digit_shift) begin
      digits <= digits >> 2;
      count_digits <= count_digits >> 2;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      multiplicand <= 37'(sum_code_next);
      prefix <= sum_prefix_next;
    end else if (step == STEP_TRIPLE) begin
      triple <= 39'(multiplicand) + (39'(multiplicand) <<< 1);
      prefix_triple <= 31'(prefix) + (31'(prefix) << 1);
    end else if ((step >= STEP_NUM_FIRST) && (step <= STEP_NUM_LAST)) begin
      acc <= acc_base + row_code - row_prefix;
    end else if (step == STEP_NUM_TAKE) begin
      multiplicand <= num;
      triple <= 39'(num) + (39'(num) <<< 1);
    end else if ((step >= STEP_PRODUCT_FIRST) && (step <= STEP_PRODUCT_LAST)) begin
      acc <= acc_base + row_code;
    end else if (step == STEP_SCALE) begin
      acc <= product_high >>> (exponent - 5'd1);
    end
  end

  // low bits leave the accumulator two at a time
  always_ff @(posedge clk) begin
    if ((step > STEP_NUM_FIRST) && (step <= STEP_NUM_LAST)) begin
      low <= {acc[1:0], low[11:2]};
    end else if ((step > STEP_PRODUCT_FIRST) && (step <= STEP_PRODUCT_LAST)) begin
      low <= {acc[1:0], low[11:2]};
    end
  end

  // slope = sat16((q + 1) >>> 1) with q = floor(num R / 2^(e+18))
  always_ff @(posedge clk) begin
    if (step == STEP_ROUND) begin
      if (acc > ACC_WIDTH'(65534)) begin
        fit_slope <= 16'h7FFF;
      end else if (acc < -ACC_WIDTH'(65537)) begin
        fit_slope <= 16'h8000;
      end else begin
        fit_slope <= acc[16:1] + 16'(acc[0]);
      end
    end
  end

endmodule
