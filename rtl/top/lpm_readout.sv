module lpm_readout
  import lpm_pkg::*;
#(
  // least distance in cycles between two span-lane ends that the span fit accepts
  parameter int FIT_SPACING = 26
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // sequencer
  input  logic                     go,
  input  logic                     lanes_ready,
  input  logic [4:0]               span_count,
  input  logic [MAX_SPANS*8-1:0]   span_first,
  input  logic [MAX_SPANS*8-1:0]   span_bins,
  output logic                     started,

  // result space
  input  logic [2:0]               space,
  output logic                     reserve_valid,
  output logic [2:0]               reserve_words,

  // lanes
  output logic [LANES-1:0]         prof_req,
  output logic [6:0]               prof_addr,
  input  logic [LANES-1:0]         prof_valid,
  input  logic [LANES*64-1:0]      prof_data,

  // log codes
  output logic                     code_valid,
  output logic [15:0]              code,
  output logic                     code_floored,
  output logic [3:0]               code_span,
  output logic [2:0]               code_lane,
  output logic                     code_first,
  output logic                     code_last
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ISSUE
  } state_t;

  state_t      state;
  logic [3:0]  issue_span;
  logic [2:0]  issue_lane;
  logic [6:0]  issue_bin;
  logic [7:0]  issue_count;
  logic [7:0]  issue_first;
  logic        lane_start;
  logic        amp_due;
  logic        trailer_due;
  logic [2:0]  words_due;
  logic        issue_now;
  logic        issue_end;
  logic [4:0]  cooldown;

  logic [LANES-1:0]    lane_valid;
  logic [LANES*64-1:0] lane_data;
  logic        word_valid;
  logic [63:0] merged_word;
  logic [63:0] word;
  logic [3:0]  receive_span;
  logic [2:0]  receive_lane;
  logic [6:0]  receive_bin;
  logic [7:0]  receive_count;
  logic        receive_end;
  logic [8:0]  receive_tag;
  logic [8:0]  code_tag;

  // span-lane order: span, then lane, then bin
  assign issue_count = span_bins[issue_span*8 +: 8];
  assign issue_first = span_first[issue_span*8 +: 8];
  assign lane_start = (issue_bin == 7'd0);
  assign amp_due = (issue_lane == 3'd7) & (issue_span != 4'd0);
  assign trailer_due = (issue_lane == 3'd7) & (5'(issue_span) + 5'd1 == span_count);
  assign words_due = 3'd2 + 3'(amp_due) + 3'(trailer_due);
  assign issue_end = ({1'b0, issue_bin} + 8'd1 == issue_count);

  // a span-lane starts only when its result words have room and its end keeps the fit spacing
  assign issue_now = (state == STATE_ISSUE)
                   & (~lane_start | ((space >= words_due) & (8'(cooldown) < issue_count)));

  assign started = (state == STATE_IDLE) & go & (space >= 3'd2);
  assign reserve_valid = started | (issue_now & lane_start);
  assign reserve_words = started ? 3'd2 : words_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      issue_span <= 4'd0;
      issue_lane <= 3'd0;
      issue_bin <= 7'd0;
      cooldown <= 5'd0;
    end else begin
      if (issue_now & issue_end) begin
        cooldown <= 5'(FIT_SPACING);
      end else if (cooldown != 5'd0) begin
        cooldown <= cooldown - 5'd1;
      end
      case (state)
        STATE_IDLE: begin
          issue_span <= 4'd0;
          issue_lane <= 3'd0;
          issue_bin <= 7'd0;
          if (started) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (lanes_ready) begin
            state <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (issue_now) begin
            if (!issue_end) begin
              issue_bin <= issue_bin + 7'd1;
            end else begin
              issue_bin <= 7'd0;
              issue_lane <= issue_lane + 3'd1;
              if (issue_lane == 3'd7) begin
                issue_span <= issue_span + 4'd1;
                if (5'(issue_span) + 5'd1 == span_count) begin
                  state <= STATE_IDLE;
                end
              end
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prof_req <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        prof_req[lane] <= issue_now & (issue_lane == 3'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    prof_addr <= 7'(issue_first + 8'(issue_bin));
  end

  // returned words, in request order
  // each lane's word is registered before the merge, since the farthest lane stands a die width away
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= prof_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= prof_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= |lane_valid;
    end
  end

  always_comb begin
    merged_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merged_word = merged_word | (lane_data[lane*64 +: 64] & {64{lane_valid[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    word <= merged_word;
  end

  assign receive_count = span_bins[receive_span*8 +: 8];
  assign receive_end = ({1'b0, receive_bin} + 8'd1 == receive_count);
  assign receive_tag = {receive_span, receive_lane, (receive_bin == 7'd0), receive_end};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_span <= 4'd0;
      receive_lane <= 3'd0;
      receive_bin <= 7'd0;
    end else if (started) begin
      receive_span <= 4'd0;
      receive_lane <= 3'd0;
      receive_bin <= 7'd0;
    end else if (word_valid) begin
      if (!receive_end) begin
        receive_bin <= receive_bin + 7'd1;
      end else begin
        receive_bin <= 7'd0;
        receive_lane <= receive_lane + 3'd1;
        if (receive_lane == 3'd7) begin
          receive_span <= receive_span + 4'd1;
        end
      end
    end
  end

  // log conversion
  lpm_log2db #(
    .TAG_WIDTH (9)
  ) u_log2db (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (word_valid),
    .in_word     (word),
    .in_tag      (receive_tag),
    .out_valid   (code_valid),
    .out_code    (code),
    .out_floored (code_floored),
    .out_tag     (code_tag)
  );

  assign code_span = code_tag[8:5];
  assign code_lane = code_tag[4:2];
  assign code_first = code_tag[1];
  assign code_last = code_tag[0];

endmodule
