module dmr_status_xfer (
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         xrst_core_n,
  input  logic         ev_frame_stored,
  input  logic         ev_frame_overflow,
  input  logic         ev_frame_abandoned,
  input  logic         ev_frame_refused,
  input  logic         ev_deskew_error,
  input  logic         ev_grant_discarded,
  input  logic         ev_grant_rejected,
  input  logic         ev_grant_done,
  input  logic         in_force_set,
  input  logic         tables_valid,
  input  logic         spacing,
  input  logic         xfer_ack_toggle,
  input  logic         reg_clk,
  input  logic         rst_reg_n,
  input  logic         crossing_ready,
  output logic [127:0] status_counters,
  output logic [4:0]   status_events,
  output logic         status_in_force_set,
  output logic         status_tables_valid,
  output logic         status_spacing,
  output logic         status_ack_toggle,
  output logic         status_valid
);

  logic [7:0] events;

  assign events = {
    ev_grant_done,
    ev_grant_rejected,
    ev_grant_discarded,
    ev_deskew_error,
    ev_frame_refused,
    ev_frame_abandoned,
    ev_frame_overflow,
    ev_frame_stored
  };

  // event counters
  logic [15:0] counter [8];

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < 8; index++) begin
        counter[index] <= 16'd0;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (events[index]) begin
          counter[index] <= counter[index] + 16'd1;
        end
      end
    end
  end

  // core end of the handshake
  logic         request_toggle;
  logic         answer_toggle;
  logic         answer_sync;
  logic         take_snapshot;
  logic [4:0]   sticky_events;
  logic [4:0]   pending_events;
  logic [127:0] snapshot_counters;
  logic [4:0]   snapshot_events;
  logic [3:0]   snapshot_flags;

  dmr_sync u_answer_sync (
    .clk   (core_clk),
    .rst_n (xrst_core_n),
    .d     (answer_toggle),
    .q     (answer_sync)
  );

  assign take_snapshot = (answer_sync == request_toggle);

  // events with a sticky bit, in sticky order
  assign sticky_events = {
    ev_grant_rejected,
    ev_grant_discarded,
    ev_frame_refused,
    ev_frame_abandoned,
    ev_frame_overflow
  };

  // events not yet delivered are dropped by a reset of either side
  always_ff @(posedge core_clk or negedge xrst_core_n) begin
    if (!xrst_core_n) begin
      request_toggle <= 1'b0;
      pending_events <= 5'd0;
    end else if (take_snapshot) begin
      request_toggle <= ~request_toggle;
      pending_events <= 5'd0;
    end else begin
      pending_events <= pending_events | sticky_events;
    end
  end

  // held until the register side answers
  // cleared with the core's end of the handshake, so that a reset never loads
  // half of a snapshot from registers that are clearing
  always_ff @(posedge core_clk or negedge xrst_core_n) begin
    if (!xrst_core_n) begin
      snapshot_counters <= '0;
      snapshot_events <= 5'd0;
      snapshot_flags <= 4'd0;
    end else if (take_snapshot) begin
      for (int index = 0; index < 8; index++) begin
        snapshot_counters[16*index +: 16] <= counter[index];
      end
      snapshot_events <= pending_events | sticky_events;
      snapshot_flags <= {xfer_ack_toggle, spacing, tables_valid, in_force_set};
    end
  end

  // register end of the handshake
  logic request_sync;
  logic arrived;
  logic arrived_previous;
  logic take_copy;

  dmr_sync u_request_sync (
    .clk   (reg_clk),
    .rst_n (rst_reg_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign arrived = (request_sync != answer_toggle);

  // a core reset also moves request_toggle, so a snapshot is taken only once it
  // has been seen for two cycles, by which time crossing_ready has fallen
  assign take_copy = arrived & arrived_previous & crossing_ready;

  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      arrived_previous <= 1'b0;
      answer_toggle <= 1'b0;
      status_counters <= '0;
      status_events <= 5'd0;
      status_in_force_set <= 1'b0;
      status_tables_valid <= 1'b0;
      status_spacing <= 1'b0;
      status_ack_toggle <= 1'b0;
    end else begin
      arrived_previous <= arrived;
      status_events <= 5'd0;
      if (!crossing_ready) begin
        answer_toggle <= 1'b0;
        status_counters <= '0;
        status_in_force_set <= 1'b0;
        status_tables_valid <= 1'b0;
        status_spacing <= 1'b0;
        status_ack_toggle <= 1'b0;
      end else if (take_copy) begin
        answer_toggle <= request_sync;
        status_counters <= snapshot_counters;
        status_events <= snapshot_events;
        status_in_force_set <= snapshot_flags[0];
        status_tables_valid <= snapshot_flags[1];
        status_spacing <= snapshot_flags[2];
        status_ack_toggle <= snapshot_flags[3];
      end
    end
  end

  // first copy after a register-port reset
  // the copy's reset values are the core's own while the core is in reset,
  // which shows as crossing_ready still low three cycles after this reset ends
  logic [1:0] startup;

  always_ff @(posedge reg_clk or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      startup <= 2'd0;
      status_valid <= 1'b0;
    end else begin
      if (startup != 2'd3) begin
        startup <= startup + 2'd1;
      end
      if (take_copy | ((startup == 2'd3) & ~crossing_ready)) begin
        status_valid <= 1'b1;
      end
    end
  end

endmodule
