// Spine station

module hjp_station
  import hjp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [BEAT_W-1:0] up_data,
  input  logic [ROWS-1:0]   up_mask,
  input  logic              up_valid,
  output logic              up_credit,

  output logic [BEAT_W-1:0] down_data,
  output logic [ROWS-1:0]   down_mask,
  output logic              down_valid,
  input  logic              down_credit
);

  logic data_clk;

  // clock the row data only with a beat
  hjp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (up_valid),
    .test_mode (test_mode),
    .gclk      (data_clk)
  );

  always_ff @(posedge data_clk) begin
    down_data <= up_data;
  end

  // pass the beat and credit controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      down_mask  <= '0;
      up_credit  <= 1'b0;
    end else begin
      down_valid <= up_valid;
      down_mask  <= up_valid ? up_mask : '0;
      up_credit  <= down_credit;
    end
  end

endmodule
