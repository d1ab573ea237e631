module reset_length_check (
  input logic clk,
  input logic pin_next,
  input logic flush_done
);

  // the reset pin falls at any time and rises at a clock edge after at least 4 cycles low, as the
  // specification requires; a fall between two edges acts on the next edge, so a fall just after an edge
  // stands for every fall in that cycle; the far side's flush ends at any time
  logic       rst_pin_n = 1'b0;
  logic [2:0] pin_low = 3'd0;

  always_ff @(posedge clk) begin
    rst_pin_n <= pin_next;
    if (rst_pin_n) begin
      pin_low <= 3'd0;
    end else if (pin_low != 3'd4) begin
      pin_low <= pin_low + 3'd1;
    end
  end

  logic rst_n;

  lpm_rst_bridge u_bridge (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (1'b0),
    .flush_done (flush_done),
    .side_rst_n (),
    .rst_n      (rst_n)
  );

  // each internal reset stays low for at least 4 cycles; the check starts once the power-on reset has
  // passed the two plain stages of the synchronizer, which power up unknown
  logic       was_running = 1'b0;
  logic [2:0] low_cycles = 3'd0;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    was_running <= rst_n;
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    if (rst_n) begin
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  always_comb begin
    assume (!pin_next || rst_pin_n || pin_low >= 3'd3);
    if (edges == 2'd3) begin
      assert (!rst_n || was_running || low_cycles == 3'd4);
    end
  end

endmodule
