module dmr_grant_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        grant_valid,
  // bits outside the grant fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] grant_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        grant_ready,
  output logic        head_valid,
  output logic [3:0]  head_frame,
  output logic        head_last,
  output logic [5:0]  head_first,
  output logic [6:0]  head_count,
  output logic [13:0] head_owner,
  output logic [3:0]  head_profile,
  input  logic        head_pop
);

  localparam int DEPTH = 8;
  localparam int ENTRY_WIDTH = 36;

  logic [ENTRY_WIDTH-1:0] entries [DEPTH];
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill;
  logic                   push;
  logic                   pop;
  logic [3:0]             fill_next;
  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] head;
  logic [2:0]             read_next;

  assign incoming = {grant_data[51:48], grant_data[45:32], grant_data[22:16], grant_data[13:8], grant_data[7], grant_data[3:0]};

  assign push = grant_valid & grant_ready;
  assign pop = head_pop & head_valid;
  assign fill_next = fill + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      grant_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill_next;
      grant_ready <= fill_next < 4'(DEPTH);
    end
  end

  // storage
  // the head is a register that holds entries[read_pointer] at every cycle, so that the
  // walker's table lookup starts at a flop beside the queue and not behind the entry
  // multiplexer (runs/rtl-1.rst). A pop loads the next entry, or the incoming one when
  // it is written there in the same cycle; a push to the head's own slot, which happens
  // only when the queue is empty, loads the incoming entry.
  assign read_next = read_pointer + 3'd1;

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= incoming;
    end
    if (pop) begin
      head <= push && write_pointer == read_next ? incoming : entries[read_next];
    end else if (push && write_pointer == read_pointer) begin
      head <= incoming;
    end
  end
`ifdef FORMAL
  // the head register against the entry at the read pointer, with the pointer and
  // fill relations that make it inductive (tests/unit/grant_queue)
  logic formal_started = 1'b0;
  always_ff @(posedge clk) begin
    formal_started <= 1'b1;
  end
  always_comb begin
    if (!formal_started) begin
      assume (!rst_n);
    end
    if (rst_n) begin
      assert (fill <= 4'(DEPTH));
      assert (write_pointer == read_pointer + fill[2:0]);
      assert (!grant_ready || fill < 4'(DEPTH));
      assert (fill == 4'd0 || head == entries[read_pointer]);
    end
  end
`endif

  assign head_valid = fill != 4'd0;
  assign head_frame = head[3:0];
  assign head_last = head[4];
  assign head_first = head[10:5];
  assign head_count = head[17:11];
  assign head_owner = head[31:18];
  assign head_profile = head[35:32];

endmodule
