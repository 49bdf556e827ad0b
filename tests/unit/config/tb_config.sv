`timescale 1ns / 1ps

module tb_config;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(13.333 / 2) core_clk = ~core_clk;
  always #(25.0 / 2) reg_clk = ~reg_clk;

  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_lane_n = 1'b1;

  // resets as the top makes them
  logic rst_core_sync_n;
  logic rst_reg_sync_n;
  logic xrst_reg_core_n;
  logic xrst_core_reg_n;
  logic xrst_reg_lane_n;

  dmr_reset_sync u_reset_core (.clk(core_clk), .rst_in_n(rst_core_n), .test_mode(1'b0), .rst_out_n(rst_core_sync_n));
  dmr_reset_sync u_reset_reg (.clk(reg_clk), .rst_in_n(rst_reg_n), .test_mode(1'b0), .rst_out_n(rst_reg_sync_n));
  dmr_reset_sync u_reset_reg_core (.clk(reg_clk), .rst_in_n(rst_reg_n & rst_core_n), .test_mode(1'b0), .rst_out_n(xrst_reg_core_n));
  dmr_reset_sync u_reset_core_reg (.clk(core_clk), .rst_in_n(rst_reg_n & rst_core_n), .test_mode(1'b0), .rst_out_n(xrst_core_reg_n));
  dmr_reset_sync u_reset_reg_lane (.clk(reg_clk), .rst_in_n(rst_reg_n & rst_lane_n), .test_mode(1'b0), .rst_out_n(xrst_reg_lane_n));

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         cfg_irq;
  logic         xfer_req_toggle;
  logic [431:0] xfer_profiles;
  logic [127:0] xfer_pilots;
  logic [511:0] xfer_exclude;
  logic         xfer_spacing;
  logic         xfer_ack_toggle;
  logic [127:0] status_counters;
  logic [4:0]   status_events;
  logic         status_in_force_set;
  logic         status_tables_valid;
  logic         status_spacing;
  logic         status_ack_toggle;
  logic         status_valid;
  logic         crossing_ready;
  logic [3:0]   lane_locked = 4'd0;
  logic [3:0]   lane_full_toggle = 4'd0;
  logic [7:0]   events = 8'd0;
  logic         writing_valid = 1'b0;
  logic         writing_set = 1'b0;
  logic         frame_valid = 1'b0;
  logic         frame_set = 1'b0;
  logic         in_force_set;
  logic         tables_valid;
  logic [511:0] exclude_a;
  logic [511:0] exclude_b;
  logic         staged_spacing;
  logic         lookup_set = 1'b0;
  logic [3:0]   lookup_profile = 4'd0;
  logic [2:0]   lookup_bits_per_axis;
  logic [31:0]  lookup_pilot;
  logic [7:0]   lookup_scale;
  logic [13:0]  lookup_cw_length;

  dmr_regs u_regs (
    .clk                 (reg_clk),
    .rst_n               (rst_reg_sync_n),
    .xrst_n              (xrst_reg_core_n),
    .xrst_lane_n         ({4{xrst_reg_lane_n}}),
    .scan_en             (1'b0),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .cfg_irq             (cfg_irq),
    .xfer_req_toggle     (xfer_req_toggle),
    .xfer_profiles       (xfer_profiles),
    .xfer_pilots         (xfer_pilots),
    .xfer_exclude        (xfer_exclude),
    .xfer_spacing        (xfer_spacing),
    .crossing_ready      (crossing_ready),
    .status_valid        (status_valid),
    .status_ack_toggle   (status_ack_toggle),
    .status_counters     (status_counters),
    .status_events       (status_events),
    .status_in_force_set (status_in_force_set),
    .status_tables_valid (status_tables_valid),
    .status_spacing      (status_spacing),
    .lane_locked         (lane_locked),
    .lane_full_toggle    (lane_full_toggle)
  );

  dmr_tables u_tables (
    .clk                  (core_clk),
    .rst_n                (rst_core_sync_n),
    .xrst_n               (xrst_core_reg_n),
    .scan_en              (1'b0),
    .xfer_req_toggle      (xfer_req_toggle),
    .xfer_profiles        (xfer_profiles),
    .xfer_pilots          (xfer_pilots),
    .xfer_exclude         (xfer_exclude),
    .xfer_spacing         (xfer_spacing),
    .xfer_ack_toggle      (xfer_ack_toggle),
    .writing_valid        (writing_valid),
    .writing_set          (writing_set),
    .frame_valid          (frame_valid),
    .frame_set            (frame_set),
    .in_force_set         (in_force_set),
    .tables_valid         (tables_valid),
    .exclude_a            (exclude_a),
    .exclude_b            (exclude_b),
    .staged_spacing       (staged_spacing),
    .lookup_set           (lookup_set),
    .lookup_profile       (lookup_profile),
    .lookup_bits_per_axis (lookup_bits_per_axis),
    .lookup_pilot         (lookup_pilot),
    .lookup_scale         (lookup_scale),
    .lookup_cw_length     (lookup_cw_length)
  );

  dmr_status_xfer u_status (
    .core_clk            (core_clk),
    .rst_core_n          (rst_core_sync_n),
    .xrst_core_n         (xrst_core_reg_n),
    .ev_frame_stored     (events[0]),
    .ev_frame_overflow   (events[1]),
    .ev_frame_abandoned  (events[2]),
    .ev_frame_refused    (events[3]),
    .ev_deskew_error     (events[4]),
    .ev_grant_discarded  (events[5]),
    .ev_grant_rejected   (events[6]),
    .ev_grant_done       (events[7]),
    .in_force_set        (in_force_set),
    .tables_valid        (tables_valid),
    .spacing             (staged_spacing),
    .xfer_ack_toggle     (xfer_ack_toggle),
    .reg_clk             (reg_clk),
    .rst_reg_n           (rst_reg_sync_n),
    .crossing_ready      (crossing_ready),
    .status_counters     (status_counters),
    .status_events       (status_events),
    .status_in_force_set (status_in_force_set),
    .status_tables_valid (status_tables_valid),
    .status_spacing      (status_spacing),
    .status_ack_toggle   (status_ack_toggle),
    .status_valid        (status_valid)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h, expected %h at %0t ns", what, got, expected, $time);
    end
  endtask

  // cfg_rdata is zero outside cfg_ack
  always @(negedge reg_clk) begin
    if (rst_reg_sync_n && !cfg_ack && cfg_rdata !== 32'd0) begin
      errors++;
      $display("FAIL cfg_rdata %h without cfg_ack at %0t ns", cfg_rdata, $time);
    end
  end

  // request placed after an edge, so the next edge is the first to see it;
  // cfg_ack must be high in the cycle that starts two edges later
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data_in, output logic [31:0] data_out);
    int edges;
    @(posedge reg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data_in;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      #1;
    end while (cfg_ack !== 1'b1 && edges < 20);
    if (edges != 3) begin
      errors++;
      $display("FAIL cfg_ack after %0d edges at %0t ns", edges, $time);
    end
    data_out = cfg_rdata;
    @(posedge reg_clk);
    #1;
    check("cfg_ack one cycle", 32'(cfg_ack), 32'd0);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(input string what, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    check(what, value, expected);
  endtask

  task automatic wait_commit_done();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_register(12'h001, value);
      polls++;
    end while (value[0] && polls < 200);
    check("COMMIT_BUSY clears", 32'(value[0]), 32'd0);
  endtask

  task automatic pulse_event(input int index);
    @(posedge core_clk);
    #1;
    events[index] = 1'b1;
    @(posedge core_clk);
    #1;
    events[index] = 1'b0;
  endtask

  logic [31:0] value;
  logic        previous_set;
  int          reset_edges;

  initial begin
    #1000;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (6) @(posedge reg_clk);

    // identity and reset values
    expect_register("ID", 12'h000, 32'h5244_0001);
    expect_register("STATUS after reset", 12'h001, 32'h0000_0000);
    expect_register("PROFILE3 reset", 12'h013, 32'h0020_0001);
    expect_register("unlisted 0x006", 12'h006, 32'd0);
    write_register(12'h024, 32'hFFFF_FFFF);
    expect_register("unlisted 0x024", 12'h024, 32'd0);
    write_register(12'h800, 32'hFFFF_FFFF);
    expect_register("unlisted 0x800", 12'h800, 32'd0);
    expect_register("ID after stray writes", 12'h000, 32'h5244_0001);

    // staging and clamps
    write_register(12'h010, 32'h0000_0000);
    expect_register("PROFILE0 m 0", 12'h010, 32'h0020_0001);
    write_register(12'h011, 32'hFFFF_FFFF);
    expect_register("PROFILE1 m 7", 12'h011, 32'h3FFF_FF36);
    write_register(12'h012, 32'h001F_5A13);
    expect_register("PROFILE2 short length", 12'h012, 32'h0020_5A13);
    write_register(12'h01F, 32'h3F48_C325);
    expect_register("PROFILE15", 12'h01F, 32'h3F48_C325);
    write_register(12'h022, 32'hA5A5_0F0F);
    expect_register("PILOT2", 12'h022, 32'hA5A5_0F0F);
    write_register(12'h03E, 32'h1234_5678);
    expect_register("EXCLUDE14", 12'h03E, 32'h1234_5678);
    write_register(12'h005, 32'h0000_0003);
    expect_register("SPACING", 12'h005, 32'h0000_0001);

    // first hand-over goes to set B, held while a frame is written with B
    writing_valid = 1'b1;
    writing_set = 1'b1;
    write_register(12'h004, 32'h1);
    read_register(12'h001, value);
    check("COMMIT_BUSY set", 32'(value[0]), 32'd1);
    write_register(12'h010, 32'h0000_0006);
    expect_register("STICKY after blocked write", 12'h002, 32'h0000_0020);
    writing_valid = 1'b0;
    wait_commit_done();
    expect_register("PROFILE0 not written while busy", 12'h010, 32'h0020_0001);
    read_register(12'h001, value);
    check("STATUS set B valid", value & 32'h7, 32'h6);
    @(posedge core_clk);
    check("in force", 32'(in_force_set), 32'd1);
    check("staged spacing", 32'(staged_spacing), 32'd1);
    lookup_set = 1'b1;
    lookup_profile = 4'd15;
    #1;
    check("lookup m", 32'(lookup_bits_per_axis), 32'd5);
    check("lookup scale", 32'(lookup_scale), 32'hC3);
    check("lookup length", 32'(lookup_cw_length), 32'h3F48);
    check("lookup pilot", lookup_pilot, 32'hA5A5_0F0F);
    check("exclude B", exclude_b[14*32 +: 32], 32'h1234_5678);

    // STICKY clear and interrupt
    write_register(12'h003, 32'hFFFF_FFFF);
    expect_register("IRQ_ENABLE", 12'h003, 32'h0000_FF3F);
    repeat (2) @(posedge reg_clk);
    check("cfg_irq high", 32'(cfg_irq), 32'd1);
    write_register(12'h002, 32'h0000_0020);
    expect_register("STICKY cleared", 12'h002, 32'h0000_0000);
    repeat (2) @(posedge reg_clk);
    check("cfg_irq low", 32'(cfg_irq), 32'd0);

    // a core event is seen at the register port within 40 cycles
    fork
      pulse_event(6);
      begin
        int age;
        age = 0;
        while (!u_regs.sticky[4] && age < 100) begin
          @(posedge reg_clk);
          age++;
        end
        $display("event to STICKY: %0d reg_clk cycles", age);
        if (age > 40) begin
          errors++;
          $display("FAIL event took %0d reg_clk cycles", age);
        end
      end
    join
    write_register(12'h002, 32'h0000_FFFF);

    // core events reach STICKY and the counters
    pulse_event(1);
    pulse_event(3);
    pulse_event(0);
    pulse_event(0);
    pulse_event(7);
    repeat (40) @(posedge reg_clk);
    expect_register("STICKY from events", 12'h002, 32'h0000_0005);
    expect_register("FRAMES_STORED", 12'h040, 32'd2);
    expect_register("FRAMES_OVERFLOW", 12'h041, 32'd1);
    expect_register("FRAMES_REFUSED", 12'h043, 32'd1);
    expect_register("GRANTS_DONE", 12'h047, 32'd1);
    expect_register("GRANTS_REJECTED", 12'h046, 32'd1);
    expect_register("DESKEW_ERRORS", 12'h044, 32'd0);
    write_register(12'h002, 32'h0000_FFFF);

    // an event in the clear cycle wins
    lane_locked = 4'b0100;
    repeat (4) @(posedge reg_clk);
    @(posedge reg_clk);
    #1;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = 12'h002;
    cfg_wdata = 32'h0000_FFFF;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #1;
    lane_locked = 4'b0000;
    @(posedge reg_clk);
    #1;
    check("ack of clear", 32'(cfg_ack), 32'd1);
    @(posedge reg_clk);
    #1;
    cfg_req = 1'b0;
    expect_register("LANE_LOSS kept by event", 12'h002, 32'h0000_0400);

    // lane full toggles
    write_register(12'h002, 32'h0000_FFFF);
    lane_full_toggle = 4'b1001;
    repeat (6) @(posedge reg_clk);
    expect_register("LANE_FULL", 12'h002, 32'h0000_9000);
    write_register(12'h002, 32'h0000_FFFF);

    // a stored frame on the target set holds the hand-over
    frame_valid = 1'b1;
    frame_set = 1'b0;
    write_register(12'h014, 32'h0040_7703);
    write_register(12'h004, 32'h1);
    repeat (60) @(posedge reg_clk);
    read_register(12'h001, value);
    check("busy while the target set is in use", value & 32'h7, 32'h7);
    frame_valid = 1'b0;
    wait_commit_done();
    read_register(12'h001, value);
    check("STATUS set A valid", value & 32'h7, 32'h4);
    lookup_set = 1'b0;
    lookup_profile = 4'd4;
    #1;
    check("lookup set A", {lookup_cw_length, lookup_scale, 7'd0, lookup_bits_per_axis}, {14'h40, 8'h77, 7'd0, 3'd3});

    // a register-port reset before the first edge after the copy cancels the hand-over
    write_register(12'h004, 32'h1);
    previous_set = in_force_set;
    wait (u_tables.state == u_tables.SETTLE);
    #1;
    rst_reg_n = 1'b0;
    #1000;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge core_clk);
    check("set in force kept", 32'(in_force_set), 32'(previous_set));
    check("tables still valid", 32'(tables_valid), 32'd1);
    repeat (4) @(posedge reg_clk);
    expect_register("PROFILE4 back to reset", 12'h014, 32'h0020_0001);
    read_register(12'h001, value);
    check("STATUS after cancel", value & 32'h7, 32'h4);

    // an access in the first cycle after the reset pin rises waits
    rst_reg_n = 1'b0;
    #1000;
    @(posedge reg_clk);
    #1;
    rst_reg_n = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 12'h000;
    reset_edges = 0;
    do begin
      @(posedge reg_clk);
      reset_edges++;
      #1;
    end while (cfg_ack !== 1'b1 && reset_edges < 20);
    check("access after reset acknowledged", 32'(cfg_ack), 32'd1);
    check("access after reset read", cfg_rdata, 32'h5244_0001);
    if (reset_edges < 4) begin
      errors++;
      $display("FAIL access after reset taken after %0d edges", reset_edges);
    end
    @(posedge reg_clk);
    #1;
    cfg_req = 1'b0;

    // a core reset alone clears the tables and the counters
    rst_core_n = 1'b0;
    #1000;
    rst_core_n = 1'b1;
    repeat (40) @(posedge reg_clk);
    read_register(12'h001, value);
    check("STATUS after core reset", value & 32'h7, 32'h0);
    expect_register("FRAMES_STORED after core reset", 12'h040, 32'd0);

    if (errors == 0) begin
      $display("PASS config: register port, tables and status transfer");
    end else begin
      $display("FAIL config: %0d errors", errors);
    end
    $finish;
  end

endmodule
