package lpm_pkg;

  // sizing
  localparam int STEP_TAPS = 4;
  localparam int STEP_DELAY = STEP_TAPS / 2;

  // snapshot and bins
  localparam int LANES = 8;
  localparam int SYMBOLS = 256;
  localparam int SLOTS = 258;
  localparam int MAX_BINS = 128;
  localparam int MAX_SPANS = 16;

  // scan chains
  localparam int LANE_CHAINS = 2;
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_MGMT_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CORE_CHAINS + TOP_MGMT_CHAINS;

  // admission lead
  localparam int ADMIT_LEAD = 300;

endpackage
