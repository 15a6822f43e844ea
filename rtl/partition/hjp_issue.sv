// Issue stage P1

module hjp_issue
  import hjp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // Beat from the row buffer
  input  logic                    load,
  input  logic [BEAT_W-1:0]       load_data,
  input  logic [ROWS-1:0]         load_mask,

  // Configuration
  input  logic [1:0]              cfg_key_sel,
  input  logic [1:0]              cfg_slot_sel,
  input  logic [31:0]             cfg_hash_mult,

  // Flow control
  input  logic                    advance,
  input  logic                    credit_ok,
  input  logic                    window_open,
  output logic                    p1_valid,
  output logic                    can_take,
  output logic                    move,
  output logic                    move_last,
  output logic                    take_credit,
  output logic                    group,
  output logic                    mid_beat,

  // Lanes of the issued group
  output logic [LANES-1:0][31:0]  lane_key,
  output logic [LANES-1:0]        lane_live,
  output logic [31:0]             issue_mult,
  output logic [31:0]             issue_mult3,

  // Row bundle for P2
  output logic [BEAT_W-1:0]       row_data,
  output logic [ROWS-1:0]         row_live,
  output logic [1:0]              row_slot_sel
);

  // P1 row register
  logic [BEAT_W+ROWS-1:0] p1_bundle;

  hjp_row_reg #(
    .WIDTH (BEAT_W + ROWS)
  ) u_row_p1 (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .d         ({load_mask, load_data}),
    .q         (p1_bundle)
  );

  logic [ROWS-1:0] p1_mask;

  assign row_data = p1_bundle[BEAT_W-1:0];
  assign p1_mask = p1_bundle[BEAT_W+ROWS-1:BEAT_W];

  // Group sequencing
  logic last;

  if (LANES == 4) begin : g_one_group
    assign group = 1'b0;
    assign last = 1'b1;
  end else begin : g_two_groups
    logic group_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group_q <= 1'b0;
      end else if (move) begin
        group_q <= !group_q;
      end
    end

    assign group = group_q;
    assign last = group_q;
  end

  assign mid_beat = group;

  // Valid and moves
  assign move = p1_valid && advance && (mid_beat || (credit_ok && window_open));
  assign move_last = move && last;
  assign take_credit = move && !mid_beat;
  assign can_take = !p1_valid || move_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else if (load) begin
      p1_valid <= 1'b1;
    end else if (move_last) begin
      p1_valid <= 1'b0;
    end
  end

  // Hold the issue configuration from the move of the first group to that
  // of the last, so that every group of a beat uses the same values
  logic [1:0]  issue_key_sel;
  logic [1:0]  issue_slot_sel;
  logic        hold_config;

  assign hold_config = mid_beat ? !move_last : (move && !last);

  always_ff @(posedge clk) begin
    if (!hold_config) begin
      issue_key_sel  <= cfg_key_sel;
      issue_slot_sel <= cfg_slot_sel;
      issue_mult     <= cfg_hash_mult;
      issue_mult3    <= cfg_hash_mult + {cfg_hash_mult[30:0], 1'b0};
    end
  end

  assign row_slot_sel = issue_slot_sel;

  // Select the probed key of each row
  logic [ROWS-1:0][31:0] row_key;

  for (genvar r = 0; r < ROWS; r++) begin : g_row_key
    logic [4*KEY_W-1:0] keys;
    assign keys = row_data[ROW_W*r+KEY_LSB +: 4*KEY_W];
    assign row_key[r] = keys[KEY_W*issue_key_sel +: KEY_W];
    assign row_live[r] = p1_mask[r] && (row_key[r] != '0);
  end

  // Map the group onto the lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (LANES == 4) begin : g_direct
      assign lane_key[l] = row_key[l];
      assign lane_live[l] = row_live[l];
    end else begin : g_grouped
      assign lane_key[l] = group ? row_key[l+2] : row_key[l];
      assign lane_live[l] = group ? row_live[l+2] : row_live[l];
    end
  end

endmodule
