`timescale 1ns/1ps

module raritan_dmr_tb;

  localparam int STIMULUS_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 16384;
  localparam int TICK_DEPTH = 2048;
  localparam real WATCHDOG_NS = 12_000_000.0;

  localparam int OP_WRITE = 8'h01;
  localparam int OP_READ = 8'h02;
  localparam int OP_WAIT_IDLE = 8'h03;
  localparam int OP_FRAME = 8'h04;
  localparam int OP_SYNC = 8'h05;
  localparam int OP_GRANT = 8'h06;
  localparam int OP_WAIT = 8'h07;
  localparam int OP_READY = 8'h08;
  localparam int OP_DRAIN = 8'h09;
  localparam int OP_RESET = 8'h0A;
  localparam int OP_CUT = 8'h0B;
  localparam int OP_LANES = 8'h0C;
  localparam int OP_RANDOM = 8'h0D;
  localparam int OP_IRQ = 8'h0E;
  localparam int OP_HANDOVER_RESET = 8'h0F;
  localparam int OP_GAP = 8'h11;
  localparam int OP_OUTAGE = 8'h12;
  localparam int OP_RESET_AT = 8'h13;
  localparam int OP_DAMAGE = 8'h14;
  localparam int OP_COMMIT_RESET = 8'h15;
  localparam int OP_SKEW = 8'h16;
  localparam int OP_RESET_READ = 8'h17;
  localparam int OP_PART = 8'h18;
  localparam int OP_FULL_RATE = 8'h19;
  localparam int OP_END = 8'hFF;

  localparam int DAMAGE_LOCK = 1;
  localparam int DAMAGE_INFO = 2;
  localparam int DAMAGE_TYPE = 3;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_STRETCH = 3;
  localparam int READY_BUSY = 4;

  // throughput bound of the measured workload, in core cycles from first beat to last
  localparam longint DRAIN_LIMIT = 3500;

  // pins
  logic       core_clk = 1'b0;
  logic       reg_clk = 1'b0;
  logic [3:0] lane_clk = 4'd0;
  logic [3:0] lane_word [4];
  logic [3:0] rst_lane_n = 4'hF;
  logic       rst_core_n = 1'b1;
  logic       rst_reg_n = 1'b1;

  logic         grant_valid = 1'b0;
  logic [63:0]  grant_data = 64'd0;
  logic         grant_ready;
  logic         llr_valid;
  logic [191:0] llr_data;
  logic [5:0]   llr_count;
  logic [13:0]  llr_modem;
  logic         llr_cw_first;
  logic         llr_cw_last;
  logic         llr_ready = 1'b0;

  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr = 12'd0;
  logic [31:0] cfg_wdata = 32'd0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic [11:0] scan_out;

  raritan_dmr dut (
    .lane_clk0    (lane_clk[0]),
    .lane_clk1    (lane_clk[1]),
    .lane_clk2    (lane_clk[2]),
    .lane_clk3    (lane_clk[3]),
    .lane_data0   (lane_word[0]),
    .lane_data1   (lane_word[1]),
    .lane_data2   (lane_word[2]),
    .lane_data3   (lane_word[3]),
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

  // run state
  string test_name = "workload";
  real   core_period = 13.333;
  real   reg_period = 25.0;
  real   lane_period [4];
  real   symbol_ns [2];
  bit    lanes_running = 1'b0;
  bit    full_rate = 1'b0;
  real   tick_offset = 0.0;
  bit    checking = 1'b0;
  bit    random_inputs = 1'b0;
  int    errors = 0;
  string first_error = "";
  string part = "";
  longint core_cycle = 0;

  // verdict
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (part != "") begin
      message = {part, ": ", message};
    end
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      finish_run();
    end
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #(reg_period / 2.0) reg_clk = ~reg_clk;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_clocks
    initial begin
      wait (lanes_running);
      #(1.7 + 3.1 * lane);
      forever begin
        #(lane_period[lane] / 2.0) lane_clk[lane] = ~lane_clk[lane];
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // lane samples, the same hash as the model
  function automatic logic [15:0] sample_value(input logic [31:0] seed, input logic [31:0] symbol,
                                               input logic [31:0] subcarrier);
    logic [31:0] x;
    x = seed * 32'h9E3779B1 + symbol * 32'h85EBCA6B + subcarrier * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x[15:0];
  endfunction

  // symbol ticks
  int          queued_ticks = 0;
  int          symbols_started = 0;
  realtime     tick_time [TICK_DEPTH];
  bit          tick_symbol [TICK_DEPTH];
  logic [3:0]  tick_number [TICK_DEPTH];
  bit          tick_spacing [TICK_DEPTH];
  logic [31:0] tick_seed [TICK_DEPTH];
  int          tick_index [TICK_DEPTH];
  int          tick_damage [TICK_DEPTH];
  int          tick_damage_lane [TICK_DEPTH];
  int          outage_from [4] = '{-1, -1, -1, -1};
  int          outage_to [4] = '{-1, -1, -1, -1};
  int          lane_skew [4] = '{0, 0, 0, 0};

  initial begin
    wait (lanes_running);
    forever begin
      if (symbols_started < queued_ticks && full_rate) begin
        // at the full lane rate a tick falls a set time after every 260th (516th) edge of lane_clk0
        @(posedge lane_clk[0]);
        #(tick_offset);
        tick_time[symbols_started] = $realtime;
        symbols_started = symbols_started + 1;
        repeat ((tick_spacing[symbols_started - 1] ? 516 : 260) - 1) @(posedge lane_clk[0]);
      end else if (symbols_started < queued_ticks) begin
        tick_time[symbols_started] = $realtime;
        symbols_started = symbols_started + 1;
        #(symbol_ns[tick_spacing[symbols_started - 1]]);
      end else begin
        #100;
      end
    end
  end

  // lane transmitters
  for (genvar lane = 0; lane < 4; lane++) begin : lane_tx
    int         position = -1;
    int         tick = 0;
    int         next_tick = 0;
    int         samples = 256;
    int         slip;
    int         delay = 0;
    logic [3:0] previous = 4'd0;

    initial begin
      slip = $urandom_range(3);
      lane_word[lane] = 4'd0;
    end

    always @(posedge lane_clk[lane]) begin
      logic [3:0] nibble;
      logic [7:0] window;
      logic [15:0] value;
      bit         late;
      nibble = 4'd0;
      if (random_inputs) begin
        nibble = 4'($urandom);
      end else begin
        // at the full lane rate the skew counts from the tick, so a late lane does not fall further behind
        if (full_rate) begin
          late = $realtime < tick_time[next_tick] + real'(lane_skew[lane]) * lane_period[lane];
        end else begin
          late = delay < lane_skew[lane];
        end
        if (position < 0 && next_tick < symbols_started && late) begin
          delay = delay + 1;
        end else if (position < 0 && next_tick < symbols_started) begin
          delay = 0;
          tick = next_tick;
          next_tick = next_tick + 1;
          if (tick_symbol[tick] && !(tick >= outage_from[lane] && tick < outage_to[lane])) begin
            position = 0;
            samples = tick_spacing[tick] ? 512 : 256;
          end
        end
        if (position >= 0) begin
          case (position)
            0: nibble = 4'hE;
            1: nibble = 4'h4;
            2: begin
              nibble = {1'b0, tick_spacing[tick], tick_index[tick] == 0, tick_index[tick] != 0};
              if (tick_damage[tick] == DAMAGE_TYPE && tick_damage_lane[tick] == lane) begin
                nibble = 4'h3;
              end
            end
            3: begin
              nibble = tick_number[tick];
              if (tick_damage[tick] == DAMAGE_INFO && tick_damage_lane[tick] == lane) begin
                nibble = nibble ^ 4'h1;
              end
            end
            default: begin
              if (position < samples + 4) begin
                value = sample_value(tick_seed[tick], tick_index[tick], position - 4);
                nibble = value[15 - 4 * lane -: 4];
              end else begin
                nibble = 4'h9;
              end
            end
          endcase
          position = position + 1;
          if (position == samples + 4
              && !(tick_damage[tick] == DAMAGE_LOCK && tick_damage_lane[tick] == lane)) begin
            position = -1;
          end else if (position > samples + 4) begin
            position = -1;
          end
        end
      end
      window = {previous, nibble};
      lane_word[lane] <= 4'(window >> slip);
      previous = nibble;
    end
  end

  // grant driver
  logic [63:0] grant_queue [$];
  int          core_edges_after_reset = 1000;
  int          reg_edges_after_reset = 1000;
  bit          grant_held = 1'b0;
  int          held_grants = 0;
  int          held_grant_first = 1000;
  int          held_grant_last = 0;

  always @(posedge core_clk) begin
    int edge_number;
    if (core_edges_after_reset < 1000) begin
      core_edges_after_reset <= core_edges_after_reset + 1;
    end
    if (random_inputs) begin
      grant_valid <= 1'($urandom);
      grant_data <= {$urandom, $urandom};
      grant_held = 1'b0;
    end else begin
      // a grant presented while rst_core_n is low must be taken by the fourth edge after the pin rises
      edge_number = core_edges_after_reset + 1;
      if (!rst_core_n && grant_valid) begin
        grant_held = 1'b1;
      end else if (grant_held && rst_core_n && grant_valid && grant_ready) begin
        grant_held = 1'b0;
        held_grants++;
        held_grant_first = edge_number < held_grant_first ? edge_number : held_grant_first;
        held_grant_last = edge_number > held_grant_last ? edge_number : held_grant_last;
        if (checking && edge_number > 4) begin
          fail($sformatf("a grant held through rst_core_n was taken at core_clk edge %0d after the pin rose",
                         edge_number));
        end
      end else if (grant_held && rst_core_n && edge_number >= 4) begin
        grant_held = 1'b0;
        if (checking) begin
          fail("a grant held through rst_core_n was not taken by the fourth core_clk edge after the pin rose");
        end
      end

      if (grant_valid && grant_ready) begin
        if (checking && core_edges_after_reset < 2) begin
          fail($sformatf("a grant was taken %0d core cycles after rst_core_n rose", core_edges_after_reset));
        end
        if (grant_queue.size() > 0) begin
          void'(grant_queue.pop_front());
        end
      end
      if (grant_queue.size() > 0) begin
        grant_valid <= 1'b1;
        grant_data <= grant_queue[0];
      end else begin
        grant_valid <= 1'b0;
      end
    end
  end

  // expected beats
  logic [255:0] expected [EXPECTED_DEPTH + 1];
  int           rows = 0;
  int           row = 0;
  int           offset = 0;
  longint       beats_checked = 0;
  longint       llrs_checked = 0;
  int           group_started = -1;
  longint       group_first_cycle = 0;
  longint       drain_cycles = -1;
  bit           ready_dropped = 1'b0;

  function automatic int row_group(input int index);
    return int'(expected[index + 1][253:224]);
  endfunction

  function automatic bit row_measured(input int index);
    return expected[index + 1][254];
  endfunction

  function automatic void skip_groups(input int below);
    while (row < rows && row_group(row) < below) begin
      row++;
      offset = 0;
    end
  endfunction

  function automatic void check_beat();
    logic [255:0] entry;
    int           count;
    bit           crossed;
    bit           mismatch;
    logic [5:0]   want;
    logic [5:0]   seen;
    count = int'(llr_count);
    beats_checked++;
    if (count < 1 || count > 32) begin
      fail($sformatf("llr_count %0d out of range", count));
      return;
    end
    for (int k = count; k < 32; k++) begin
      if (llr_data[6 * k +: 6] != 6'd0) begin
        fail($sformatf("llr_data bits of LLR %0d set above llr_count %0d", k, count));
        break;
      end
    end
    if (row >= rows) begin
      fail($sformatf("unexpected beat: modem %0h count %0d after all %0d expected rows", llr_modem, count, rows));
      return;
    end
    entry = expected[row + 1];
    if (offset == 0 && row_group(row) != group_started) begin
      group_started = row_group(row);
      group_first_cycle = core_cycle;
      ready_dropped = 1'b0;
    end
    if (llr_modem != entry[213:200]) begin
      fail($sformatf("llr_modem %0h, expected %0h (row %0d, grant %0d)", llr_modem, entry[213:200], row,
                     row_group(row)));
    end
    if (llr_cw_first != (offset == 0 && entry[198])) begin
      fail($sformatf("llr_cw_first %0d, expected %0d (row %0d, grant %0d)", llr_cw_first, !llr_cw_first, row,
                     row_group(row)));
    end
    crossed = 1'b0;
    mismatch = 1'b0;
    for (int k = 0; k < count; k++) begin
      if (offset == int'(entry[197:192])) begin
        if (entry[199] || row + 1 >= rows) begin
          crossed = 1'b1;
          break;
        end
        row++;
        offset = 0;
        entry = expected[row + 1];
      end
      want = entry[6 * offset +: 6];
      seen = llr_data[6 * k +: 6];
      if (want != seen && !mismatch) begin
        mismatch = 1'b1;
        fail($sformatf("LLR %0d of the beat is %0d, expected %0d (row %0d LLR %0d, grant %0d, modem %0h)", k,
                       $signed(seen), $signed(want), row, offset, row_group(row), entry[213:200]));
      end
      offset++;
      llrs_checked++;
    end
    if (crossed) begin
      fail($sformatf("beat of %0d LLRs runs past the end of a codeword (row %0d, grant %0d)", count, row,
                     row_group(row)));
    end
    if (llr_cw_last != (offset == int'(entry[197:192]) && entry[199])) begin
      fail($sformatf("llr_cw_last %0d, expected %0d (row %0d, grant %0d)", llr_cw_last, !llr_cw_last, row,
                     row_group(row)));
    end
    if (offset == int'(entry[197:192])) begin
      if (row + 1 >= rows || row_group(row + 1) != row_group(row)) begin
        if (row_measured(row) && row_group(row) == group_started) begin
          $display("grant %0d drained in %0d cycles", row_group(row), core_cycle - group_first_cycle);
          if (!ready_dropped && core_cycle - group_first_cycle > DRAIN_LIMIT) begin
            fail($sformatf("grant %0d drained in %0d cycles with llr_ready high, above %0d", row_group(row),
                           core_cycle - group_first_cycle, DRAIN_LIMIT));
          end
          if (core_cycle - group_first_cycle > drain_cycles) begin
            drain_cycles = core_cycle - group_first_cycle;
          end
        end
      end
      row++;
      offset = 0;
    end
  endfunction

  // llr port: ready pattern, beat check, hold rule
  int           ready_mode = READY_LOW;
  int           stretch = 0;
  bit           held = 1'b0;
  logic [214:0] held_beat;

  always @(posedge core_clk) begin
    logic [214:0] beat;
    beat = {llr_data, llr_count, llr_modem, llr_cw_first, llr_cw_last};
    if (checking && !random_inputs) begin
      if (!rst_core_n && llr_valid) begin
        fail("llr_valid high while rst_core_n is low");
      end
      if (!rst_core_n && grant_ready) begin
        fail("grant_ready high while rst_core_n is low");
      end
      if (held && rst_core_n) begin
        if (!llr_valid) begin
          fail("llr_valid fell before the beat moved");
        end else if (beat != held_beat) begin
          fail("the beat changed while llr_ready was low");
        end
      end
      if (!llr_ready) begin
        ready_dropped = 1'b1;
      end
      if (llr_valid && llr_ready) begin
        check_beat();
      end
      held = llr_valid && !llr_ready && rst_core_n;
      held_beat = beat;
    end
    if (random_inputs) begin
      llr_ready <= 1'($urandom);
    end else begin
      case (ready_mode)
        READY_LOW: llr_ready <= 1'b0;
        READY_HIGH: llr_ready <= 1'b1;
        READY_RANDOM: llr_ready <= 1'($urandom);
        READY_BUSY: llr_ready <= $urandom_range(3) != 0;
        default: begin
          if (stretch > 0) begin
            stretch <= stretch - 1;
          end else begin
            llr_ready <= !llr_ready;
            stretch <= llr_ready ? $urandom_range(400, 20) : $urandom_range(80, 1);
          end
        end
      endcase
    end
  end

  // register port
  bit cfg_busy = 1'b0;
  bit ack_seen = 1'b0;
  bit ack_cycles_seen [8];

  always @(posedge reg_clk) begin
    if (reg_edges_after_reset < 1000) begin
      reg_edges_after_reset <= reg_edges_after_reset + 1;
    end
    if (checking && !random_inputs) begin
      if (!rst_reg_n && cfg_ack) begin
        fail("cfg_ack high while rst_reg_n is low");
      end
      if (cfg_ack && !cfg_busy) begin
        fail("cfg_ack without a request");
      end
      if (cfg_ack && ack_seen) begin
        fail("cfg_ack high for more than one cycle");
      end
      if (!cfg_ack && cfg_rdata != 32'd0) begin
        fail($sformatf("cfg_rdata %08h without cfg_ack", cfg_rdata));
      end
    end
    ack_seen = cfg_ack;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int  cycles;
    bit  after_reset;
    @(posedge reg_clk);
    after_reset = reg_edges_after_reset < 40;
    cfg_busy = 1'b1;
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
      if (!rst_reg_n) begin
        break;
      end
      if (cycles > 200) begin
        fail($sformatf("no cfg_ack for %s of %03h", write ? "a write" : "a read", address));
        break;
      end
    end while (!cfg_ack);

    // a register-port reset ends the access without an acknowledge
    if (!rst_reg_n) begin
      read_data = 32'd0;
      cfg_req <= 1'b0;
      cfg_write <= 1'b0;
      cfg_wdata <= 32'd0;
      cfg_busy = 1'b0;
      return;
    end

    if (cfg_ack && reg_edges_after_reset < 2) begin
      fail($sformatf("an access was taken %0d reg_clk cycles after rst_reg_n rose", reg_edges_after_reset));
    end
    if (cfg_ack && !after_reset && (cycles < 3 || cycles > 4)) begin
      fail($sformatf("cfg_ack came %0d cycles after cfg_req rose (address %03h)", cycles, address));
    end
    if (cfg_ack && !after_reset) begin
      ack_cycles_seen[cycles] = 1'b1;
    end
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    cfg_write <= 1'b0;
    cfg_wdata <= 32'd0;
    @(posedge reg_clk);
    cfg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // resets
  task automatic assert_reset(input int flags, input logic [63:0] grant);
    if (flags[0]) begin
      rst_core_n = 1'b0;
      held = 1'b0;
    end
    if (flags[1]) begin
      rst_reg_n = 1'b0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (flags[2 + lane]) begin
        rst_lane_n[lane] = 1'b0;
      end
    end
    if (flags[9]) begin
      grant_queue.push_back(grant);
    end
  endtask

  task automatic release_reset(input int flags);
    logic [31:0] value;
    if (flags[0]) begin
      core_edges_after_reset = 0;
    end
    if (flags[1]) begin
      reg_edges_after_reset = 0;
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_lane_n = 4'hF;
    if (flags[8]) begin
      reg_read(12'h000, value);
      if (value != 32'h52440001) begin
        fail($sformatf("ID read %08h in the first access after a reset", value));
      end
    end
  endtask

  task automatic apply_reset(input int flags, input real length_ns, input logic [63:0] grant);
    assert_reset(flags, grant);
    #(length_ns);
    release_reset(flags);
  endtask

  // COMMIT, then a reset that starts a given number of core_clk edges after the
  // reg_clk edge that raises cfg_ack, which is where the request toggle changes
  task automatic commit_reset(input int flags, input int edges, input real length_ns, input logic [63:0] grant);
    logic [31:0] ignored;
    realtime     asserted;
    fork
      reg_access(1'b1, 12'h004, 32'd1, ignored);
      begin
        @(posedge cfg_ack);
        for (int n = 0; n < edges; n++) begin
          @(posedge core_clk);
        end
        #1;
        assert_reset(flags, grant);
        asserted = $realtime;
      end
    join
    #(asserted + length_ns - $realtime);
    release_reset(flags);
  endtask

  // a read presented while rst_reg_n is low and held until it is acknowledged
  task automatic reset_read(input logic [11:0] address, output logic [31:0] read_data);
    int      edges;
    realtime asserted;
    @(posedge reg_clk);
    #1;
    rst_reg_n = 1'b0;
    asserted = $realtime;
    @(posedge reg_clk);
    cfg_busy = 1'b1;
    cfg_req <= 1'b1;
    cfg_write <= 1'b0;
    cfg_addr <= address;
    cfg_wdata <= 32'd0;

    // the pin rises 1 ns after a reg_clk edge, as it fell
    #(asserted + 1000.0 - $realtime);
    reg_edges_after_reset = 0;
    rst_reg_n = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
      if (edges > 200) begin
        fail($sformatf("no cfg_ack for the read of %03h held through rst_reg_n", address));
        break;
      end
    end while (!cfg_ack);
    if (cfg_ack && edges < 2) begin
      fail($sformatf("an access was taken %0d reg_clk cycles after rst_reg_n rose", edges));
    end
    $display("cfg_ack of the read of %03h held through rst_reg_n seen at reg_clk edge %0d after the pin rose",
             address, edges);
    read_data = cfg_rdata;
    cfg_req <= 1'b0;
    @(posedge reg_clk);
    cfg_busy = 1'b0;
  endtask

  // stimulus
  logic [127:0] stimulus [STIMULUS_DEPTH + 1];

  task automatic wait_tick(input int tick, input real offset_ns);
    if (symbols_started > tick + 1) begin
      fail($sformatf("stimulus fell behind the symbol timer at tick %0d (now %0d)", tick, symbols_started));
    end
    wait (symbols_started > tick);
    #(offset_ns);
  endtask

  task automatic queue_frame(input logic [23:0] a, input logic [31:0] seed, input int sent, input int first);
    int symbols;
    symbols = a[4] ? 18 : 36;

    // a frame cut short sends only its first symbols, or only those from a later one on
    if (sent > 0 && sent < symbols - first) begin
      symbols = first + sent;
    end
    for (int s = first; s < symbols; s++) begin
      tick_symbol[queued_ticks] = 1'b1;
      tick_number[queued_ticks] = a[3:0];
      tick_spacing[queued_ticks] = a[4];
      tick_seed[queued_ticks] = seed;
      tick_index[queued_ticks] = s;
      tick_damage[queued_ticks] = (s == int'(a[23:16])) ? int'(a[11:8]) : 0;
      tick_damage_lane[queued_ticks] = int'(a[15:12]);
      queued_ticks++;
    end
  endtask

  task automatic run_random(input real nanoseconds);
    random_inputs = 1'b1;
    fork
      begin
        #(nanoseconds);
      end
      begin
        forever begin
          @(posedge reg_clk);
          cfg_req <= 1'($urandom);
          cfg_write <= 1'($urandom);
          cfg_addr <= 12'($urandom);
          cfg_wdata <= $urandom;
        end
      end
    join_any
    disable fork;

    // let a request left pending by the random inputs finish before the checks resume
    cfg_req <= 1'b0;
    repeat (4) @(posedge reg_clk);
    random_inputs = 1'b0;
  endtask

  task automatic execute(input logic [127:0] command);
    logic [7:0]  op;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    logic [31:0] value;
    real         started;
    op = command[127:120];
    a = command[119:96];
    b = command[95:64];
    c = command[63:0];
    case (int'(op))
      OP_LANES: begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_period[lane] = real'(a) / 1000.0 * (1.0 + 0.00006 * lane);
        end
        symbol_ns[0] = real'(b);
        symbol_ns[1] = real'(c);
        lanes_running = 1'b1;
      end
      OP_WRITE: reg_write(a[11:0], b);
      OP_READ: begin
        reg_read(a[11:0], value);
        if ((value & c[31:0]) != b) begin
          fail($sformatf("register %03h read %08h, expected %08h under mask %08h", a[11:0], value, b, c[31:0]));
        end
      end
      OP_WAIT_IDLE: begin
        started = $realtime;
        do begin
          reg_read(12'h001, value);
          if ($realtime - started > 3_000_000.0) begin
            fail("COMMIT_BUSY stayed set");
            break;
          end
        end while (value[0]);
      end
      OP_FRAME: queue_frame(a, b, int'(c[15:0]), int'(c[31:16]));
      OP_FULL_RATE: begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_period[lane] = real'(a) / 1000.0;
        end
        tick_offset = real'(b) / 1000.0;
        full_rate = 1'b1;
      end
      OP_GAP: begin
        for (int n = 0; n < int'(a); n++) begin
          tick_symbol[queued_ticks] = 1'b0;
          tick_spacing[queued_ticks] = 1'b0;
          queued_ticks++;
        end
      end
      OP_OUTAGE: begin
        outage_from[a[1:0]] = int'(b);
        outage_to[a[1:0]] = int'(b) + int'(c);
      end
      OP_DAMAGE: begin
        tick_damage[b] = int'(a[3:0]);
        tick_damage_lane[b] = int'(a[7:4]);
      end
      OP_SYNC: wait_tick(int'(a), real'(b));
      OP_GRANT: grant_queue.push_back(c);
      OP_WAIT: #(real'(b));
      OP_READY: ready_mode = int'(a);
      OP_DRAIN: begin
        started = $realtime;
        while (row < rows && row_group(row) < int'(a)) begin
          #1000;
          if ($realtime - started > real'(b) * 1000.0) begin
            fail($sformatf("LLRs missing: stopped at row %0d of %0d (grant %0d, modem %0h, LLR %0d)", row, rows,
                           row_group(row), expected[row + 1][213:200], offset));
            break;
          end
        end
      end
      OP_CUT: skip_groups(int'(a));
      OP_RESET: begin
        apply_reset(int'(a), real'(b), c);
        checking = 1'b1;
      end
      OP_HANDOVER_RESET: begin
        for (int n = 0; n < int'(a[23:16]); n++) begin
          if (a[0]) begin
            @(posedge core_clk);
          end else begin
            @(posedge reg_clk);
          end
        end
        // keep the pin edge off the clock edge, where the monitors would race the asynchronous reset
        #1;
        apply_reset(int'(a[15:0]), real'(b), c);
      end
      OP_RESET_AT: begin
        wait_tick(int'(b), 0.0);
        started = tick_time[b] + real'(a[23:12]) * lane_period[0];
        if ($realtime > started) begin
          fail($sformatf("stimulus fell behind a reset at nibble %0d of tick %0d", a[23:12], b));
        end else begin
          #(started - $realtime);
        end
        apply_reset(int'(a[11:0]), 1000.0, c);
      end
      OP_COMMIT_RESET: commit_reset(int'(a[15:0]), int'(a[23:16]), real'(b), c);
      OP_SKEW: lane_skew[a[1:0]] = int'(b);
      OP_RESET_READ: begin
        reset_read(a[11:0], value);
        if ((value & c[31:0]) != b) begin
          fail($sformatf("register %03h read %08h in the first access after rst_reg_n, expected %08h under mask %08h",
                         a[11:0], value, b, c[31:0]));
        end
      end
      OP_PART: begin
        part = "";
        for (int k = 14; k >= 0; k--) begin
          if (command[8 * k +: 8] != 8'd0) begin
            part = {part, string'(command[8 * k +: 8])};
          end
        end
        $display("part %s", part);
      end
      OP_RANDOM: run_random(real'(b));
      OP_IRQ: begin
        #200;
        if (cfg_irq != a[0]) begin
          fail($sformatf("cfg_irq %0d, expected %0d", cfg_irq, a[0]));
        end
      end
      default: fail($sformatf("unknown stimulus command %02h", op));
    endcase
  endtask

  initial begin
    string stimulus_file;
    string expected_file;
    int    commands;
    void'($value$plusargs("test=%s", test_name));
    stimulus_file = {"tests/cases/", test_name, "_stimulus.hex"};
    expected_file = {"tests/cases/", test_name, "_beats.hex"};
    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);
    commands = int'(stimulus[0][31:0]);
    rows = int'(expected[0][31:0]);
    if (commands == 0 || commands > STIMULUS_DEPTH || rows > EXPECTED_DEPTH) begin
      fail($sformatf("cannot read %s and %s", stimulus_file, expected_file));
      finish_run();
    end
    $display("run %s: %0d commands, %0d expected beats, core period %0.3f ns", test_name, commands, rows,
             core_period);
    for (int n = 1; n <= commands; n++) begin
      if (stimulus[n][127:120] == 8'(OP_END)) begin
        break;
      end
      execute(stimulus[n]);
    end
    #2000;
    if (row < rows) begin
      fail($sformatf("%0d of %0d expected beats did not arrive", rows - row, rows));
    end
    $display("%0d beats and %0d LLRs checked", beats_checked, llrs_checked);
    for (int n = 0; n < 8; n++) begin
      if (ack_cycles_seen[n]) begin
        $display("cfg_ack seen %0d reg_clk edges after cfg_req was driven", n);
      end
    end
    if (held_grants > 0) begin
      $display("%0d grants held through rst_core_n taken at core_clk edges %0d to %0d after the pin rose",
               held_grants, held_grant_first, held_grant_last);
    end
    if (drain_cycles >= 0) begin
      $display("FIGURE drain_cycles %0d", drain_cycles);
    end
    finish_run();
  end

endmodule
