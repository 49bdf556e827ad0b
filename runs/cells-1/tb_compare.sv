module tb_compare;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_sample = '0;
  logic [2:0]  in_bits = 3'd1;
  logic [7:0]  in_scale = '0;
  logic [71:0] llr_reference;
  logic [71:0] llr_new;
  logic [3:0]  count_reference;
  logic [3:0]  count_new;
  int          checked = 0;
  int          errors = 0;

  always #5 clk = ~clk;

  dmr_demap_reference u_reference (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (1'b1), .in_valid (in_valid),
    .in_sample (in_sample), .in_bits_per_axis (in_bits), .in_scale (in_scale),
    .out_llr (llr_reference), .out_count (count_reference)
  );

  dmr_demap u_new (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .advance (1'b1), .in_valid (in_valid),
    .in_sample (in_sample), .in_bits_per_axis (in_bits), .in_scale (in_scale),
    .out_llr (llr_new), .out_count (count_new)
  );

  always @(negedge clk) begin
    if (rst_n) begin
      checked++;
      if (llr_reference !== llr_new || count_reference !== count_new) begin
        errors++;
        if (errors <= 5) $display("mismatch at %0t: %h %h against %h %h", $time, count_new, llr_new, count_reference, llr_reference);
      end
    end
  end

  // every I, Q, scale and bits per axis; Q takes a permutation of I
  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int bits = 1; bits <= 6; bits++) begin
      for (int scale = 0; scale < 256; scale++) begin
        for (int value = 0; value < 256; value++) begin
          @(posedge clk);
          in_valid <= 1'b1;
          in_bits <= 3'(bits);
          in_scale <= 8'(scale);
          in_sample <= {8'(value), 8'(value) ^ 8'h5A};
        end
      end
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (5) @(posedge clk);
    if (errors == 0) $display("PASS compare: %0d cycles, %0d inputs", checked, 6 * 256 * 256);
    else $display("FAIL compare: %0d mismatches in %0d cycles", errors, checked);
    $finish;
  end
endmodule
