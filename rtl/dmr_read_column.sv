module dmr_read_column #(
  parameter int WORDS = 2,
  parameter int FIRST_BANK = 0,
  parameter int ROW_BANKS = 2
) (
  input  logic                    clk,

  input  logic [WORDS-1:0]        issue_enable,
  input  logic [WORDS*4-1:0]      issue_bank,
  input  logic [WORDS*9-1:0]      issue_address,

  output logic [ROW_BANKS-1:0]    north_en,
  output logic [ROW_BANKS*9-1:0]  north_addr,
  output logic [ROW_BANKS-1:0]    south_en,
  output logic [ROW_BANKS*9-1:0]  south_addr,
  input  logic [ROW_BANKS*32-1:0] north_data,
  input  logic [ROW_BANKS*32-1:0] south_data,

  input  logic [WORDS*32-1:0]     in_word,
  output logic [WORDS*32-1:0]     out_word
);

  localparam int BANKS = 2 * ROW_BANKS;

  function automatic logic [3:0] bank_number(input int index);
    return index < ROW_BANKS ? 4'(FIRST_BANK + index) : 4'(FIRST_BANK + 5 + index - ROW_BANKS);
  endfunction

  // address decode, cycle 0
  logic [WORDS*BANKS-1:0] hit;
  logic [BANKS-1:0]       enable;
  logic [BANKS*9-1:0]     address;

  always_comb begin
    enable = '0;
    address = '0;
    for (int word = 0; word < WORDS; word++) begin
      for (int index = 0; index < BANKS; index++) begin
        logic match;
        match = issue_enable[word] && issue_bank[4 * word +: 4] == bank_number(index);
        hit[BANKS * word + index] = match;
        enable[index] = enable[index] || match;
        address[9 * index +: 9] = address[9 * index +: 9] | ({9{match}} & issue_address[9 * word +: 9]);
      end
    end
  end

  assign north_en = enable[ROW_BANKS-1:0];
  assign south_en = enable[BANKS-1:ROW_BANKS];
  assign north_addr = address[ROW_BANKS*9-1:0];
  assign south_addr = address[BANKS*9-1:ROW_BANKS*9];

  // select follows the read to the capture registers
  logic [WORDS*BANKS-1:0] sampled_hit;
  logic [WORDS*BANKS-1:0] captured_hit;

  always_ff @(posedge clk) begin
    sampled_hit <= hit;
    captured_hit <= sampled_hit;
  end

  // select and merge, cycle 2
  logic [BANKS*32-1:0] data;

  assign data = {south_data, north_data};

  always_comb begin
    out_word = in_word;
    for (int word = 0; word < WORDS; word++) begin
      for (int index = 0; index < BANKS; index++) begin
        out_word[32 * word +: 32] = out_word[32 * word +: 32]
                                  | ({32{captured_hit[BANKS * word + index]}} & data[32 * index +: 32]);
      end
    end
  end

endmodule
