module tb_lane_chain;

  localparam int STREAM_BITS = 1 << 14;
  localparam int AHEAD_BITS = 2400;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_INFO = 1;
  localparam int FAULT_SYNC1 = 2;
  localparam int FAULT_GAP = 3;
  localparam int FAULT_SLIP = 4;
  localparam int FAULT_FAKE = 5;

  // clocks and resets
  logic       core_clk = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_run = 4'hF;
  logic       rst_core_n = 1'b0;
  logic [3:0] rst_lane_n = '0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  always #6.667 core_clk = !core_clk;

  // lane bit streams, bit 3 of a nibble first
  bit          stream [4][STREAM_BITS];
  int unsigned push_pos [4];
  int unsigned pop_pos [4];
  logic [3:0]  lane_data [4];

  real lane_half_period [4] = '{31.25, 31.2469, 31.2531, 31.2484};
  real lane_phase [4] = '{1.0, 17.0, 33.0, 49.0};

  // a stopped lane clock stands for a PHY that loses its words, so the stream moves on
  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      bit lost_phase;

      lost_phase = 1'b0;
      #(lane_phase[lane]);
      forever begin
        #(lane_half_period[lane]);
        if (lane_run[lane]) begin
          lane_clk[lane] = !lane_clk[lane];
        end else begin
          lost_phase = !lost_phase;
          if (lost_phase && push_pos[lane] - pop_pos[lane] >= 4) begin
            pop_pos[lane] = pop_pos[lane] + 4;
          end
        end
      end
    end
  end

  logic rst_core_sync_n;

  dmr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );


  task automatic push_bit(input int lane, input bit value);
    stream[lane][push_pos[lane] % STREAM_BITS] = value;
    push_pos[lane] = push_pos[lane] + 1;
  endtask

  task automatic push_nibble(input int lane, input logic [3:0] value);
    for (int b = 3; b >= 0; b--) begin
      push_bit(lane, value[b]);
    end
  endtask

  // lane receivers and buffers
  logic [3:0]  lane_locked;
  logic [3:0]  lane_locked_core;
  logic [3:0]  lane_full_toggle;
  logic [3:0]  fifo_rd_en;
  logic [39:0] fifo_rd_data;
  logic [3:0]  fifo_rd_empty;
  logic [19:0] fifo_rd_level;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic       rst_lane_sync_n;
    logic       xrst_lane_n;
    logic       xrst_core_lane_n;
    logic       wr_en;
    logic [9:0] wr_data;
    logic       full;

    always @(negedge lane_clk[lane]) begin
      if (push_pos[lane] - pop_pos[lane] >= 4) begin
        lane_data[lane] <= {stream[lane][pop_pos[lane] % STREAM_BITS],
                            stream[lane][(pop_pos[lane] + 1) % STREAM_BITS],
                            stream[lane][(pop_pos[lane] + 2) % STREAM_BITS],
                            stream[lane][(pop_pos[lane] + 3) % STREAM_BITS]};
        pop_pos[lane] = pop_pos[lane] + 4;
      end else begin
        lane_data[lane] <= 4'h0;
      end
    end

    dmr_reset_sync u_lane_reset (
      .clk       (lane_clk[lane]),
      .rst_in_n  (rst_lane_n[lane]),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_sync_n)
    );

    dmr_reset_sync u_xrst_lane (
      .clk       (lane_clk[lane]),
      .rst_in_n  (rst_lane_n[lane] && rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (xrst_lane_n)
    );

    dmr_reset_sync u_xrst_core (
      .clk       (core_clk),
      .rst_in_n  (rst_lane_n[lane] && rst_core_n),
      .test_mode (test_mode),
      .rst_out_n (xrst_core_lane_n)
    );

    dmr_lane_rx u_rx (
      .clk              (lane_clk[lane]),
      .rst_n            (rst_lane_sync_n),
      .lane_data        (lane_data[lane]),
      .lane_wr_en       (wr_en),
      .lane_wr_data     (wr_data),
      .lane_full        (full),
      .lane_locked      (lane_locked[lane]),
      .lane_full_toggle (lane_full_toggle[lane])
    );

    dmr_lane_fifo u_fifo (
      .wr_clk   (lane_clk[lane]),
      .wr_rst_n (xrst_lane_n),
      .wr_en    (wr_en),
      .wr_data  (wr_data),
      .wr_full  (full),
      .rd_clk   (core_clk),
      .rd_rst_n (xrst_core_lane_n),
      .rd_en    (fifo_rd_en[lane]),
      .rd_data  (fifo_rd_data[10 * lane +: 10]),
      .rd_empty (fifo_rd_empty[lane]),
      .rd_level (fifo_rd_level[5 * lane +: 5]),
      .scan_en  (scan_en)
    );

    dmr_sync #(
      .WIDTH (1)
    ) u_lock_sync (
      .clk   (core_clk),
      .rst_n (rst_core_sync_n),
      .d     (lane_locked[lane]),
      .q     (lane_locked_core[lane])
    );
  end

  // deskew, ring write and ring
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
    .rd_en            (fifo_rd_en),
    .rd_data          (fifo_rd_data),
    .rd_empty         (fifo_rd_empty),
    .rd_level         (fifo_rd_level),
    .ds_valid         (ds_valid),
    .ds_marker        (ds_marker),
    .ds_type          (ds_type),
    .ds_info          (ds_info),
    .ds_sample        (ds_sample),
    .ds_abandon       (ds_abandon),
    .ds_error         (ds_error)
  );

  logic         in_force_set = 1'b0;
  logic         tables_valid = 1'b1;
  logic [511:0] exclude_a = '0;
  logic [511:0] exclude_b = '0;
  logic         staged_spacing = 1'b0;
  logic         writing_valid;
  logic         writing_set;
  logic [9:0]   ring_wr_en;
  logic [8:0]   ring_wr_addr;
  logic [31:0]  ring_wr_data;
  logic         frame_valid;
  logic [3:0]   frame_number;
  logic [5:0]   frame_base;
  logic         frame_set;
  logic [5:0]   frame_minislots;
  logic         frame_release = 1'b0;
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
    .wr_en              (ring_wr_en),
    .wr_addr            (ring_wr_addr),
    .wr_data            (ring_wr_data),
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

  logic [9:0]   ring_rd_en = '0;
  logic [89:0]  ring_rd_addr = '0;
  logic [319:0] cap_data;

  dmr_ring u_ring (
    .clk       (core_clk),
    .test_mode (test_mode),
    .wr_en     (ring_wr_en),
    .wr_addr   (ring_wr_addr),
    .wr_data   (ring_wr_data),
    .rd_en     (ring_rd_en),
    .rd_addr   (ring_rd_addr),
    .cap_data  (cap_data)
  );

  // event counters
  int stored_count = 0;
  int overflow_count = 0;
  int abandoned_count = 0;
  int refused_count = 0;
  int deskew_error_count = 0;
  int loss_count [4] = '{0, 0, 0, 0};
  int full_count [4] = '{0, 0, 0, 0};
  int lock_count [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    stored_count <= stored_count + int'(ev_frame_stored);
    overflow_count <= overflow_count + int'(ev_frame_overflow);
    abandoned_count <= abandoned_count + int'(ev_frame_abandoned);
    refused_count <= refused_count + int'(ev_frame_refused);
    deskew_error_count <= deskew_error_count + int'(ds_error);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_watch
    logic full_toggle_seen = 1'b0;
    logic locked_seen = 1'b0;

    always @(posedge lane_clk[lane]) begin
      full_toggle_seen <= lane_full_toggle[lane];
      locked_seen <= lane_locked[lane];
      if (lane_full_toggle[lane] != full_toggle_seen) begin
        full_count[lane] = full_count[lane] + 1;
      end
      if (locked_seen && !lane_locked[lane]) begin
        loss_count[lane] = loss_count[lane] + 1;
      end
      if (!locked_seen && lane_locked[lane]) begin
        lock_count[lane] = lock_count[lane] + 1;
      end
    end
  end

  // checking
  int errors = 0;

  task automatic expect_equal(input string what, input longint actual, input longint expected);
    if (actual != expected) begin
      $display("MISMATCH %s: got %0d, expected %0d", what, actual, expected);
      errors = errors + 1;
    end
  endtask

  // frame generator
  logic [15:0] sample_mem [36][512];
  logic [15:0] saved_mem [36][512];

  task automatic wait_room();
    for (int lane = 0; lane < 4; lane++) begin
      while (push_pos[lane] - pop_pos[lane] > AHEAD_BITS) begin
        @(posedge core_clk);
      end
    end
  endtask

  // true when a marker could be found in the last bits of a lane at any bit offset
  function automatic bit marker_inside(input logic [31:0] bits);
    logic [11:0] window;

    for (int offset = 0; offset < 4; offset++) begin
      window = bits[offset +: 12];
      if (window[11:4] == 8'hE4 && !window[3] && (window[1:0] == 2'b01 || window[1:0] == 2'b10)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // random samples are drawn again wherever they would form a false marker, so that a lane
  // searching after a fault locks only where a step plants one
  function automatic void make_samples(input int symbol, input int samples, input logic [15:0] marker_bits,
                                       input int fake_lane);
    logic [31:0] tail [4];
    logic [31:0] candidate;
    logic [15:0] sample;
    bit bad;

    for (int lane = 0; lane < 4; lane++) begin
      tail[lane] = {16'h0000, marker_bits};
    end
    for (int i = 0; i < samples; i++) begin
      do begin
        sample = 16'($urandom);
        if (fake_lane >= 0 && i >= 10 && i <= 12) begin
          sample[15 - 4 * fake_lane -: 4] = i == 10 ? 4'hE : i == 11 ? 4'h4 : 4'h2;
        end
        bad = 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          candidate = {tail[lane][27:0], sample[15 - 4 * lane -: 4]};
          if (!(lane == fake_lane && i >= 10 && i <= 12) && (marker_inside(candidate) || (i == samples - 1 && marker_inside({candidate[27:0], 4'h0})))) begin
            bad = 1'b1;
          end
        end
      end while (bad);
      for (int lane = 0; lane < 4; lane++) begin
        tail[lane] = {tail[lane][27:0], sample[15 - 4 * lane -: 4]};
      end
      sample_mem[symbol][i] = sample;
    end
  endfunction

  int idle_floor = 8;

  task automatic send_frame(input logic [3:0] number, input bit wide, input int symbols,
                            input int fault_symbol, input int fault_lane, input int fault_kind);
    int samples;
    logic [3:0] marker_type;
    logic [3:0] nibble;
    int idles;
    bit fault;

    samples = wide ? 512 : 256;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      wait_room();
      fault = symbol == fault_symbol;
      marker_type = {1'b0, wide, symbol == 0, symbol != 0};
      make_samples(symbol, samples, {8'hE4, marker_type, number}, fault && fault_kind == FAULT_FAKE ? fault_lane : -1);
      for (int lane = 0; lane < 4; lane++) begin
        push_nibble(lane, 4'hE);
        push_nibble(lane, fault && lane == fault_lane && (fault_kind == FAULT_SYNC1 || fault_kind == FAULT_FAKE) ? 4'h5 : 4'h4);
        push_nibble(lane, marker_type);
        push_nibble(lane, fault && lane == fault_lane && fault_kind == FAULT_INFO ? number ^ 4'h1 : number);
        for (int i = 0; i < samples; i++) begin
          nibble = sample_mem[symbol][i][15 - 4 * lane -: 4];
          push_nibble(lane, nibble);
        end
      end
      idles = idle_floor + int'($urandom % 16);
      for (int lane = 0; lane < 4; lane++) begin
        for (int i = 0; i < idles; i++) begin
          push_nibble(lane, fault && lane == fault_lane && fault_kind == FAULT_GAP && i == 3 ? 4'h3 : 4'h0);
        end
        if (fault && lane == fault_lane && fault_kind == FAULT_SLIP) begin
          push_bit(lane, 1'b0);
        end
      end
    end
  endtask

  task automatic send_frame_with_lane_reset(input logic [3:0] number, input int lane, input int delay);
    fork
      send_frame(number, 1'b0, 24, -1, 0, FAULT_NONE);
      begin
        #(delay);
        rst_lane_n[lane] = 1'b0;
        #1000;
        rst_lane_n[lane] = 1'b1;
      end
    join
  endtask

  task automatic send_frame_with_stall(input logic [3:0] number, input int lane, input int delay);
    fork
      send_frame(number, 1'b1, 12, -1, 0, FAULT_NONE);
      begin
        #(delay);
        lane_run[lane] = 1'b0;
        #3000;
        lane_run[lane] = 1'b1;
      end
    join
  endtask

  task automatic drain_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      while (push_pos[lane] - pop_pos[lane] >= 4) begin
        @(posedge core_clk);
      end
    end
    repeat (200) @(posedge core_clk);
  endtask

  task automatic read_word(input int slot, input int word, input bit wide, output logic [31:0] data);
    int bank;
    int address;

    bank = slot % 10;
    address = (slot / 10) * (wide ? 256 : 128) + word;
    @(posedge core_clk);
    #1;
    ring_rd_en = 10'(1) << bank;
    ring_rd_addr[9 * bank +: 9] = 9'(address);
    @(posedge core_clk);
    #1;
    ring_rd_en = '0;
    @(posedge core_clk);
    #1;
    data = cap_data[32 * bank +: 32];
  endtask

  task automatic check_contents(input string name, input int base, input bit wide, input logic [511:0] exclude,
                                input bit use_saved);
    logic [15:0] kept [512];
    int count;
    int symbols;
    int slots;
    int bad;
    logic [31:0] expected;
    logic [31:0] actual;

    symbols = wide ? 18 : 36;
    slots = wide ? 20 : 40;
    bad = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      count = 0;
      for (int i = 0; i < (wide ? 512 : 256); i++) begin
        if (!exclude[i]) begin
          kept[count] = use_saved ? saved_mem[symbol][i] : sample_mem[symbol][i];
          count = count + 1;
        end
      end
      for (int word = 0; word < (count + 1) / 2; word++) begin
        expected = {2 * word + 1 < count ? kept[2 * word + 1] : 16'h0000, kept[2 * word]};
        read_word((base + symbol) % slots, word, wide, actual);
        if (actual !== expected) begin
          if (bad < 5) begin
            $display("MISMATCH %s symbol %0d word %0d: got %h, expected %h", name, symbol, word, actual, expected);
          end
          bad = bad + 1;
        end
      end
    end
    if (bad != 0) begin
      $display("MISMATCH %s: %0d words differ", name, bad);
      errors = errors + 1;
    end
  endtask

  task automatic check_record(input string name, input int number, input int base, input int set,
                              input int minislots, input logic [15:0] lost);
    expect_equal({name, " frame_valid"}, frame_valid, 1);
    expect_equal({name, " frame_number"}, frame_number, number);
    expect_equal({name, " frame_base"}, frame_base, base);
    expect_equal({name, " frame_set"}, frame_set, set);
    expect_equal({name, " frame_minislots"}, frame_minislots, minislots);
    expect_equal({name, " lost_flags"}, lost_flags, lost);
  endtask

  localparam int STORED = 0;
  localparam int OVERFLOWED = 1;
  localparam int ABANDONED = 2;
  localparam int REFUSED = 3;

  function automatic int event_count(input int kind);
    case (kind)
      STORED:     return stored_count;
      OVERFLOWED: return overflow_count;
      ABANDONED:  return abandoned_count;
      default:    return refused_count;
    endcase
  endfunction

  task automatic wait_count(input string name, input int kind, input int target);
    int cycles;

    cycles = 0;
    while (event_count(kind) < target && cycles < 200000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
    end
    if (event_count(kind) < target) begin
      $display("MISMATCH %s: event not seen", name);
      errors = errors + 1;
    end
  endtask

  task automatic release_frame();
    @(posedge core_clk);
    #1;
    frame_release = 1'b1;
    @(posedge core_clk);
    #1;
    frame_release = 1'b0;
    @(posedge core_clk);
    expect_equal("frame_valid after release", frame_valid, 0);
  endtask

  // releases every stored frame until the given number is stored, and returns the numbers seen
  task automatic serve_until(input string name, input logic [3:0] number, output logic [15:0] seen);
    int cycles;

    seen = '0;
    cycles = 0;
    while (!(frame_valid && frame_number == number) && cycles < 400000) begin
      @(posedge core_clk);
      cycles = cycles + 1;
      if (frame_valid) begin
        seen[frame_number] = 1'b1;
        if (frame_number != number) begin
          release_frame();
        end
      end
    end
    if (!(frame_valid && frame_number == number)) begin
      $display("MISMATCH %s: frame %0d not stored", name, number);
      errors = errors + 1;
    end
  endtask

  task automatic step_done(input string name);
    $display("step %s: errors so far %0d, full drops %0d %0d %0d %0d, losses %0d %0d %0d %0d, deskew errors %0d", name, errors,
             full_count[0], full_count[1], full_count[2], full_count[3], loss_count[0], loss_count[1], loss_count[2], loss_count[3], deskew_error_count);
  endtask

  // sequence
  logic [15:0] lost_expected;
  int slip_bits [4] = '{0, 1, 2, 3};
  int full_before [4];
  int losses_before;
  int locks_before;
  logic [31:0] before_word;
  logic [31:0] after_word;
  logic [15:0] seen_numbers;
  int stored_before;
  int relock_stored;

  initial begin
    // every frame start F clears the flag of F + 1 after its own marks
    lost_expected = '0;
    exclude_a[0] = 1'b1;
    exclude_a[5] = 1'b1;
    exclude_a[103:100] = 4'hF;
    exclude_a[255] = 1'b1;
    exclude_a[300] = 1'b1;
    exclude_a[400] = 1'b1;
    exclude_a[511] = 1'b1;

    for (int lane = 0; lane < 4; lane++) begin
      for (int b = 0; b < slip_bits[lane]; b++) begin
        push_bit(lane, 1'b1);
      end
      for (int i = 0; i < 20; i++) begin
        push_nibble(lane, 4'h0);
      end
    end

    #2000;
    rst_lane_n = 4'hF;
    rst_core_n = 1'b1;
    #1000;

    // frame 1 locks every lane at its own slip
    send_frame(4'd1, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 1 stored", STORED, 1);
    expect_equal("lanes locked", lane_locked, 4'hF);
    check_record("frame 1", 1, 0, 0, 31, lost_expected);
    check_contents("frame 1", 0, 1'b0, exclude_a, 1'b0);
    for (int symbol = 0; symbol < 36; symbol++) begin
      for (int i = 0; i < 512; i++) begin
        saved_mem[symbol][i] = sample_mem[symbol][i];
      end
    end
    step_done("1 lock and store");

    // frame 2 finds only slots 36 to 39 free
    in_force_set = 1'b1;
    send_frame(4'd2, 1'b0, 8, -1, 0, FAULT_NONE);
    wait_count("frame 2 overflow", OVERFLOWED, 1);
    lost_expected[2] = 1'b1;
    drain_lanes();
    check_record("frame 1 kept", 1, 0, 0, 31, lost_expected);
    check_contents("frame 1 after overflow", 0, 1'b0, exclude_a, 1'b1);
    expect_equal("writing after overflow", writing_valid, 0);
    step_done("2 overflow");

    // frame 3 wraps the ring from the freed slots
    release_frame();
    send_frame(4'd3, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 3 stored", STORED, 2);
    check_record("frame 3", 3, 36, 1, 32, lost_expected);
    check_contents("frame 3", 36, 1'b0, exclude_b, 1'b0);
    step_done("3 wrap");

    // frames 4 and 5 never arrive
    release_frame();
    in_force_set = 1'b0;
    send_frame(4'd6, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 6 stored", STORED, 3);
    lost_expected[5:4] = 2'b11;
    check_record("frame 6", 6, 32, 0, 31, lost_expected);
    check_contents("frame 6", 32, 1'b0, exclude_a, 1'b0);
    step_done("4 missed numbers");

    // lane 2 slips by one bit, loses lock and locks again at slip 3
    release_frame();
    send_frame(4'd7, 1'b0, 14, 9, 2, FAULT_SLIP);
    wait_count("frame 7 abandoned", ABANDONED, 1);
    lost_expected[7] = 1'b1;
    expect_equal("lane 2 losses", loss_count[2], 1);
    send_frame(4'd8, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 8 stored", STORED, 4);
    check_record("frame 8", 8, 28, 0, 31, lost_expected);
    check_contents("frame 8", 28, 1'b0, exclude_a, 1'b0);
    expect_equal("u_rx slip lane 2", tb_lane_chain.g_lane[2].u_rx.slip, 3);
    step_done("5 bit slip and lost lock");

    // corrupted INFO nibble on lane 1 in symbol 20
    release_frame();
    send_frame(4'd9, 1'b0, 24, 20, 1, FAULT_INFO);
    wait_count("frame 9 abandoned", ABANDONED, 2);
    lost_expected[9] = 1'b1;
    expect_equal("lane 1 losses", loss_count[1], 0);
    send_frame(4'd10, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 10 stored", STORED, 5);
    check_record("frame 10", 10, 24, 0, 31, lost_expected);
    check_contents("frame 10", 24, 1'b0, exclude_a, 1'b0);
    step_done("6 corrupted marker");

    // corrupted SYNC1 on lane 3, then a non-idle gap nibble on lane 0
    release_frame();
    send_frame(4'd11, 1'b0, 6, 3, 3, FAULT_SYNC1);
    wait_count("frame 11 abandoned", ABANDONED, 3);
    lost_expected[11] = 1'b1;
    expect_equal("lane 3 losses", loss_count[3], 1);
    send_frame(4'd12, 1'b0, 6, 2, 0, FAULT_GAP);
    wait_count("frame 12 abandoned", ABANDONED, 4);
    lost_expected[12] = 1'b1;
    expect_equal("lane 0 losses", loss_count[0], 1);
    step_done("7 lost lock");

    // lane 0 reset for 1 us in the middle of frame 13
    send_frame_with_lane_reset(4'd13, 0, 300000);
    wait_count("frame 13 abandoned", ABANDONED, 5);
    lost_expected[13] = 1'b1;
    send_frame(4'd14, 1'b0, 36, -1, 0, FAULT_NONE);
    wait_count("frame 14 stored", STORED, 6);
    check_record("frame 14", 14, 20, 0, 31, lost_expected);
    check_contents("frame 14", 20, 1'b0, exclude_a, 1'b0);
    step_done("8 lane reset");

    // no valid table set
    tables_valid = 1'b0;
    send_frame(4'd15, 1'b0, 2, -1, 0, FAULT_NONE);
    wait_count("frame 15 refused", REFUSED, 1);
    lost_expected[15] = 1'b1;
    drain_lanes();
    tables_valid = 1'b1;
    step_done("9 no tables");

    // spacing change waits for an empty ring
    staged_spacing = 1'b1;
    send_frame(4'd0, 1'b1, 2, -1, 0, FAULT_NONE);
    wait_count("frame 0 refused", REFUSED, 2);
    lost_expected[0] = 1'b1;
    drain_lanes();
    expect_equal("spacing while stored", spacing, 0);
    release_frame();
    send_frame(4'd2, 1'b1, 18, -1, 0, FAULT_NONE);
    wait_count("frame 2 stored", STORED, 7);
    lost_expected[1] = 1'b1;
    lost_expected[2] = 1'b0;
    expect_equal("spacing applied", spacing, 1);
    check_record("frame 2", 2, 0, 0, 31, lost_expected);
    check_contents("frame 2", 0, 1'b1, exclude_a, 1'b0);
    step_done("10 spacing change");

    // lane 3 stalls, the other buffers fill and drop
    release_frame();
    for (int lane = 0; lane < 4; lane++) begin
      full_before[lane] = full_count[lane];
    end
    send_frame_with_stall(4'd3, 3, 200000);
    wait_count("frame 3 abandoned", ABANDONED, 6);
    lost_expected[3] = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      if (full_count[lane] == full_before[lane]) begin
        $display("MISMATCH lane %0d: no full drop seen", lane);
        errors = errors + 1;
      end
    end
    expect_equal("lane 3 full drops", full_count[3], full_before[3]);
    send_frame(4'd4, 1'b1, 18, -1, 0, FAULT_NONE);
    lost_expected[5] = 1'b0;
    wait_count("frame 4 stored", STORED, 8);
    lost_expected[4] = 1'b0;
    check_record("frame 4", 4, 18, 0, 31, lost_expected);
    check_contents("frame 4", 18, 1'b1, exclude_a, 1'b0);
    step_done("11 full buffers");

    // a 50 kHz marker under the applied 25 kHz spacing
    release_frame();
    send_frame(4'd5, 1'b0, 2, -1, 0, FAULT_NONE);
    lost_expected[6] = 1'b0;
    wait_count("frame 5 refused", REFUSED, 3);
    lost_expected[5] = 1'b1;
    drain_lanes();
    expect_equal("lost flags at end", lost_flags, lost_expected);
    step_done("12 spacing mismatch");

    // test_mode holds a write off at the macro, the same write goes through without it
    read_word(18, 5, 1'b1, before_word);
    for (int mode = 1; mode >= 0; mode--) begin
      @(posedge core_clk);
      #1;
      test_mode = mode[0];
      force ring_wr_en = 10'h100;
      force ring_wr_addr = 9'd261;
      force ring_wr_data = ~before_word;
      @(posedge core_clk);
      #1;
      release ring_wr_en;
      release ring_wr_addr;
      release ring_wr_data;
      @(posedge core_clk);
      #1;
      test_mode = 1'b0;
      read_word(18, 5, 1'b1, after_word);
      expect_equal($sformatf("word after a write with test_mode %0d", mode), after_word, mode == 1 ? before_word : 32'(~before_word));
    end
    step_done("13 test_mode");

    // lane 2 loses lock on a bad SYNC1, then locks on a false frame start planted in its samples
    losses_before = loss_count[2];
    locks_before = lock_count[2];
    for (int lane = 0; lane < 4; lane++) begin
      full_before[lane] = full_count[lane];
    end
    send_frame(4'd6, 1'b1, 18, 14, 2, FAULT_FAKE);
    lost_expected[7] = 1'b0;
    wait_count("frame 6 abandoned", ABANDONED, 7);
    lost_expected[6] = 1'b1;
    send_frame(4'd7, 1'b1, 18, -1, 0, FAULT_NONE);
    lost_expected[8] = 1'b0;
    wait_count("frame 7 stored", STORED, 9);
    lost_expected[7] = 1'b0;
    expect_equal("lane 2 losses with a false lock", loss_count[2] - losses_before, 2);
    expect_equal("lane 2 locks with a false lock", lock_count[2] - locks_before, 2);
    expect_equal("lane 2 full drops with a false lock", full_count[2], full_before[2]);
    check_record("frame 7", 7, 16, 0, 31, lost_expected);
    check_contents("frame 7", 16, 1'b1, exclude_a, 1'b0);
    step_done("14 false lock");

    // lane 0 relocks on the marker of frame 8 while lane 2 leads the others by three nibbles,
    // so that only lane 2's copy of that marker arrives before all four lock bits are high
    release_frame();
    drain_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      full_before[lane] = full_count[lane];
    end
    stored_before = stored_count;
    rst_lane_n[0] = 1'b0;
    #1000;
    rst_lane_n[0] = 1'b1;
    #3000;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != 2) begin
        for (int i = 0; i < 3; i++) begin
          push_nibble(lane, 4'h0);
        end
      end
    end
    fork
      begin
        send_frame(4'd8, 1'b1, 18, -1, 0, FAULT_NONE);
        send_frame(4'd9, 1'b1, 18, -1, 0, FAULT_NONE);
        send_frame(4'd10, 1'b1, 18, -1, 0, FAULT_NONE);
      end
      serve_until("frame 10 after a relock", 4'd10, seen_numbers);
    join
    repeat (2) @(posedge core_clk);
    relock_stored = stored_count - stored_before;
    expect_equal("frame 9 after a relock", seen_numbers[9], 1);
    expect_equal("frames stored after a relock", relock_stored, 2 + int'(seen_numbers[8]));
    check_contents("frame 10 after a relock", int'(frame_base), 1'b1, exclude_a, 1'b0);
    for (int lane = 1; lane < 4; lane++) begin
      expect_equal($sformatf("lane %0d full drops after a relock", lane), full_count[lane], full_before[lane]);
    end
    step_done("15 relock before a frame start");

    // lane 1 loses lock on a bad SYNC1 and locks on a false 50 kHz frame start whose 256 samples
    // end in the idles, so it stays locked and only its false marker reaches the buffer
    release_frame();
    staged_spacing = 1'b0;
    losses_before = loss_count[1];
    locks_before = lock_count[1];
    for (int lane = 0; lane < 4; lane++) begin
      full_before[lane] = full_count[lane];
    end
    idle_floor = 16;
    send_frame(4'd11, 1'b0, 4, 2, 1, FAULT_FAKE);
    idle_floor = 8;
    send_frame(4'd12, 1'b0, 36, -1, 0, FAULT_NONE);
    serve_until("frame 12 after a false lock", 4'd12, seen_numbers);
    expect_equal("lane 1 losses with a lasting false lock", loss_count[1] - losses_before, 1);
    expect_equal("lane 1 locks with a lasting false lock", lock_count[1] - locks_before, 1);
    expect_equal("frame 11 stored", seen_numbers[11], 0);
    check_contents("frame 12 after a false lock", int'(frame_base), 1'b0, exclude_a, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("lane %0d full drops with a lasting false lock", lane), full_count[lane], full_before[lane]);
    end
    step_done("16 lasting false lock");

    // totals
    expect_equal("frames stored", stored_count, 10 + relock_stored);
    expect_equal("frames overflowed", overflow_count, 1);
    expect_equal("frames abandoned", abandoned_count, 8);
    expect_equal("frames refused", refused_count, 3);
    expect_equal("deskew errors", deskew_error_count, 9);

    if (errors == 0) begin
      $display("PASS tb_lane_chain");
      $finish;
    end else begin
      $display("FAIL tb_lane_chain: %0d mismatches", errors);
      $fatal(1, "tb_lane_chain failed");
    end
  end

  initial begin
    #30000000;
    $display("FAIL tb_lane_chain: time-out");
    $fatal(1, "time-out");
  end

endmodule
