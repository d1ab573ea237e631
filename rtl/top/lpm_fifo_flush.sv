module lpm_fifo_flush (
  input  logic clk,
  input  logic side_rst_n,
  input  logic far_req,
  input  logic far_ack,
  input  logic far_ptr_zero,
  output logic req,
  output logic ack,
  output logic clear,
  output logic blocked,
  output logic far_reset
);

  logic acked;
  logic far_req_seen;

  // own request
  always_ff @(posedge clk) begin
    if (!side_rst_n) begin
      req <= 1'b1;
    end else if (acked) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acked <= req & far_ack;
  end

  // answer to the far request, held until the far pointer reads zero here,
  // so that the far side cannot move its pointer while the cleared value is
  // still crossing
  always_ff @(posedge clk) begin
    ack <= far_req | (ack & ~far_ptr_zero);
  end

  assign clear = far_req | (req & far_ack);
  assign blocked = ~side_rst_n | req | ack | far_req | far_ack;

  // far reset notice
  always_ff @(posedge clk) begin
    far_req_seen <= far_req;
    far_reset <= far_req & ~far_req_seen;
  end

endmodule
