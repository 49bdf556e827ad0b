module dmr_packer #(
  parameter int DEMAPPERS = 4,
  parameter int BEATS = 6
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
  localparam int CHUNKS_A = (SLOTS + 31 + 31) / 32;
  localparam int CHUNKS_B = (SLOTS - 1 + 31) / 32;
  localparam int AGE_LIMIT = 3;
  localparam int INDEX_WIDTH = $clog2(BEATS);
  localparam int BEAT_WIDTH = 192 + 14;

  // stage 7, compaction and split at the codeword end
  logic [3:0]  width;
  logic [71:0] gathered [DEMAPPERS];
  logic [6*SLOTS-1:0] compacted;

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

  logic [6*SLOTS-1:0] part_a;
  logic [6*SLOTS-1:0] part_b;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      part_a[6 * slot +: 6] = 7'(slot) < in_split ? compacted[6 * slot +: 6] : 6'd0;
    end
    part_b = compacted;
    for (int level = 0; level < 7; level++) begin
      if (in_split[level] && (1 << level) < SLOTS) begin
        part_b = part_b >> (6 * (1 << level));
      end
    end
  end

  logic               s7_valid;
  logic               s7_last;
  logic               s7_close_a;
  logic               s7_close_b;
  logic [6:0]         s7_count_a;
  logic [6:0]         s7_count_b;
  logic [6*SLOTS-1:0] s7_part_a;
  logic [6*SLOTS-1:0] s7_part_b;
  logic               s7_load;

  assign s7_load = !stall && in_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_last <= 1'b0;
      s7_close_a <= 1'b0;
      s7_close_b <= 1'b0;
      s7_count_a <= '0;
      s7_count_b <= '0;
    end else if (!stall) begin
      s7_valid <= in_valid;
      s7_last <= in_last;
      s7_close_a <= in_close_a;
      s7_close_b <= in_close_b;
      s7_count_a <= in_split;
      s7_count_b <= in_total - in_split;
    end
  end

  localparam int PART_GROUPS = (6 * SLOTS + 31) / 32;

  for (genvar group = 0; group < PART_GROUPS; group++) begin : g_part_group
    localparam int LOW = 32 * group;
    localparam int WIDTH = 6 * SLOTS - LOW < 32 ? 6 * SLOTS - LOW : 32;
    logic             gated_clk_a;
    logic             gated_clk_b;
    logic [WIDTH-1:0] stored_a;
    logic [WIDTH-1:0] stored_b;

    dmr_clock_gate u_gate_a (
      .clk       (clk),
      .enable    (s7_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_a)
    );

    dmr_clock_gate u_gate_b (
      .clk       (clk),
      .enable    (s7_load && in_close_a),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_b)
    );

    always_ff @(posedge gated_clk_a) begin
      stored_a <= part_a[LOW +: WIDTH];
    end

    always_ff @(posedge gated_clk_b) begin
      stored_b <= part_b[LOW +: WIDTH];
    end

    assign s7_part_a[LOW +: WIDTH] = stored_a;
    assign s7_part_b[LOW +: WIDTH] = stored_b;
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

  // stage 8, beat ring
  logic [BEAT_WIDTH-1:0]  beat_data [BEATS];
  logic [5:0]             beat_count [BEATS];
  logic [BEATS-1:0]       beat_done;
  logic [BEATS-1:0]       beat_first;
  logic [BEATS-1:0]       beat_last;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [4:0]             phase;
  logic [1:0]             age;
  logic [3:0]             used;
  logic                   first_pending;

  logic absorb;

  assign absorb = !stall && s7_valid;
  assign owner_pop = absorb && s7_last;

  function automatic logic [INDEX_WIDTH-1:0] ring_add(input logic [INDEX_WIDTH-1:0] index, input logic [3:0] offset);
    logic [4:0] sum;
    sum = {{(5 - INDEX_WIDTH){1'b0}}, index} + {1'b0, offset};
    if (sum >= 5'(BEATS)) begin
      sum = sum - 5'(BEATS);
    end
    return sum[INDEX_WIDTH-1:0];
  endfunction

  // part A continues the partial beat, part B starts a fresh one
  logic [7:0]              total_a;
  logic [3:0]              touched_a;
  logic [3:0]              full_a;
  logic [4:0]              rest_a;
  logic [3:0]              touched_b;
  logic [3:0]              full_b;
  logic [4:0]              rest_b;
  logic [6*32*CHUNKS_A-1:0] shifted_a;
  logic [6*32*CHUNKS_B-1:0] padded_b;

  assign total_a = {3'd0, phase} + {1'b0, s7_count_a};
  assign touched_a = 4'((total_a + 8'd31) >> 5);
  assign full_a = 4'(total_a >> 5);
  assign rest_a = total_a[4:0];
  assign touched_b = 4'(({1'b0, s7_count_b} + 8'd31) >> 5);
  assign full_b = 4'(s7_count_b >> 5);
  assign rest_b = s7_count_b[4:0];

  always_comb begin
    shifted_a = '0;
    shifted_a[6*SLOTS-1:0] = s7_part_a;
    for (int level = 0; level < 5; level++) begin
      if (phase[level]) begin
        shifted_a = shifted_a << (6 * (1 << level));
      end
    end
    padded_b = '0;
    padded_b[6*SLOTS-1:0] = s7_part_b;
  end

  // beat updates
  logic [BEAT_WIDTH-1:0]  beat_next [BEATS];
  logic [BEATS-1:0]       beat_write;
  logic [5:0]             count_next [BEATS];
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
      if (s7_count_b != 7'd0) begin
        tail_moved = ring_add(tail, touched_a + (s7_close_b ? touched_b : full_b));
        phase_moved = s7_close_b ? 5'd0 : rest_b;
      end else if (s7_close_a) begin
        tail_moved = ring_add(tail, touched_a);
        phase_moved = 5'd0;
      end else begin
        tail_moved = ring_add(tail, full_a);
        phase_moved = rest_a;
      end
      if (s7_close_a) begin
        refund_next = refund_next + (rest_a == 5'd0 ? 7'd32 : {2'd0, rest_a});
      end
      if (s7_close_b) begin
        refund_next = refund_next + (rest_b == 5'd0 ? 7'd32 : {2'd0, rest_b});
      end
    end
  end

  always_comb begin
    for (int index = 0; index < BEATS; index++) begin
      logic [3:0] relative;
      logic [3:0] chunk_b;
      logic       in_a;
      logic       in_b;
      logic [191:0] data;

      relative = 4'(index) >= {1'b0, tail} ? 4'(index) - {1'b0, tail} : 4'(index) + 4'(BEATS) - {1'b0, tail};
      chunk_b = relative - touched_a;
      in_a = absorb && relative < touched_a;
      in_b = absorb && !in_a && relative < touched_a + touched_b;

      beat_write[index] = in_a || in_b;
      beat_next[index] = beat_data[index];
      count_next[index] = beat_count[index];
      done_next[index] = beat_done[index];
      first_next[index] = beat_first[index];
      last_next[index] = beat_last[index];

      data = '0;
      for (int chunk = 0; chunk < CHUNKS_A; chunk++) begin
        if (in_a && relative == 4'(chunk)) begin
          data = shifted_a[192 * chunk +: 192];
        end
      end
      for (int chunk = 0; chunk < CHUNKS_B; chunk++) begin
        if (in_b && chunk_b == 4'(chunk)) begin
          data = padded_b[192 * chunk +: 192];
        end
      end

      if (in_a) begin
        if (relative == 4'd0 && phase != 5'd0) begin
          beat_next[index] = {owner, beat_data[index][191:0] | data};
        end else begin
          beat_next[index] = {owner, data};
          first_next[index] = relative == 4'd0 && first_pending;
        end
        count_next[index] = relative < full_a ? 6'd32 : {1'b0, rest_a};
        done_next[index] = relative < full_a || s7_close_a;
        last_next[index] = s7_close_a && relative == touched_a - 4'd1;
      end

      if (in_b) begin
        beat_next[index] = {owner, data};
        first_next[index] = chunk_b == 4'd0;
        count_next[index] = chunk_b < full_b ? 6'd32 : {1'b0, rest_b};
        done_next[index] = chunk_b < full_b || s7_close_b;
        last_next[index] = s7_close_b && chunk_b == touched_b - 4'd1;
      end
    end
  end

  // output side
  logic                   out_room;
  logic                   take;
  logic [INDEX_WIDTH-1:0] head_next;
  logic [3:0]             used_moved;

  assign take = used != 4'd0 && beat_done[head] && out_room;
  assign head_next = take ? ring_add(head, 4'd1) : head;
  assign used_moved = used + opened - {3'd0, take};

  // a partial beat is sent once its oldest LLR has waited AGE_LIMIT cycles with
  // nothing queued ahead. while beats are queued one leaves every cycle, so waiting
  // for more LLRs costs the oldest one nothing.
  logic [1:0] age_moved;
  logic       age_close;

  assign age_moved = absorb && (tail_moved != tail || phase == 5'd0) ? 2'd0 : (age == 2'd3 ? 2'd3 : age + 2'd1);
  assign age_close = phase_moved != 5'd0 && ready_registered && age_moved >= 2'(AGE_LIMIT)
                     && used_moved == 4'd1;

  // stall ahead of the next absorb
  logic       next_valid;
  logic [6:0] next_total;
  logic       next_split;
  logic [3:0] next_need;

  assign next_valid = stall ? s7_valid : in_valid;
  assign next_total = stall ? s7_count_a + s7_count_b : in_total;
  assign next_split = stall ? s7_count_b != 7'd0 : in_split != in_total;
  assign next_need = 4'((next_total + 7'd31) >> 5) + {3'd0, next_split};
  assign stall_next = next_valid && 4'(BEATS) - used_moved < next_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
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
      if (age_close) begin
        tail <= ring_add(tail_moved, 4'd1);
        phase <= '0;
      end else begin
        tail <= tail_moved;
        phase <= phase_moved;
      end
      if (absorb) begin
        first_pending <= s7_close_b || (s7_close_a && s7_count_b == 7'd0);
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

  localparam int BEAT_GROUPS = (BEAT_WIDTH + 31) / 32;

  for (genvar index = 0; index < BEATS; index++) begin : g_beat
    for (genvar group = 0; group < BEAT_GROUPS; group++) begin : g_group
      localparam int LOW = 32 * group;
      localparam int WIDTH = BEAT_WIDTH - LOW < 32 ? BEAT_WIDTH - LOW : 32;
      logic             gated_clk;
      logic [WIDTH-1:0] stored;

      dmr_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_write[index]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= beat_next[index][LOW +: WIDTH];
      end

      assign beat_data[index][LOW +: WIDTH] = stored;
    end
  end

  // output register and skid; only their load enables see llr_ready
  localparam int OUT_WIDTH = BEAT_WIDTH + 8;
  localparam int OUT_GROUPS = (OUT_WIDTH + 31) / 32;

  logic [OUT_WIDTH-1:0] leaving;
  logic [OUT_WIDTH-1:0] output_q;
  logic [OUT_WIDTH-1:0] skid_q;
  logic                 skid_valid;
  logic                 output_free;
  logic                 output_load;
  logic                 skid_load;

  assign leaving = {beat_data[head], beat_count[head], beat_first[head], beat_last[head]};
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
