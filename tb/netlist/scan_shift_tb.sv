// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  `include "netsim_dut.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;
  localparam int MARKER_AT = 16;
  localparam int MARKER_BITS = 16;

  // chain table: length and inversion of each chain
  int length [CHAINS];
  bit inverting [CHAINS];
  int longest = 0;
  int cycles;

  logic [CHAINS-1:0] seen [];

  // Return the bit shifted into a chain at a cycle: alternating, with a
  // marker that carries the chain number.
  function automatic logic pattern(int chain, int cycle);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 8'(chain), 4'b0100};
    if (cycle >= MARKER_AT && cycle < MARKER_AT + MARKER_BITS)
      return marker[MARKER_BITS - 1 - (cycle - MARKER_AT)];
    return logic'(cycle[0] ^ chain[0]);
  endfunction

  // Return 1 when a scan output delivers the pattern of a chain after a delay, with an inversion.
  function automatic bit delivers(int chain, int delay, bit invert, output int first_bad, input int source = chain);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (pattern(source, cycle - delay) ^ invert)) begin
        first_bad = cycle;
        return 1'b0;
      end
    end
    first_bad = -1;
    return 1'b1;
  endfunction

  // both clocks at the shift period
  always #(PERIOD_NS / 2.0) core_clk = !core_clk;
`ifdef NETSIM_TOP
  always @(core_clk) apb_pclk = core_clk;
  initial apb_presetn = 1'b1;
`endif

  string table_path;
  int    loaded = 0;
  int    failures = 0;

  // registers behind the reset synchronizers: chain, position and the value
  // after a capture with the resets low and after one with them released
  int    point_chain [$];
  int    point_position [$];
  bit    point_reset [$];
  bit    point_release [$];
  string point_name [$];
  int    bypass_failures = 0;

  // Shift every chain from a falling edge for a number of cycles, loading 1
  // into every register and recording scan_out before each shift edge.
  task automatic shift_ones(int shifts);
    for (int shift = 0; shift < shifts; shift++) begin
      seen[shift] = scan_out;
      for (int index = 0; index < CHAINS; index++)
        scan_in[index] = logic'(~((shifts - 1 - shift) & 1));
      @(negedge core_clk);
    end
  endtask

  // Return the value that a register held after the capture. Each stage
  // passes its inverted output on, so the bit shifted out before edge s of a
  // chain of length L is position L-1-s, inverted when s is even.
  function automatic logic captured(int chain, int position);
    int shift;
    shift = length[chain] - 1 - position;
    return seen[shift][chain] ^ logic'(~shift[0]);
  endfunction

  // Judge every register after a capture against one of its two values.
  function automatic void judge_points(string phase, bit released);
    int bad;
    bad = 0;
    foreach (point_chain[i]) begin
      logic value;
      logic expected;
      value = captured(point_chain[i], point_position[i]);
      expected = released ? point_release[i] : point_reset[i];
      if (value !== expected) begin
        bad++;
        $display("bypass %s: FAIL %s (chain %0d position %0d) holds %b, expected %b", phase, point_name[i],
                 point_chain[i], point_position[i], value, expected);
      end
    end
    if (bad == 0)
      $display("bypass %s: PASS, %0d registers", phase, point_chain.size());
    bypass_failures += bad;
  endfunction

  // outputs that a reset clears, padded to a byte
  function automatic logic [7:0] reset_outputs();
