// Control outputs after reset, from an unknown start

`timescale 1ns/1ps

module xprop_tb;

  `include "netsim_dut.svh"

  localparam real CORE_PERIOD_NS = 0.714;
  localparam real APB_PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 56;
  localparam int APB_RESET_CYCLES = 2;

  // Reset acts through the synchronizer and the reset pipeline at the top,
  // so the outputs are judged from the last cycle of the reset on.
  localparam int CHECK_CYCLES = 400;

`ifdef NETSIM_TOP
  localparam int OUTPUTS = 9;
  string names [OUTPUTS] = '{"tl_ready", "rin_credit", "rout_valid", "rout_mask", "rout_link_up",
                             "bist_done", "bist_fail", "apb_pready", "apb_pslverr"};
  function automatic logic [3:0] value(int index);
    case (index)
      0: return 4'(tl_ready);
      1: return 4'(rin_credit);
      2: return 4'(rout_valid);
      3: return rout_mask;
      4: return 4'(rout_link_up);
      5: return 4'(bist_done);
      6: return 4'(bist_fail);
      7: return 4'(apb_pready);
      default: return 4'(apb_pslverr);
    endcase
  endfunction

  always #(APB_PERIOD_NS / 2.0) apb_pclk = !apb_pclk;
`else
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"tl_ready", "rin_credit", "rout_valid", "rout_mask", "bist_done", "bist_fail",
                             "sts_idle", "sts_ready"};
  function automatic logic [3:0] value(int index);
    case (index)
      0: return 4'(tl_ready);
      1: return 4'(rin_credit);
      2: return 4'(rout_valid);
      3: return rout_mask;
      4: return 4'(bist_done);
      5: return 4'(bist_fail);
      6: return 4'(sts_idle);
      default: return 4'(sts_ready);
    endcase
  endfunction
`endif

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  int known_from [OUTPUTS];
  int first_unknown [OUTPUTS];
  int failures = 0;

  // Return 1 when a value holds no X or Z.
  function automatic bit is_known(logic [3:0] bits);
    return !$isunknown(bits);
  endfunction

  initial begin
    core_rst_n = 1'b0;
`ifdef NETSIM_TOP
    apb_presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
        $display("%s: apb_presetn released at %0.3f ns", LEVEL, $realtime);
      end
    join_none
`endif
    foreach (known_from[index]) begin
      known_from[index] = -1;
      first_unknown[index] = -1;
    end

    // hold the reset for its minimum length and note when each output settles
    $display("%s: core_rst_n low for %0d cycles from an unknown state", LEVEL, RESET_CYCLES);
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (is_known(value(index)) && known_from[index] < 0)
          known_from[index] = cycle;
        if (!is_known(value(index)))
          known_from[index] = -1;
      end
    end

    // release and check every cycle from the last one in reset
    core_rst_n = 1'b1;
    $display("%s: core_rst_n released at %0.3f ns", LEVEL, $realtime);
    for (int cycle = 0; cycle <= CHECK_CYCLES; cycle++) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (!is_known(value(index)) && first_unknown[index] < 0)
          first_unknown[index] = cycle;
      end
      @(negedge core_clk);
    end

    foreach (names[index]) begin
      if (first_unknown[index] >= 0) begin
        failures++;
        $display("%s FAIL, unknown %0d cycles after the release", names[index], first_unknown[index]);
      end else begin
        $display("%s PASS, known from reset cycle %0d on", names[index], known_from[index]);
      end
    end
    if (failures == 0)
      $display("XPROP PASS: %s, %0d outputs known through %0d cycles after a reset of %0d", LEVEL, OUTPUTS,
               CHECK_CYCLES, RESET_CYCLES);
    else
      $display("XPROP FAIL: %s, %0d of %0d outputs unknown after reset", LEVEL, failures, OUTPUTS);
    $display("%0d passed, %0d failed", OUTPUTS - failures, failures);
    $finish;
  end

endmodule
