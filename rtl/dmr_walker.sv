module dmr_walker #(
  parameter int DEMAPPERS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     head_valid,
  input  logic [3:0]               head_frame,
  input  logic                     head_last,
  input  logic [5:0]               head_first,
  input  logic [6:0]               head_count,
  input  logic [13:0]              head_owner,
  input  logic [3:0]               head_profile,
  output logic                     head_pop,

  input  logic                     frame_valid,
  input  logic [3:0]               frame_number,
  input  logic [5:0]               frame_base,
  input  logic                     frame_set,
  input  logic [5:0]               frame_minislots,
  output logic                     frame_release,
  input  logic [15:0]              lost_flags,
  input  logic                     spacing,

  output logic                     lookup_set,
  output logic [3:0]               lookup_profile,
  input  logic [2:0]               lookup_bits_per_axis,
  input  logic [31:0]              lookup_pilot,
  input  logic [7:0]               lookup_scale,
  input  logic [13:0]              lookup_cw_length,

  input  logic                     stall_next,
  input  logic                     ready_registered,
  input  logic [6:0]               refund,
  input  logic [4:0]               lost,

  output logic                     owner_push,
  output logic [13:0]              owner_data,
  input  logic                     owner_full,

  output logic [9:0]               rd_en,
  output logic [89:0]              rd_addr,
  output logic                     issue_valid,
  output logic [DEMAPPERS*2-1:0]   issue_bank,
  output logic [DEMAPPERS-1:0]     issue_mask,
  output logic [2:0]               issue_bits,
  output logic [7:0]               issue_scale,
  output logic                     issue_last,
  output logic                     issue_close_a,
  output logic                     issue_close_b,
  output logic [6:0]               issue_split,
  output logic [6:0]               issue_count,

  output logic                     ev_grant_discarded,
  output logic                     ev_grant_rejected,
  output logic                     ev_grant_done
);

  localparam int WORDS = DEMAPPERS / 2;
  localparam int CREDIT_CAP = 12 * DEMAPPERS + 16;
  localparam int LLRS_PER_CYCLE = 2 * DEMAPPERS;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    WALK,
    FINISH
  } state_t;

  state_t state;

  // grant and profile held for the whole grant
  logic        grant_last;
  logic        grant_reject;
  logic        grant_empty;
  logic [5:0]  grant_end;
  logic [13:0] grant_owner;
  logic [2:0]  bits_per_axis;
  logic [31:0] pilot;
  logic [7:0]  scale;
  logic [13:0] cw_length;
  logic        wide;
  logic [1:0]  base_row;
  logic [3:0]  base_bank;
  logic        narrow;
  logic [8:0]  valid_per_minislot;

  // walk position
  logic [5:0]  symbol_step;
  logic [2:0]  pair;
  logic [5:0]  minislot;
  logic [8:0]  minislot_remaining;
  logic [13:0] cw_remaining;
  logic [5:0]  position_symbol [WORDS];
  logic [1:0]  position_row [WORDS];
  logic [3:0]  position_bank [WORDS];

  // pair values, current and next
  logic [2:0]  pair_order;
  logic [1:0]  pilot_even;
  logic [1:0]  pilot_odd;
  logic [4:0]  llrs_even;
  logic [4:0]  llrs_odd;
  logic [2:0]  next_order;
  logic [1:0]  next_pilot_even;
  logic [1:0]  next_pilot_odd;
  logic [4:0]  next_llrs_even;
  logic [4:0]  next_llrs_odd;

  logic signed [9:0] credit;

  // frame geometry
  logic [5:0] symbols;
  logic [2:0] pairs_last;
  logic [2:0] slot_gap;
  logic [1:0] rows_last;

  assign symbols = wide ? 6'd18 : 6'd36;
  assign pairs_last = wide ? 3'd7 : 3'd3;
  assign slot_gap = wide ? 3'd2 : 3'd4;
  assign rows_last = wide ? 2'd1 : 2'd3;

  // head decision
  logic serve;
  logic discard;
  logic [7:0] head_end;

  assign serve = frame_valid && head_frame == frame_number;
  assign discard = !serve && (lost_flags[head_frame] || frame_valid);
  assign head_end = {2'd0, head_first} + {1'd0, head_count};

  // the ring clears the record at the edge after the release pulse
  logic idle_ready;

  assign idle_ready = state == IDLE && head_valid && !frame_release;
  assign head_pop = idle_ready && (serve || discard);

  assign lookup_set = frame_set;
  assign lookup_profile = head_profile;

  // setup values
  logic [4:0] pilot_total;
  logic [8:0] setup_valid;
  logic [6:0] llrs_full_read;
  logic       setup_narrow;

  always_comb begin
    pilot_total = '0;
    for (int index = 0; index < 16; index++) begin
      if (wide || index < 8) begin
        pilot_total = pilot_total + {4'd0, pilot[index]} + {4'd0, pilot[16 + index]};
      end
    end
  end

  // a minislot always has 288 samples, 8 x 36 or 16 x 18
  assign setup_valid = wide ? 9'd288 - 9'(pilot_total * 9) : 9'd288 - 9'(pilot_total * 18);

  // two codeword ends in one read need more LLRs than the codeword length plus one
  assign llrs_full_read = 7'(bits_per_axis * LLRS_PER_CYCLE);
  assign setup_narrow = {7'd0, llrs_full_read} >= cw_length + 14'd2;

  // pair values
  function automatic logic [2:0] order_of(input logic [2:0] index, input logic wide_spacing);
    if (wide_spacing) begin
      return {index[0], index[1], index[2]};
    end else begin
      return {1'b0, index[0], index[1]};
    end
  endfunction

  function automatic logic [4:0] llrs_of(input logic [1:0] pilots, input logic [2:0] bits);
    case (pilots)
      2'b00:   return {bits, 2'b00};
      2'b11:   return 5'd0;
      default: return {1'b0, bits, 1'b0};
    endcase
  endfunction

  logic [2:0] following_pair;
  logic [2:0] following_order;

  assign following_pair = pair == pairs_last ? 3'd0 : pair + 3'd1;
  assign following_order = order_of(following_pair, wide);

  always_ff @(posedge clk) begin
    next_order <= following_order;
    next_pilot_even <= pilot[{1'b0, following_order, 1'b0} +: 2];
    next_pilot_odd <= pilot[{1'b1, following_order, 1'b0} +: 2];
    next_llrs_even <= llrs_of(pilot[{1'b0, following_order, 1'b0} +: 2], bits_per_axis);
    next_llrs_odd <= llrs_of(pilot[{1'b1, following_order, 1'b0} +: 2], bits_per_axis);
  end

  // candidate read
  logic                 walking;
  logic [WORDS-1:0]     position_on;
  logic [DEMAPPERS-1:0] mask;
  logic [2:0]           sample_count;
  logic [6:0]           llr_count;
  logic [5:0]           step;

  assign walking = state == WALK;
  assign step = (WORDS == 1 || narrow) ? 6'd1 : 6'(WORDS);

  always_comb begin
    sample_count = '0;
    llr_count = '0;
    for (int word = 0; word < WORDS; word++) begin
      logic [1:0] pilots;
      position_on[word] = word == 0 || !narrow;
      pilots = position_symbol[word][0] ? pilot_odd : pilot_even;
      mask[2 * word] = !position_on[word] || pilots[0];
      mask[2 * word + 1] = !position_on[word] || pilots[1];
      if (position_on[word]) begin
        sample_count = sample_count + {2'd0, !pilots[0]} + {2'd0, !pilots[1]};
        llr_count = llr_count + {2'd0, position_symbol[word][0] ? llrs_odd : llrs_even};
      end
    end
  end

  logic [7:0] charge;
  logic read_last;
  logic credit_ok;
  logic issue;
  logic advance;

  assign read_last = minislot == grant_end && {6'd0, sample_count} == minislot_remaining;
  // a read waits for its whole charge, or for a full bucket when the charge is larger
  assign credit_ok = credit >= $signed({2'd0, charge}) || credit == 10'(CREDIT_CAP);
  assign issue = walking && sample_count != 3'd0 && credit_ok && !stall_next;
  assign advance = walking && (sample_count == 3'd0 || issue);

  // codeword ends inside the read
  logic [6:0]  split;
  logic        close_a;
  logic        close_b;
  logic [13:0] cw_after;
  logic [6:0]  tail;

  always_comb begin
    tail = llr_count - 7'(cw_remaining);
    split = llr_count;
    close_a = 1'b0;
    close_b = 1'b0;
    cw_after = cw_remaining - {7'd0, llr_count};
    if (cw_remaining < {7'd0, llr_count}) begin
      split = 7'(cw_remaining);
      close_a = 1'b1;
      close_b = read_last || {7'd0, tail} == cw_length;
      cw_after = close_b ? cw_length : cw_length - {7'd0, tail};
    end else if (cw_remaining == {7'd0, llr_count}) begin
      close_a = 1'b1;
      cw_after = cw_length;
    end else if (read_last) begin
      close_a = 1'b1;
    end
  end


  assign charge = {1'b0, llr_count} + (close_a ? 8'd32 : 8'd0) + (close_b ? 8'd32 : 8'd0);

  // next position
  logic        pair_done;
  logic [5:0]  stepped_symbol [WORDS];
  logic [1:0]  stepped_row [WORDS];
  logic [3:0]  stepped_bank [WORDS];
  logic [5:0]  start_symbol [WORDS];
  logic [1:0]  start_row [WORDS];
  logic [3:0]  start_bank [WORDS];
  logic [2:0]  start_pair;

  assign pair_done = symbol_step + step == symbols;
  assign start_pair = walking ? following_pair : 3'd0;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      logic [5:0] symbol_sum;
      logic       wrapped;
      logic [4:0] bank_sum;
      logic [3:0] offset;

      symbol_sum = position_symbol[word] + step;
      wrapped = symbol_sum >= symbols;
      stepped_symbol[word] = wrapped ? symbol_sum - symbols : symbol_sum;
      bank_sum = {1'b0, position_bank[word]} + 5'(step) + (wrapped ? {2'd0, slot_gap} : 5'd0);
      stepped_bank[word] = bank_sum >= 5'd10 ? 4'(bank_sum - 5'd10) : bank_sum[3:0];
      stepped_row[word] = bank_sum < 5'd10 ? position_row[word] : (position_row[word] == rows_last ? 2'd0 : position_row[word] + 2'd1);

      offset = {1'b0, start_pair} + 4'(word);
      start_symbol[word] = {2'd0, offset};
      bank_sum = {1'b0, base_bank} + {1'b0, offset};
      start_bank[word] = bank_sum >= 5'd10 ? 4'(bank_sum - 5'd10) : bank_sum[3:0];
      start_row[word] = bank_sum < 5'd10 ? base_row : (base_row == rows_last ? 2'd0 : base_row + 2'd1);
    end
  end

  // bank and row of the frame's first slot
  logic [1:0] head_base_row;
  logic [3:0] head_base_bank;

  always_comb begin
    if (frame_base >= 6'd30) begin
      head_base_row = 2'd3;
      head_base_bank = 4'(frame_base - 6'd30);
    end else if (frame_base >= 6'd20) begin
      head_base_row = 2'd2;
      head_base_bank = 4'(frame_base - 6'd20);
    end else if (frame_base >= 6'd10) begin
      head_base_row = 2'd1;
      head_base_bank = 4'(frame_base - 6'd10);
    end else begin
      head_base_row = 2'd0;
      head_base_bank = frame_base[3:0];
    end
  end

  // control
  logic finish_grant;

  assign finish_grant = issue && read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      frame_release <= 1'b0;
      owner_push <= 1'b0;
      ev_grant_discarded <= 1'b0;
      ev_grant_rejected <= 1'b0;
      ev_grant_done <= 1'b0;
      credit <= 10'(CREDIT_CAP);
    end else begin
      frame_release <= 1'b0;
      owner_push <= 1'b0;
      ev_grant_discarded <= 1'b0;
      ev_grant_rejected <= 1'b0;
      ev_grant_done <= 1'b0;

      case (state)
        IDLE: begin
          if (idle_ready && serve) begin
            state <= SETUP;
          end
          if (idle_ready && discard) begin
            ev_grant_discarded <= 1'b1;
          end
        end
        SETUP: begin
          if (grant_reject) begin
            ev_grant_rejected <= 1'b1;
            state <= FINISH;
          end else if (grant_empty || setup_valid == 9'd0) begin
            ev_grant_done <= 1'b1;
            state <= FINISH;
          end else if (!owner_full) begin
            owner_push <= 1'b1;
            state <= WALK;
          end
        end
        WALK: begin
          if (finish_grant) begin
            ev_grant_done <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          frame_release <= grant_last;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // pacing to the port's 32 LLRs per cycle. a codeword end is charged a whole
      // beat at issue and the packer refunds the LLRs that filled it, so the count
      // never runs ahead of the slots the port will spend.
      begin
        logic signed [11:0] credit_sum;
        credit_sum = 12'(credit) + (ready_registered ? 12'sd32 : 12'sd0) - (issue ? $signed({4'd0, charge}) : 12'sd0)
                     + $signed({5'd0, refund}) - $signed({7'd0, lost});
        credit <= credit_sum > 12'(CREDIT_CAP) ? 10'(CREDIT_CAP) : 10'(credit_sum);
      end
    end
  end

  // grant fields
  always_ff @(posedge clk) begin
    if (idle_ready && serve) begin
      grant_last <= head_last;
      grant_reject <= head_end > {2'd0, frame_minislots};
      grant_empty <= head_count == 7'd0;
      grant_end <= 6'(head_end - 8'd1);
      grant_owner <= head_owner;
      bits_per_axis <= lookup_bits_per_axis;
      pilot <= lookup_pilot;
      scale <= lookup_scale;
      cw_length <= lookup_cw_length;
      wide <= spacing;
      base_row <= head_base_row;
      base_bank <= head_base_bank;
      minislot <= head_first;
    end

    if (state == SETUP) begin
      narrow <= setup_narrow;
      valid_per_minislot <= setup_valid;
      minislot_remaining <= setup_valid;
      cw_remaining <= cw_length;
      symbol_step <= '0;
      pair <= '0;
      pair_order <= '0;
      pilot_even <= pilot[1:0];
      pilot_odd <= pilot[17:16];
      llrs_even <= llrs_of(pilot[1:0], bits_per_axis);
      llrs_odd <= llrs_of(pilot[17:16], bits_per_axis);
      for (int word = 0; word < WORDS; word++) begin
        position_symbol[word] <= start_symbol[word];
        position_row[word] <= start_row[word];
        position_bank[word] <= start_bank[word];
      end
    end

    if (issue) begin
      cw_remaining <= cw_after;
    end

    if (advance) begin
      if (pair_done) begin
        symbol_step <= '0;
        pair <= following_pair;
        pair_order <= next_order;
        pilot_even <= next_pilot_even;
        pilot_odd <= next_pilot_odd;
        llrs_even <= next_llrs_even;
        llrs_odd <= next_llrs_odd;
        for (int word = 0; word < WORDS; word++) begin
          position_symbol[word] <= start_symbol[word];
          position_row[word] <= start_row[word];
          position_bank[word] <= start_bank[word];
        end
        if (pair == pairs_last) begin
          minislot <= minislot + 6'd1;
          minislot_remaining <= valid_per_minislot;
        end else begin
          minislot_remaining <= minislot_remaining - {6'd0, sample_count};
        end
      end else begin
        symbol_step <= symbol_step + step;
        minislot_remaining <= minislot_remaining - {6'd0, sample_count};
        for (int word = 0; word < WORDS; word++) begin
          position_symbol[word] <= stepped_symbol[word];
          position_row[word] <= stepped_row[word];
          position_bank[word] <= stepped_bank[word];
        end
      end
    end
  end

  assign owner_data = grant_owner;

  // read port, cycle 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      for (int bank = 0; bank < 10; bank++) begin
        rd_en[bank] <= 1'b0;
        for (int word = 0; word < WORDS; word++) begin
          if (issue && position_on[word] && position_bank[word] == 4'(bank)) begin
            rd_en[bank] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int bank = 0; bank < 10; bank++) begin
        for (int word = 0; word < WORDS; word++) begin
          if (position_on[word] && position_bank[word] == 4'(bank)) begin
            rd_addr[9 * bank +: 9] <= wide ? {position_row[word][0], minislot[4:0], pair_order}
                                           : {position_row[word], minislot[4:0], pair_order[1:0]};
          end
        end
      end
      for (int word = 0; word < WORDS; word++) begin
        issue_bank[4 * word +: 4] <= position_bank[word];
      end
      issue_mask <= mask;
      issue_bits <= bits_per_axis;
      issue_scale <= scale;
      issue_last <= read_last;
      issue_close_a <= close_a;
      issue_close_b <= close_b;
      issue_split <= split;
      issue_count <= llr_count;
    end
  end

endmodule
