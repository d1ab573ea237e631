module lpm_res_drop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        far_reset
);

  logic taken;
  logic in_packet;
  logic in_packet_next;
  logic dropping;

  assign in_ready = dropping | fifo_ready;
  assign fifo_valid = in_valid & ~dropping;
  assign fifo_data = {in_last, in_data};
  assign taken = in_valid & in_ready;
  assign in_packet_next = taken ? ~in_last : in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (far_reset) begin
        dropping <= in_packet_next;
      end else if (taken & in_last) begin
        dropping <= 1'b0;
      end
    end
  end

endmodule
