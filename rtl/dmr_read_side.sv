module dmr_read_side #(
  parameter int DEMAPPERS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         grant_valid,
  input  logic [63:0]  grant_data,
  output logic         grant_ready,

  output logic         llr_valid,
  output logic [191:0] llr_data,
  output logic [5:0]   llr_count,
  output logic [13:0]  llr_modem,
  output logic         llr_cw_first,
  output logic         llr_cw_last,
  input  logic         llr_ready,

  output logic [9:0]   rd_en,
  output logic [89:0]  rd_addr,
  input  logic [319:0] cap_data,

  input  logic         frame_valid,
  input  logic [3:0]   frame_number,
  input  logic [5:0]   frame_base,
  input  logic         frame_set,
  input  logic [5:0]   frame_minislots,
  output logic         frame_release,
  input  logic [15:0]  lost_flags,
  input  logic         spacing,

  output logic         lookup_set,
  output logic [3:0]   lookup_profile,
  input  logic [2:0]   lookup_bits_per_axis,
  input  logic [31:0]  lookup_pilot,
  input  logic [7:0]   lookup_scale,
  input  logic [13:0]  lookup_cw_length,

  output logic         ev_grant_discarded,
  output logic         ev_grant_rejected,
  output logic         ev_grant_done
);

  localparam int WORDS = DEMAPPERS / 2;
  localparam int TAG_WIDTH = DEMAPPERS + 28;

  // grant queue
  logic        head_valid;
  logic [3:0]  head_frame;
  logic        head_last;
  logic [5:0]  head_first;
  logic [6:0]  head_count;
  logic [13:0] head_owner;
  logic [3:0]  head_profile;
  logic        head_pop;

  dmr_grant_queue u_grant_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_valid  (grant_valid),
    .grant_data   (grant_data),
    .grant_ready  (grant_ready),
    .head_valid   (head_valid),
    .head_frame   (head_frame),
    .head_last    (head_last),
    .head_first   (head_first),
    .head_count   (head_count),
    .head_owner   (head_owner),
    .head_profile (head_profile),
    .head_pop     (head_pop)
  );

  // walker, cycle 0
  logic                 stall;
  logic                 stall_next;
  logic                 ready_registered;
  logic [6:0]           refund;
  logic [4:0]           lost;
  logic                 owner_push;
  logic [13:0]          owner_data;
  logic                 owner_full;
  logic                 issue_valid;
  logic [WORDS-1:0]     issue_enable;
  logic [WORDS*4-1:0]   issue_bank;
  logic [WORDS*9-1:0]   issue_address;
  logic [DEMAPPERS-1:0] issue_mask;
  logic [2:0]           issue_bits;
  logic [7:0]           issue_scale;
  logic                 issue_last;
  logic                 issue_close_a;
  logic                 issue_close_b;
  logic [6:0]           issue_split;
  logic [6:0]           issue_count;

  dmr_walker #(
    .DEMAPPERS (DEMAPPERS)
  ) u_walker (
    .clk                  (clk),
    .rst_n                (rst_n),
    .head_valid           (head_valid),
    .head_frame           (head_frame),
    .head_last            (head_last),
    .head_first           (head_first),
    .head_count           (head_count),
    .head_owner           (head_owner),
    .head_profile         (head_profile),
    .head_pop             (head_pop),
    .frame_valid          (frame_valid),
    .frame_number         (frame_number),
    .frame_base           (frame_base),
    .frame_set            (frame_set),
    .frame_minislots      (frame_minislots),
    .frame_release        (frame_release),
    .lost_flags           (lost_flags),
    .spacing              (spacing),
    .lookup_set           (lookup_set),
    .lookup_profile       (lookup_profile),
    .lookup_bits_per_axis (lookup_bits_per_axis),
    .lookup_pilot         (lookup_pilot),
    .lookup_scale         (lookup_scale),
    .lookup_cw_length     (lookup_cw_length),
    .stall_next           (stall_next),
    .ready_registered     (ready_registered),
    .refund               (refund),
    .lost                 (lost),
    .owner_push           (owner_push),
    .owner_data           (owner_data),
    .owner_full           (owner_full),
    .issue_valid          (issue_valid),
    .issue_enable         (issue_enable),
    .issue_bank           (issue_bank),
    .issue_address        (issue_address),
    .issue_mask           (issue_mask),
    .issue_bits           (issue_bits),
    .issue_scale          (issue_scale),
    .issue_last           (issue_last),
    .issue_close_a        (issue_close_a),
    .issue_close_b        (issue_close_b),
    .issue_split          (issue_split),
    .issue_count          (issue_count),
    .ev_grant_discarded   (ev_grant_discarded),
    .ev_grant_rejected    (ev_grant_rejected),
    .ev_grant_done        (ev_grant_done)
  );

  // tags for cycles 0 and 1, in step with the macro and its capture register
  logic                 sampled_valid;
  logic [TAG_WIDTH-1:0] sampled_tag;
  logic                 capture_valid;
  logic [TAG_WIDTH-1:0] capture_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      sampled_valid <= issue_valid;
      capture_valid <= sampled_valid;
    end
  end

  always_ff @(posedge clk) begin
    sampled_tag <= {issue_count, issue_split, issue_close_b, issue_close_a, issue_last,
                    issue_scale, issue_bits, issue_mask};
    capture_tag <= sampled_tag;
  end

  // read columns, west to east
  logic [WORDS*32-1:0] west_word;
  logic [WORDS*32-1:0] middle_word;
  logic [WORDS*32-1:0] east_word;

  dmr_read_column #(
    .WORDS      (WORDS),
    .FIRST_BANK (0),
    .ROW_BANKS  (2)
  ) u_read_column0 (
    .clk           (clk),
    .issue_enable  (issue_enable),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .north_en      (rd_en[1:0]),
    .north_addr    (rd_addr[17:0]),
    .south_en      (rd_en[6:5]),
    .south_addr    (rd_addr[62:45]),
    .north_data    (cap_data[63:0]),
    .south_data    (cap_data[223:160]),
    .in_word       ('0),
    .out_word      (west_word)
  );

  dmr_read_column #(
    .WORDS      (WORDS),
    .FIRST_BANK (2),
    .ROW_BANKS  (2)
  ) u_read_column1 (
    .clk           (clk),
    .issue_enable  (issue_enable),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .north_en      (rd_en[3:2]),
    .north_addr    (rd_addr[35:18]),
    .south_en      (rd_en[8:7]),
    .south_addr    (rd_addr[80:63]),
    .north_data    (cap_data[127:64]),
    .south_data    (cap_data[287:224]),
    .in_word       (west_word),
    .out_word      (middle_word)
  );

  dmr_read_column #(
    .WORDS      (WORDS),
    .FIRST_BANK (4),
    .ROW_BANKS  (1)
  ) u_read_column2 (
    .clk           (clk),
    .issue_enable  (issue_enable),
    .issue_bank    (issue_bank),
    .issue_address (issue_address),
    .north_en      (rd_en[4:4]),
    .north_addr    (rd_addr[44:36]),
    .south_en      (rd_en[9:9]),
    .south_addr    (rd_addr[89:81]),
    .north_data    (cap_data[159:128]),
    .south_data    (cap_data[319:288]),
    .in_word       (middle_word),
    .out_word      (east_word)
  );

  // cycles 2 and 3 at the east end
  logic                 select_valid;
  logic [WORDS*32-1:0]  select_word;
  logic [TAG_WIDTH-1:0] select_tag;

  dmr_read_skid #(
    .WORDS     (WORDS),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_read_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .stall     (stall),
    .in_valid  (capture_valid),
    .in_word   (east_word),
    .in_tag    (capture_tag),
    .out_valid (select_valid),
    .out_word  (select_word),
    .out_tag   (select_tag)
  );

  logic [DEMAPPERS-1:0] select_mask;
  logic [2:0]           select_bits;
  logic [7:0]           select_scale;
  logic [16:0]          select_packing;

  assign select_mask = select_tag[DEMAPPERS-1:0];
  assign select_bits = select_tag[DEMAPPERS +: 3];
  assign select_scale = select_tag[DEMAPPERS + 3 +: 8];
  assign select_packing = select_tag[DEMAPPERS + 11 +: 17];

  // cycles 4 to 6
  logic [DEMAPPERS*72-1:0] demap_llr;
  logic [DEMAPPERS*4-1:0]  demap_count;

  for (genvar lane = 0; lane < DEMAPPERS; lane++) begin : g_demap
    dmr_demap u_demap (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .advance          (!stall),
      .in_valid         (select_valid && !select_mask[lane]),
      .in_sample        (select_word[16 * lane +: 16]),
      .in_bits_per_axis (select_bits),
      .in_scale         (select_scale),
      .out_llr          (demap_llr[72 * lane +: 72]),
      .out_count        (demap_count[4 * lane +: 4])
    );
  end

  // packing tags alongside the demappers
  logic [2:0]  packing_valid;
  logic [16:0] packing [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packing_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        packing[stage] <= '0;
      end
    end else if (!stall) begin
      packing_valid <= {packing_valid[1:0], select_valid};
      packing[0] <= select_packing;
      packing[1] <= packing[0];
      packing[2] <= packing[1];
    end
  end

  // cycles 7 to 9
  dmr_packer #(
    .DEMAPPERS (DEMAPPERS)
  ) u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (packing_valid[2]),
    .in_llr           (demap_llr),
    .in_count         (demap_count),
    .in_last          (packing[2][0]),
    .in_close_a       (packing[2][1]),
    .in_close_b       (packing[2][2]),
    .in_split         (packing[2][9:3]),
    .in_total         (packing[2][16:10]),
    .owner_push       (owner_push),
    .owner_data       (owner_data),
    .owner_full       (owner_full),
    .stall            (stall),
    .stall_next       (stall_next),
    .ready_registered (ready_registered),
    .refund           (refund),
    .lost             (lost),
    .llr_valid        (llr_valid),
    .llr_data         (llr_data),
    .llr_count        (llr_count),
    .llr_modem        (llr_modem),
    .llr_cw_first     (llr_cw_first),
    .llr_cw_last      (llr_cw_last),
    .llr_ready        (llr_ready)
  );

endmodule
