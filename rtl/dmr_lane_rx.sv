module dmr_lane_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] lane_data,
  output logic       lane_wr_en,
  output logic [9:0] lane_wr_data,
  input  logic       lane_full,
  output logic       lane_locked,
  output logic       lane_full_toggle
);

  localparam logic [3:0] NIBBLE_IDLE  = 4'h0;
  localparam logic [3:0] NIBBLE_SYNC0 = 4'hE;
  localparam logic [3:0] NIBBLE_SYNC1 = 4'h4;

  typedef enum logic [2:0] {
    SEARCH,
    INFO,
    SAMPLES,
    GAP,
    SYNC1,
    TYPE
  } state_t;

  function automatic logic valid_type(input logic [3:0] value);
    return value == 4'h1 || value == 4'h2 || value == 4'h5 || value == 4'h6;
  endfunction

  function automatic logic [3:0] slip_nibble(input logic [7:1] window, input logic [1:0] slip);
    case (slip)
      2'd0:    return window[7:4];
      2'd1:    return window[6:3];
      2'd2:    return window[5:2];
      default: return window[4:1];
    endcase
  endfunction

  // phy word history, word0 is the newest
  logic [3:0] word0;
  logic [3:0] word1;
  logic [3:0] word2;
  logic [3:0] word3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= '0;
      word1 <= '0;
      word2 <= '0;
      word3 <= '0;
    end else begin
      word0 <= lane_data;
      word1 <= word0;
      word2 <= word1;
      word3 <= word2;
    end
  end

  // marker search at every slip
  logic [3:0] match;
  logic [3:0] match_type [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      match_type[s] = slip_nibble({word1, word0[3:1]}, 2'(s));
      match[s] = slip_nibble({word3, word2[3:1]}, 2'(s)) == NIBBLE_SYNC0
               && slip_nibble({word2, word1[3:1]}, 2'(s)) == NIBBLE_SYNC1
               && valid_type(match_type[s]);
    end
  end

  logic [1:0] match_slip;

  always_comb begin
    match_slip = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (match[s]) begin
        match_slip = 2'(s);
      end
    end
  end

  // framing
  state_t     state;
  logic [1:0] slip;
  logic [3:0] marker_type;
  logic [8:0] sample_count;
  logic [3:0] nibble;
  logic       last_sample;

  assign nibble = slip_nibble({word1, word0[3:1]}, slip);
  assign last_sample = sample_count == (marker_type[2] ? 9'd511 : 9'd255);

  logic       entry_valid;
  logic       entry_marker;
  logic [7:0] entry_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEARCH;
      slip <= '0;
      marker_type <= '0;
      sample_count <= '0;
      lane_locked <= 1'b0;
      entry_valid <= 1'b0;
      entry_marker <= 1'b0;
      entry_data <= '0;
    end else begin
      entry_valid <= 1'b0;

      case (state)
        SEARCH: begin
          if (|match) begin
            state <= INFO;
            slip <= match_slip;
            marker_type <= match_type[match_slip];
            lane_locked <= 1'b1;
          end
        end

        INFO: begin
          state <= SAMPLES;
          sample_count <= '0;
          entry_valid <= 1'b1;
          entry_marker <= 1'b1;
          entry_data <= {marker_type, nibble};
        end

        SAMPLES: begin
          sample_count <= sample_count + 9'd1;
          entry_valid <= 1'b1;
          entry_marker <= 1'b0;
          entry_data <= {4'h0, nibble};
          if (last_sample) begin
            state <= GAP;
          end
        end

        GAP: begin
          if (nibble == NIBBLE_SYNC0) begin
            state <= SYNC1;
          end else if (nibble != NIBBLE_IDLE) begin
            state <= SEARCH;
            lane_locked <= 1'b0;
          end
        end

        SYNC1: begin
          if (nibble == NIBBLE_SYNC1) begin
            state <= TYPE;
          end else begin
            state <= SEARCH;
            lane_locked <= 1'b0;
          end
        end

        TYPE: begin
          if (valid_type(nibble)) begin
            state <= INFO;
            marker_type <= nibble;
          end else begin
            state <= SEARCH;
            lane_locked <= 1'b0;
          end
        end

        default: begin
          state <= SEARCH;
          lane_locked <= 1'b0;
        end
      endcase
    end
  end

  // buffer write, drop and flag when full
  logic drop_pending;

  assign lane_wr_en = entry_valid && !lane_full;
  assign lane_wr_data = {drop_pending, entry_marker, entry_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      lane_full_toggle <= 1'b0;
    end else if (entry_valid) begin
      if (lane_full) begin
        drop_pending <= 1'b1;
        lane_full_toggle <= !lane_full_toggle;
      end else begin
        drop_pending <= 1'b0;
      end
    end
  end

endmodule
