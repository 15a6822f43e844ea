// Clock and reset generator

module hjp_clock_reset #(
  parameter real   DEFAULT_PERIOD_NS = 0.714,
  parameter string PERIOD_PLUSARG    = "period_ns=%f",
  parameter real   START_NS          = 0.0
) (
  output logic clk,
  output logic rst_n
);

  real    period_ns;
  longint cycle = 0;

  // Count the edge before raising the clock, so that a process woken by the
  // edge already sees its number.
  initial begin
    period_ns = DEFAULT_PERIOD_NS;
    if ($value$plusargs(PERIOD_PLUSARG, period_ns))
      $display("clock period %0.3f ns", period_ns);
    clk = 1'b0;
    #(START_NS);
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial rst_n = 1'b0;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Assert the reset on a falling edge for a number of rising edges.
  task automatic assert_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

endmodule
