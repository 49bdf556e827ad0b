module dmr_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  lane_locked_core,
  output logic [3:0]  rd_en,
  input  logic [39:0] rd_data,
  input  logic [3:0]  rd_empty,
  input  logic [19:0] rd_level,
  output logic        ds_valid,
  output logic        ds_marker,
  output logic [3:0]  ds_type,
  output logic [3:0]  ds_info,
  output logic [15:0] ds_sample,
  output logic        ds_abandon,
  output logic        ds_error
);

  // head entries
  logic [3:0] head_err;
  logic [3:0] head_marker;
  logic [3:0] head_type [4];
  logic [3:0] head_low [4];
  logic [3:0] head_frame_start;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_err[lane] = rd_data[10 * lane + 9];
      head_marker[lane] = rd_data[10 * lane + 8];
      head_type[lane] = rd_data[10 * lane + 4 +: 4];
      head_low[lane] = rd_data[10 * lane +: 4];
      head_frame_start[lane] = !rd_empty[lane] && head_marker[lane] && head_type[lane][1];
    end
  end

  // lane agreement
  logic all_locked;
  logic all_present;
  logic same_kind;
  logic same_marker;
  logic any_err;

  assign all_locked = &lane_locked_core;
  assign all_present = !(|rd_empty);
  assign same_kind = &head_marker || !(|head_marker);
  assign same_marker = head_type[1] == head_type[0] && head_type[2] == head_type[0] && head_type[3] == head_type[0]
                    && head_low[1] == head_low[0] && head_low[2] == head_low[0] && head_low[3] == head_low[0];
  assign any_err = |head_err;

  // step
  logic       aligned;
  logic       step_ok;
  logic       step_error;
  logic       start_frame;

  assign start_frame = !aligned && all_locked && &head_frame_start && same_marker;
  assign step_ok = aligned && all_locked && all_present && same_kind && !any_err && (!head_marker[0] || same_marker);
  assign step_error = aligned && (!all_locked || (all_present && !step_ok));

  // frame-start hold limits
  localparam int HOLD_ENTRIES = 10;
  localparam int HOLD_LEVEL = 14;

  logic       holding;
  logic       passed;
  logic [3:0] hold_count;
  logic       count_expired;
  logic [3:0] held_full;
  logic       hold_expired;

  assign holding = !aligned && all_locked && |head_frame_start && !(&head_frame_start);

  // entries passed on the first lane without a frame start
  always_comb begin
    passed = 1'b0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (!head_frame_start[lane]) begin
        passed = !rd_empty[lane];
      end
    end
  end

  // A lane 12 nibbles late passes at most nine entries before its marker, since the header
  // nibbles write none, so a marker with no partner is dropped at the tenth. The count is in
  // entries because a held buffer fills at its lane rate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
      count_expired <= 1'b0;
    end else if (holding && !count_expired) begin
      if (passed) begin
        hold_count <= hold_count + 4'd1;
        count_expired <= hold_count == 4'(HOLD_ENTRIES - 1);
      end
    end else begin
      hold_count <= '0;
      count_expired <= 1'b0;
    end
  end

  // A held buffer also fills while the other lanes pass idles, which the count does not see.
  // Thirteen entries behind the marker is the fill of a lane 12 nibbles ahead in lock-step,
  // so the heads are dropped in that same cycle.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held_full[lane] = head_frame_start[lane] && rd_level[5 * lane +: 5] >= 5'(HOLD_LEVEL);
    end
  end

  assign hold_expired = count_expired || (holding && |held_full);

  always_comb begin
    if (aligned) begin
      rd_en = all_locked && all_present ? 4'hF : 4'h0;
    end else if (!all_locked) begin
      rd_en = ~rd_empty;
    end else if (&head_frame_start) begin
      rd_en = 4'hF;
    end else if (hold_expired) begin
      rd_en = ~rd_empty;
    end else begin
      rd_en = ~rd_empty & ~head_frame_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      ds_valid <= 1'b0;
      ds_marker <= 1'b0;
      ds_type <= '0;
      ds_info <= '0;
      ds_sample <= '0;
      ds_abandon <= 1'b0;
      ds_error <= 1'b0;
    end else begin
      ds_valid <= start_frame || step_ok;
      ds_abandon <= step_error;
      ds_error <= step_error;

      if (start_frame || step_ok) begin
        ds_marker <= head_marker[0];
        ds_type <= head_type[0];
        ds_info <= head_low[0];
        ds_sample <= {head_low[0], head_low[1], head_low[2], head_low[3]};
      end

      if (start_frame) begin
        aligned <= 1'b1;
      end else if (step_error) begin
        aligned <= 1'b0;
      end
    end
  end

endmodule
