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

    if (failures == 0)
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %s, %0d of %0d chains", LEVEL, failures, CHAINS);
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    $finish;
  end

endmodule
