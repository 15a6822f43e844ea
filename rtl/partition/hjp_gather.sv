// Response crossbar, P6 and P7

module hjp_gather
  import hjp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Bank results
  input  logic [BANKS-1:0]             result_hit,
  input  logic [BANKS-1:0][31:0]       result_attribute,
  input  logic [BANKS-1:0][1:0]        result_row,

  // Issue record at P5
  input  logic                         p5_valid,
  input  logic [ROWS-1:0]              p5_issue,
  input  logic                         p5_final,

  // Pipeline state
  output logic                         p6_valid,
  output logic                         p7_valid,
  output logic                         row_enable_p6,
  output logic                         row_enable_p7,
  output logic                         row_enable_p8,

  // Row results at P8
  output logic                         p8_valid,
  output logic [ROWS-1:0]              p8_issue,
  output logic                         p8_final,
  output logic [ROWS-1:0]              p8_hit,
  output logic [ROWS-1:0][31:0]        p8_attribute
);

  localparam int GROUPS = BANKS / 4;

  // Delay the issue record alongside the results
  logic [ROWS-1:0] p6_issue;
  logic            p6_final;
  logic [ROWS-1:0] p7_issue;
  logic            p7_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
      p6_issue <= '0;
      p6_final <= 1'b0;
      p7_valid <= 1'b0;
      p7_issue <= '0;
      p7_final <= 1'b0;
      p8_valid <= 1'b0;
      p8_issue <= '0;
      p8_final <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
      p6_issue <= p5_issue;
      p6_final <= p5_final;
      p7_valid <= p6_valid;
      p7_issue <= p6_issue;
      p7_final <= p6_final;
      p8_valid <= p7_valid;
      p8_issue <= p7_issue;
      p8_final <= p7_final;
    end
  end

  assign row_enable_p6 = p5_final;
  assign row_enable_p7 = p6_final;
  assign row_enable_p8 = p7_final;

  // Gather each group of four banks by row
  logic [GROUPS-1:0][ROWS-1:0]       group_hit;
  logic [GROUPS-1:0][ROWS-1:0][31:0] group_attribute;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [3:0]  select;
      logic [31:0] attribute;

      for (genvar k = 0; k < 4; k++) begin : g_bank
        assign select[k] = result_hit[4*g+k] && (result_row[4*g+k] == 2'(r));
      end

      always_comb begin
        attribute = '0;
        for (int k = 0; k < 4; k++) begin
          attribute = attribute | ({32{select[k]}} & result_attribute[4*g+k]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          group_hit[g][r] <= 1'b0;
        end else begin
          group_hit[g][r] <= |select;
        end
      end

      always_ff @(posedge clk) begin
        group_attribute[g][r] <= attribute;
      end
    end
  end

  // Gather the groups by row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic        hit;
    logic [31:0] attribute;

    always_comb begin
      hit = 1'b0;
      attribute = '0;
      for (int g = 0; g < GROUPS; g++) begin
        hit = hit | group_hit[g][r];
        attribute = attribute | group_attribute[g][r];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        p8_hit[r] <= 1'b0;
      end else begin
        p8_hit[r] <= hit;
      end
    end

    always_ff @(posedge clk) begin
      p8_attribute[r] <= attribute;
    end
  end

endmodule
