module lpm_rst_bridge (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  input  logic flush_done,
  output logic side_rst_n,
  output logic rst_n
);

  logic released;

  reset_sync u_sync (
    .clk        (clk),
    .rst_pin_n  (rst_pin_n),
    .test_mode  (test_mode),
    .rst_sync_n (side_rst_n)
  );

  // a flush started later by the far side must not reset this domain, so
  // the release holds once this domain's own flush has finished
  always_ff @(posedge clk) begin
    released <= side_rst_n & (released | flush_done);
  end

  assign rst_n = side_rst_n & released;

endmodule
