module lpm_cfg_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,
  output logic        cfg_ready,
  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        far_reset
);

  logic        cfg_take;
  logic        push;
  logic        pop;
  logic        in_packet;
  logic        in_packet_next;
  logic        dropping;
  logic        dropping_next;
  logic        head_valid;
  logic        head_valid_next;
  logic [32:0] head_data;
  logic [32:0] head_data_next;
  logic        tail_valid;
  logic        tail_valid_next;
  logic [32:0] tail_data;
  logic [32:0] tail_data_next;

  assign cfg_take = cfg_valid & cfg_ready;
  assign push = cfg_take & ~dropping & ~far_reset;
  assign pop = head_valid & fifo_ready;

  // packet tracking at the port
  assign in_packet_next = cfg_take ? ~cfg_last : in_packet;

  always_comb begin
    dropping_next = dropping;
    if (far_reset) begin
      dropping_next = in_packet_next;
    end else if (cfg_take & cfg_last) begin
      dropping_next = 1'b0;
    end
  end

  // two-word queue, so that the registered ready can lag the fifo by a cycle
  always_comb begin
    head_valid_next = head_valid;
    head_data_next = head_data;
    tail_valid_next = tail_valid;
    tail_data_next = tail_data;
    if (pop) begin
      head_valid_next = tail_valid;
      head_data_next = tail_data;
      tail_valid_next = 1'b0;
    end
    if (push) begin
      if (head_valid_next) begin
        tail_valid_next = 1'b1;
        tail_data_next = {cfg_last, cfg_data};
      end else begin
        head_valid_next = 1'b1;
        head_data_next = {cfg_last, cfg_data};
      end
    end
    if (far_reset) begin
      head_valid_next = 1'b0;
      tail_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      dropping <= dropping_next;
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      cfg_ready <= dropping_next | (fifo_ready & ~tail_valid_next);
    end
  end

  always_ff @(posedge clk) begin
    head_data <= head_data_next;
    tail_data <= tail_data_next;
  end

  assign fifo_valid = head_valid;
  assign fifo_data = head_data;

endmodule
