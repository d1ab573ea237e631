`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HIGH = 0.470;
  localparam real CORE_LOW = 0.471;
  localparam real MGMT_PERIOD = 2.5;
  localparam real CORE_SKEW = 0.235;
  localparam real MGMT_SKEW = 0.625;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_MGMT_CYCLES = 400;
  localparam int SETTLE_MGMT_CYCLES = 40;
  localparam int BEATS = 256;
  localparam int PACKET_WORDS = 36;
  localparam int TAIL_MGMT_CYCLES = 100;
  localparam int WAIT_CORE_CYCLES = 2000;
  localparam int PACKET_MGMT_CYCLES = 8000;
  localparam logic [31:0] HEADER = {8'h80, 8'd2, 16'd35};
  localparam logic [31:0] TRAILER = 32'hE000_0000;

  // two spans of two bins over four bins, one snapshot an accumulation
  localparam int CFG_WORDS = 6;
  localparam logic [32:0] CFG [CFG_WORDS] = '{
    {1'b0, 32'h0300_0001}, {1'b1, 32'h0000_0104},
    {1'b0, 32'h0402_0002}, {1'b0, 32'h0000_0200}, {1'b1, 32'h0000_0202},
    {1'b1, 32'h0500_0000}
  };

  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         tap_valid = 1'b0;
  logic [319:0] tap_field = '0;
  logic [95:0]  tap_symbol = '0;
  wire          tap_ready;
  logic         clk_mgmt = 1'b0;
  logic         rst_mgmt_n = 1'b1;
  logic         cfg_valid = 1'b0;
  logic [31:0]  cfg_data = '0;
  logic         cfg_last = 1'b0;
  wire          cfg_ready;
  wire          res_valid;
  wire  [31:0]  res_data;
  wire          res_last;
  logic         res_ready = 1'b1;
  wire  [20:0]  scan_out;

  lpm_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tap_valid  (tap_valid),
    .tap_field  (tap_field),
    .tap_symbol (tap_symbol),
    .tap_ready  (tap_ready),
    .clk_mgmt   (clk_mgmt),
    .rst_mgmt_n (rst_mgmt_n),
    .cfg_valid  (cfg_valid),
    .cfg_data   (cfg_data),
    .cfg_last   (cfg_last),
    .cfg_ready  (cfg_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_ready  (res_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // clocks, unrelated in phase
  initial forever begin
    #(CORE_LOW) clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever #(MGMT_PERIOD / 2.0) clk_mgmt = ~clk_mgmt;
  end

  // unknown outputs, counted by port
  typedef enum int {TAP_READY, CFG_READY, RES_VALID, RES_LAST, RES_DATA, PORTS} port_t;
  localparam string PORT_NAMES [PORTS] = '{"tap_ready", "cfg_ready", "res_valid", "res_last", "res_data while res_valid"};

  string   order = "together";
  bit      checking = 1'b0;
  int      misses = 0;
  int      core_checked = 0;
  int      mgmt_checked = 0;
  int      words = 0;
  bit      packet_done = 1'b0;
  int      unknown_count [PORTS] = '{default: 0};
  realtime unknown_first [PORTS];
  realtime unknown_last [PORTS];

  function automatic void miss(input string message);
    misses++;
    if (misses <= 20) $display("RESET MISS %s %0.3f ns: %s", order, $realtime, message);
  endfunction

  function automatic void unknown(input port_t port);
    if (unknown_count[port] == 0) begin
      unknown_first[port] = $realtime;
      miss({PORT_NAMES[port], " is unknown"});
    end
    unknown_count[port]++;
    unknown_last[port] = $realtime;
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      core_checked++;
      if ($isunknown(tap_ready)) unknown(TAP_READY);
    end
  end

  always @(posedge clk_mgmt) begin
    if (checking) begin
      mgmt_checked++;
      if ($isunknown(cfg_ready)) unknown(CFG_READY);
      if ($isunknown(res_valid)) unknown(RES_VALID);
      if ($isunknown(res_last)) unknown(RES_LAST);
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown(RES_DATA);
    end
  end

  // result words
  always @(posedge clk_mgmt) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (packet_done) miss($sformatf("word %h after the trailer", res_data));
      else if (words == 0 && res_data !== HEADER) miss($sformatf("header %h, expected %h", res_data, HEADER));
      else if (words == PACKET_WORDS - 1 && (res_data !== TRAILER || res_last !== 1'b1))
        miss($sformatf("last word %h with res_last %b, expected the trailer", res_data, res_last));
      else if (words < PACKET_WORDS - 1 && res_last !== 1'b0) miss($sformatf("res_last on word %0d", words));
      words++;
      if (words == PACKET_WORDS) packet_done = 1'b1;
    end
  end

  // resets, each held for its minimum
  task automatic core_reset();
    @(posedge clk_core);
    #(CORE_SKEW) rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_SKEW) rst_core_n = 1'b1;
  endtask

  task automatic mgmt_reset();
    @(posedge clk_mgmt);
    #(MGMT_SKEW) rst_mgmt_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_mgmt);
    #(MGMT_SKEW) rst_mgmt_n = 1'b1;
  endtask

  // traffic
  task automatic send_config();
    @(posedge clk_mgmt);
    #(MGMT_SKEW);
    for (int index = 0; index < CFG_WORDS; index++) begin
      {cfg_last, cfg_data} = CFG[index];
      cfg_valid = 1'b1;
      do @(posedge clk_mgmt); while (cfg_ready !== 1'b1);
      #(MGMT_SKEW);
    end
    cfg_valid = 1'b0;
  endtask

  task automatic send_snapshot();
    logic [31:0]  state;
    logic [415:0] beat_word;
    state = 32'h1234_5679;
    @(posedge clk_core);
    #(CORE_SKEW);
    for (int beat = 0; beat < BEATS; beat++) begin
      for (int word = 0; word < 13; word++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        beat_word[32*word +: 32] = state;
      end
      {tap_symbol, tap_field} = beat_word;
      tap_valid = 1'b1;
      do @(posedge clk_core); while (tap_ready !== 1'b1);
      #(CORE_SKEW);
    end
    tap_valid = 1'b0;
  endtask

  task automatic wait_tap_ready(input string when);
    int cycles = 0;
    while (tap_ready !== 1'b1 && cycles < WAIT_CORE_CYCLES) begin
      @(posedge clk_core);
      cycles++;
    end
    if (tap_ready !== 1'b1) miss($sformatf("tap_ready still low %0d cycles %s", WAIT_CORE_CYCLES, when));
  endtask

  initial begin
    void'($value$plusargs("order=%s", order));

    case (order)
      "together": fork core_reset(); mgmt_reset(); join
      "core_first": begin core_reset(); mgmt_reset(); end
      "mgmt_first": begin mgmt_reset(); core_reset(); end
      default: $fatal(1, "RESET FAIL: no reset order %s", order);
    endcase
    checking = 1'b1;

    // idle after the release
    repeat (IDLE_MGMT_CYCLES) @(posedge clk_mgmt);
    if (tap_ready !== 1'b1) miss("tap_ready is not open after the idle window");
    if (cfg_ready !== 1'b1) miss("cfg_ready is not open after the idle window");
    if (res_valid !== 1'b0) miss("a result word is offered after the idle window");

    // one short accumulation, which takes the lanes through a snapshot, its profile writes and the readout
    send_config();
    repeat (SETTLE_MGMT_CYCLES) @(posedge clk_mgmt);
    wait_tap_ready("after the configuration");
    send_snapshot();
    for (int cycles = 0; cycles < PACKET_MGMT_CYCLES && !packet_done; cycles++) @(posedge clk_mgmt);
    if (!packet_done) miss($sformatf("%0d of %0d result words in %0d management cycles", words, PACKET_WORDS, PACKET_MGMT_CYCLES));
    repeat (TAIL_MGMT_CYCLES) @(posedge clk_mgmt);

    for (int port = 0; port < PORTS; port++)
      if (unknown_count[port] > 0)
        $display("RESET MISS %s: %s unknown at %0d edges of its clock, from %0.3f to %0.3f ns", order, PORT_NAMES[port],
                 unknown_count[port], unknown_first[port], unknown_last[port]);
    $display("RESET %s: %0d core and %0d management cycles checked, %0d result words", order, core_checked, mgmt_checked,
             words);
    if (misses > 0) $fatal(1, "RESET FAIL %s: %0d misses", order, misses);
    $display("RESET PASS %s", order);
    $finish;
  end

endmodule
