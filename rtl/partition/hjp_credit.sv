// Row link credits

module hjp_credit
  import hjp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Credits of the next receiver
  input  logic rout_credit,
  input  logic refund,
  input  logic take,
  output logic credit_ok,

  // Credits returned to the sender
  input  logic announce,
  input  logic release_beat,
  output logic rin_credit
);

  // Count the credits held for the next receiver. The take comes late in the
  // cycle, so both outcomes are prepared and the take selects one.
  logic [CREDIT_W-1:0] count;
  logic [CREDIT_W-1:0] count_kept;
  logic [CREDIT_W-1:0] count_taken;

  assign count_kept = count + CREDIT_W'(rout_credit) + CREDIT_W'(refund);
  assign count_taken = count_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      credit_ok <= 1'b0;
    end else if (take) begin
      count     <= count_taken;
      credit_ok <= (count_taken != '0);
    end else begin
      count     <= count_kept;
      credit_ok <= (count_kept != '0);
    end
  end

  // Return one pulse a cycle for every credit owed to the sender
  logic [CREDIT_W-1:0] owed;
  logic                owed_any;
  logic [CREDIT_W-1:0] owed_kept;

  assign owed_any = (owed != '0);
  assign owed_kept = owed + (announce ? CREDIT_W'(CREDITS) : '0) - CREDIT_W'(owed_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed       <= '0;
      rin_credit <= 1'b0;
    end else begin
      owed       <= release_beat ? owed_kept + CREDIT_W'(1) : owed_kept;
      rin_credit <= owed_any;
    end
  end

`ifndef SYNTHESIS
  // The checks judge the state only once the reset has acted: from a random
  // start the reset input reaches the partition an edge late, and that edge
  // takes random state.
  logic checks_on = 1'b0;
  always @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  // Check the counts against the link size
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) count <= CREDIT_W'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) owed <= CREDIT_W'(CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !checks_on) take |-> credit_ok);
`endif

endmodule