`ifdef NETSIM_TOP
    return {tl_ready, rin_credit, rout_valid, |rout_mask, rout_link_up, apb_pready, apb_pslverr, 1'b0};
`else
    return {tl_ready, rin_credit, rout_valid, |rout_mask, 4'b0000};
`endif
  endfunction

  // Compare the outputs that a core or APB reset clears with given values.
  function automatic void judge_outputs(string phase, logic [7:0] expected);
    logic [7:0] value;
    value = reset_outputs();
    if (value !== expected) begin
      bypass_failures++;
      $display("bypass %s: FAIL outputs tl_ready rin_credit rout_valid rout_mask rout_link_up apb_pready apb_pslverr %b, expected %b",
               phase, value[7:1], expected[7:1]);
    end else begin
      $display("bypass %s: PASS, outputs %b", phase, value[7:1]);
    end
  endfunction

  task automatic set_resets(logic value);
    core_rst_n = value;
`ifdef NETSIM_TOP
    apb_presetn = value;
`endif
  endtask

  initial begin
    int file;
    int chain;
    int chain_length;
    int chain_inverting;

    // read the chain table
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read %s", table_path);
      $fatal(1);
    end
    foreach (length[index]) length[index] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverting) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverting[chain] = chain_inverting[0];
        longest = (chain_length > longest) ? chain_length : longest;
        loaded++;
      end
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $display("SCAN SHIFT FAIL: the table gives %0d of %0d chains", loaded, CHAINS);
      $fatal(1);
    end
    cycles = longest + MARGIN;
    seen = new[cycles];
    $display("%s: %0d chains, longest %0d, shifting %0d cycles", LEVEL, CHAINS, longest, cycles);

    // shift with the resets released
    core_rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      seen[cycle] = scan_out;
      for (int index = 0; index < CHAINS; index++)
        scan_in[index] = pattern(index, cycle);
      if (cycle % 500 == 0)
        $display("%s: cycle %0d of %0d", LEVEL, cycle, cycles);
    end

    // compare each chain with its table row
    for (int index = 0; index < CHAINS; index++) begin
      int first_bad;
      if (delivers(index, length[index], inverting[index], first_bad)) begin
        $display("chain %0d: PASS, length %0d, %s", index, length[index],
                 inverting[index] ? "inverting" : "not inverting");
        continue;
      end
      failures++;
      $display("chain %0d: FAIL, expected length %0d %s, first difference at cycle %0d (seen %b)", index,
               length[index], inverting[index] ? "inverting" : "not inverting", first_bad,
               seen[first_bad][index]);

      // look for the chain whose pattern the output does carry, and its length
      for (int source = 0; source < CHAINS; source++) begin
        for (int delay = 1; delay + MARKER_AT + MARKER_BITS <= cycles; delay++) begin
          int ignored;
          if (delivers(index, delay, 1'b0, ignored, source) || delivers(index, delay, 1'b1, ignored, source)) begin
            $display("chain %0d: scan_out[%0d] carries the pattern of scan_in[%0d] after %0d cycles, %s", index,
                     index, source, delay, delivers(index, delay, 1'b1, ignored, source) ? "inverted" : "not inverted");
            break;
          end
        end
      end
    end

    // read the registers behind the reset synchronizers
    if ($value$plusargs("bypass=%s", table_path)) begin
      int position;
      int reset_value;
      int release_value;
      string name;
      file = $fopen(table_path, "r");
      if (file == 0) begin
        $display("SCAN SHIFT FAIL: cannot read %s", table_path);
        $fatal(1);
      end
      while ($fscanf(file, "%d %d %d %d %s\n", chain, position, reset_value, release_value, name) == 5) begin
        if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
          $display("SCAN SHIFT FAIL: %s at chain %0d position %0d is outside the chain table", name, chain, position);
          $fatal(1);
        end
        point_chain.push_back(chain);
        point_position.push_back(position);
        point_reset.push_back(reset_value[0]);
        point_release.push_back(release_value[0]);
        point_name.push_back(name);
      end
      $fclose(file);
      if (point_chain.size() == 0) begin
        $display("SCAN SHIFT FAIL: %s names no register", table_path);
        $fatal(1);
      end
      $display("%s: %0d registers behind the reset synchronizers", LEVEL, point_chain.size());
    end

    // Capture once with the resets low. test_mode hands them to the
    // registers, and every output that a reset clears must fall.
    if (point_chain.size() != 0) begin
      logic [7:0] steady;
      shift_ones(longest);
      scan_en = 1'b0;
      #1;
      set_resets(1'b0);
      #1;
      judge_outputs("resets low", 8'h00);
      @(posedge core_clk);
      #1;
      judge_outputs("resets low, after the capture", 8'h00);
      @(negedge core_clk);
      set_resets(1'b1);
      scan_en = 1'b1;
      shift_ones(longest);
      judge_points("resets low", 1'b0);

      // Pulse the resets between two edges, which clears the synchronizers,
      // and capture with them high. The bypass must hand the released reset
      // straight on, so no output changes and no register is reset.
      scan_en = 1'b0;
      #1;
      steady = reset_outputs();
      set_resets(1'b0);
      #1;
      set_resets(1'b1);
      #1;
      judge_outputs("resets pulsed", steady);
      @(negedge core_clk);
      scan_en = 1'b1;
      shift_ones(longest);
      judge_points("resets pulsed", 1'b1);
    end

    if (failures == 0 && bypass_failures == 0)
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %s, %0d of %0d chains, %0d bypass faults", LEVEL, failures, CHAINS, bypass_failures);
    $display("%0d passed, %0d failed", CHAINS - failures + (bypass_failures == 0 && point_chain.size() != 0),
             failures + (bypass_failures != 0));
    $finish;
  end

endmodule
