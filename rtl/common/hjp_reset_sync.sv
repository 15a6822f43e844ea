// Reset synchronizer

module hjp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic hold_n;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // hand the port reset to scan in test mode
  // The bypass is built from kit cells, so that synthesis cannot merge it into
  // the logic that the reset feeds. With test_mode held low, case analysis then
  // stops the port reset at this mux and every other path runs through the flops.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (hold_n),
    .Y  (rst_out_n)
  );

endmodule
