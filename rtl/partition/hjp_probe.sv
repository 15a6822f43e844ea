// Hash, arbitration and request crossbar, P2 to P4

module hjp_probe
  import hjp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Group leaving P1
  input  logic                          move,
  input  logic                          move_last,
  input  logic                          group,
  input  logic [LANES-1:0][31:0]        lane_key,
  input  logic [LANES-1:0]              lane_live,
  input  logic [31:0]                   issue_mult,
  input  logic [31:0]                   issue_mult3,

  // Pipeline state
  output logic                          advance,
  output logic                          p2_valid,
  output logic                          p3_valid,
  output logic                          p4_valid,
  output logic                          row_enable_p3,
  output logic                          row_enable_p4,
  output logic                          row_enable_p5,

  // Requests to the banks
  output logic [BANKS-1:0]              request_valid,
  output logic [BANKS-1:0][7:0]         request_bucket,
  output logic [BANKS-1:0][31:0]        request_key,
  output logic [BANKS-1:0][1:0]         request_row,

  // Issue record at P5
  output logic                          p5_valid,
  output logic [ROWS-1:0]               p5_issue,
  output logic                          p5_final
);

  // Beat state of P2 to P4
  logic p2_last;
  logic p3_last;
  logic p4_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p2_last  <= 1'b0;
      p3_valid <= 1'b0;
      p3_last  <= 1'b0;
      p4_valid <= 1'b0;
      p4_last  <= 1'b0;
    end else if (advance) begin
      p2_valid <= move;
      p2_last  <= move_last;
      p3_valid <= p2_valid;
      p3_last  <= p2_last;
      p4_valid <= p3_valid;
      p4_last  <= p3_last;
    end
  end

  // Row of each lane at P4
  logic [LANES-1:0][1:0] lane_row;

  if (LANES == 4) begin : g_one_group
    logic unused_group;

    assign unused_group = group;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_row[l] = 2'(l);
    end
  end else begin : g_two_groups
    logic p2_group;
    logic p3_group;
    logic p4_group;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p2_group <= 1'b0;
        p3_group <= 1'b0;
        p4_group <= 1'b0;
      end else if (advance) begin
        p2_group <= group;
        p3_group <= p2_group;
        p4_group <= p3_group;
      end
    end

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_row[l] = {p4_group, 1'(l)};
    end
  end

  // Gate the lane registers of each stage
  logic clk_p2;
  logic clk_p3;
  logic clk_p4;
  logic enable_p3;
  logic enable_p4;

  assign enable_p3 = advance && p2_valid;
  assign enable_p4 = advance && p3_valid;

  hjp_clock_gate u_gate_p2 (
    .clk       (clk),
    .enable    (move),
    .test_mode (test_mode),
    .gclk      (clk_p2)
  );

  hjp_clock_gate u_gate_p3 (
    .clk       (clk),
    .enable    (enable_p3),
    .test_mode (test_mode),
    .gclk      (clk_p3)
  );

  hjp_clock_gate u_gate_p4 (
    .clk       (clk),
    .enable    (enable_p4),
    .test_mode (test_mode),
    .gclk      (clk_p4)
  );

  // Multiples of HASH_MULT that the beat in P2 uses
  logic [31:0] p2_mult;
  logic [31:0] p2_mult3;

  always_ff @(posedge clk_p2) begin
    p2_mult  <= issue_mult;
    p2_mult3 <= issue_mult3;
  end

  // Hash of each lane
  logic [LANES-1:0][31:0] p3_key;
  logic [LANES-1:0]       p3_live;
  logic [LANES-1:0][3:0]  p3_bank;
  logic [LANES-1:0][7:0]  p3_bucket;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hjp_hash_lane u_hash (
      .clk_p2    (clk_p2),
      .clk_p3    (clk_p3),
      .key       (lane_key[l]),
      .live      (lane_live[l]),
      .p2_mult   (p2_mult),
      .p2_mult3  (p2_mult3),
      .p3_key    (p3_key[l]),
      .p3_live   (p3_live[l]),
      .p3_bank   (p3_bank[l]),
      .p3_bucket (p3_bucket[l])
    );
  end

  // Decode the banks and compare them pairwise ahead of P4, so that the
  // replay decision at P4 starts from registers
  logic [LANES-1:0][BANKS-1:0] p3_bank_select;
  logic [LANES-1:0][LANES-1:0] p3_same_bank;

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign p3_bank_select[l][b] = (p3_bank[l] == BANK_W'(b));
    end
    for (genvar j = 0; j < LANES; j++) begin : g_pair
      if (j < l) begin : g_lower
        assign p3_same_bank[l][j] = (p3_bank[l] == p3_bank[j]);
      end else begin : g_other
        assign p3_same_bank[l][j] = 1'b0;
      end
    end
  end

  // P4 lane registers
  logic [LANES-1:0][BANKS-1:0] p4_bank_select;
  logic [LANES-1:0][LANES-1:0] p4_same_bank;
  logic [LANES-1:0][7:0]       p4_bucket;
  logic [LANES-1:0][31:0]      p4_key;

  always_ff @(posedge clk_p4) begin
    p4_bank_select <= p3_bank_select;
    p4_same_bank   <= p3_same_bank;
    p4_bucket      <= p3_bucket;
    p4_key         <= p3_key;
  end

  // Grant the lowest pending lane of each bank
  logic [LANES-1:0] pending;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] grant;
  logic [LANES-1:0] remaining;
  logic             final_cycle;

  for (genvar l = 0; l < LANES; l++) begin : g_grant
    logic [LANES-1:0] conflicts;
    for (genvar j = 0; j < LANES; j++) begin : g_pair
      assign conflicts[j] = pending[j] && p4_same_bank[l][j];
    end
    assign blocked[l] = |conflicts;
  end

  assign grant = pending & ~blocked;
  assign remaining = pending & blocked;
  assign advance = !(|remaining);
  assign final_cycle = p4_valid && p4_last && !(|remaining);

  // Replay the blocked lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (advance) begin
      pending <= p3_valid ? p3_live : '0;
    end else begin
      pending <= remaining;
    end
  end

  // Steer the granted lanes to their banks
  for (genvar b = 0; b < BANKS; b++) begin : g_crossbar
    logic [LANES-1:0] lane_grant;
    logic [7:0]       bucket;
    logic [31:0]      key;
    logic [1:0]       row;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lane_grant[l] = grant[l] && p4_bank_select[l][b];
    end

    always_comb begin
      bucket = '0;
      key = '0;
      row = '0;
      for (int l = 0; l < LANES; l++) begin
        bucket = bucket | ({8{lane_grant[l]}} & p4_bucket[l]);
        key = key | ({32{lane_grant[l]}} & p4_key[l]);
        row = row | ({2{lane_grant[l]}} & lane_row[l]);
      end
    end

    assign request_valid[b] = |lane_grant;
    assign request_bucket[b] = bucket;
    assign request_key[b] = key;
    assign request_row[b] = row;
  end

  // Record the rows issued in this cycle
  logic [ROWS-1:0] issue_rows;

  always_comb begin
    issue_rows = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        issue_rows[lane_row[l]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
      p5_issue <= '0;
      p5_final <= 1'b0;
    end else begin
      p5_valid <= (|grant) || final_cycle;
      p5_issue <= issue_rows;
      p5_final <= final_cycle;
    end
  end

  // Row bundle enables
  assign row_enable_p3 = advance && p2_valid && p2_last;
  assign row_enable_p4 = advance && p3_valid && p3_last;
  assign row_enable_p5 = final_cycle;

endmodule
