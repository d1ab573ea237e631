module lpm_cfg_dec
  import lpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [31:0]                   in_data,
  input  logic                          in_last,
  output logic                          in_ready,
  input  logic                          in_cut,
  output logic [LANES*STEP_TAPS*32-1:0] cm_taps,
  output logic [15:0]                   cm_scale,
  output logic [7:0]                    cm_bins,
  output logic [7:0]                    cm_acc_count,
  output logic [4:0]                    cm_span_count,
  output logic [MAX_SPANS*8-1:0]        cm_span_first,
  output logic [MAX_SPANS*8-1:0]        cm_span_bins,
  output logic                          commit_pulse,
  output logic [7:0]                    commit_count,
  output logic [7:0]                    status,
  input  logic                          status_clear
);

  localparam logic [7:0] OP_COEF = 8'h01;
  localparam logic [7:0] OP_SCALE = 8'h02;
  localparam logic [7:0] OP_ACQ = 8'h03;
  localparam logic [7:0] OP_SPANS = 8'h04;
  localparam logic [7:0] OP_COMMIT = 8'h05;

  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_RANGE = 8'h02;
  localparam logic [7:0] ERR_CUT = 8'h03;
  localparam logic [7:0] ERR_ACQ = 8'h04;
  localparam logic [7:0] ERR_SPANS = 8'h05;
  localparam logic [7:0] ERR_BROKEN = 8'h06;

  localparam int LANE_BITS = $clog2(LANES);

  localparam logic [31:0] UNIT_TAP = 32'h0000_4000;
  localparam logic [15:0] DEFAULT_SCALE = 16'd2048;
  localparam logic [7:0] DEFAULT_BINS = 8'd128;
  localparam logic [7:0] DEFAULT_ACC_COUNT = 8'd1;

  typedef enum logic [1:0] {
    IDLE,
    PAYLOAD,
    SKIP
  } state_t;

  state_t               state;
  state_t               state_next;
  logic [2:0]           packet_op;
  logic [LANE_BITS-1:0] packet_lane;
  logic [3:0]           packet_index;
  logic [3:0]           packet_final;

  logic                 word_valid;
  logic [31:0]          word;
  logic                 word_last;
  logic                 consume;
  logic                 commit_start;
  logic                 commit_pending;
  logic                 commit_do;
  logic                 reload;
  logic                 refill;

  logic [7:0]           opcode;
  logic [7:0]           argument;
  logic [15:0]          length;
  logic                 opcode_known;
  logic                 header_ok;
  logic                 at_final;
  logic                 enter_payload;
  logic                 mark_broken;
  logic                 error_valid;
  logic [7:0]           error_code;

  logic                 bad_acq;
  logic                 bad_spans;
  logic [MAX_SPANS-1:0] span_fault;

  logic                 write_scale;
  logic                 write_acq;
  logic                 write_tap [LANES][STEP_TAPS];
  logic                 write_span [MAX_SPANS];

  logic [31:0]          stage_tap [LANES][STEP_TAPS];
  logic [15:0]          stage_scale;
  logic [7:0]           stage_bins;
  logic [7:0]           stage_acc_count;
  logic [4:0]           stage_span_count;
  logic [7:0]           stage_span_first [MAX_SPANS];
  logic [7:0]           stage_span_bins [MAX_SPANS];
  logic                 stage_broken;

  logic                 commit_clk;
  logic [31:0]          cm_tap [LANES][STEP_TAPS];
  logic [7:0]           cm_first [MAX_SPANS];
  logic [7:0]           cm_count [MAX_SPANS];

  // word register
  assign consume = word_valid & ~commit_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (in_valid & in_ready) begin
      word_valid <= 1'b1;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid & in_ready) begin
      word <= in_data;
      word_last <= in_last;
    end
  end

  // header check
  assign opcode = word[31:24];
  assign argument = word[23:16];
  assign length = word[15:0];

  always_comb begin
    opcode_known = 1'b1;
    header_ok = 1'b0;
    case (opcode)
      OP_COEF: header_ok = (argument < 8'(LANES)) && (length == 16'(STEP_TAPS));
      OP_SCALE: header_ok = (argument == 8'd0) && (length == 16'd1);
      OP_ACQ: header_ok = (argument == 8'd0) && (length == 16'd1);
      OP_SPANS: header_ok = (argument != 8'd0) && (argument <= 8'(MAX_SPANS)) && (length == {8'd0, argument});
      OP_COMMIT: header_ok = (argument == 8'd0) && (length == 16'd0);
      default: opcode_known = 1'b0;
    endcase
  end

  assign at_final = packet_index == packet_final;

  // packet parsing
  always_comb begin
    state_next = state;
    enter_payload = 1'b0;
    commit_start = 1'b0;
    mark_broken = 1'b0;
    error_valid = 1'b0;
    error_code = ERR_CUT;
    if (consume) begin
      case (state)
        IDLE: begin
          if (!opcode_known) begin
            error_valid = 1'b1;
            error_code = ERR_OPCODE;
            state_next = word_last ? IDLE : SKIP;
          end else if (!header_ok) begin
            error_valid = 1'b1;
            error_code = ERR_RANGE;
            state_next = word_last ? IDLE : SKIP;
          end else if (opcode == OP_COMMIT) begin
            if (word_last) begin
              commit_start = 1'b1;
            end else begin
              error_valid = 1'b1;
              mark_broken = 1'b1;
              state_next = SKIP;
            end
          end else if (word_last) begin
            error_valid = 1'b1;
            mark_broken = 1'b1;
          end else begin
            enter_payload = 1'b1;
            state_next = PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (at_final) begin
            if (word_last) begin
              state_next = IDLE;
            end else begin
              error_valid = 1'b1;
              mark_broken = 1'b1;
              state_next = SKIP;
            end
          end else if (word_last) begin
            error_valid = 1'b1;
            mark_broken = 1'b1;
            state_next = IDLE;
          end
        end
        default: begin
          if (word_last) begin
            state_next = IDLE;
          end
        end
      endcase
    end
    if (in_cut) begin
      if (state_next != IDLE) begin
        error_valid = 1'b1;
        error_code = ERR_CUT;
        mark_broken = 1'b1;
      end
      state_next = IDLE;
    end
    if (commit_pending) begin
      if (stage_broken) begin
        error_valid = 1'b1;
        error_code = ERR_BROKEN;
      end else if (bad_acq) begin
        error_valid = 1'b1;
        error_code = ERR_ACQ;
      end else if (bad_spans) begin
        error_valid = 1'b1;
        error_code = ERR_SPANS;
      end
    end
  end

  assign commit_do = commit_pending & ~stage_broken & ~bad_acq & ~bad_spans;
  assign reload = commit_pending & ~commit_do;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      commit_pending <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      state <= state_next;
      commit_pending <= commit_start;
      in_ready <= ~commit_start;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_payload) begin
      packet_op <= opcode[2:0];
      packet_lane <= argument[LANE_BITS-1:0];
      packet_final <= 4'(length - 16'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (enter_payload) begin
      packet_index <= 4'd0;
    end else if (consume & (state == PAYLOAD)) begin
      packet_index <= packet_index + 4'd1;
    end
  end

  // status and commit count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 8'd0;
    end else if (error_valid) begin
      status <= error_code;
    end else if (status_clear) begin
      status <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= 8'd0;
      commit_pulse <= 1'b0;
    end else begin
      commit_count <= commit_count + 8'(commit_do);
      commit_pulse <= commit_do;
    end
  end

  // staging checks, registered while the commit waits a cycle
  generate
    for (genvar span = 0; span < MAX_SPANS; span++) begin : g_span_check
      assign span_fault[span] = (5'(span) < stage_span_count)
                              && ((stage_span_bins[span] < 8'd2)
                              || ({1'b0, stage_span_first[span]} + {1'b0, stage_span_bins[span]} > {1'b0, stage_bins}));
    end
  endgenerate

  always_ff @(posedge clk) begin
    bad_acq <= (stage_bins < 8'd2) || (stage_bins > 8'(MAX_BINS)) || (stage_acc_count == 8'd0);
    bad_spans <= |span_fault;
  end

  // staging writes
  // the staging tables take their defaults through the committed set, one
  // cycle after it, which the reset of several cycles allows; this spares a
  // reset gate on every staging bit
  assign refill = reload | ~rst_n;

  assign write_scale = consume & (state == PAYLOAD) & (packet_op == OP_SCALE[2:0]);
  assign write_acq = consume & (state == PAYLOAD) & (packet_op == OP_ACQ[2:0]);

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar tap = 0; tap < STEP_TAPS; tap++) begin : g_tap
        logic        tap_clk;
        logic [31:0] tap_value;

        assign write_tap[lane][tap] = consume & (state == PAYLOAD) & (packet_op == OP_COEF[2:0])
                                    & (packet_lane == LANE_BITS'(lane)) & (packet_index == 4'(tap));

        clock_gate u_cg (
          .clk         (clk),
          .enable      (write_tap[lane][tap] | refill),
          .test_enable (scan_en),
          .gated_clk   (tap_clk)
        );

        always_ff @(posedge tap_clk) begin
          tap_value <= refill ? cm_tap[lane][tap] : word;
        end

        assign stage_tap[lane][tap] = tap_value;
      end
    end
  endgenerate

  generate
    for (genvar span = 0; span < MAX_SPANS; span++) begin : g_span
      logic       span_clk;
      logic [7:0] first_value;
      logic [7:0] count_value;

      assign write_span[span] = consume & (state == PAYLOAD) & (packet_op == OP_SPANS[2:0])
                              & (packet_index == 4'(span));

      clock_gate u_cg (
        .clk         (clk),
        .enable      (write_span[span] | refill),
        .test_enable (scan_en),
        .gated_clk   (span_clk)
      );

      always_ff @(posedge span_clk) begin
        if (refill) begin
          first_value <= cm_first[span];
          count_value <= cm_count[span];
        end else begin
          first_value <= word[7:0];
          count_value <= word[15:8];
        end
      end

      assign stage_span_first[span] = first_value;
      assign stage_span_bins[span] = count_value;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_scale <= DEFAULT_SCALE;
      stage_bins <= DEFAULT_BINS;
      stage_acc_count <= DEFAULT_ACC_COUNT;
      stage_span_count <= 5'd1;
      stage_broken <= 1'b0;
    end else if (reload) begin
      stage_scale <= cm_scale;
      stage_bins <= cm_bins;
      stage_acc_count <= cm_acc_count;
      stage_span_count <= cm_span_count;
      stage_broken <= 1'b0;
    end else begin
      if (write_scale) begin
        stage_scale <= word[15:0];
      end
      if (write_acq) begin
        stage_bins <= word[7:0];
        stage_acc_count <= word[15:8];
      end
      if (consume & (state == IDLE) & header_ok & (opcode == OP_SPANS)) begin
        stage_span_count <= argument[4:0];
      end
      if (mark_broken) begin
        stage_broken <= 1'b1;
      end
    end
  end

  // committed set
  clock_gate u_cg_commit (
    .clk         (clk),
    .enable      (commit_do | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      cm_scale <= DEFAULT_SCALE;
      cm_bins <= DEFAULT_BINS;
      cm_acc_count <= DEFAULT_ACC_COUNT;
      cm_span_count <= 5'd1;
    end else begin
      cm_scale <= stage_scale;
      cm_bins <= stage_bins;
      cm_acc_count <= stage_acc_count;
      cm_span_count <= stage_span_count;
    end
  end

  generate
    for (genvar lane = 0; lane < LANES; lane++) begin : g_cm_lane
      for (genvar tap = 0; tap < STEP_TAPS; tap++) begin : g_cm_tap
        always_ff @(posedge commit_clk) begin
          if (!rst_n) begin
            cm_tap[lane][tap] <= (tap == STEP_DELAY) ? UNIT_TAP : 32'd0;
          end else begin
            cm_tap[lane][tap] <= stage_tap[lane][tap];
          end
        end

        assign cm_taps[(lane*STEP_TAPS+tap)*32 +: 32] = cm_tap[lane][tap];
      end
    end
  endgenerate

  generate
    for (genvar span = 0; span < MAX_SPANS; span++) begin : g_cm_span
      always_ff @(posedge commit_clk) begin
        if (!rst_n) begin
          cm_first[span] <= 8'd0;
          cm_count[span] <= (span == 0) ? DEFAULT_BINS : 8'd0;
        end else begin
          cm_first[span] <= stage_span_first[span];
          cm_count[span] <= stage_span_bins[span];
        end
      end

      assign cm_span_first[span*8 +: 8] = cm_first[span];
      assign cm_span_bins[span*8 +: 8] = cm_count[span];
    end
  endgenerate

endmodule
