module lpm_step_engine
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_sync_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 ctl_load,
  input  logic [7:0]           ctl_bins,
  input  logic                 ctl_hold,
  input  logic                 snapshot_done,

  // ingest write port
  input  logic                 write_valid,
  input  logic                 write_pair,
  input  logic [7:0]           write_address,
  input  logic [63:0]          received_word,
  input  logic [63:0]          reference_word,
  input  logic [1:0]           first_tag,

  // stepped words for write-back
  input  logic [31:0]          stepped,
  input  logic [31:0]          received_x,
  input  logic [31:0]          reference_x,

  // buffer macros
  input  logic [63:0]          rx_rd_out [2],
  input  logic [63:0]          ref_rd_out [2],
  output logic [7:0]           rx_addr [2],
  output logic [7:0]           ref_addr [2],
  output logic                 rx_ce [2],
  output logic                 ref_ce [2],
  output logic                 rx_we [2],
  output logic                 ref_we [2],
  output logic [63:0]          rx_wd [2],
  output logic [63:0]          ref_wd [2],

  // registered read words
  output logic [63:0]          rx_word [2],
  output logic [63:0]          ref_word [2],

  // schedule
  output logic [1:0]           phase,
  output logic                 fir_enable,
  output logic                 manakov_enable,
  output logic                 correlator_enable,
  output logic [7:0]           feed_select,
  output logic [STEP_TAPS-1:1] feed_taps,
  output logic                 accumulate,
  output logic                 bin_start,
  output logic                 bin_end,
  output logic                 first_bin,
  output logic                 last_bin,
  output logic                 first_snapshot,

  output logic                 ing_release,
  output logic                 ctl_busy
);

  typedef struct packed {
    logic symbol;
    logic bin_start;
    logic bin_end;
    logic first_bin;
    logic last_bin;
    logic first_snapshot;
  } tag_t;

  logic                 load_clk;
  logic                 tick_clk;
  logic [6:0]           final_bin;
  logic                 hold;
  logic [1:0]           full;
  logic [1:0]           in_flight;

  // engine state, one slot a window of four cycles
  logic                 active;
  logic [8:0]           slot;
  logic [6:0]           bin;
  logic                 pair;
  logic                 first;
  logic                 next_pair;

  // slot tags, stage j holds the slot issued j windows ago
  logic [5:1]           tag_valid;
  tag_t                 tag [5:1];
  logic                 tag1_zero;
  logic [STEP_TAPS-1:1] tag1_taps;
  logic                 tag1_pair;
  logic [7:0]           tag1_address;
  logic                 tag2_pair;
  logic [7:0]           tag2_address;

  // active bin count
  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ctl_load | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  logic [7:0] bin_count;

  always_ff @(posedge load_clk) begin
    if (!rst_sync_n) begin
      bin_count <= 8'd128;
    end else begin
      bin_count <= ctl_bins;
    end
  end

  // clamped into 1 to 128 behind the register, which keeps the input path short
  always_comb begin
    if (bin_count == 8'd0) begin
      final_bin = 7'd0;
    end else if (bin_count[7]) begin
      final_bin = 7'd127;
    end else begin
      final_bin = bin_count[6:0] - 7'd1;
    end
  end

  // window phase
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      phase <= 2'd0;
      hold <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      hold <= ctl_hold;
    end
  end

  // start and end of a snapshot
  logic window_end;
  logic finishing;
  logic start;

  assign window_end = (phase == 2'd3);
  assign finishing = active && slot == 9'd257 && bin == final_bin;
  assign start = (!active || finishing) && full[next_pair] && !hold;

  clock_gate u_tick_gate (
    .clk         (clk),
    .enable      ((window_end && (active || start || |tag_valid)) || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_sync_n) begin
      active <= 1'b0;
      next_pair <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      next_pair <= ~next_pair;
    end else if (finishing) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge tick_clk) begin
    if (start) begin
      slot <= '0;
      bin <= '0;
      pair <= next_pair;
      first <= first_tag[next_pair];
    end else if (slot == 9'd257) begin
      slot <= '0;
      bin <= bin + 7'd1;
    end else begin
      slot <= slot + 9'd1;
    end
  end

  // tags of the slot leaving the window
  logic [7:0] symbol_address;
  logic       symbol_slot;

  assign symbol_address = slot[7:0] - 8'(STEP_DELAY);
  assign symbol_slot = active && slot >= 9'(STEP_DELAY) && slot <= 9'(255 + STEP_DELAY);

  always_ff @(posedge tick_clk) begin
    if (!rst_sync_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:1], active};
    end
  end

  // tag fields count only with their valid bit
  always_ff @(posedge tick_clk) begin
    tag[1].symbol <= symbol_slot;
    tag[1].bin_start <= active && slot == 9'(STEP_DELAY);
    tag[1].bin_end <= active && slot == 9'(255 + STEP_DELAY);
    tag[1].first_bin <= bin == 7'd0;
    tag[1].last_bin <= bin == final_bin;
    tag[1].first_snapshot <= first;
    for (int stage = 2; stage <= 5; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
    tag1_zero <= !active || slot[8];
    for (int tap = 1; tap < STEP_TAPS; tap++) begin
      tag1_taps[tap] <= slot >= 9'(tap);
    end
    tag1_pair <= pair;
    tag1_address <= symbol_address;
    tag2_pair <= tag1_pair;
    tag2_address <= tag1_address;
  end

  assign feed_taps = tag1_taps;
  assign fir_enable = |tag_valid[2:1];
  assign manakov_enable = |tag_valid[4:2];
  assign correlator_enable = |tag_valid[5:2];
  assign accumulate = tag_valid[5] && tag[5].symbol;
  assign bin_start = tag[5].bin_start;
  assign bin_end = tag_valid[5] && tag[5].bin_end;
  assign first_bin = tag[5].first_bin;
  assign last_bin = tag[5].last_bin;
  assign first_snapshot = tag[5].first_snapshot;

  // one-hot choice of the next cycle's FIR sample, zero for slots 256 and 257
  logic       feed_zero;
  logic       feed_bank;
  logic [1:0] feed_phase;

  assign feed_phase = phase + 2'd1;
  assign feed_zero = window_end ? (!active || slot[8]) : tag1_zero;
  assign feed_bank = window_end ? pair : tag1_pair;

  always_ff @(posedge clk) begin
    feed_select <= feed_zero ? 8'd0 : 8'd1 << {feed_bank, feed_phase};
  end

  // phase 1 carries the rx write, phase 2 both reads and phase 3 the ref write
  logic       step_rx;
  logic       step_ref;
  logic       step_write;
  logic       step_pair;
  logic [7:0] step_address;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      step_rx <= 1'b0;
      step_ref <= 1'b0;
      step_write <= 1'b0;
    end else begin
      case (phase)
        2'd0: begin
          step_rx <= tag_valid[2] && tag[2].symbol;
          step_ref <= 1'b0;
          step_write <= 1'b1;
        end
        2'd1: begin
          step_rx <= active && !slot[8];
          step_ref <= active && !slot[8];
          step_write <= 1'b0;
        end
        2'd2: begin
          step_rx <= 1'b0;
          step_ref <= tag_valid[2] && tag[2].symbol;
          step_write <= 1'b1;
        end
        default: begin
          step_rx <= 1'b0;
          step_ref <= 1'b0;
          step_write <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      step_pair <= pair;
      step_address <= slot[7:0];
    end else begin
      step_pair <= tag2_pair;
      step_address <= tag2_address;
    end
  end

  // macro pins, ingest and stepping never share a pair
  logic [1:0] read;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic rx_step;
    logic ref_step;
    logic ingest;

    assign rx_step = step_rx && step_pair == 1'(bank);
    assign ref_step = step_ref && step_pair == 1'(bank);
    assign ingest = write_valid && write_pair == 1'(bank);

    assign rx_ce[bank] = !test_mode && (rx_step || ingest);
    assign rx_we[bank] = !rx_step || step_write;
    assign rx_addr[bank] = rx_step ? step_address : write_address;
    assign rx_wd[bank] = rx_step ? {stepped, received_x} : received_word;

    assign ref_ce[bank] = !test_mode && (ref_step || ingest);
    assign ref_we[bank] = !ref_step || step_write;
    assign ref_addr[bank] = ref_step ? step_address : write_address;
    assign ref_wd[bank] = ref_step ? {stepped, reference_x} : reference_word;

    // read registers beside the macros, both words of a pair read together
    logic read_clk;

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        read[bank] <= 1'b0;
      end else begin
        read[bank] <= rx_step && !step_write;
      end
    end

    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read[bank] || !rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    logic [63:0] rx_held;
    logic [63:0] ref_held;

    always_ff @(posedge read_clk) begin
      rx_held <= rx_rd_out[bank];
      ref_held <= ref_rd_out[bank];
    end

    assign rx_word[bank] = rx_held;
    assign ref_word[bank] = ref_held;
  end

  // pair status, release and busy
  logic release_now;

  assign release_now = phase == 2'd3 && tag_valid[2] && tag[2].bin_end && tag[2].last_bin;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full <= '0;
      in_flight <= '0;
      ing_release <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (write_valid && write_pair == 1'(bank) && write_address == 8'd255) begin
          full[bank] <= 1'b1;
        end else if (release_now && tag2_pair == 1'(bank)) begin
          full[bank] <= 1'b0;
        end
      end
      in_flight <= in_flight + 2'(window_end && start) - 2'(snapshot_done);
      ctl_busy <= (in_flight + 2'(window_end && start) - 2'(snapshot_done)) != 2'd0;
      ing_release <= release_now;
    end
  end

endmodule
