module lpm_res_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_ready,
  input  logic        far_reset,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  input  logic        res_ready
);

  localparam logic [31:0] ABORT_TRAILER = 32'hE0AB_0000;

  logic out_free;
  logic pop;
  logic load_abort;
  logic in_packet;
  logic in_packet_next;
  logic abort_pending;

  assign out_free = ~res_valid | res_ready;
  assign load_abort = abort_pending & out_free;

  assign fifo_ready = out_free & ~abort_pending;
  assign pop = fifo_valid & fifo_ready;
  assign in_packet_next = pop ? ~fifo_data[32] : in_packet;

  // cut packet tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      abort_pending <= 1'b0;
    end else if (far_reset) begin
      in_packet <= 1'b0;
      abort_pending <= (abort_pending & ~load_abort) | in_packet_next;
    end else begin
      in_packet <= in_packet_next;
      if (load_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // output register, which a flush leaves alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load_abort | pop) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_abort) begin
      res_data <= ABORT_TRAILER;
    end else if (pop) begin
      res_data <= fifo_data[31:0];
    end
  end

  // res_last is a control output, so it is known from reset on even without a word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_last <= 1'b0;
    end else if (load_abort) begin
      res_last <= 1'b1;
    end else if (pop) begin
      res_last <= fifo_data[32];
    end
  end

endmodule
