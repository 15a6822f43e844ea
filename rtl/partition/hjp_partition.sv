// Lochinver-HJP hash-probe partition

module hjp_partition
  import hjp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Rows in
  input  logic [BEAT_W-1:0]      rin_data,
  input  logic [ROWS-1:0]        rin_mask,
  input  logic                   rin_valid,
  output logic                   rin_credit,

  // Rows out
  output logic [BEAT_W-1:0]      rout_data,
  output logic [ROWS-1:0]        rout_mask,
  output logic                   rout_valid,
  input  logic                   rout_credit,

  // Table load
  input  logic [WORD_W-1:0]      tl_data,
  input  logic                   tl_valid,
  output logic                   tl_ready,

  // Configuration and status
  input  logic [1:0]             cfg_key_sel,
  input  logic [1:0]             cfg_slot_sel,
  input  logic [31:0]            cfg_hash_mult,
  input  logic [11:0]            cfg_age_limit,
  input  logic [7:0]             cfg_flush_cycles,
  output logic                   sts_idle,
  output logic                   sts_ready,
  output logic [PART_MACROS-1:0] sts_bist_map,

  // Memory BIST
  input  logic                   bist_en,
  input  logic                   bist_start,
  output logic                   bist_done,
  output logic                   bist_fail,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Stop elaboration on an unsupported lane count
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $fatal(1, "hjp_partition: LANES must be 2 or 4, not %0d", LANES);
  end

  localparam int BUNDLE_W = BEAT_W + ROWS + 2;

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // Chains are stitched after synthesis
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = scan_en ^ (^scan_in);

  // Port registers
  logic              p0_valid;
  logic [ROWS-1:0]   p0_mask;
  logic [BEAT_W-1:0] p0_data;
  logic              credit_in;
  logic              bist_start_q;

  hjp_row_reg #(
    .WIDTH (BEAT_W + ROWS)
  ) u_row_p0 (
    .clk       (clk),
    .enable    (rin_valid),
    .test_mode (test_mode),
    .d         ({rin_mask, rin_data}),
    .q         ({p0_mask, p0_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid     <= 1'b0;
      credit_in    <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      p0_valid     <= rin_valid;
      credit_in    <= rout_credit;
      bist_start_q <= bist_start;
    end
  end

  // Configuration registers
  logic [1:0]  key_sel;
  logic [1:0]  slot_sel;
  logic [31:0] hash_mult;
  logic [11:0] age_limit;
  logic [7:0]  flush_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_sel      <= 2'd0;
      slot_sel     <= 2'd0;
      hash_mult    <= HASH_MULT_RESET;
      age_limit    <= AGE_LIMIT_RESET;
      flush_cycles <= FLUSH_CYCLES_RESET;
    end else begin
      key_sel      <= cfg_key_sel;
      slot_sel     <= cfg_slot_sel;
      hash_mult    <= cfg_hash_mult | 32'd1;
      age_limit    <= cfg_age_limit;
      flush_cycles <= cfg_flush_cycles;
    end
  end

  // BIST engine and its select, gated by the static mode input
  logic                   march_running;
  logic                   bist_select;
  logic                   op_enable;
  logic                   op_pool_enable;
  logic                   op_write;
  logic [BUCKET_W-1:0]    op_address;
  logic                   op_data;
  logic                   compare_bank;
  logic                   compare_pool;
  logic                   compare_expect;
  logic [PART_MACROS-1:0] mismatch;

  assign bist_select = bist_en && march_running;

  hjp_march u_march (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (bist_start_q && bist_en),
    .running        (march_running),
    .op_enable      (op_enable),
    .op_pool_enable (op_pool_enable),
    .op_write       (op_write),
    .op_address     (op_address),
    .op_data        (op_data),
    .compare_bank   (compare_bank),
    .compare_pool   (compare_pool),
    .compare_expect (compare_expect),
    .mismatch       (mismatch),
    .done           (bist_done),
    .fail           (bist_fail),
    .fail_map       (sts_bist_map)
  );

  // Row buffer pool
  logic              can_take;
  logic              issue_load;
  logic [ROWS-1:0]   issue_mask;
  logic [BEAT_W-1:0] issue_data;
  logic              pool_empty;

  hjp_row_pool u_pool (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .age_limit     (age_limit),
    .arrive_valid  (p0_valid),
    .arrive_mask   (p0_mask),
    .arrive_data   (p0_data),
    .can_take      (can_take),
    .issue_load    (issue_load),
    .issue_mask    (issue_mask),
    .issue_data    (issue_data),
    .bist_select   (bist_select),
    .bist_enable   (op_pool_enable),
    .bist_write    (op_write),
    .bist_address  (op_address[POOL_ADDR_W-1:0]),
    .bist_data     (op_data),
    .bist_compare  (compare_pool),
    .bist_expect   (compare_expect),
    .bist_mismatch (mismatch[PART_MACROS-1:BANKS]),
    .empty         (pool_empty)
  );

  // Issue stage P1
  logic                   advance;
  logic                   credit_ok;
  logic                   window_open;
  logic                   p1_valid;
  logic                   move;
  logic                   move_last;
  logic                   take_credit;
  logic                   group;
  logic                   mid_beat;
  logic [LANES-1:0][31:0] lane_key;
  logic [LANES-1:0]       lane_live;
  logic [31:0]            issue_mult;
  logic [31:0]            issue_mult3;
  logic [BEAT_W-1:0]      p1_data;
  logic [ROWS-1:0]        p1_live;
  logic [1:0]             p1_slot_sel;

  hjp_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .load          (issue_load),
    .load_data     (issue_data),
    .load_mask     (issue_mask),
    .cfg_key_sel   (key_sel),
    .cfg_slot_sel  (slot_sel),
    .cfg_hash_mult (hash_mult),
    .advance       (advance),
    .credit_ok     (credit_ok),
    .window_open   (window_open),
    .p1_valid      (p1_valid),
    .can_take      (can_take),
    .move          (move),
    .move_last     (move_last),
    .take_credit   (take_credit),
    .group         (group),
    .mid_beat      (mid_beat),
    .lane_key      (lane_key),
    .lane_live     (lane_live),
    .issue_mult    (issue_mult),
    .issue_mult3   (issue_mult3),
    .row_data      (p1_data),
    .row_live      (p1_live),
    .row_slot_sel  (p1_slot_sel)
  );

  // Hash, arbitration and request crossbar
  logic                    p2_valid;
  logic                    p3_valid;
  logic                    p4_valid;
  logic                    row_enable_p3;
  logic                    row_enable_p4;
  logic                    row_enable_p5;
  logic [BANKS-1:0]        request_valid;
  logic [BANKS-1:0][7:0]   request_bucket;
  logic [BANKS-1:0][31:0]  request_key;
  logic [BANKS-1:0][1:0]   request_row;
  logic                    p5_valid;
  logic [ROWS-1:0]         p5_issue;
  logic                    p5_final;

  hjp_probe #(
    .LANES (LANES)
  ) u_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .move           (move),
    .move_last      (move_last),
    .group          (group),
    .lane_key       (lane_key),
    .lane_live      (lane_live),
    .issue_mult     (issue_mult),
    .issue_mult3    (issue_mult3),
    .advance        (advance),
    .p2_valid       (p2_valid),
    .p3_valid       (p3_valid),
    .p4_valid       (p4_valid),
    .row_enable_p3  (row_enable_p3),
    .row_enable_p4  (row_enable_p4),
    .row_enable_p5  (row_enable_p5),
    .request_valid  (request_valid),
    .request_bucket (request_bucket),
    .request_key    (request_key),
    .request_row    (request_row),
    .p5_valid       (p5_valid),
    .p5_issue       (p5_issue),
    .p5_final       (p5_final)
  );

  // Row bundle from P2 to P8
  logic                p6_valid;
  logic                p7_valid;
  logic                row_enable_p6;
  logic                row_enable_p7;
  logic                row_enable_p8;
  logic [BUNDLE_W-1:0] bundle [2:8];
  logic [8:2]          bundle_enable;

  assign bundle_enable[2] = move_last;
  assign bundle_enable[3] = row_enable_p3;
  assign bundle_enable[4] = row_enable_p4;
  assign bundle_enable[5] = row_enable_p5;
  assign bundle_enable[6] = row_enable_p6;
  assign bundle_enable[7] = row_enable_p7;
  assign bundle_enable[8] = row_enable_p8;

  hjp_row_reg #(
    .WIDTH (BUNDLE_W)
  ) u_row_p2 (
    .clk       (clk),
    .enable    (bundle_enable[2]),
    .test_mode (test_mode),
    .d         ({p1_slot_sel, p1_live, p1_data}),
    .q         (bundle[2])
  );

  for (genvar s = 3; s <= 8; s++) begin : g_row
    hjp_row_reg #(
      .WIDTH (BUNDLE_W)
    ) u_row (
      .clk       (clk),
      .enable    (bundle_enable[s]),
      .test_mode (test_mode),
      .d         (bundle[s-1]),
      .q         (bundle[s])
    );
  end

  // Table banks
  logic [BANKS-1:0]          load_enable;
  logic                      load_write;
  logic [BUCKET_W-1:0]       load_address;
  logic [WORD_W-1:0]         load_data;
  logic                      load_busy;
  logic [BANKS-1:0]          result_hit;
  logic [BANKS-1:0][31:0]    result_attribute;
  logic [BANKS-1:0][1:0]     result_row;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    hjp_bank u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .request_valid    (request_valid[b]),
      .request_bucket   (request_bucket[b]),
      .request_key      (request_key[b]),
      .request_row      (request_row[b]),
      .load_enable      (load_enable[b]),
      .load_write       (load_write),
      .load_address     (load_address),
      .load_data        (load_data),
      .bist_select      (bist_select),
      .bist_enable      (op_enable),
      .bist_write       (op_write),
      .bist_address     (op_address),
      .bist_data        (op_data),
      .bist_compare     (compare_bank),
      .bist_expect      (compare_expect),
      .auxiliary_next   (load_busy || bist_select),
      .result_hit       (result_hit[b]),
      .result_attribute (result_attribute[b]),
      .result_row       (result_row[b]),
      .bist_mismatch    (mismatch[b])
    );
  end

  // Response crossbar
  logic                   p8_valid;
  logic [ROWS-1:0]        p8_issue;
  logic                   p8_final;
  logic [ROWS-1:0]        p8_hit;
  logic [ROWS-1:0][31:0]  p8_attribute;

  hjp_gather u_gather (
    .clk              (clk),
    .rst_n            (rst_n),
    .result_hit       (result_hit),
    .result_attribute (result_attribute),
    .result_row       (result_row),
    .p5_valid         (p5_valid),
    .p5_issue         (p5_issue),
    .p5_final         (p5_final),
    .p6_valid         (p6_valid),
    .p7_valid         (p7_valid),
    .row_enable_p6    (row_enable_p6),
    .row_enable_p7    (row_enable_p7),
    .row_enable_p8    (row_enable_p8),
    .p8_valid         (p8_valid),
    .p8_issue         (p8_issue),
    .p8_final         (p8_final),
    .p8_hit           (p8_hit),
    .p8_attribute     (p8_attribute)
  );

  // Append stage
  logic              p9_valid;
  logic [2:0]        p9_count;
  logic [BEAT_W-1:0] p9_data;

  hjp_append u_append (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .p8_valid     (p8_valid),
    .p8_issue     (p8_issue),
    .p8_final     (p8_final),
    .p8_hit       (p8_hit),
    .p8_attribute (p8_attribute),
    .p8_data      (bundle[8][BEAT_W-1:0]),
    .p8_live      (bundle[8][BEAT_W +: ROWS]),
    .p8_slot_sel  (bundle[8][BEAT_W+ROWS +: 2]),
    .p9_valid     (p9_valid),
    .p9_count     (p9_count),
    .p9_data      (p9_data)
  );

  // Compactor and rows-out register
  logic       pipe_empty;
  logic       refund;
  logic [1:0] hold_count;

  assign pipe_empty = !p1_valid && !p2_valid && !p3_valid && !p4_valid &&
                      !p5_valid && !p6_valid && !p7_valid && !p8_valid;

  hjp_compactor u_compact (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .p9_valid     (p9_valid),
    .p9_count     (p9_count),
    .p9_data      (p9_data),
    .pipe_empty   (pipe_empty),
    .flush_cycles (flush_cycles),
    .refund       (refund),
    .hold_count   (hold_count),
    .rout_data    (rout_data),
    .rout_mask    (rout_mask),
    .rout_valid   (rout_valid)
  );

  // Credits
  logic clear_done;

  hjp_credit u_credit (
    .clk          (clk),
    .rst_n        (rst_n),
    .rout_credit  (credit_in),
    .refund       (refund),
    .take         (take_credit),
    .credit_ok    (credit_ok),
    .announce     (clear_done),
    .release_beat (move_last),
    .rin_credit   (rin_credit)
  );

  // Table load
  logic drained;
  logic load_idle;

  // A load word reaches a macro two cycles after the drain ends, through the
  // bank load register, so a probe still reading in P5 is already safe.
  assign drained = !mid_beat && !p2_valid && !p3_valid && !p4_valid;

  hjp_load_ctrl u_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .tl_data      (tl_data),
    .tl_valid     (tl_valid),
    .tl_ready     (tl_ready),
    .drained      (drained),
    .window_open  (window_open),
    .load_enable  (load_enable),
    .load_write   (load_write),
    .load_address (load_address),
    .load_data    (load_data),
    .load_busy    (load_busy),
    .ready        (sts_ready),
    .clear_done   (clear_done),
    .idle         (load_idle)
  );

`ifndef SYNTHESIS
  // The checks judge the state only once the reset has acted: from a random
  // start the reset input reaches the partition an edge late, and that edge
  // takes random state.
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // No probe is in flight while a load or clear writes the banks
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) load_busy |-> !(mid_beat || p2_valid || p3_valid || p4_valid));
`endif

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= !p0_valid && pool_empty && pipe_empty && !p9_valid &&
                  (hold_count == 2'd0) && !rout_valid && load_idle;
    end
  end

endmodule
