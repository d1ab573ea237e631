module lpm_res_fmt
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // readout
  input  logic        started,
  input  logic        reserve_valid,
  input  logic [2:0]  reserve_words,
  output logic [2:0]  space,

  // packet fields
  input  logic [4:0]  span_count,
  input  logic [15:0] acc_number,
  input  logic [7:0]  status,
  input  logic [7:0]  commit_count,
  output logic        status_clear,

  // fits
  input  logic        fit_valid,
  input  logic [15:0] fit_slope,
  input  logic [3:0]  fit_span,
  input  logic [2:0]  fit_lane,
  input  logic [7:0]  fit_floored,
  input  logic [15:0] fit_start,
  input  logic [15:0] fit_stop,
  input  logic [15:0] amp_gain,
  input  logic [15:0] amp_tilt,
  output logic        packet_done,

  // result words
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  localparam int DEPTH = 4;

  logic [31:0] info_word;
  logic        info_due;
  logic        second_due;
  logic        amp_due;
  logic        trailer_due;
  logic [15:0] length;

  logic        push;
  logic        pop;
  logic [32:0] push_word;
  logic [32:0] words [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  fill;

  // header and info, both read in the cycle the readout starts
  assign length = 16'({span_count, 4'd0}) + 16'(span_count) + 16'd1;
  assign status_clear = started;

  always_ff @(posedge clk) begin
    if (started) begin
      info_word <= {acc_number, status, commit_count};
    end
  end

  // words after a span-lane's slope, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_due <= 1'b0;
      second_due <= 1'b0;
      amp_due <= 1'b0;
      trailer_due <= 1'b0;
    end else begin
      info_due <= started;
      if (fit_valid) begin
        second_due <= 1'b1;
        amp_due <= (fit_lane == 3'd7) & (fit_span != 4'd0);
        trailer_due <= (fit_lane == 3'd7) & (5'(fit_span) + 5'd1 == span_count);
      end else if (second_due) begin
        second_due <= 1'b0;
      end else if (amp_due) begin
        amp_due <= 1'b0;
      end else if (trailer_due) begin
        trailer_due <= 1'b0;
      end
    end
  end

  assign packet_done = trailer_due & ~second_due & ~amp_due;

  always_comb begin
    push = 1'b1;
    if (started) begin
      push_word = {1'b0, 8'h80, 3'd0, span_count, length};
    end else if (info_due) begin
      push_word = {1'b0, info_word};
    end else if (fit_valid) begin
      push_word = {1'b0, fit_slope, fit_span, 1'b0, fit_lane, fit_floored};
    end else if (second_due) begin
      push_word = {1'b0, fit_start, fit_stop};
    end else if (amp_due) begin
      push_word = {1'b0, amp_gain, amp_tilt};
    end else if (trailer_due) begin
      push_word = {1'b1, 32'hE000_0000};
    end else begin
      push = 1'b0;
      push_word = '0;
    end
  end

  // result queue, its space reserved by the readout before a span-lane is read
  assign pop = out_valid & out_ready;
  assign out_valid = (fill != 3'd0);
  assign out_data = words[read_index][31:0];
  assign out_last = words[read_index][32];

  always_ff @(posedge clk) begin
    if (push) begin
      words[write_index] <= push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      fill <= 3'd0;
      space <= 3'(DEPTH);
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      fill <= fill + 3'(push) - 3'(pop);
      space <= space - (reserve_valid ? reserve_words : 3'd0) + 3'(pop);
    end
  end

endmodule
