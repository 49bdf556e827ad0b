module rdc_race (
  input  logic       clk,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       test_mode,
  input  logic       start,
  output logic [1:0] phase,
  output logic       done
);

  logic rst_a_sync_n;
  logic xrst_n;

  dmr_reset_sync u_reset_a (
    .clk       (clk),
    .rst_in_n  (rst_a_n),
    .test_mode (test_mode),
    .rst_out_n (rst_a_sync_n)
  );

  dmr_reset_sync u_reset_both (
    .clk       (clk),
    .rst_in_n  (rst_a_n & rst_b_n),
    .test_mode (test_mode),
    .rst_out_n (xrst_n)
  );

  // phase clears at any time on rst_b_n, while done keeps its clock
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      phase <= '0;
    end else if (start || phase != 2'd0) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_a_sync_n) begin
    if (!rst_a_sync_n) begin
      done <= 1'b0;
    end else if (phase == 2'd3) begin
      done <= 1'b1;
    end
  end

endmodule
