module raritan_dmr #(
  parameter int DEMAPPERS = 4
) (
  input  logic         lane_clk0,
  input  logic         lane_clk1,
  input  logic         lane_clk2,
  input  logic         lane_clk3,
  input  logic [3:0]   lane_data0,
  input  logic [3:0]   lane_data1,
  input  logic [3:0]   lane_data2,
  input  logic [3:0]   lane_data3,
  // the reset pins are also sampled as data where a buffer end takes the other
  // domain's reset through flops of its own clock
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_lane0_n,
  input  logic         rst_lane1_n,
  input  logic         rst_lane2_n,
  input  logic         rst_lane3_n,
  input  logic         core_clk,
  input  logic         rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         grant_valid,
  input  logic [63:0]  grant_data,
  output logic         grant_ready,
  output logic         llr_valid,
  output logic [191:0] llr_data,
  output logic [5:0]   llr_count,
  output logic [13:0]  llr_modem,
  output logic         llr_cw_first,
  output logic         llr_cw_last,
  input  logic         llr_ready,
  input  logic         reg_clk,
  input  logic         rst_reg_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 12'd0;

  logic [3:0] lane_clk;
  logic [3:0] rst_lane_n;

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign rst_lane_n = {rst_lane3_n, rst_lane2_n, rst_lane1_n, rst_lane0_n};

  // domain resets
  logic       rst_core_sync_n;
  logic       rst_reg_sync_n;
  logic [3:0] rst_lane_sync_n;

  dmr_reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  dmr_reset_sync u_reset_reg (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (rst_reg_sync_n)
  );

  // crossing resets, one per end
  logic       xrst_reg_core_n;
  // also sampled by the table sets as a synchronous cancel
  /* verilator lint_off SYNCASYNCNET */
  logic       xrst_core_reg_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] xrst_lane_n;
  logic [3:0] xrst_core_lane_n;
  logic [3:0] xrst_reg_lane_n;

  dmr_reset_sync u_reset_reg_core (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (xrst_reg_core_n)
  );

  dmr_reset_sync u_reset_core_reg (
    .clk       (core_clk),
    .rst_in_n  (rst_reg_n & rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (xrst_core_reg_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    dmr_reset_sync u_reset_lane (
      .clk       (lane_clk[lane]),
      .rst_in_n  (rst_lane_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_sync_n[lane])
    );

    // buffer ends
    // each end takes the other domain's reset through two flops of its own clock,
    // so its pointers clear on an edge and neither the other buffers' read
    // enables nor the lane's full flag see a pointer half cleared
    logic lane_core_reset_n;
    logic core_lane_reset_n;

    dmr_sync u_reset_lane_core (
      .clk   (lane_clk[lane]),
      .rst_n (rst_lane_sync_n[lane]),
      .d     (rst_core_n),
      .q     (lane_core_reset_n)
    );

    dmr_sync u_reset_core_lane (
      .clk   (core_clk),
      .rst_n (rst_core_sync_n),
      .d     (rst_lane_n[lane]),
      .q     (core_lane_reset_n)
    );

    // scan drives both ends straight from the pins
    assign xrst_lane_n[lane] = test_mode ? rst_lane_n[lane] & rst_core_n : rst_lane_sync_n[lane] & lane_core_reset_n;
    assign xrst_core_lane_n[lane] = test_mode ? rst_lane_n[lane] & rst_core_n : rst_core_sync_n & core_lane_reset_n;

    dmr_reset_sync u_reset_reg_lane (
      .clk       (reg_clk),
      .rst_in_n  (rst_lane_n[lane] & rst_reg_n),
      .test_mode (test_mode),
      .rst_out_n (xrst_reg_lane_n[lane])
    );
  end

  // lanes and elastic buffers
  logic [3:0]  lane_locked;
  logic [3:0]  lane_full_toggle;
  logic [3:0]  lane_rd_en;
  logic [39:0] lane_rd_data;
  logic [3:0]  lane_rd_empty;
  logic [19:0] lane_rd_level;
  logic [3:0]  lane_wr_en;
  logic [9:0]  lane_wr_data [4];
  logic [3:0]  lane_full;

  dmr_lane_rx u_lane_rx0 (
    .clk              (lane_clk0),
    .rst_n            (rst_lane_sync_n[0]),
    .lane_data        (lane_data0),
    .lane_wr_en       (lane_wr_en[0]),
    .lane_wr_data     (lane_wr_data[0]),
    .lane_full        (lane_full[0]),
    .lane_locked      (lane_locked[0]),
    .lane_full_toggle (lane_full_toggle[0])
  );

  dmr_lane_fifo u_lane_fifo0 (
    .wr_clk   (lane_clk0),
    .wr_rst_n (xrst_lane_n[0]),
    .wr_en    (lane_wr_en[0]),
    .wr_data  (lane_wr_data[0]),
    .wr_full  (lane_full[0]),
    .rd_clk   (core_clk),
    .rd_rst_n (xrst_core_lane_n[0]),
    .rd_en    (lane_rd_en[0]),
    .rd_data  (lane_rd_data[9:0]),
    .rd_empty (lane_rd_empty[0]),
    .rd_level (lane_rd_level[4:0]),
    .scan_en  (scan_en)
  );

  dmr_lane_rx u_lane_rx1 (
    .clk              (lane_clk1),
    .rst_n            (rst_lane_sync_n[1]),
    .lane_data        (lane_data1),
    .lane_wr_en       (lane_wr_en[1]),
    .lane_wr_data     (lane_wr_data[1]),
    .lane_full        (lane_full[1]),
    .lane_locked      (lane_locked[1]),
    .lane_full_toggle (lane_full_toggle[1])
  );

  dmr_lane_fifo u_lane_fifo1 (
    .wr_clk   (lane_clk1),
    .wr_rst_n (xrst_lane_n[1]),
    .wr_en    (lane_wr_en[1]),
    .wr_data  (lane_wr_data[1]),
    .wr_full  (lane_full[1]),
    .rd_clk   (core_clk),
    .rd_rst_n (xrst_core_lane_n[1]),
    .rd_en    (lane_rd_en[1]),
    .rd_data  (lane_rd_data[19:10]),
    .rd_empty (lane_rd_empty[1]),
    .rd_level (lane_rd_level[9:5]),
    .scan_en  (scan_en)
  );

  dmr_lane_rx u_lane_rx2 (
    .clk              (lane_clk2),
    .rst_n            (rst_lane_sync_n[2]),
    .lane_data        (lane_data2),
    .lane_wr_en       (lane_wr_en[2]),
    .lane_wr_data     (lane_wr_data[2]),
    .lane_full        (lane_full[2]),
    .lane_locked      (lane_locked[2]),
    .lane_full_toggle (lane_full_toggle[2])
  );

  dmr_lane_fifo u_lane_fifo2 (
    .wr_clk   (lane_clk2),
    .wr_rst_n (xrst_lane_n[2]),
    .wr_en    (lane_wr_en[2]),
    .wr_data  (lane_wr_data[2]),
    .wr_full  (lane_full[2]),
    .rd_clk   (core_clk),
    .rd_rst_n (xrst_core_lane_n[2]),
    .rd_en    (lane_rd_en[2]),
    .rd_data  (lane_rd_data[29:20]),
    .rd_empty (lane_rd_empty[2]),
    .rd_level (lane_rd_level[14:10]),
    .scan_en  (scan_en)
  );

  dmr_lane_rx u_lane_rx3 (
    .clk              (lane_clk3),
    .rst_n            (rst_lane_sync_n[3]),
    .lane_data        (lane_data3),
    .lane_wr_en       (lane_wr_en[3]),
    .lane_wr_data     (lane_wr_data[3]),
    .lane_full        (lane_full[3]),
    .lane_locked      (lane_locked[3]),
    .lane_full_toggle (lane_full_toggle[3])
  );

  dmr_lane_fifo u_lane_fifo3 (
    .wr_clk   (lane_clk3),
    .wr_rst_n (xrst_lane_n[3]),
    .wr_en    (lane_wr_en[3]),
    .wr_data  (lane_wr_data[3]),
    .wr_full  (lane_full[3]),
    .rd_clk   (core_clk),
    .rd_rst_n (xrst_core_lane_n[3]),
    .rd_en    (lane_rd_en[3]),
    .rd_data  (lane_rd_data[39:30]),
    .rd_empty (lane_rd_empty[3]),
    .rd_level (lane_rd_level[19:15]),
    .scan_en  (scan_en)
  );

  // lock bits into the core and register domains
  logic [3:0] lane_locked_core;
  logic [3:0] lane_locked_reg;

  dmr_sync #(
    .WIDTH (4)
  ) u_lock_sync_core (
    .clk   (core_clk),
    .rst_n (rst_core_sync_n),
    .d     (lane_locked),
    .q     (lane_locked_core)
  );

  dmr_sync #(
    .WIDTH (4)
  ) u_lock_sync_reg (
    .clk   (reg_clk),
    .rst_n (rst_reg_sync_n),
    .d     (lane_locked),
    .q     (lane_locked_reg)
  );

  // deskew
  logic        ds_valid;
  logic        ds_marker;
  logic [3:0]  ds_type;
  logic [3:0]  ds_info;
  logic [15:0] ds_sample;
  logic        ds_abandon;
  logic        ds_error;

  dmr_deskew u_deskew (
    .clk              (core_clk),
    .rst_n            (rst_core_sync_n),
    .lane_locked_core (lane_locked_core),
    .rd_en            (lane_rd_en),
    .rd_data          (lane_rd_data),
    .rd_empty         (lane_rd_empty),
    .rd_level         (lane_rd_level),
    .ds_valid         (ds_valid),
    .ds_marker        (ds_marker),
    .ds_type          (ds_type),
    .ds_info          (ds_info),
    .ds_sample        (ds_sample),
    .ds_abandon       (ds_abandon),
    .ds_error         (ds_error)
  );

  // ring write
  logic         in_force_set;
  logic         tables_valid;
  logic [511:0] exclude_a;
  logic [511:0] exclude_b;
  logic         staged_spacing;
  logic         writing_valid;
  logic         writing_set;
  logic [9:0]   wr_en;
  logic [8:0]   wr_addr;
  logic [31:0]  wr_data;
  logic         frame_valid;
  logic [3:0]   frame_number;
  logic [5:0]   frame_base;
  logic         frame_set;
  logic [5:0]   frame_minislots;
  logic         frame_release;
  logic [15:0]  lost_flags;
  logic         spacing;
  logic         ev_frame_stored;
  logic         ev_frame_overflow;
  logic         ev_frame_abandoned;
  logic         ev_frame_refused;

  dmr_ring_write u_ring_write (
    .clk                (core_clk),
    .rst_n              (rst_core_sync_n),
    .ds_valid           (ds_valid),
    .ds_marker          (ds_marker),
    .ds_type            (ds_type),
    .ds_info            (ds_info),
    .ds_sample          (ds_sample),
    .ds_abandon         (ds_abandon),
    .in_force_set       (in_force_set),
    .tables_valid       (tables_valid),
    .exclude_a          (exclude_a),
    .exclude_b          (exclude_b),
    .staged_spacing     (staged_spacing),
    .writing_valid      (writing_valid),
    .writing_set        (writing_set),
    .wr_en              (wr_en),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .frame_valid        (frame_valid),
    .frame_number       (frame_number),
    .frame_base         (frame_base),
    .frame_set          (frame_set),
    .frame_minislots    (frame_minislots),
    .frame_release      (frame_release),
    .lost_flags         (lost_flags),
    .spacing            (spacing),
    .ev_frame_stored    (ev_frame_stored),
    .ev_frame_overflow  (ev_frame_overflow),
    .ev_frame_abandoned (ev_frame_abandoned),
    .ev_frame_refused   (ev_frame_refused)
  );

  // symbol ring
  logic [9:0]   rd_en;
  logic [89:0]  rd_addr;
  logic [319:0] cap_data;

  dmr_ring u_ring (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .cap_data  (cap_data)
  );

  // read side
  logic        lookup_set;
  logic [3:0]  lookup_profile;
  logic [2:0]  lookup_bits_per_axis;
  logic [31:0] lookup_pilot;
  logic [7:0]  lookup_scale;
  logic [13:0] lookup_cw_length;
  logic        ev_grant_discarded;
  logic        ev_grant_rejected;
  logic        ev_grant_done;

  dmr_read_side #(
    .DEMAPPERS (DEMAPPERS)
  ) u_read_side (
    .clk                  (core_clk),
    .rst_n                (rst_core_sync_n),
    .scan_en              (scan_en),
    .grant_valid          (grant_valid),
    .grant_data           (grant_data),
    .grant_ready          (grant_ready),
    .llr_valid            (llr_valid),
    .llr_data             (llr_data),
    .llr_count            (llr_count),
    .llr_modem            (llr_modem),
    .llr_cw_first         (llr_cw_first),
    .llr_cw_last          (llr_cw_last),
    .llr_ready            (llr_ready),
    .rd_en                (rd_en),
    .rd_addr              (rd_addr),
    .cap_data             (cap_data),
    .frame_valid          (frame_valid),
    .frame_number         (frame_number),
    .frame_base           (frame_base),
    .frame_set            (frame_set),
    .frame_minislots      (frame_minislots),
    .frame_release        (frame_release),
    .lost_flags           (lost_flags),
    .spacing              (spacing),
    .lookup_set           (lookup_set),
    .lookup_profile       (lookup_profile),
    .lookup_bits_per_axis (lookup_bits_per_axis),
    .lookup_pilot         (lookup_pilot),
    .lookup_scale         (lookup_scale),
    .lookup_cw_length     (lookup_cw_length),
    .ev_grant_discarded   (ev_grant_discarded),
    .ev_grant_rejected    (ev_grant_rejected),
    .ev_grant_done        (ev_grant_done)
  );

  // table sets
  logic         xfer_req_toggle;
  logic [431:0] xfer_profiles;
  logic [127:0] xfer_pilots;
  logic [511:0] xfer_exclude;
  logic         xfer_spacing;
  logic         xfer_ack_toggle;

  dmr_tables u_tables (
    .clk                  (core_clk),
    .rst_n                (rst_core_sync_n),
    .xrst_n               (xrst_core_reg_n),
    .scan_en              (scan_en),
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

  // status to the register port
  logic [127:0] status_counters;
  logic [4:0]   status_events;
  logic         status_in_force_set;
  logic         status_tables_valid;
  logic         status_spacing;
  logic         status_ack_toggle;
  logic         status_valid;
  logic         crossing_ready;

  dmr_status_xfer u_status (
    .core_clk            (core_clk),
    .rst_core_n          (rst_core_sync_n),
    .xrst_core_n         (xrst_core_reg_n),
    .ev_frame_stored     (ev_frame_stored),
    .ev_frame_overflow   (ev_frame_overflow),
    .ev_frame_abandoned  (ev_frame_abandoned),
    .ev_frame_refused    (ev_frame_refused),
    .ev_deskew_error     (ds_error),
    .ev_grant_discarded  (ev_grant_discarded),
    .ev_grant_rejected   (ev_grant_rejected),
    .ev_grant_done       (ev_grant_done),
    .in_force_set        (in_force_set),
    .tables_valid        (tables_valid),
    .spacing             (spacing),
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

  // register port
  dmr_regs u_regs (
    .clk                 (reg_clk),
    .rst_n               (rst_reg_sync_n),
    .xrst_n              (xrst_reg_core_n),
    .xrst_lane_n         (xrst_reg_lane_n),
    .scan_en             (scan_en),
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
    .lane_locked         (lane_locked_reg),
    .lane_full_toggle    (lane_full_toggle)
  );

endmodule
