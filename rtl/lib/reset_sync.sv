module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic clear_n;
  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  assign clear_n = rst_pin_n | test_mode;

  // synchronizer, cleared at once by the pin
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // plain stages, so the output also asserts on an edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  assign rst_sync_n = hold_stage[1] | test_mode;

endmodule
