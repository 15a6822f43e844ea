// BIST mode stability check

// The top's constraints leave the paths into the partitions' bist_en pins
// untimed, because the mode is static: it may change only while the
// partition that reads it is held in reset. The check is bound into the
// design, so it runs beside the sign-off's bench (make bist-static), not in it.
module hjp_top_bist_static #(
  parameter int PARTITIONS = 4
) (
  input logic                  clk,
  input logic [PARTITIONS-1:0] part_bist_en,
  input logic [PARTITIONS-1:0] part_rst_n
);

  logic [PARTITIONS-1:0] previous;
  logic                  started = 1'b0;

  // compare each copy with the last cycle's
  always_ff @(posedge clk) begin
    previous <= part_bist_en;
    started  <= 1'b1;
    if (started) begin
      for (int part = 0; part < PARTITIONS; part++) begin
        if (part_bist_en[part] !== previous[part] && part_rst_n[part] !== 1'b0)
          $error("bist_en of partition %0d changed out of reset", part);
      end
    end
  end

endmodule

bind hjp_top hjp_top_bist_static u_bist_static (
  .clk          (core_clk),
  .part_bist_en (part_bist_en),
  .part_rst_n   (part_rst_n)
);
