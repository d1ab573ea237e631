module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] data_before;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // a first register that resolves late takes the value of the edge before; the choice is free at every
  // edge, so a level crosses in 2 or 3 edges, as the interface states
  always_ff @(posedge clk) begin
    data_before <= data_in;
    stage1 <= (late & data_before) | (~late & data_in);
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic       late;
  logic       clear_n;
  logic       clear_before;
  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  assign clear_n = rst_pin_n | test_mode;

  always_ff @(posedge clk) begin
    clear_before <= clear_n;
  end

  // the release after the pin rises may be taken an edge late, so it comes in 4 or 5 edges
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], ~late | clear_before};
    end
  end

  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  assign rst_sync_n = hold_stage[1] | test_mode;

endmodule
