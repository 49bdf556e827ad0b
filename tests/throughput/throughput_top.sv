`timescale 1ns/1ps

module throughput_top;

  raritan_dmr_tb bench ();

  // grant of the whole frame, as tests/throughput/cases.py gives it to the model
  localparam logic [13:0] OWNER = 14'h155;

  int     wait_cycles = 1;
  longint stored_cycle [$];
  logic [3:0] stored_number [$];
  longint release_cycle = -1;
  longint last_stored = -1;
  bit     valid_before = 1'b0;

  initial begin
    void'($value$plusargs("wait=%d", wait_cycles));
  end

  // sampled between edges, where every flop of the cycle has settled, and the push
  // lands ahead of the bench's grant driver at the next edge
  always @(negedge bench.core_clk) begin
    logic [63:0] word;

    // frame events
    if (bench.dut.ev_frame_stored) begin
      stored_cycle.push_back(bench.core_cycle + longint'(wait_cycles) - 1);
      stored_number.push_back(bench.dut.frame_number);
      last_stored = bench.core_cycle;
      $display("PROBE %0d stored frame %0d", bench.core_cycle, bench.dut.frame_number);
    end
    if (bench.dut.ev_frame_overflow) begin
      $display("PROBE %0d overflow", bench.core_cycle);
    end
    if (bench.dut.ev_frame_abandoned) begin
      $display("PROBE %0d abandoned", bench.core_cycle);
    end
    if (bench.dut.ev_frame_refused) begin
      $display("PROBE %0d refused", bench.core_cycle);
    end
    if (bench.dut.frame_release) begin
      release_cycle = bench.core_cycle;
      $display("PROBE %0d release", bench.core_cycle);
    end

    // first symbol past the spare slots, which needs the stored frame released
    if (bench.dut.u_ring_write.symbol_start && bench.dut.u_ring_write.writing
        && bench.dut.u_ring_write.writing_symbols == (bench.dut.spacing ? 6'd2 : 6'd4)) begin
      $display("PROBE %0d symbol past the spare slots, %0d cycles after the release", bench.core_cycle,
               bench.core_cycle - release_cycle);
    end
    if (bench.grant_valid && !valid_before) begin
      $display("PROBE %0d grant valid, %0d cycles after the store", bench.core_cycle, bench.core_cycle - last_stored);
    end
    if (bench.grant_valid && bench.grant_ready) begin
      $display("PROBE %0d grant taken", bench.core_cycle);
    end
    valid_before = bench.grant_valid;

    // grant_valid rises wait_cycles after the store event
    if (stored_cycle.size() > 0 && bench.core_cycle >= stored_cycle[0]) begin
      word = '0;
      word[3:0] = stored_number[0];
      word[7] = 1'b1;
      word[22:16] = 7'd32;
      word[45:32] = OWNER + 14'(stored_number[0]);
      bench.grant_queue.push_back(word);
      void'(stored_cycle.pop_front());
      void'(stored_number.pop_front());
    end
  end

endmodule
