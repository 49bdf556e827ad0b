`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 12;
  localparam int CLOCKS = 6;
  localparam int MARGIN = 256;
  localparam int DEPTH = 4096;

  // clocks in chain order: lane_clk0 to lane_clk3, reg_clk, core_clk
  logic [CLOCKS-1:0] clocks = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // each clock lags the one before by 4 ns, so a chain that strays into a later
  // clock loses a bit and shows up as a short chain
  for (genvar index = 0; index < CLOCKS; index++) begin : g_clock
    initial begin
      #(4 * index);
      forever #25 clocks[index] = ~clocks[index];
    end
  end

  raritan_dmr dut (
    .lane_clk0    (clocks[0]),
    .lane_clk1    (clocks[1]),
    .lane_clk2    (clocks[2]),
    .lane_clk3    (clocks[3]),
    .lane_data0   (4'd0),
    .lane_data1   (4'd0),
    .lane_data2   (4'd0),
    .lane_data3   (4'd0),
    .rst_lane0_n  (1'b1),
    .rst_lane1_n  (1'b1),
    .rst_lane2_n  (1'b1),
    .rst_lane3_n  (1'b1),
    .core_clk     (clocks[5]),
    .rst_core_n   (1'b1),
    .grant_valid  (1'b0),
    .grant_data   (64'd0),
    .grant_ready  (),
    .llr_valid    (),
    .llr_data     (),
    .llr_count    (),
    .llr_modem    (),
    .llr_cw_first (),
    .llr_cw_last  (),
    .llr_ready    (1'b0),
    .reg_clk      (clocks[4]),
    .rst_reg_n    (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (12'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (),
    .cfg_rdata    (),
    .cfg_irq      (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int reported [CHAINS];
  bit invert [CHAINS];
  bit traced [CHAINS];
  bit sent [CHAINS][DEPTH];
  bit received [CHAINS][DEPTH];
  int cycles;

  function automatic int clock_of(int chain);
    return chain < 5 ? chain : 5;
  endfunction

  function automatic string clock_name(int chain);
    string names [CLOCKS] = '{"lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "reg_clk", "core_clk"};
    return names[clock_of(chain)];
  endfunction

  // bits that differ from the input delayed by lag cycles
  function automatic int mismatches(int chain, int lag);
    int count = 0;
    for (int cycle = lag; cycle < cycles; cycle++)
      if (received[chain][cycle] != (sent[chain][cycle - lag] ^ invert[chain]))
        count++;
    return count;
  endfunction

  // settings from the netlist trace
  initial begin
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("reported%0d=%%d", chain), reported[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) ||
          !$value$plusargs($sformatf("traced%0d=%%d", chain), traced[chain])) begin
        $display("FAIL scan_shift: no trace settings for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH)
      cycles = DEPTH;
  end

  // drive and sample
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    logic [31:0] state = 32'h1234_5678 + 32'h9e37_79b9 * chain;
    int cycle = 0;

    always @(negedge clocks[clock_of(chain)]) begin
      if (cycle < DEPTH) begin
        received[chain][cycle] = scan_out[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        sent[chain][cycle] = state[0];
        scan_in[chain] = state[0];
        cycle++;
      end
    end
  end

  // check
  initial begin
    int unchained = 0;
    int failures = 0;
    #1;
    #(50 * cycles + 100);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag = -1;
      bit pass;
      for (int candidate = 0; candidate + 64 <= cycles; candidate++)
        if (mismatches(chain, candidate) == 0) begin
          lag = candidate;
          break;
        end
      pass = traced[chain] && length[chain] > 0 && length[chain] == reported[chain] && lag == length[chain];
      if (!pass)
        failures++;
      $display("chain %2d  %-9s  length %5d  flow %5d  shift %5d  %s",
               chain, clock_name(chain), length[chain], reported[chain], lag, pass ? "PASS" : "FAIL");
    end

    if (!$value$plusargs("unchained=%d", unchained))
      unchained = -1;
    if (unchained != 0) begin
      $display("scan flops on no chain  %0d", unchained);
      failures++;
    end

    $display("%s scan_shift", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
