module rdc_race_mended (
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
  logic cancel_n;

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

  // rst_b_n reaches phase as a synchronous clear
  dmr_sync u_cancel_sync (
    .clk   (clk),
    .rst_n (rst_a_sync_n),
    .d     (xrst_n),
    .q     (cancel_n)
  );

  always_ff @(posedge clk or negedge rst_a_sync_n) begin
    if (!rst_a_sync_n) begin
      phase <= '0;
    end else if (!cancel_n) begin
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
