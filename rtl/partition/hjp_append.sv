// Append stage P8

module hjp_append
  import hjp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Row results at P8
  input  logic                     p8_valid,
  input  logic [ROWS-1:0]          p8_issue,
  input  logic                     p8_final,
  input  logic [ROWS-1:0]          p8_hit,
  input  logic [ROWS-1:0][31:0]    p8_attribute,

  // Row bundle at P8
  input  logic [BEAT_W-1:0]        p8_data,
  input  logic [ROWS-1:0]          p8_live,
  input  logic [1:0]               p8_slot_sel,

  // Survivors at P9, packed into the low rows
  output logic                     p9_valid,
  output logic [2:0]               p9_count,
  output logic [BEAT_W-1:0]        p9_data
);

  // Collect the rows issued ahead of the final cycle of a beat
  logic [ROWS-1:0]       collected_hit;
  logic [ROWS-1:0][31:0] collected_attribute;
  logic                  collect;

  assign collect = p8_valid && !p8_final;

  for (genvar r = 0; r < ROWS; r++) begin : g_collect
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        collected_hit[r] <= 1'b0;
      end else if (collect && p8_issue[r]) begin
        collected_hit[r] <= p8_hit[r];
      end
    end

    always_ff @(posedge clk) begin
      if (collect && p8_issue[r]) begin
        collected_attribute[r] <= p8_attribute[r];
      end
    end
  end

  // Fill the slot of each surviving row
  logic [ROWS-1:0]             survive;
  logic [ROWS-1:0][ROW_W-1:0]  filled;

  for (genvar r = 0; r < ROWS; r++) begin : g_fill
    logic        hit;
    logic [31:0] attribute;
    logic [ROW_W-1:0] row;

    assign hit = p8_issue[r] ? p8_hit[r] : collected_hit[r];
    assign attribute = p8_issue[r] ? p8_attribute[r] : collected_attribute[r];
    assign survive[r] = p8_live[r] && hit;
    assign row = p8_data[ROW_W*r +: ROW_W];

    // The slot is chosen by a case with constant part-selects, because the sign-off's
    // netlist simulation misplaces a variable part-select with a negative offset.
    always_comb begin
      filled[r] = row;
      case (p8_slot_sel)
        2'd0: filled[r][SLOT_LSB+ATTR_W*0 +: ATTR_W] = attribute;
        2'd1: filled[r][SLOT_LSB+ATTR_W*1 +: ATTR_W] = attribute;
        2'd2: filled[r][SLOT_LSB+ATTR_W*2 +: ATTR_W] = attribute;
        default: filled[r][SLOT_LSB+ATTR_W*3 +: ATTR_W] = attribute;
      endcase
    end
  end

  // Pack the survivors into the low rows
  logic [ROWS-1:0][1:0]       rank;
  logic [ROWS-1:0][ROW_W-1:0] packed_rows;
  logic [2:0]                 count;

  always_comb begin
    count = '0;
    for (int r = 0; r < ROWS; r++) begin
      rank[r] = count[1:0];
      count = count + 3'(survive[r]);
    end
  end

  for (genvar j = 0; j < ROWS; j++) begin : g_pack
    always_comb begin
      packed_rows[j] = '0;
      for (int r = j; r < ROWS; r++) begin
        if (survive[r] && rank[r] == 2'(j)) begin
          packed_rows[j] = packed_rows[j] | filled[r];
        end
      end
    end
  end

  // P9 register
  hjp_row_reg #(
    .WIDTH (BEAT_W)
  ) u_row_p9 (
    .clk       (clk),
    .enable    (p8_final),
    .test_mode (test_mode),
    .d         (packed_rows),
    .q         (p9_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p9_valid <= 1'b0;
      p9_count <= '0;
    end else begin
      p9_valid <= p8_final;
      p9_count <= p8_final ? count : 3'd0;
    end
  end

endmodule
