module scan_shift_player #(
  parameter int CHAINS = 2,
  parameter int MAX_CYCLES = 8192
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORTED_MISSES = 10;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  logic [CHAINS-1:0] expected [MAX_CYCLES + 1];
  logic [15:0]       listed [CHAINS];
  int                measured [CHAINS];
  int                compared [CHAINS];
  int                misses [CHAINS];

  string stimulus_file;
  string expected_file;
  string lengths_file;
  int    cycles;
  int    width;
  int    reported = 0;
  bit    failed = 1'b0;

  initial begin
    scan_in = '0;

    // run files
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("lengths=%s", lengths_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("width=%d", width))
      $fatal(1, "SCAN FAIL: +stimulus, +expected, +lengths, +cycles and +width are all needed");
    if (width != CHAINS)
      $fatal(1, "SCAN FAIL: the files are for %0d chains, the bench has %0d", width, CHAINS);
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "SCAN FAIL: %0d shift cycles asked, at most %0d", cycles, MAX_CYCLES);
    $readmemb(stimulus_file, stimulus);
    $readmemb(expected_file, expected);
    $readmemh(lengths_file, listed);

    // a short file leaves unknown words behind it
    for (int cycle = 0; cycle < cycles; cycle++)
      if ($isunknown(stimulus[cycle])) $fatal(1, "SCAN FAIL: %s ends before line %0d", stimulus_file, cycle + 1);
    if ($isunknown(expected[cycles])) $fatal(1, "SCAN FAIL: %s ends before line %0d", expected_file, cycles + 1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(listed[chain])) $fatal(1, "SCAN FAIL: %s ends before line %0d", lengths_file, chain + 1);
      measured[chain] = -1;
      compared[chain] = 0;
      misses[chain] = 0;
    end

    // shift, sampling scan_out once after each rising edge
    scan_in = stimulus[0];
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (cycle > 0) @(negedge clk);
      else #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) measured[chain] = cycle;
        if (!$isunknown(expected[cycle][chain])) compared[chain]++;
        if (scan_out[chain] !== expected[cycle][chain]) begin
          misses[chain]++;
          failed = 1'b1;
          if (reported < REPORTED_MISSES) begin
            $display("SCAN MISS scan_out[%0d] after %0d edges: %b, expected %b", chain, cycle, scan_out[chain],
                     expected[cycle][chain]);
            reported++;
          end
        end
      end
      if (cycle < cycles) scan_in = stimulus[cycle];
    end

    // one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN scan_out[%0d] listed %0d measured %0d compared %0d misses %0d %s", chain, listed[chain],
               measured[chain], compared[chain], misses[chain],
               (misses[chain] == 0 && measured[chain] == int'(listed[chain])) ? "PASS" : "FAIL");
      if (measured[chain] != int'(listed[chain])) failed = 1'b1;
    end
    if (failed) $fatal(1, "SCAN FAIL");
    $display("SCAN PASS %0d chains over %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
