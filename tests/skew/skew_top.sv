`timescale 1ns/1ps

module skew_top;

  raritan_dmr_tb bench ();

  int  deepest [4] = '{0, 0, 0, 0};
  bit  held_before = 1'b0;

  // sampled between edges, where every flop of the cycle has settled
  always @(negedge bench.core_clk) begin
    if (bench.dut.ev_frame_stored) begin
      $display("PROBE %0d stored frame %0d", bench.core_cycle, bench.dut.frame_number);
    end
    if (bench.dut.ev_frame_abandoned) begin
      $display("PROBE %0d abandoned", bench.core_cycle);
    end
    if (bench.dut.ev_frame_overflow) begin
      $display("PROBE %0d overflow", bench.core_cycle);
    end
    if (bench.dut.ev_frame_refused) begin
      $display("PROBE %0d refused", bench.core_cycle);
    end
    if (bench.dut.u_deskew.step_error) begin
      $display("PROBE %0d deskew error, locked %b empty %b marker %b error %b", bench.core_cycle,
               bench.dut.lane_locked_core, bench.dut.lane_rd_empty, bench.dut.u_deskew.head_marker,
               bench.dut.u_deskew.head_err);
    end

    // a frame-start marker dropped by the hold limit
    if (bench.dut.u_deskew.hold_expired && !held_before) begin
      $display("PROBE %0d hold expired", bench.core_cycle);
    end
    held_before = bench.dut.u_deskew.hold_expired;
  end

  function automatic int binary(input logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return int'(value);
  endfunction

  // buffer fill as the write side sees it, and dropped words, per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(negedge bench.lane_clk[lane]) begin
      int fill;
      bit dropped;
      case (lane)
        0: begin
          fill = int'(5'(bench.dut.u_lane_fifo0.wr_ptr_bin - binary(bench.dut.u_lane_fifo0.rd_ptr_gray_wr)));
          dropped = bench.dut.u_lane_rx0.entry_valid && bench.dut.lane_full[0];
        end
        1: begin
          fill = int'(5'(bench.dut.u_lane_fifo1.wr_ptr_bin - binary(bench.dut.u_lane_fifo1.rd_ptr_gray_wr)));
          dropped = bench.dut.u_lane_rx1.entry_valid && bench.dut.lane_full[1];
        end
        2: begin
          fill = int'(5'(bench.dut.u_lane_fifo2.wr_ptr_bin - binary(bench.dut.u_lane_fifo2.rd_ptr_gray_wr)));
          dropped = bench.dut.u_lane_rx2.entry_valid && bench.dut.lane_full[2];
        end
        default: begin
          fill = int'(5'(bench.dut.u_lane_fifo3.wr_ptr_bin - binary(bench.dut.u_lane_fifo3.rd_ptr_gray_wr)));
          dropped = bench.dut.u_lane_rx3.entry_valid && bench.dut.lane_full[3];
        end
      endcase
      if (fill > deepest[lane]) begin
        deepest[lane] = fill;
      end
      if (dropped) begin
        $display("PROBE %0d lane %0d full", bench.core_cycle, lane);
      end
    end
  end

  // start of every frame-start symbol, in lane cycles behind the earliest lane
  realtime marker_sent [4];
  int      marker_tick [4] = '{-1, -1, -1, -1};

  function automatic void report_lag();
    realtime earliest;
    if (marker_tick[0] != marker_tick[1] || marker_tick[0] != marker_tick[2] || marker_tick[0] != marker_tick[3]) begin
      return;
    end
    earliest = marker_sent[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (marker_sent[lane] < earliest) begin
        earliest = marker_sent[lane];
      end
    end
    $display("PROBE %0d frame start lag %0.2f %0.2f %0.2f %0.2f", bench.core_cycle,
             (marker_sent[0] - earliest) / bench.lane_period[0], (marker_sent[1] - earliest) / bench.lane_period[1],
             (marker_sent[2] - earliest) / bench.lane_period[2], (marker_sent[3] - earliest) / bench.lane_period[3]);
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_marker
    always @(negedge bench.lane_clk[lane]) begin
      if (bench.lane_tx[lane].position == 1 && bench.tick_index[bench.lane_tx[lane].tick] == 0) begin
        marker_sent[lane] = $realtime - bench.lane_period[lane] / 2.0;
        marker_tick[lane] = bench.lane_tx[lane].tick;
        report_lag();
      end
    end
  end

  final begin
    $display("PROBE deepest fill %0d %0d %0d %0d", deepest[0], deepest[1], deepest[2], deepest[3]);
  end

endmodule
