module lpm_profile_port (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  phase,

  // readout
  input  logic        prof_req,
  input  logic [6:0]  prof_addr,
  output logic        prof_valid,
  output logic [63:0] prof_data,

  // bin end from the schedule
  input  logic        bin_end,
  input  logic        first_bin,
  input  logic        last_bin,
  input  logic        first_snapshot,
  input  logic [39:0] bin_sum,
  output logic        ctl_done,

  // profile macro
  input  logic [63:0] rd_out,
  output logic [6:0]  addr,
  output logic        ce,
  output logic        we,
  output logic [63:0] wd
);

  logic       request;
  logic [6:0] request_address;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      request <= 1'b0;
    end else begin
      request <= prof_req;
    end
  end

  always_ff @(posedge clk) begin
    request_address <= prof_addr;
  end

  // read-modify-write steps, the add split over two cycles
  logic       rmw_read;
  logic       rmw_wait;
  logic       rmw_low;
  logic       rmw_high;
  logic       rmw_write;
  logic       rmw_first;
  logic       rmw_last;
  logic [6:0] rmw_address;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rmw_read <= 1'b0;
      rmw_wait <= 1'b0;
      rmw_low <= 1'b0;
      rmw_high <= 1'b0;
      rmw_write <= 1'b0;
      ctl_done <= 1'b0;
    end else begin
      rmw_read <= bin_end && phase == 2'd0;
      rmw_wait <= rmw_read;
      rmw_low <= rmw_wait;
      rmw_high <= rmw_low;
      rmw_write <= rmw_high;
      ctl_done <= rmw_write && rmw_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_end && phase == 2'd0) begin
      rmw_first <= first_snapshot;
      rmw_last <= last_bin;
      rmw_address <= first_bin ? 7'd0 : rmw_address + 7'd1;
    end
  end

  // the read-modify-write holds the macro from its read to its write, and a request then is dropped
  logic held;
  logic readout;

  assign held = rmw_read || rmw_wait || rmw_low || rmw_high || rmw_write;
  assign readout = request && !held;
  assign ce = !test_mode && (rmw_read || rmw_write || readout);
  assign we = rmw_write;
  assign addr = held ? rmw_address : request_address;

  // read register beside the macro, also the readout data
  logic read_issued;
  logic data_clk;
  logic readout_issued;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_issued <= 1'b0;
      readout_issued <= 1'b0;
      prof_valid <= 1'b0;
    end else begin
      read_issued <= rmw_read || readout;
      readout_issued <= readout;
      prof_valid <= readout_issued;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_issued || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    prof_data <= rd_out;
  end

  // profile word plus the bin sum, or the bin sum alone
  logic        low_clk;
  logic        high_clk;
  logic        carry;
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (rmw_low || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (rmw_high || !rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    {carry, sum_low} <= {1'b0, rmw_first ? 32'd0 : prof_data[31:0]} + {1'b0, bin_sum[31:0]};
  end

  always_ff @(posedge high_clk) begin
    sum_high <= (rmw_first ? 32'd0 : prof_data[63:32]) + {{24{bin_sum[39]}}, bin_sum[39:32]} + {31'd0, carry};
  end

  assign wd = {sum_high, sum_low};

endmodule
