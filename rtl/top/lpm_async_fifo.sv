module lpm_async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_side_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_far_reset,
  output logic             wr_flush_done,
  input  logic             rd_clk,
  input  logic             rd_side_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_far_reset,
  output logic             rd_flush_done
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS = ADDR_BITS + 1;

  logic [WIDTH-1:0] storage [DEPTH];

  logic                wr_take;
  logic                wr_full;
  logic                wr_blocked;
  logic                wr_clear;
  logic                wr_req;
  logic                wr_ack;
  logic [PTR_BITS-1:0] wr_bin;
  logic [PTR_BITS-1:0] wr_bin_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_gray_next;
  logic [PTR_BITS-1:0] rd_gray_at_wr;
  logic                rd_req_at_wr;
  logic                rd_ack_at_wr;

  logic                rd_take;
  logic                rd_empty;
  logic                rd_blocked;
  logic                rd_clear;
  logic                rd_req;
  logic                rd_ack;
  logic [PTR_BITS-1:0] rd_bin;
  logic [PTR_BITS-1:0] rd_bin_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_gray_next;
  logic [PTR_BITS-1:0] wr_gray_at_rd;
  logic                wr_req_at_rd;
  logic                wr_ack_at_rd;

  // write side crossings
  sync_cell #(.WIDTH(PTR_BITS)) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_at_wr)
  );

  sync_cell #(.WIDTH(2)) u_rd_flush_sync (
    .clk      (wr_clk),
    .data_in  ({rd_req, rd_ack}),
    .data_out ({rd_req_at_wr, rd_ack_at_wr})
  );

  lpm_fifo_flush u_wr_flush (
    .clk          (wr_clk),
    .side_rst_n   (wr_side_rst_n),
    .far_req      (rd_req_at_wr),
    .far_ack      (rd_ack_at_wr),
    .far_ptr_zero (rd_gray_at_wr == '0),
    .req          (wr_req),
    .ack          (wr_ack),
    .clear        (wr_clear),
    .blocked      (wr_blocked),
    .far_reset    (wr_far_reset)
  );

  // write pointer and full flag
  assign wr_ready = ~wr_full & ~wr_blocked;
  assign wr_take = wr_valid & wr_ready;
  assign wr_flush_done = ~wr_blocked;

  always_comb begin
    wr_bin_next = wr_bin + PTR_BITS'(wr_take);
    if (wr_clear) begin
      wr_bin_next = '0;
    end
  end

  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk) begin
    wr_bin <= wr_bin_next;
    wr_gray <= wr_gray_next;
    wr_full <= wr_gray_next == {~rd_gray_at_wr[PTR_BITS-1:PTR_BITS-2], rd_gray_at_wr[PTR_BITS-3:0]};
  end

  always_ff @(posedge wr_clk) begin
    if (wr_take) begin
      storage[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // read side crossings
  sync_cell #(.WIDTH(PTR_BITS)) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_at_rd)
  );

  sync_cell #(.WIDTH(2)) u_wr_flush_sync (
    .clk      (rd_clk),
    .data_in  ({wr_req, wr_ack}),
    .data_out ({wr_req_at_rd, wr_ack_at_rd})
  );

  lpm_fifo_flush u_rd_flush (
    .clk          (rd_clk),
    .side_rst_n   (rd_side_rst_n),
    .far_req      (wr_req_at_rd),
    .far_ack      (wr_ack_at_rd),
    .far_ptr_zero (wr_gray_at_rd == '0),
    .req          (rd_req),
    .ack          (rd_ack),
    .clear        (rd_clear),
    .blocked      (rd_blocked),
    .far_reset    (rd_far_reset)
  );

  // read pointer and empty flag
  assign rd_valid = ~rd_empty & ~rd_blocked;
  assign rd_take = rd_valid & rd_ready;
  assign rd_flush_done = ~rd_blocked;
  assign rd_data = storage[rd_bin[ADDR_BITS-1:0]];

  always_comb begin
    rd_bin_next = rd_bin + PTR_BITS'(rd_take);
    if (rd_clear) begin
      rd_bin_next = '0;
    end
  end

  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk) begin
    rd_bin <= rd_bin_next;
    rd_gray <= rd_gray_next;
    rd_empty <= rd_gray_next == wr_gray_at_rd;
  end

endmodule
