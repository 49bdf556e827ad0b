module dmr_packer #(
  parameter int DEMAPPERS = 4,
  // two demappers need a sixth beat to cover the registered stall at short codewords
  parameter int BEATS = DEMAPPERS < 4 ? 6 : DEMAPPERS + 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic [DEMAPPERS*72-1:0]  in_llr,
  input  logic [DEMAPPERS*4-1:0]   in_count,
  input  logic                     in_last,
  input  logic                     in_close_a,
  input  logic                     in_close_b,
  input  logic [6:0]               in_split,
  input  logic [6:0]               in_total,

  input  logic                     owner_push,
  input  logic [13:0]              owner_data,
  output logic                     owner_full,

  output logic                     stall,
  output logic                     stall_next,
  output logic                     ready_registered,
  output logic [6:0]               refund,
  output logic [4:0]               lost,

  output logic                     llr_valid,
  output logic [191:0]             llr_data,
  output logic [5:0]               llr_count,
  output logic [13:0]              llr_modem,
  output logic                     llr_cw_first,
  output logic                     llr_cw_last,
  input  logic                     llr_ready
);

  localparam int SLOTS = 12 * DEMAPPERS;
  localparam int ROWS = (SLOTS + 31) / 32;
  localparam int AGE_LIMIT = 4;
  localparam int INDEX_WIDTH = $clog2(BEATS);
  localparam int USED_WIDTH = $clog2(BEATS + 1);

  // whole samples, pilots dropped
  logic [3:0]  width;
  logic [71:0] gathered [DEMAPPERS];
  logic [6*32*ROWS-1:0] compacted;

  always_comb begin
    width = '0;
    for (int lane = 0; lane < DEMAPPERS; lane++) begin
      width = width | in_count[4 * lane +: 4];
    end
  end

  always_comb begin
    int rank;
    rank = 0;
    for (int index = 0; index < DEMAPPERS; index++) begin
      gathered[index] = '0;
    end
    for (int lane = 0; lane < DEMAPPERS; lane++) begin
      if (in_count[4 * lane +: 4] != 4'd0) begin
        gathered[rank] = in_llr[72 * lane +: 72];
        rank = rank + 1;
      end
    end
  end

  always_comb begin
    compacted = '0;
    for (int bits = 1; bits <= 6; bits++) begin
      if (width == 4'(2 * bits)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot / (2 * bits) < DEMAPPERS) begin
            compacted[6 * slot +: 6] = gathered[slot / (2 * bits)][6 * (slot % (2 * bits)) +: 6];
          end
        end
      end
    end
  end

  // rotator into the beat lanes
  // a beat keeps its LLRs at the lanes where they arrive, from its own start lane,
  // so a codeword end needs no second shifter. the output turns it back to lane 0.
  logic [4:0]   lane;
  logic [191:0] rotated [ROWS];

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      rotated[row] = compacted[192 * row +: 192];
      for (int level = 0; level < 5; level++) begin
        logic [383:0] doubled;
        doubled = {rotated[row], rotated[row]};
        if (lane[level]) begin
          rotated[row] = doubled[192 - 6 * (1 << level) +: 192];
        end
      end
    end
  end

  // owner of each grant in flight
  logic [13:0] owners [4];
  logic [1:0]  owner_write;
  logic [1:0]  owner_read;
  logic [2:0]  owner_fill;
  logic        owner_pop;
  logic [13:0] owner;

  assign owner_full = owner_fill == 3'd4;
  assign owner = owners[owner_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_write <= '0;
      owner_read <= '0;
      owner_fill <= '0;
    end else begin
      if (owner_push) begin
        owner_write <= owner_write + 2'd1;
      end
      if (owner_pop) begin
        owner_read <= owner_read + 2'd1;
      end
      owner_fill <= owner_fill + {2'd0, owner_push} - {2'd0, owner_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (owner_push) begin
      owners[owner_write] <= owner_data;
    end
  end

  // beat ring
  logic [191:0]           beat_data [BEATS];
  logic [4:0]             beat_start [BEATS];
  logic [13:0]            beat_owner [BEATS];
  logic [5:0]             beat_count [BEATS];
  logic [BEATS-1:0]       beat_done;
  logic [BEATS-1:0]       beat_first;
  logic [BEATS-1:0]       beat_last;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [4:0]             phase;
  logic [2:0]             age;
  logic [USED_WIDTH-1:0]  used;
  logic                   first_pending;

  logic       absorb;
  logic [6:0] count_a;
  logic [6:0] count_b;

  assign absorb = !stall && in_valid;
  assign owner_pop = absorb && in_last;
  assign count_a = in_split;
  assign count_b = in_total - in_split;

  function automatic logic [INDEX_WIDTH-1:0] ring_add(input logic [INDEX_WIDTH-1:0] index, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {{(5 - INDEX_WIDTH){1'b0}}, index} + {1'b0, offset};
    if (sum >= 5'(BEATS)) begin
      sum = sum - 5'(BEATS);
    end
    return sum[INDEX_WIDTH-1:0];
  endfunction

  // part A continues the open beat, part B opens a fresh one
  logic [7:0] total_a;
  logic [3:0] touched_a;
  logic [3:0] full_a;
  logic [4:0] rest_a;
  logic [3:0] touched_b;
  logic [3:0] full_b;
  logic [4:0] rest_b;
  logic [4:0] start_a;
  logic [4:0] start_b;

  assign total_a = {3'd0, phase} + {1'b0, count_a};
  assign touched_a = 4'((total_a + 8'd31) >> 5);
  assign full_a = 4'(total_a >> 5);
  assign rest_a = total_a[4:0];
  assign touched_b = 4'(({1'b0, count_b} + 8'd31) >> 5);
  assign full_b = 4'(count_b >> 5);
  assign rest_b = count_b[4:0];
  assign start_a = lane - phase;
  assign start_b = lane + count_a[4:0];

  // beat of every rotated LLR, counted from the tail
  // lane l of row k holds LLR 32k + (l - lane) of the read, so two compares per lane
  // place it, one against the open beat's room and one against the split.
  logic [2:0] target [ROWS][32];
  logic [2:0] base_b;

  assign base_b = 3'(touched_a) - 3'(count_a[6:5]);

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      logic [4:0] offset;
      logic [5:0] reach;
      logic       below;
      offset = 5'(slot) - lane;
      reach = {1'b0, offset} + {1'b0, phase};
      below = offset < count_a[4:0];
      for (int row = 0; row < ROWS; row++) begin
        if (2'(row) < count_a[6:5] || (2'(row) == count_a[6:5] && below)) begin
          target[row][slot] = 3'(row) + {2'd0, reach[5]};
        end else begin
          target[row][slot] = base_b + 3'(row) - {2'd0, below};
        end
      end
    end
  end

  // beat updates
  logic [191:0]           data_next [BEATS];
  logic [BEATS-1:0]       beat_write;
  logic [31:0]            lane_write [BEATS];
  logic [5:0]             count_next [BEATS];
  logic [4:0]             start_next [BEATS];
  logic [BEATS-1:0]       done_next;
  logic [BEATS-1:0]       first_next;
  logic [BEATS-1:0]       last_next;
  logic [INDEX_WIDTH-1:0] tail_moved;
  logic [4:0]             phase_moved;
  logic [3:0]             opened;
  logic [6:0]             refund_next;

  always_comb begin
    tail_moved = tail;
    phase_moved = phase;
    opened = '0;
    refund_next = '0;
    if (absorb) begin
      opened = touched_a - {3'd0, phase != 5'd0} + touched_b;
      if (count_b != 7'd0) begin
        tail_moved = ring_add(tail, touched_a + (in_close_b ? touched_b : full_b));
        phase_moved = in_close_b ? 5'd0 : rest_b;
      end else if (in_close_a) begin
        tail_moved = ring_add(tail, touched_a);
        phase_moved = 5'd0;
      end else begin
        tail_moved = ring_add(tail, full_a);
        phase_moved = rest_a;
      end
      if (in_close_a) begin
        refund_next = refund_next + (rest_a == 5'd0 ? 7'd32 : {2'd0, rest_a});
      end
      if (in_close_b) begin
        refund_next = refund_next + (rest_b == 5'd0 ? 7'd32 : {2'd0, rest_b});
      end
    end
  end

  always_comb begin
    for (int index = 0; index < BEATS; index++) begin
      int         distance;
      logic [3:0] relative;
      logic [3:0] chunk_b;
      logic       in_a;
      logic       in_b;

      distance = index - int'(tail);
      relative = 4'(distance < 0 ? distance + BEATS : distance);
      chunk_b = relative - touched_a;
      in_a = absorb && relative < touched_a;
      in_b = absorb && !in_a && relative < touched_a + touched_b;

      beat_write[index] = in_a || in_b;
      count_next[index] = beat_count[index];
      start_next[index] = beat_start[index];
      done_next[index] = beat_done[index];
      first_next[index] = beat_first[index];
      last_next[index] = beat_last[index];

      for (int slot = 0; slot < 32; slot++) begin
        lane_write[index][slot] = 1'b0;
        data_next[index][6 * slot +: 6] = rotated[0][6 * slot +: 6];
        for (int row = 0; row < ROWS; row++) begin
          if ({1'b0, target[row][slot]} == relative) begin
            lane_write[index][slot] = 1'b1;
            data_next[index][6 * slot +: 6] = rotated[row][6 * slot +: 6];
          end
        end
      end

      if (in_a) begin
        if (!(relative == 4'd0 && phase != 5'd0)) begin
          first_next[index] = relative == 4'd0 && first_pending;
        end
        start_next[index] = start_a;
        count_next[index] = relative < full_a ? 6'd32 : {1'b0, rest_a};
        done_next[index] = relative < full_a || in_close_a;
        last_next[index] = in_close_a && relative == touched_a - 4'd1;
      end

      if (in_b) begin
        first_next[index] = chunk_b == 4'd0;
        start_next[index] = start_b;
        count_next[index] = chunk_b < full_b ? 6'd32 : {1'b0, rest_b};
        done_next[index] = chunk_b < full_b || in_close_b;
        last_next[index] = in_close_b && chunk_b == touched_b - 4'd1;
      end
    end
  end

  // output side
  logic                   out_room;
  logic                   take;
  logic [INDEX_WIDTH-1:0] head_next;
  logic [USED_WIDTH-1:0]  used_moved;

  assign take = used != '0 && beat_done[head] && out_room;
  assign head_next = take ? ring_add(head, 4'd1) : head;
  assign used_moved = used + USED_WIDTH'(opened) - USED_WIDTH'(take);

  // a partial beat is sent once its oldest LLR has waited AGE_LIMIT cycles with
  // nothing queued ahead. while beats are queued one leaves every cycle, so waiting
  // for more LLRs costs the oldest one nothing.
  logic [2:0] age_moved;
  logic       age_close;

  assign age_moved = absorb && (tail_moved != tail || phase == 5'd0) ? 3'd0 : (age == 3'(AGE_LIMIT) ? age : age + 3'd1);
  assign age_close = phase_moved != 5'd0 && ready_registered && age_moved == 3'(AGE_LIMIT)
                     && used_moved == USED_WIDTH'(1);

  // stall ahead of the next absorb
  // while the pipeline moves, the next read is still inside the demappers, so
  // room is kept for the most beats that any read can open
  localparam int MOST_OPENED = ROWS + 1;

  logic [3:0] held_need;
  logic [3:0] need;

  assign held_need = 4'((in_total + 7'd31) >> 5) + {3'd0, in_split != in_total};
  assign need = stall ? (in_valid ? held_need : 4'd0) : 4'(MOST_OPENED);
  assign stall_next = 5'(BEATS) - 5'(used_moved) < {1'b0, need};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      lane <= '0;
      phase <= '0;
      age <= '0;
      used <= '0;
      first_pending <= 1'b1;
      beat_done <= '0;
      beat_first <= '0;
      beat_last <= '0;
      for (int index = 0; index < BEATS; index++) begin
        beat_count[index] <= '0;
      end
      stall <= 1'b0;
      ready_registered <= 1'b0;
      refund <= '0;
      lost <= '0;
    end else begin
      head <= head_next;
      used <= used_moved;
      stall <= stall_next;
      ready_registered <= llr_ready;
      refund <= refund_next;
      lost <= age_close ? 5'(6'd32 - {1'b0, phase_moved}) : 5'd0;
      age <= age_moved;
      if (absorb) begin
        lane <= lane + in_total[4:0];
        first_pending <= in_close_b || (in_close_a && count_b == 7'd0);
      end
      if (age_close) begin
        tail <= ring_add(tail_moved, 4'd1);
        phase <= '0;
      end else begin
        tail <= tail_moved;
        phase <= phase_moved;
      end
      for (int index = 0; index < BEATS; index++) begin
        beat_count[index] <= count_next[index];
        beat_done[index] <= done_next[index] || (age_close && INDEX_WIDTH'(index) == tail_moved);
        beat_first[index] <= first_next[index];
        beat_last[index] <= last_next[index];
        if (take && INDEX_WIDTH'(index) == head) begin
          beat_done[index] <= 1'b0;
        end
      end
    end
  end

  // lanes are written one by one, so a beat holds stale LLRs outside its own
  // lanes until the output masks them by llr_count
  for (genvar index = 0; index < BEATS; index++) begin : g_beat
    logic       gated_clk_tag;
    logic [4:0] stored_start;
    logic [13:0] stored_owner;

    dmr_clock_gate u_gate_tag (
      .clk       (clk),
      .enable    (beat_write[index]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_tag)
    );

    always_ff @(posedge gated_clk_tag) begin
      stored_start <= start_next[index];
      stored_owner <= owner;
    end

    assign beat_start[index] = stored_start;
    assign beat_owner[index] = stored_owner;

    for (genvar group = 0; group < 8; group++) begin : g_group
      logic         gated_clk;
      logic [23:0]  stored;

      dmr_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_write[index]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (lane_write[index][4 * group + slot]) begin
            stored[6 * slot +: 6] <= data_next[index][6 * (4 * group + slot) +: 6];
          end
        end
      end

      assign beat_data[index][24 * group +: 24] = stored[23:0];
    end
  end

  // back to lane 0
  logic [191:0] aligned;

  always_comb begin
    aligned = beat_data[head];
    for (int level = 0; level < 5; level++) begin
      logic [383:0] doubled;
      doubled = {aligned, aligned};
      if (beat_start[head][level]) begin
        aligned = doubled[6 * (1 << level) +: 192];
      end
    end
  end

  // output register and skid; only their load enables see llr_ready
  localparam int OUT_WIDTH = 192 + 14 + 8;
  localparam int OUT_GROUPS = (OUT_WIDTH + 31) / 32;

  logic [OUT_WIDTH-1:0] leaving;
  logic [OUT_WIDTH-1:0] output_q;
  logic [OUT_WIDTH-1:0] skid_q;
  logic                 skid_valid;
  logic                 output_free;
  logic                 output_load;
  logic                 skid_load;

  logic [191:0] kept;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      kept[6 * slot +: 6] = 6'(slot) < beat_count[head] ? aligned[6 * slot +: 6] : 6'd0;
    end
  end

  assign leaving = {beat_owner[head], kept, beat_count[head], beat_first[head], beat_last[head]};
  assign out_room = !skid_valid;
  assign output_free = !llr_valid || llr_ready;
  assign output_load = output_free && (skid_valid || take);
  assign skid_load = !output_free && take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        llr_valid <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  for (genvar group = 0; group < OUT_GROUPS; group++) begin : g_out_group
    localparam int LOW = 32 * group;
    localparam int WIDTH = OUT_WIDTH - LOW < 32 ? OUT_WIDTH - LOW : 32;
    logic             gated_clk_output;
    logic             gated_clk_skid;
    logic [WIDTH-1:0] stored_output;
    logic [WIDTH-1:0] stored_skid;

    dmr_clock_gate u_gate_output (
      .clk       (clk),
      .enable    (output_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_output)
    );

    dmr_clock_gate u_gate_skid (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_skid)
    );

    always_ff @(posedge gated_clk_output) begin
      stored_output <= skid_valid ? skid_q[LOW +: WIDTH] : leaving[LOW +: WIDTH];
    end

    always_ff @(posedge gated_clk_skid) begin
      stored_skid <= leaving[LOW +: WIDTH];
    end

    assign output_q[LOW +: WIDTH] = stored_output;
    assign skid_q[LOW +: WIDTH] = stored_skid;
  end

  assign llr_modem = output_q[OUT_WIDTH-1:OUT_WIDTH-14];
  assign llr_data = output_q[OUT_WIDTH-15:8];
  assign llr_count = output_q[7:2];
  // the tag flops have no reset, so the flags are held low outside a beat
  assign llr_cw_first = llr_valid & output_q[1];
  assign llr_cw_last = llr_valid & output_q[0];

endmodule
