module dmr_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         xrst_n,
  input  logic         scan_en,
  input  logic         xfer_req_toggle,
  input  logic [431:0] xfer_profiles,
  input  logic [127:0] xfer_pilots,
  input  logic [511:0] xfer_exclude,
  input  logic         xfer_spacing,
  output logic         xfer_ack_toggle,
  input  logic         writing_valid,
  input  logic         writing_set,
  input  logic         frame_valid,
  input  logic         frame_set,
  output logic         in_force_set,
  output logic         tables_valid,
  output logic [511:0] exclude_a,
  output logic [511:0] exclude_b,
  output logic         staged_spacing,
  input  logic         lookup_set,
  input  logic [3:0]   lookup_profile,
  output logic [2:0]   lookup_bits_per_axis,
  output logic [31:0]  lookup_pilot,
  output logic [7:0]   lookup_scale,
  output logic [13:0]  lookup_cw_length
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_FREE,
    SETTLE
  } handover_state_t;

  // request from the register port
  logic request_sync;

  dmr_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req_toggle),
    .q     (request_sync)
  );

  // register-port reset as a synchronous cancel
  // the crossing reset clears without a clock, so it reaches the hand-over only
  // through two flops, and apply and the set in force then change on one edge
  logic cancel_n;

  dmr_sync u_cancel_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xrst_n),
    .q     (cancel_n)
  );

  // hand-over sequence
  handover_state_t state;
  logic [1:0]      settle_count;
  logic            target_set;
  logic            target_in_use;
  logic            copy;
  logic            copy_a;
  logic            copy_b;
  logic            apply;
  logic            copied_spacing;

  assign target_set = ~in_force_set;
  assign target_in_use = (writing_valid & (writing_set == target_set)) | (frame_valid & (frame_set == target_set));
  assign copy = cancel_n & (state == WAIT_FREE) & ~target_in_use;
  assign copy_a = copy & (target_set == 1'b0);
  assign copy_b = copy & (target_set == 1'b1);
  assign apply = cancel_n & (state == SETTLE) & (settle_count == 2'd2);

  // a register-port reset up to the first edge after the copy cancels the
  // hand-over, because the staged data may have been cut while it was copied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      settle_count <= 2'd0;
      xfer_ack_toggle <= 1'b0;
    end else if (!cancel_n) begin
      state <= IDLE;
      settle_count <= 2'd0;
      xfer_ack_toggle <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync != xfer_ack_toggle) begin
            state <= WAIT_FREE;
          end
        end
        WAIT_FREE: begin
          if (copy) begin
            state <= SETTLE;
            settle_count <= 2'd0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (apply) begin
            state <= IDLE;
            xfer_ack_toggle <= ~xfer_ack_toggle;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      copied_spacing <= xfer_spacing;
    end
  end

  // set in force and valid bits
  logic [1:0] set_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_force_set <= 1'b0;
      set_valid <= 2'b00;
      staged_spacing <= 1'b0;
    end else if (apply) begin
      in_force_set <= target_set;
      set_valid[target_set] <= 1'b1;
      staged_spacing <= copied_spacing;
    end else if (copy) begin
      set_valid[target_set] <= 1'b0;
    end
  end

  assign tables_valid = set_valid[in_force_set];

  // table registers, one clock gate per entry
  logic [26:0] profile_a [16];
  logic [26:0] profile_b [16];
  logic [31:0] pilot_a [4];
  logic [31:0] pilot_b [4];

  for (genvar index = 0; index < 16; index++) begin : g_profile
    dmr_gated_register #(.WIDTH(27)) u_entry_a (
      .clk     (clk),
      .enable  (copy_a),
      .scan_en (scan_en),
      .d       (xfer_profiles[27*index +: 27]),
      .q       (profile_a[index])
    );

    dmr_gated_register #(.WIDTH(27)) u_entry_b (
      .clk     (clk),
      .enable  (copy_b),
      .scan_en (scan_en),
      .d       (xfer_profiles[27*index +: 27]),
      .q       (profile_b[index])
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_pilot
    dmr_gated_register #(.WIDTH(32)) u_entry_a (
      .clk     (clk),
      .enable  (copy_a),
      .scan_en (scan_en),
      .d       (xfer_pilots[32*index +: 32]),
      .q       (pilot_a[index])
    );

    dmr_gated_register #(.WIDTH(32)) u_entry_b (
      .clk     (clk),
      .enable  (copy_b),
      .scan_en (scan_en),
      .d       (xfer_pilots[32*index +: 32]),
      .q       (pilot_b[index])
    );
  end

  for (genvar index = 0; index < 16; index++) begin : g_exclude
    dmr_gated_register #(.WIDTH(32)) u_entry_a (
      .clk     (clk),
      .enable  (copy_a),
      .scan_en (scan_en),
      .d       (xfer_exclude[32*index +: 32]),
      .q       (exclude_a[32*index +: 32])
    );

    dmr_gated_register #(.WIDTH(32)) u_entry_b (
      .clk     (clk),
      .enable  (copy_b),
      .scan_en (scan_en),
      .d       (xfer_exclude[32*index +: 32]),
      .q       (exclude_b[32*index +: 32])
    );
  end

  // profile lookup
  logic [26:0] profile;
  logic [1:0]  pilot_number;

  assign profile = lookup_set ? profile_b[lookup_profile] : profile_a[lookup_profile];
  assign pilot_number = profile[4:3];

  assign lookup_bits_per_axis = profile[2:0];
  assign lookup_scale = profile[12:5];
  assign lookup_cw_length = profile[26:13];
  assign lookup_pilot = lookup_set ? pilot_b[pilot_number] : pilot_a[pilot_number];

endmodule
