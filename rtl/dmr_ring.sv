module dmr_ring (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [9:0]   wr_en,
  input  logic [8:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic [9:0]   rd_en,
  input  logic [89:0]  rd_addr,
  output logic [319:0] cap_data
);

  // north row
  dmr_ring_bank u_bank0 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[0]),
    .rd_addr   (rd_addr[8:0]),
    .cap_data  (cap_data[31:0])
  );

  dmr_ring_bank u_bank1 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr[17:9]),
    .cap_data  (cap_data[63:32])
  );

  dmr_ring_bank u_bank2 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[2]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[2]),
    .rd_addr   (rd_addr[26:18]),
    .cap_data  (cap_data[95:64])
  );

  dmr_ring_bank u_bank3 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[3]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[3]),
    .rd_addr   (rd_addr[35:27]),
    .cap_data  (cap_data[127:96])
  );

  dmr_ring_bank u_bank4 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[4]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[4]),
    .rd_addr   (rd_addr[44:36]),
    .cap_data  (cap_data[159:128])
  );

  // south row
  dmr_ring_bank u_bank5 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[5]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[5]),
    .rd_addr   (rd_addr[53:45]),
    .cap_data  (cap_data[191:160])
  );

  dmr_ring_bank u_bank6 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[6]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[6]),
    .rd_addr   (rd_addr[62:54]),
    .cap_data  (cap_data[223:192])
  );

  dmr_ring_bank u_bank7 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[7]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[7]),
    .rd_addr   (rd_addr[71:63]),
    .cap_data  (cap_data[255:224])
  );

  dmr_ring_bank u_bank8 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[8]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[8]),
    .rd_addr   (rd_addr[80:72]),
    .cap_data  (cap_data[287:256])
  );

  dmr_ring_bank u_bank9 (
    .clk       (clk),
    .test_mode (test_mode),
    .wr_en     (wr_en[9]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en[9]),
    .rd_addr   (rd_addr[89:81]),
    .cap_data  (cap_data[319:288])
  );

endmodule
