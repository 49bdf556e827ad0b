module dmr_ring_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ds_valid,
  input  logic         ds_marker,
  input  logic [3:0]   ds_type,
  input  logic [3:0]   ds_info,
  input  logic [15:0]  ds_sample,
  input  logic         ds_abandon,
  input  logic         in_force_set,
  input  logic         tables_valid,
  input  logic [511:0] exclude_a,
  input  logic [511:0] exclude_b,
  input  logic         staged_spacing,
  output logic         writing_valid,
  output logic         writing_set,
  output logic [9:0]   wr_en,
  output logic [8:0]   wr_addr,
  output logic [31:0]  wr_data,
  output logic         frame_valid,
  output logic [3:0]   frame_number,
  output logic [5:0]   frame_base,
  output logic         frame_set,
  output logic [5:0]   frame_minislots,
  input  logic         frame_release,
  output logic [15:0]  lost_flags,
  output logic         spacing,
  output logic         ev_frame_stored,
  output logic         ev_frame_overflow,
  output logic         ev_frame_abandoned,
  output logic         ev_frame_refused
);

  // slots are kept as a row (slot div 10) and a bank (slot mod 10)
  typedef struct packed {
    logic [1:0] row;
    logic [3:0] bank;
  } slot_t;

  function automatic slot_t next_slot(input slot_t slot, input logic wide);
    slot_t result;
    result = slot;
    if (slot.bank == 4'd9) begin
      result.bank = 4'd0;
      result.row = slot.row == (wide ? 2'd1 : 2'd3) ? 2'd0 : slot.row + 2'd1;
    end else begin
      result.bank = slot.bank + 4'd1;
    end
    return result;
  endfunction

  function automatic logic [5:0] slot_number(input slot_t slot);
    return {1'b0, slot.row, 3'b000} + {3'b000, slot.row, 1'b0} + {2'b00, slot.bank};
  endfunction

  // sizes under the applied spacing
  logic [5:0] symbols_per_frame;
  logic [5:0] slots_in_ring;
  logic [8:0] last_index;

  assign symbols_per_frame = spacing ? 6'd18 : 6'd36;
  assign slots_in_ring = spacing ? 6'd20 : 6'd40;
  assign last_index = spacing ? 9'd511 : 9'd255;

  // frame being written
  logic       writing;
  logic [3:0] writing_number;
  logic [5:0] writing_symbols;
  slot_t      writing_base;
  slot_t      allocate;
  logic       symbol_active;
  slot_t      symbol_slot;
  logic [8:0] sample_index;
  logic [9:0] compact_count;
  logic [15:0] low_half;
  logic [3:0] last_number;
  logic       last_number_valid;

  assign writing_valid = writing;

  // item decode, TYPE bit 3 is always 0 behind the lane receivers
  logic unused_type_bit;
  logic frame_start;
  logic symbol_start;
  logic sample_in;

  assign unused_type_bit = ds_type[3];
  assign frame_start = ds_valid && ds_marker && ds_type[1] && !ds_abandon;
  assign symbol_start = ds_valid && ds_marker && ds_type[0] && !ds_abandon;
  assign sample_in = ds_valid && !ds_marker && !ds_abandon && symbol_active;

  // frame start decision
  logic       ring_empty;
  logic       spacing_pending;
  logic       apply_spacing;
  logic       spacing_new;
  logic       refuse;
  logic [15:0] missed;
  logic [3:0] missed_span;

  assign ring_empty = !frame_valid;
  assign spacing_pending = staged_spacing != spacing;
  assign apply_spacing = ring_empty && spacing_pending;
  assign spacing_new = apply_spacing ? staged_spacing : spacing;
  assign refuse = !tables_valid || ds_type[2] != spacing_new || (spacing_pending && !apply_spacing);
  assign missed_span = ds_info - last_number - 4'd1;

  always_comb begin
    for (int number = 0; number < 16; number++) begin
      missed[number] = last_number_valid && 4'(number - int'(last_number) - 1) < missed_span;
    end
  end

  // symbol start decision
  logic [6:0] slots_used;
  logic       slot_free;
  logic       frame_has_room;

  assign slots_used = (frame_valid ? {1'b0, symbols_per_frame} : 7'd0) + {1'b0, writing_symbols};
  assign slot_free = slots_used < {1'b0, slots_in_ring};
  assign frame_has_room = writing_symbols < symbols_per_frame;

  // sample compaction and packing
  logic        excluded;
  logic        last_sample;
  logic        kept;
  logic [9:0]  count_after;
  logic        write_word;
  logic [31:0] word_data;
  logic [7:0]  word_index;
  logic        frame_done;

  assign last_sample = sample_index == last_index;
  assign kept = !excluded;
  assign count_after = compact_count + {9'd0, kept};
  assign word_index = compact_count[8:1];
  assign frame_done = sample_in && last_sample && writing_symbols == symbols_per_frame;

  always_comb begin
    write_word = 1'b0;
    word_data = {16'h0000, low_half};
    if (sample_in) begin
      if (kept && compact_count[0]) begin
        write_word = 1'b1;
        word_data = {ds_sample, low_half};
      end else if (kept && last_sample) begin
        write_word = 1'b1;
        word_data = {16'h0000, ds_sample};
      end else if (last_sample && compact_count[0]) begin
        write_word = 1'b1;
      end
    end
  end

  // exclusion bit of the next sample, looked up one item ahead to keep the map select off the write path
  logic [8:0] next_index;
  logic       excluded_next;

  assign next_index = sample_index + 9'd1;

  always_comb begin
    if (frame_start) begin
      excluded_next = in_force_set ? exclude_b[0] : exclude_a[0];
    end else if (symbol_start) begin
      excluded_next = writing_set ? exclude_b[0] : exclude_a[0];
    end else begin
      excluded_next = writing_set ? exclude_b[next_index] : exclude_a[next_index];
    end
  end

  // frame loss
  logic abandon;
  logic overflow;

  assign abandon = writing && (ds_abandon || frame_start);
  assign overflow = writing && symbol_start && frame_has_room && !slot_free;

  // lost flags, the accepted frame number wins over the losses of this cycle
  // a frame start clears the flag of the next number last, because the grants
  // queued behind its own are for the coming frame with that number
  logic [15:0] lost_next;
  logic [3:0]  coming_number;

  assign coming_number = ds_info + 4'd1;

  always_comb begin
    lost_next = lost_flags;
    if (abandon || overflow) begin
      lost_next[writing_number] = 1'b1;
    end
    if (frame_start) begin
      lost_next = lost_next | missed;
      lost_next[ds_info] = refuse;
      lost_next[coming_number] = 1'b0;
    end
  end

  // first slot of a new frame
  slot_t next_free;

  assign allocate = apply_spacing ? slot_t'(0) : writing ? writing_base : next_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 1'b0;
      next_free <= '0;
      writing <= 1'b0;
      writing_set <= 1'b0;
      writing_number <= '0;
      writing_symbols <= '0;
      writing_base <= '0;
      symbol_active <= 1'b0;
      symbol_slot <= '0;
      sample_index <= '0;
      compact_count <= '0;
      low_half <= '0;
      excluded <= 1'b0;
      last_number <= '0;
      last_number_valid <= 1'b0;
      lost_flags <= '0;
      frame_valid <= 1'b0;
      frame_number <= '0;
      frame_base <= '0;
      frame_set <= 1'b0;
      frame_minislots <= '0;
      wr_en <= '0;
      wr_addr <= '0;
      wr_data <= '0;
      ev_frame_stored <= 1'b0;
      ev_frame_overflow <= 1'b0;
      ev_frame_abandoned <= 1'b0;
      ev_frame_refused <= 1'b0;
    end else begin
      ev_frame_stored <= frame_done;
      ev_frame_overflow <= overflow;
      ev_frame_abandoned <= abandon;
      ev_frame_refused <= frame_start && refuse;
      lost_flags <= lost_next;

      // release from the read side
      if (frame_release) begin
        frame_valid <= 1'b0;
      end

      // abandon or overflow frees the slots of the frame
      if (abandon || overflow) begin
        writing <= 1'b0;
        symbol_active <= 1'b0;
        next_free <= writing_base;
      end

      // frame start
      if (frame_start) begin
        last_number <= ds_info;
        last_number_valid <= 1'b1;
        if (apply_spacing) begin
          spacing <= staged_spacing;
          next_free <= '0;
        end
        if (!refuse) begin
          writing <= 1'b1;
          writing_set <= in_force_set;
          writing_number <= ds_info;
          writing_symbols <= 6'd1;
          writing_base <= allocate;
          symbol_active <= 1'b1;
          symbol_slot <= allocate;
          sample_index <= '0;
          compact_count <= '0;
          next_free <= next_slot(allocate, spacing_new);
        end
      end

      // symbol start
      if (symbol_start && writing && frame_has_room && slot_free) begin
        writing_symbols <= writing_symbols + 6'd1;
        symbol_active <= 1'b1;
        symbol_slot <= next_free;
        sample_index <= '0;
        compact_count <= '0;
        next_free <= next_slot(next_free, spacing);
      end

      if (frame_start || symbol_start || sample_in) begin
        excluded <= excluded_next;
      end

      // samples
      if (sample_in) begin
        sample_index <= sample_index + 9'd1;
        compact_count <= count_after;
        if (kept && !compact_count[0]) begin
          low_half <= ds_sample;
        end
        if (last_sample) begin
          symbol_active <= 1'b0;
        end
      end

      // ring write
      wr_en <= write_word ? 10'(1) << symbol_slot.bank : '0;
      if (write_word) begin
        wr_addr <= spacing ? {symbol_slot.row[0], word_index} : {symbol_slot.row, word_index[6:0]};
        wr_data <= word_data;
      end

      // frame stored
      if (frame_done) begin
        writing <= 1'b0;
        frame_valid <= 1'b1;
        frame_number <= writing_number;
        frame_base <= slot_number(writing_base);
        frame_set <= writing_set;
        frame_minislots <= spacing ? count_after[9:4] : count_after[8:3];
      end
    end
  end

endmodule
