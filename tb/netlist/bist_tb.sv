// March C- on the netlist, clean and with one stuck bit

`timescale 1ns/1ps

module bist_tb;

  import hjp_sram_fault_pkg::*;

  `include "netsim_dut.svh"

  localparam real CORE_PERIOD_NS = 0.714;
  localparam int RESET_CYCLES = 56;
  localparam int READY_TIMEOUT = 2000;

`ifdef NETSIM_TOP
  localparam int DONE_LIMIT = 3500;
  localparam real APB_PERIOD_NS = 10.0;
  localparam logic [11:0] STATUS = 12'h000;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h014;
  localparam logic [11:0] BIST_MAP0 = 12'h018;

  always #(APB_PERIOD_NS / 2.0) apb_pclk = !apb_pclk;
`else
  localparam int DONE_LIMIT = 2600;
`endif

  always #(CORE_PERIOD_NS / 2.0) core_clk = !core_clk;

  int failures = 0;
  int checks = 0;

  task automatic check(bit good, string what);
    checks++;
    if (good) begin
      $display("  PASS %s", what);
    end else begin
      failures++;
      $display("  FAIL %s", what);
    end
  endtask

`ifdef NETSIM_TOP
  // One APB access, sampled just before the edge that completes it
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge apb_pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      #(APB_PERIOD_NS / 2.0 - 0.01);
      if (apb_pready === 1'b1)
        break;
      if (cycle > 200) begin
        $display("BIST FAIL: APB access to 0x%03h never completes", address);
        $fatal(1);
      end
      @(negedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, '0, read_data, error);
    if (error !== 1'b0) begin
      failures++;
      $display("  FAIL read of 0x%03h completes with pslverr %b", address, error);
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    apb_access(1'b1, address, data, ignored, error);
    if (error !== 1'b0) begin
      failures++;
      $display("  FAIL write of 0x%03h completes with pslverr %b", address, error);
    end
  endtask

  // Return the fail map as the BIST_MAP registers give it.
  task automatic read_map(output logic [MACROS-1:0] map, output logic [31:0] status);
    logic [95:0] words;
    for (int index = 0; index < 3; index++)
      apb_read(BIST_MAP0 + 12'(4 * index), words[32 * index +: 32]);
    map = words[MACROS-1:0];
    apb_read(BIST_STATUS, status);
  endtask
`endif

  // Start a run, through the port or a register write, and count the core
  // cycles to done from the start of the pulse or of the APB access.
  task automatic run(input bit by_register, output int cycles);
    realtime started;
    @(negedge core_clk);
    started = $realtime;
`ifdef NETSIM_TOP
    if (by_register) begin
      apb_write(BIST_CTRL, 32'h1);
    end else
`endif
    begin
      bist_start = 1'b1;
      @(negedge core_clk);
      bist_start = 1'b0;
    end

    // done stays high from a run before until the start reaches it
    for (int cycle = 0; bist_done !== 1'b0 && cycle < 50; cycle++)
      @(negedge core_clk);
    for (int cycle = 0; bist_done !== 1'b1 && cycle <= DONE_LIMIT + 100; cycle++)
      @(negedge core_clk);
    cycles = int'(($realtime - started) / CORE_PERIOD_NS);
  endtask

  // faults to inject, one run each
  int    fault_macros [$];
  string fault_paths [$];

  task automatic read_faults();
    string path;
    string macro_path;
    int    file;
    int    macro;
    if (!$value$plusargs("faults=%s", path)) begin
      $display("BIST FAIL: no +faults=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BIST FAIL: cannot read %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %s\n", macro, macro_path) == 2) begin
      fault_macros.push_back(macro);
      fault_paths.push_back(macro_path);
    end
    $fclose(file);
    if (fault_macros.size() == 0) begin
      $display("BIST FAIL: %s names no macro", path);
      $fatal(1);
    end
  endtask

  // Run once and hold done, fail and the map to what is expected.
  task automatic run_and_check(bit by_register, logic [MACROS-1:0] expected_map, int first_fail);
    int          cycles;
    logic [MACROS-1:0] map;
    logic [31:0] status;
    run(by_register, cycles);
    check(bist_done === 1'b1 && cycles <= DONE_LIMIT,
          $sformatf("bist_done after %0d cycles, limit %0d", cycles, DONE_LIMIT));
    check(bist_fail === (expected_map != '0), $sformatf("bist_fail is %b", bist_fail));
`ifdef NETSIM_TOP
    read_map(map, status);
    check(status[2:0] === {1'b0, expected_map != '0, 1'b1} && status[14:8] === 7'(first_fail),
          $sformatf("BIST_STATUS 0x%08h: done, fail %b, first failing macro %0d", status, expected_map != '0,
                    first_fail));
`else
    map = sts_bist_map;
`endif
    check(map === expected_map, $sformatf("map 0x%0h, expected 0x%0h", map, expected_map));
  endtask

  initial begin
    logic [31:0] status;
    logic [MACROS-1:0] expected_map;

    read_faults();
    clear_faults();

    // reset with BIST mode already set, which may change only in reset
    bist_en = 1'b1;
    core_rst_n = 1'b0;
`ifdef NETSIM_TOP
    apb_presetn = 1'b0;
    repeat (2) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
`endif
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("%s: reset released with bist_en high", LEVEL);

    // wait for the post-reset clear, as a run may start only while idle
`ifdef NETSIM_TOP
    // An access that starts within three apb_pclk edges of the core reset's
    // release completes with pslverr, so the poll takes its errors as not ready.
    for (int poll = 0; ; poll++) begin
      logic error;
      apb_access(1'b0, STATUS, '0, status, error);
      if (error !== 1'b0)
        status = '0;
      if (status[1:0] === 2'b11)
        break;
      if (poll * 10 > READY_TIMEOUT) begin
        $display("BIST FAIL: STATUS reads 0x%08h, never idle and ready", status);
        $fatal(1);
      end
    end
`else
    for (int cycle = 0; !(sts_idle === 1'b1 && sts_ready === 1'b1); cycle++) begin
      if (cycle > READY_TIMEOUT) begin
        $display("BIST FAIL: never idle and ready (sts_idle %b, sts_ready %b)", sts_idle, sts_ready);
        $fatal(1);
      end
      @(negedge core_clk);
    end
`endif
    $display("%s: idle and ready at %0.1f ns", LEVEL, $realtime);

    // run without a fault
    $display("%s: run without a fault, started by bist_start", LEVEL);
    run_and_check(1'b0, '0, 127);

    // Inject one stuck bit a run, at a word and bit that move from run to
    // run, stuck at 1 and at 0 in turn. At the top, every other run starts
    // through BIST_CTRL.
    foreach (fault_macros[index]) begin
      int address;
      int bit_index;
      int value;
      bit by_register;
      address = (7 * index + 5) % 64;
      bit_index = (13 * index + 3) % 128;
      value = (index + 1) % 2;
`ifdef NETSIM_TOP
      by_register = (index % 2 == 0);
`else
      by_register = 1'b0;
`endif
      set_fault(0, fault_paths[index], address, bit_index, value[0]);
      repeat (4) @(posedge core_clk);
      $display("%s: run with %s word %0d bit %0d stuck at %0d, started by %s", LEVEL, fault_paths[index],
               address, bit_index, value, by_register ? "BIST_CTRL" : "bist_start");
      expected_map = '0;
      expected_map[fault_macros[index]] = 1'b1;
      run_and_check(by_register, expected_map, fault_macros[index]);
      clear_faults();
    end

    if (failures == 0)
      $display("BIST PASS: %s, %0d runs, %0d checks", LEVEL, fault_macros.size() + 1, checks);
    else
      $display("BIST FAIL: %s, %0d of %0d checks", LEVEL, failures, checks);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
