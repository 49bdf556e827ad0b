`timescale 1ns / 1ps

module tb_dmr_demap;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        advance = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_sample = '0;
  logic [2:0]  in_bits_per_axis = 3'd1;
  logic [7:0]  in_scale = '0;
  logic [71:0] out_llr;
  logic [3:0]  out_count;

  dmr_demap dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .advance          (advance),
    .in_valid         (in_valid),
    .in_sample        (in_sample),
    .in_bits_per_axis (in_bits_per_axis),
    .in_scale         (in_scale),
    .out_llr          (out_llr),
    .out_count        (out_count)
  );

  always #5 clk = ~clk;

  // reference
  function automatic int floor_div32(input int value);
    if (value >= 0) begin
      return value / 32;
    end
    return -((-value + 31) / 32);
  endfunction

  function automatic int llr_of(input int axis, input int level, input int scale);
    int metric;
    int result;
    metric = axis;
    for (int k = 1; k < level; k++) begin
      metric = (1 << (7 - k)) - (metric < 0 ? -metric : metric);
    end
    result = floor_div32(scale * metric);
    if (result > 31) begin
      result = 31;
    end
    if (result < -31) begin
      result = -31;
    end
    return result;
  endfunction

  function automatic logic [71:0] expected_llr(input logic [15:0] sample, input int bits, input int scale);
    logic [71:0] word;
    int axis_i;
    int axis_q;
    int value;
    word = '0;
    axis_i = $signed(sample[15:8]);
    axis_q = $signed(sample[7:0]);
    for (int level = 1; level <= bits; level++) begin
      value = llr_of(axis_i, level, scale);
      word[6*(level-1) +: 6] = value[5:0];
      value = llr_of(axis_q, level, scale);
      word[6*(bits+level-1) +: 6] = value[5:0];
    end
    return word;
  endfunction

  // expected pipeline, moved on advance
  logic [71:0] expect_llr [3];
  logic [3:0]  expect_count [3];
  logic [31:0] expect_input [3];
  int          errors = 0;
  int          results;
  int          checked = 0;

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      expect_llr[stage] = '0;
      expect_count[stage] = '0;
      expect_input[stage] = '0;
    end
    results = $fopen("demap_results.txt", "w");
  end

  always @(posedge clk) begin
    if (rst_n && advance) begin
      expect_llr[2] <= expect_llr[1];
      expect_count[2] <= expect_count[1];
      expect_llr[1] <= expect_llr[0];
      expect_count[1] <= expect_count[0];
      expect_input[2] <= expect_input[1];
      expect_input[1] <= expect_input[0];
      expect_input[0] <= {5'd0, in_bits_per_axis, in_scale, in_sample};
      expect_llr[0] <= in_valid ? expected_llr(in_sample, in_bits_per_axis, in_scale) : '0;
      expect_count[0] <= in_valid ? 4'(2 * in_bits_per_axis) : '0;
    end
  end

  // every result also goes to a file for the Python model
  always @(posedge clk) begin
    if (rst_n && advance && out_count != 0) begin
      $fdisplay(results, "%h %h %h", expect_input[2], out_count, out_llr);
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if (out_llr !== expect_llr[2] || out_count !== expect_count[2]) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: got count %0d llr %h, expected count %0d llr %h",
                   $time, out_count, out_llr, expect_count[2], expect_llr[2]);
        end
      end
    end
  end

  task automatic present(input logic valid, input logic [15:0] sample, input int bits, input int scale, input int stall_percent);
    in_valid <= valid;
    in_sample <= sample;
    in_bits_per_axis <= 3'(bits);
    in_scale <= 8'(scale);
    advance <= 1'b1;
    @(posedge clk);
    while ($urandom_range(99) < stall_percent) begin
      advance <= 1'b0;
      in_sample <= 16'($urandom);
      @(posedge clk);
    end
  endtask

  int scales [15] = '{0, 1, 2, 7, 31, 32, 33, 64, 100, 127, 128, 129, 200, 254, 255};

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // every I with every m over a set of scales
    foreach (scales[index]) begin
      for (int bits = 1; bits <= 6; bits++) begin
        for (int value = 0; value < 256; value++) begin
          present(1'b1, {8'(value), 8'(value * 77 + scales[index] * 3 + 13)}, bits, scales[index], 0);
        end
      end
    end

    // random samples, gaps and stalls
    repeat (30000) begin
      present($urandom_range(3) != 0, 16'($urandom), $urandom_range(6, 1), $urandom_range(255), 30);
    end

    advance <= 1'b1;
    in_valid <= 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);

    if (errors == 0) begin
      $display("PASS dmr_demap: %0d cycles checked", checked);
    end else begin
      $display("FAIL dmr_demap: %0d mismatches in %0d cycles", errors, checked);
    end
    $fclose(results);
    $finish;
  end

endmodule
