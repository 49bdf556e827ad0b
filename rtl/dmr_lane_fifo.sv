module dmr_lane_fifo (
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic       wr_en,
  input  logic [9:0] wr_data,
  output logic       wr_full,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_en,
  output logic [9:0] rd_data,
  output logic       rd_empty,
  output logic [4:0] rd_level,
  input  logic       scan_en
);

  localparam int DEPTH = 16;

  // write pointer
  logic [4:0] wr_ptr_bin;
  logic [4:0] wr_ptr_gray;
  logic [4:0] wr_ptr_next;
  logic [4:0] rd_ptr_gray_wr;
  logic       wr_accept;

  assign wr_full = wr_ptr_gray == {~rd_ptr_gray_wr[4:3], rd_ptr_gray_wr[2:0]};
  assign wr_accept = wr_en && !wr_full;
  assign wr_ptr_next = wr_ptr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_bin <= '0;
      wr_ptr_gray <= '0;
    end else if (wr_accept) begin
      wr_ptr_bin <= wr_ptr_next;
      wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // storage, one gated clock per pair of entries
  logic [9:0] storage [DEPTH];

  for (genvar g = 0; g < DEPTH / 2; g++) begin : g_pair
    logic pair_clk;

    dmr_clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (wr_accept && wr_ptr_bin[3:1] == 3'(g)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    // the pair clock only runs for a write to this pair, so bit 0 picks the entry
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic [9:0] entry;

      always_ff @(posedge pair_clk) begin
        if (wr_ptr_bin[0] == 1'(e)) begin
          entry <= wr_data;
        end
      end

      assign storage[g * 2 + e] = entry;
    end
  end

  // read pointer
  logic [4:0] rd_ptr_bin;
  logic [4:0] rd_ptr_gray;
  logic [4:0] rd_ptr_next;
  logic [4:0] wr_ptr_gray_rd;
  logic [4:0] wr_ptr_bin_rd;

  assign rd_empty = rd_ptr_gray == wr_ptr_gray_rd;
  assign rd_data = storage[rd_ptr_bin[3:0]];
  assign rd_ptr_next = rd_ptr_bin + 5'd1;

  // entries visible to the read side
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      wr_ptr_bin_rd[bit_index] = ^(wr_ptr_gray_rd >> bit_index);
    end
  end

  assign rd_level = wr_ptr_bin_rd - rd_ptr_bin;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_bin <= '0;
      rd_ptr_gray <= '0;
    end else if (rd_en && !rd_empty) begin
      rd_ptr_bin <= rd_ptr_next;
      rd_ptr_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // gray pointer crossings
  dmr_sync #(
    .WIDTH (5)
  ) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ptr_gray),
    .q     (wr_ptr_gray_rd)
  );

  dmr_sync #(
    .WIDTH (5)
  ) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ptr_gray),
    .q     (rd_ptr_gray_wr)
  );

endmodule
