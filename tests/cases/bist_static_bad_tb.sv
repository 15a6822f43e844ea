// Bad case of the BIST mode stability check

module bist_static_bad_tb;

  logic       clk = 1'b0;
  logic [3:0] part_bist_en = '0;
  logic [3:0] part_rst_n = '0;

  hjp_top_bist_static u_check (
    .clk          (clk),
    .part_bist_en (part_bist_en),
    .part_rst_n   (part_rst_n)
  );

  always #1 clk = ~clk;

  // change the mode in reset, then once out of it
  initial begin
    repeat (3) @(negedge clk);
    part_bist_en = 4'b0001;
    repeat (3) @(negedge clk);
    part_rst_n = 4'b1111;
    repeat (3) @(negedge clk);
    part_bist_en = 4'b0011;
    repeat (3) @(negedge clk);
    $display("bist static bad case: the change out of reset went unreported");
    $finish;
  end

endmodule
