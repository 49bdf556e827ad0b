`timescale 1ns / 1ps

module tb_reset_x;

  localparam real RESET_NS = 1000.0;
  localparam int  RUN_NS = 20000;

  // clocks, with the lanes off nominal and out of phase
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0;

  always #(13.333 / 2) core_clk = ~core_clk;
  always #(25.0 / 2) reg_clk = ~reg_clk;

  initial begin
    #3.1;
    forever #(62.4938 / 2) lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #17.9;
    forever #(62.5063 / 2) lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #29.3;
    forever #(62.5 / 2) lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #41.7;
    forever #(62.4969 / 2) lane_clk[3] = ~lane_clk[3];
  end

  // inputs at known values, lanes idle
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [3:0]   rst_lane_n = 4'b0;
  logic         grant_valid = 1'b0;
  logic [63:0]  grant_data = '0;
  logic         llr_ready = 1'b1;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;

  logic         grant_ready;
  logic         llr_valid;
  logic [191:0] llr_data;
  logic [5:0]   llr_count;
  logic [13:0]  llr_modem;
  logic         llr_cw_first;
  logic         llr_cw_last;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic [11:0]  scan_out;

  raritan_dmr dut (
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_data0   (4'd0),
    .lane_data1   (4'd0),
    .lane_data2   (4'd0),
    .lane_data3   (4'd0),
    .rst_lane0_n  (rst_lane_n[0]),
    .rst_lane1_n  (rst_lane_n[1]),
    .rst_lane2_n  (rst_lane_n[2]),
    .rst_lane3_n  (rst_lane_n[3]),
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .llr_valid    (llr_valid),
    .llr_data     (llr_data),
    .llr_count    (llr_count),
    .llr_modem    (llr_modem),
    .llr_cw_first (llr_cw_first),
    .llr_cw_last  (llr_cw_last),
    .llr_ready    (llr_ready),
    .reg_clk      (reg_clk),
    .rst_reg_n    (rst_reg_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cfg_irq      (cfg_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out)
  );

  // checking starts two edges after a domain's reset is released
  int core_edges = 0;
  int reg_edges = 0;
  int failures = 0;
  int core_checks = 0;
  int reg_checks = 0;

  always @(posedge core_clk) begin
    if (rst_core_n) begin
      core_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (rst_reg_n) begin
      reg_edges++;
    end
  end

  task automatic report_unknown(input string name, input logic [11:0] value);
    failures++;
    if (failures <= 20) begin
      $display("unknown %s = %b at %0t ns", name, value, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      core_checks++;
      if ($isunknown(grant_ready)) report_unknown("grant_ready", 12'(grant_ready));
      if ($isunknown(llr_valid)) report_unknown("llr_valid", 12'(llr_valid));
      if ($isunknown(llr_cw_first)) report_unknown("llr_cw_first", 12'(llr_cw_first));
      if ($isunknown(llr_cw_last)) report_unknown("llr_cw_last", 12'(llr_cw_last));
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 2) begin
      reg_checks++;
      if ($isunknown(cfg_ack)) report_unknown("cfg_ack", 12'(cfg_ack));
      if ($isunknown(cfg_irq)) report_unknown("cfg_irq", 12'(cfg_irq));
    end
  end

  // one read of ID once the register port is out of reset
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= address;
    do begin
      @(posedge reg_clk);
    end while (cfg_ack !== 1'b1);
    data = cfg_rdata;
    cfg_req <= 1'b0;
  endtask

  logic [31:0] id_value;

  initial begin
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_lane_n = 4'hF;

    #2000;
    register_read(12'h000, id_value);
    if (id_value !== 32'h5244_0001) begin
      failures++;
      $display("ID read back as %h", id_value);
    end

    #(RUN_NS);
    if (failures == 0 && core_checks > 0 && reg_checks > 0) begin
      $display("PASS reset_x: %0d core and %0d register cycles without an unknown control output", core_checks, reg_checks);
    end else begin
      $display("FAIL reset_x: %0d failures", failures);
    end
    $finish;
  end

endmodule
