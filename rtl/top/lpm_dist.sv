module lpm_dist
  import lpm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // snapshot tap
  input  logic                tap_valid,
  input  logic [LANES*40-1:0] tap_field,
  input  logic [LANES*12-1:0] tap_symbol,
  output logic                tap_ready,

  // sequencer
  input  logic                admit,
  input  logic                admit_first,
  input  logic                commit_pulse,
  output logic                snapshot_start,
  output logic                snapshot_end,
  output logic [LANES-1:0]    release_seen,

  // lanes
  output logic [LANES-1:0]    ing_valid,
  output logic [LANES*40-1:0] ing_field,
  output logic [LANES*12-1:0] ing_symbol,
  output logic [LANES-1:0]    lane_first,
  input  logic [LANES-1:0]    ing_release
);

  logic                take;
  logic [7:0]          beat_count;
  logic                count_zero;
  logic                count_last;
  logic                open_between;
  logic                port_valid;
  logic [LANES*40-1:0] port_field;
  logic [LANES*12-1:0] port_symbol;
  logic                port_first;
  logic [1:0]          credit [LANES];
  logic [1:0]          credit_next [LANES];
  logic [LANES-1:0]    credit_free;
  logic                credits_ready;
  logic                admit_seen;
  logic                admit_first_seen;
  logic                commit_seen;

  // the core reset comes from the east column, so the strip takes its own copy a cycle later;
  // tap_ready alone keeps the direct reset, which closes the port a cycle before the rest clears
  logic                reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // the sequencer's controls cross the die from the east column and are registered here before any logic,
  // so a commit closes the port a cycle after it lands and a first beat taken in either cycle wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      admit_seen <= 1'b0;
      admit_first_seen <= 1'b0;
      commit_seen <= 1'b0;
    end else begin
      admit_seen <= admit;
      admit_first_seen <= admit_first;
      commit_seen <= commit_pulse;
    end
  end

  assign take = tap_valid & tap_ready;
  assign count_zero = (beat_count == 8'd0);
  assign count_last = (beat_count == 8'd255);

  // a commit landing while the port waits for an accumulation's first beat closes it until the new set is loaded
  assign open_between = admit_seen & credits_ready & ~(admit_first_seen & commit_seen);

  // beat count and ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 8'd0;
    end else if (take) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ready <= 1'b0;
    end else if (take) begin
      tap_ready <= ~count_last | open_between;
    end else begin
      tap_ready <= ~count_zero | open_between;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    port_field <= tap_field;
    port_symbol <= tap_symbol;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      snapshot_start <= 1'b0;
      snapshot_end <= 1'b0;
    end else begin
      port_valid <= take;
      if (take & count_zero) begin
        port_first <= admit_first_seen;
      end
      snapshot_start <= take & count_zero;
      snapshot_end <= take & count_last;
    end
  end

  // channel registers
  always_ff @(posedge clk) begin
    ing_field <= port_field;
    ing_symbol <= port_symbol;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ing_valid <= '0;
      lane_first <= '0;
    end else begin
      ing_valid <= {LANES{port_valid}};
      lane_first <= {LANES{port_first}};
    end
  end

  // free buffer pair credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_seen <= '0;
    end else begin
      release_seen <= ing_release;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credit_next[lane] = credit[lane] + 2'(release_seen[lane]) - 2'(snapshot_start);
      credit_free[lane] = (credit_next[lane] != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= 2'd2;
      end
      credits_ready <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        credit[lane] <= credit_next[lane];
      end
      credits_ready <= &credit_free;
    end
  end

endmodule
