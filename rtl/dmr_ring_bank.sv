module dmr_ring_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] cap_data
);

  logic        write_select_n;
  logic [31:0] read_data;

  // scan shifts random values through wr_en, so the write is blocked after the flop
  assign write_select_n = !(wr_en && !test_mode);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (write_select_n),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (read_data)
  );

  // the macro does not hold dout1, so it is captured at every edge
  always_ff @(posedge clk) begin
    cap_data <= read_data;
  end

endmodule
