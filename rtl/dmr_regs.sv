module dmr_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xrst_n,
  input  logic [3:0]   xrst_lane_n,
  input  logic         scan_en,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_irq,
  output logic         xfer_req_toggle,
  output logic [431:0] xfer_profiles,
  output logic [127:0] xfer_pilots,
  output logic [511:0] xfer_exclude,
  output logic         xfer_spacing,
  output logic         crossing_ready,
  input  logic         status_valid,
  input  logic         status_ack_toggle,
  input  logic [127:0] status_counters,
  input  logic [4:0]   status_events,
  input  logic         status_in_force_set,
  input  logic         status_tables_valid,
  input  logic         status_spacing,
  input  logic [3:0]   lane_locked,
  input  logic [3:0]   lane_full_toggle
);

  localparam logic [31:0] ID_VALUE = 32'h5244_0001;
  localparam logic [15:0] STICKY_BITS = 16'hFF3F;

  // request capture
  logic        request_sample;
  logic        request_taken;
  logic        write_sample;
  logic [11:0] address;
  logic [31:0] write_data;
  logic        access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_sample <= 1'b0;
      request_taken <= 1'b0;
      access <= 1'b0;
    end else begin
      request_sample <= cfg_req & status_valid;
      request_taken <= request_sample;
      access <= request_sample & ~request_taken;
    end
  end

  always_ff @(posedge clk) begin
    write_sample <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // address decode
  logic       in_map;
  logic [2:0] block;
  logic [3:0] word;
  logic       write_access;
  logic       sel_sticky;
  logic       sel_irq_enable;
  logic       sel_commit;
  logic       sel_spacing;
  logic       sel_profile;
  logic       sel_pilot;
  logic       sel_exclude;

  assign in_map = (address[11:7] == 5'd0);
  assign block = address[6:4];
  assign word = address[3:0];
  assign write_access = access & write_sample;

  assign sel_sticky = in_map & (block == 3'd0) & (word == 4'd2);
  assign sel_irq_enable = in_map & (block == 3'd0) & (word == 4'd3);
  assign sel_commit = in_map & (block == 3'd0) & (word == 4'd4);
  assign sel_spacing = in_map & (block == 3'd0) & (word == 4'd5);
  assign sel_profile = in_map & (block == 3'd1);
  assign sel_pilot = in_map & (block == 3'd2) & (word < 4'd4);
  assign sel_exclude = in_map & (block == 3'd3);

  // core crossing seen at reg_clk edges
  // a core reset clears the core's end of the crossings at any moment, so the
  // register port takes it through two flops and clears its own end at an edge
  dmr_sync u_crossing_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xrst_n),
    .q     (crossing_ready)
  );

  // commit handshake
  logic commit_busy;
  logic staging_write;
  logic staging_blocked;
  logic staging_load;

  assign commit_busy = xfer_req_toggle ^ status_ack_toggle;
  assign staging_write = write_access & (sel_spacing | sel_profile | sel_pilot | sel_exclude);
  assign staging_blocked = staging_write & commit_busy;
  assign staging_load = write_access & ~commit_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req_toggle <= 1'b0;
    end else if (!crossing_ready) begin
      xfer_req_toggle <= 1'b0;
    end else if (write_access & sel_commit & write_data[0] & ~commit_busy) begin
      xfer_req_toggle <= ~xfer_req_toggle;
    end
  end

  // staging registers
  logic [2:0]  write_bits_per_axis;
  logic [13:0] write_cw_length;
  logic [26:0] write_profile;

  assign write_bits_per_axis = (write_data[2:0] == 3'd0) ? 3'd1 : (write_data[2:0] == 3'd7) ? 3'd6 : write_data[2:0];

  assign write_cw_length = (write_data[29:16] < 14'd32) ? 14'd32 : write_data[29:16];
  assign write_profile = {write_cw_length, write_data[15:8], write_data[5:4], write_bits_per_axis};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_spacing <= 1'b0;
    end else if (staging_load & sel_spacing) begin
      xfer_spacing <= write_data[0];
    end
  end

  logic [26:0] profile [16];
  logic [31:0] pilot [4];
  logic [31:0] exclude [16];

  // reset value is what a write of zero stores
  for (genvar index = 0; index < 16; index++) begin : g_profile
    logic        gated_clk;
    logic [26:0] entry;

    dmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_load & sel_profile & (word == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= {14'd32, 8'd0, 2'd0, 3'd1};
      end else begin
        entry <= write_profile;
      end
    end

    assign profile[index] = entry;
    assign xfer_profiles[27*index +: 27] = entry;
  end

  for (genvar index = 0; index < 4; index++) begin : g_pilot
    logic        gated_clk;
    logic [31:0] entry;

    dmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_load & sel_pilot & (word == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 32'd0;
      end else begin
        entry <= write_data;
      end
    end

    assign pilot[index] = entry;
    assign xfer_pilots[32*index +: 32] = entry;
  end

  for (genvar index = 0; index < 16; index++) begin : g_exclude
    logic        gated_clk;
    logic [31:0] entry;

    dmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (staging_load & sel_exclude & (word == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 32'd0;
      end else begin
        entry <= write_data;
      end
    end

    assign exclude[index] = entry;
    assign xfer_exclude[32*index +: 32] = entry;
  end

  // lane loss on a falling lock
  logic [3:0] lock_previous;
  logic [3:0] lane_loss;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_previous <= 4'd0;
    end else begin
      lock_previous <= lane_locked;
    end
  end

  assign lane_loss = lock_previous & ~lane_locked;

  // lane full toggles
  logic [3:0] lane_full;

  for (genvar lane = 0; lane < 4; lane++) begin : g_full
    logic       lane_ready;
    logic       toggle_sync;
    logic       toggle_previous;
    logic       toggle_older;
    logic [1:0] settle;

    dmr_sync u_lane_reset_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (xrst_lane_n[lane]),
      .q     (lane_ready)
    );

    dmr_sync u_toggle_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (lane_full_toggle[lane]),
      .q     (toggle_sync)
    );

    // a lane reset clears the lane's toggle, so the toggle is compared one flop
    // later than lane_ready falls, and the first value after either reset is
    // taken as the reference, not an event
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        toggle_previous <= 1'b0;
        toggle_older <= 1'b0;
        settle <= 2'd0;
      end else begin
        toggle_previous <= toggle_sync;
        toggle_older <= toggle_previous;
        if (!lane_ready) begin
          settle <= 2'd0;
        end else if (settle != 2'd3) begin
          settle <= settle + 2'd1;
        end
      end
    end

    assign lane_full[lane] = lane_ready & (settle == 2'd3) & (toggle_previous != toggle_older);
  end

  // sticky bits and interrupt
  logic [15:0] sticky;
  logic [15:0] sticky_events;
  logic [15:0] sticky_clear;
  logic [15:0] irq_enable;

  assign sticky_events = {
    lane_full,
    lane_loss,
    2'b00,
    staging_blocked,
    status_events
  };

  assign sticky_clear = (write_access & sel_sticky) ? write_data[15:0] : 16'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 16'd0;
      irq_enable <= 16'd0;
      cfg_irq <= 1'b0;
    end else begin
      sticky <= ((sticky & ~sticky_clear) | sticky_events) & STICKY_BITS;
      if (write_access & sel_irq_enable) begin
        irq_enable <= write_data[15:0] & STICKY_BITS;
      end
      cfg_irq <= |(sticky & irq_enable);
    end
  end

  // read data
  logic [31:0] read_value;
  logic [7:0]  status_value;

  assign status_value = {lane_locked, status_spacing, status_tables_valid, status_in_force_set, commit_busy};

  always_comb begin
    read_value = 32'd0;
    if (in_map) begin
      case (block)
        3'd0: begin
          case (word)
            4'd0: read_value = ID_VALUE;
            4'd1: read_value = {24'd0, status_value};
            4'd2: read_value = {16'd0, sticky};
            4'd3: read_value = {16'd0, irq_enable};
            4'd5: read_value = {31'd0, xfer_spacing};
            default: read_value = 32'd0;
          endcase
        end
        3'd1: read_value = {2'd0, profile[word][26:13], profile[word][12:5], 2'd0, profile[word][4:3], 1'b0, profile[word][2:0]};
        3'd2: read_value = (word < 4'd4) ? pilot[word[1:0]] : 32'd0;
        3'd3: read_value = exclude[word];
        3'd4: read_value = (word < 4'd8) ? {16'd0, status_counters[16*word[2:0] +: 16]} : 32'd0;
        default: read_value = 32'd0;
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= access;
      cfg_rdata <= (access & ~write_sample) ? read_value : 32'd0;
    end
  end

endmodule
