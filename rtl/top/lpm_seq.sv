module lpm_seq
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // committed set
  input  logic [7:0]               cm_bins,
  input  logic [7:0]               cm_acc_count,
  input  logic [4:0]               cm_span_count,
  input  logic [MAX_SPANS*8-1:0]   cm_span_first,
  input  logic [MAX_SPANS*8-1:0]   cm_span_bins,
  input  logic                     commit_pulse,

  // distributor
  output logic                     admit,
  output logic                     admit_first,
  input  logic                     snapshot_start,
  input  logic                     snapshot_end,
  input  logic [LANES-1:0]         release_seen,

  // lanes
  output logic                     ctl_load,
  output logic                     ctl_hold,
  input  logic [LANES-1:0]         ctl_busy,
  input  logic [LANES-1:0]         ctl_done,

  // active set
  output logic [4:0]               span_count,
  output logic [MAX_SPANS*8-1:0]   span_first,
  output logic [MAX_SPANS*8-1:0]   span_bins,
  output logic [MAX_SPANS*24-1:0]  recip,
  output logic [MAX_SPANS*5-1:0]   recip_exponent,

  // readout
  output logic                     readout_go,
  output logic                     lanes_ready,
  input  logic                     readout_started,
  input  logic                     packet_done,
  output logic [15:0]              acc_number
);

  // cycles from the registered end of a snapshot until every lane's pair is full
  localparam int FILL_CYCLES = 6;
  localparam int BIN_CYCLES = SLOTS * 4;

  typedef enum logic [2:0] {
    STATE_START,
    STATE_LOAD,
    STATE_SETTLE,
    STATE_OPEN,
    STATE_CHECK,
    STATE_RUN,
    STATE_READOUT
  } state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_SUM,
    DIVIDE_NORMALIZE,
    DIVIDE_SHIFT,
    DIVIDE_STORE
  } divide_state_t;

  state_t        state;
  state_t        state_next;
  logic [2:0]    wait_count;
  logic [7:0]    bin_count;
  logic [7:0]    acc_count;
  logic          table_write;
  logic          table_enable;
  logic          table_clk;

  logic [7:0]    admitted;
  logic [7:0]    finished;
  logic          ingesting;
  logic          run_admit;
  logic          readout_pending;

  logic             start_seen;
  logic             end_seen;
  logic [LANES-1:0] lane_released;
  logic [LANES-1:0] busy_seen;
  logic [LANES-1:0] done_seen;
  logic [LANES-1:0] done_pending;
  logic             all_done;
  logic [LANES-1:0] release_pending;
  logic             all_released;

  logic [1:0]    queued;
  logic [2:0]    fill_wait;
  logic          stepping;
  logic          stepping_now;
  logic          step_begin;
  logic [17:0]   step_left;

  divide_state_t divide_state;
  logic [3:0]    divide_span;
  logic [7:0]    divide_bins;
  logic [7:0]    term;
  logic [14:0]   square;
  logic [19:0]   square_sum;
  logic [24:0]   den;
  logic [24:0]   den_smear;
  logic [4:0]    den_length;
  logic [24:0]   remainder;
  logic [25:0]   trial;
  logic [23:0]   quotient;
  logic [4:0]    exponent;
  logic          divide_store;
  logic          recip_done;

  // distributor and lane status
  // the distributor's flags come across the die from the tap strip, so they are registered here before any logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      end_seen <= 1'b0;
      lane_released <= '0;
      busy_seen <= '0;
      done_seen <= '0;
    end else begin
      start_seen <= snapshot_start;
      end_seen <= snapshot_end;
      lane_released <= release_seen;
      busy_seen <= ctl_busy;
      done_seen <= ctl_done;
    end
  end

  assign all_done = &(done_pending | done_seen);
  assign all_released = &(release_pending | lane_released);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
      release_pending <= '0;
    end else begin
      if (all_done) begin
        done_pending <= '0;
      end else begin
        done_pending <= done_pending | done_seen;
      end
      if (all_released) begin
        release_pending <= '0;
      end else begin
        release_pending <= release_pending | lane_released;
      end
    end
  end

  // accumulation state
  always_comb begin
    state_next = state;
    case (state)
      STATE_START: begin
        if (wait_count == 3'd0) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_LOAD: begin
        if (!commit_pulse) begin
          state_next = STATE_SETTLE;
        end
      end
      STATE_SETTLE: begin
        if (commit_pulse) begin
          state_next = STATE_LOAD;
        end else if (wait_count == 3'd0) begin
          state_next = STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (start_seen) begin
          state_next = STATE_RUN;
        end else if (commit_pulse) begin
          state_next = STATE_CHECK;
        end
      end
      // a first beat taken up to a cycle after the commit shows here within three cycles,
      // so the reload waits for the wait count to run out
      STATE_CHECK: begin
        if (start_seen) begin
          state_next = STATE_RUN;
        end else if (wait_count == 3'd0) begin
          state_next = STATE_LOAD;
        end
      end
      STATE_RUN: begin
        if (all_done && (finished + 8'd1 == acc_count)) begin
          state_next = STATE_READOUT;
        end
      end
      STATE_READOUT: begin
        if (packet_done) begin
          state_next = STATE_LOAD;
        end
      end
      default: begin
        state_next = STATE_START;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_START;
      wait_count <= 3'd4;
    end else begin
      state <= state_next;
      if (state_next != state) begin
        wait_count <= 3'd3;
      end else if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
    end
  end

  // snapshots of the accumulation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admitted <= 8'd0;
      finished <= 8'd0;
      ingesting <= 1'b0;
    end else begin
      if (state == STATE_LOAD) begin
        admitted <= 8'd0;
      end else if (start_seen) begin
        admitted <= admitted + 8'd1;
      end
      if (state == STATE_LOAD) begin
        finished <= 8'd0;
      end else if (all_done) begin
        finished <= finished + 8'd1;
      end
      if (start_seen) begin
        ingesting <= 1'b1;
      end else if (end_seen) begin
        ingesting <= 1'b0;
      end
    end
  end

  // stepping estimate, started late rather than early so that the lead never exceeds its limit
  assign stepping_now = stepping & ~all_released;
  assign step_begin = ~stepping_now & (queued != 2'd0) & (fill_wait == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
      fill_wait <= 3'd0;
      stepping <= 1'b0;
      step_left <= 18'd0;
    end else begin
      queued <= queued + 2'(end_seen) - 2'(step_begin);
      if (end_seen) begin
        fill_wait <= 3'(FILL_CYCLES);
      end else if (fill_wait != 3'd0) begin
        fill_wait <= fill_wait - 3'd1;
      end
      stepping <= stepping_now | step_begin;
      if (step_begin) begin
        step_left <= 18'(bin_count) * 18'(BIN_CYCLES);
      end else if (step_left != 18'd0) begin
        step_left <= step_left - 18'd1;
      end
    end
  end

  assign run_admit = (state == STATE_RUN)
                   & ~start_seen
                   & ~end_seen
                   & ~ingesting
                   & (admitted != acc_count)
                   & (queued == 2'd0)
                   & (~stepping | (step_left <= 18'(ADMIT_LEAD)));

  // lane controls and admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_load <= 1'b0;
      ctl_hold <= 1'b0;
      admit <= 1'b0;
      admit_first <= 1'b0;
    end else begin
      ctl_load <= (state_next == STATE_LOAD);
      ctl_hold <= (state_next == STATE_READOUT);
      admit <= (state_next == STATE_OPEN) | run_admit;
      admit_first <= (state_next == STATE_OPEN);
    end
  end

  // readout
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_pending <= 1'b0;
      readout_go <= 1'b0;
      lanes_ready <= 1'b0;
      acc_number <= 16'd0;
    end else begin
      if ((state != STATE_READOUT) && (state_next == STATE_READOUT)) begin
        readout_pending <= 1'b1;
      end else if (readout_started) begin
        readout_pending <= 1'b0;
      end
      readout_go <= readout_pending & ~readout_started & recip_done;
      lanes_ready <= (state == STATE_READOUT) & ctl_hold & (wait_count == 3'd0) & (busy_seen == '0);
      if (packet_done) begin
        acc_number <= acc_number + 16'd1;
      end
    end
  end

  // active table
  assign table_write = (state == STATE_LOAD);
  assign table_enable = table_write | ~rst_n;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      bin_count <= 8'd128;
      acc_count <= 8'd1;
      span_count <= 5'd1;
      span_first <= '0;
      span_bins <= (MAX_SPANS*8)'(128);
    end else begin
      bin_count <= cm_bins;
      acc_count <= cm_acc_count;
      span_count <= cm_span_count;
      span_first <= cm_span_first;
      span_bins <= cm_span_bins;
    end
  end

  // fit denominators by running sums: den(n + 1) = den(n) + sum of squares up to n
  assign divide_bins = span_bins[divide_span*8 +: 8];
  assign trial = {remainder, 1'b1} - {1'b0, den};

  always_comb begin
    den_smear = den;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      den_smear[bit_index] = den_smear[bit_index + 1] | den[bit_index];
    end
  end

  always_comb begin
    den_length = 5'd0;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (den[bit_index]) begin
        den_length = 5'(bit_index + 1);
      end
    end
  end

  assign divide_store = (divide_state == DIVIDE_STORE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
      divide_span <= 4'd0;
      recip_done <= 1'b0;
      term <= 8'd1;
      square <= 15'd0;
      square_sum <= 20'd0;
      den <= 25'd0;
      remainder <= 25'd0;
      quotient <= 24'd0;
      exponent <= 5'd0;
    end else if (table_write) begin
      divide_state <= DIVIDE_SUM;
      divide_span <= 4'd0;
      recip_done <= 1'b0;
      term <= 8'd1;
      square <= 15'd0;
      square_sum <= 20'd0;
      den <= 25'd0;
    end else begin
      case (divide_state)
        DIVIDE_SUM: begin
          square <= square + 15'({term, 1'b0}) - 15'd1;
          square_sum <= square_sum + 20'(square);
          den <= den + 25'(square_sum);
          term <= term + 8'd1;
          if (term == divide_bins + 8'd1) begin
            divide_state <= DIVIDE_NORMALIZE;
          end
        end
        DIVIDE_NORMALIZE: begin
          exponent <= den_length;
          remainder <= den_smear >> 1;
          term <= 8'd24;
          divide_state <= DIVIDE_SHIFT;
        end
        DIVIDE_SHIFT: begin
          if (trial[25]) begin
            remainder <= {remainder[23:0], 1'b1};
          end else begin
            remainder <= trial[24:0];
          end
          quotient <= {quotient[22:0], ~trial[25]};
          term <= term - 8'd1;
          if (term == 8'd1) begin
            divide_state <= DIVIDE_STORE;
          end
        end
        DIVIDE_STORE: begin
          if (5'(divide_span) + 5'd1 == span_count) begin
            recip_done <= 1'b1;
            divide_state <= DIVIDE_IDLE;
          end else begin
            divide_span <= divide_span + 4'd1;
            term <= 8'd1;
            square <= 15'd0;
            square_sum <= 20'd0;
            den <= 25'd0;
            divide_state <= DIVIDE_SUM;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // reciprocal table, each entry gated by its own write
  generate
    for (genvar span = 0; span < MAX_SPANS; span++) begin : g_recip
      logic        entry_enable;
      logic        entry_clk;
      logic [23:0] entry_recip;
      logic [4:0]  entry_exponent;

      assign entry_enable = (divide_store & (divide_span == 4'(span))) | ~rst_n;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          entry_recip <= 24'd0;
          entry_exponent <= 5'd0;
        end else begin
          entry_recip <= quotient;
          entry_exponent <= exponent;
        end
      end

      assign recip[span*24 +: 24] = entry_recip;
      assign recip_exponent[span*5 +: 5] = entry_exponent;
    end
  endgenerate

endmodule
