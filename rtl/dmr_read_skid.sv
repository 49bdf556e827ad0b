module dmr_read_skid #(
  parameter int WORDS = 2,
  parameter int TAG_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  stall,
  input  logic                  in_valid,
  input  logic [WORDS*32-1:0]   in_word,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  out_valid,
  output logic [WORDS*32-1:0]   out_word,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  localparam int ENTRY_WIDTH = TAG_WIDTH + WORDS * 32;
  localparam int ENTRIES = 3;
  localparam int GROUPS = (ENTRY_WIDTH + 31) / 32;

  logic [ENTRY_WIDTH-1:0] arriving;

  assign arriving = {in_word, in_tag};

  // stage 2 register in entry 0, skid in entries 1 and 2
  logic [ENTRY_WIDTH-1:0] entry [ENTRIES];
  logic [ENTRY_WIDTH-1:0] entry_next [ENTRIES];
  logic [ENTRIES-1:0]     entry_load;
  logic [1:0]             fill;
  logic                   take;
  logic [1:0]             insert_at;

  assign take = !stall && fill != 2'd0;
  assign insert_at = fill - {1'b0, take};

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_next[index] = arriving;
      entry_load[index] = in_valid && insert_at == 2'(index);
      if (take && index + 1 < ENTRIES && 2'(index + 1) < fill) begin
        entry_next[index] = entry[index + 1];
        entry_load[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {1'b0, in_valid} - {1'b0, take};
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = 32 * group;
      localparam int WIDTH = ENTRY_WIDTH - LOW < 32 ? ENTRY_WIDTH - LOW : 32;
      logic             gated_clk;
      logic [WIDTH-1:0] stored;

      dmr_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_load[index]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= entry_next[index][LOW +: WIDTH];
      end

      assign entry[index][LOW +: WIDTH] = stored;
    end
  end

  // stage 3, demapper input register
  logic [ENTRY_WIDTH-1:0] presented;
  logic                   out_load;

  assign out_load = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!stall) begin
      out_valid <= take;
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_out_group
    localparam int LOW = 32 * group;
    localparam int WIDTH = ENTRY_WIDTH - LOW < 32 ? ENTRY_WIDTH - LOW : 32;
    logic             gated_clk;
    logic [WIDTH-1:0] stored;

    dmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= entry[0][LOW +: WIDTH];
    end

    assign presented[LOW +: WIDTH] = stored;
  end

  assign out_tag = presented[TAG_WIDTH-1:0];
  assign out_word = presented[ENTRY_WIDTH-1:TAG_WIDTH];

endmodule
