// Core reset against an APB read

`timescale 1ns/1ps

module hjp_top_reset_race_tb;

  localparam real         CORE_PERIOD_NS = 0.714;
  localparam real         APB_PERIOD_NS  = 10.0;
  localparam int          RESET_CYCLES   = 64;
  localparam int          APB_TIMEOUT    = 100;
  localparam logic [11:0] STATUS_ADDR    = 12'h000;
  localparam int          HASH_MULT_OFFSET = 'h08;

  // ports
  logic          core_clk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          apb_pclk = 1'b0;
  logic          apb_presetn = 1'b0;
  logic [1535:0] rin_data = '0;
  logic [3:0]    rin_mask = '0;
  logic          rin_valid = 1'b0;
  logic          rin_credit;
  logic [127:0]  tl_data = '0;
  logic          tl_valid = 1'b0;
  logic          tl_ready;
  logic [1535:0] rout_data;
  logic [3:0]    rout_mask;
  logic          rout_valid;
  logic          rout_credit = 1'b0;
  logic          rout_link_up;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic          apb_pready;
  logic [31:0]   apb_prdata;
  logic          apb_pslverr;
  logic [83:0]   scan_out;
  logic          bist_done;
  logic          bist_fail;

  hjp_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .rin_data     (rin_data),
    .rin_mask     (rin_mask),
    .rin_valid    (rin_valid),
    .rin_credit   (rin_credit),
    .tl_data      (tl_data),
    .tl_valid     (tl_valid),
    .tl_ready     (tl_ready),
    .rout_data    (rout_data),
    .rout_mask    (rout_mask),
    .rout_valid   (rout_valid),
    .rout_credit  (rout_credit),
    .rout_link_up (rout_link_up),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (84'd0),
    .scan_out     (scan_out),
    .bist_en      (1'b0),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // verdict, with the first few errors of each bridge delay shown
  int errors = 0;
  int shown  = 0;

  function automatic void fail(string text);
    errors++;
    shown++;
    if (shown <= 4)
      $display("ERROR %s", text);
  endfunction

  task automatic finish();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clocks, with the APB clock on a phase of its own
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // The layout may deliver core_rst_n to the bridge later than to the
  // register file, so the bridge sees it through a delay of its own.
  real  bridge_delay = 0.0;
  logic bridge_view  = 1'b0;

  always @(core_rst_n)
    bridge_view <= #(bridge_delay) core_rst_n;

  // Issue the force again on every change, because the simulator updates a
  // forced expression only when the forced net itself changes.
  always @(bridge_view)
    force dut.u_apb_bridge.core_rst_n = bridge_view;

  // check once per fall that only the bridge sees the delay
  always @(negedge core_rst_n) begin
    if (bridge_delay >= 1.0) begin
      #(bridge_delay / 2.0);
      if (dut.u_apb_bridge.core_rst_n !== 1'b1 || dut.core_rst_n !== 1'b0)
        fail($sformatf("bench: %0.1f ns after core_rst_n fell the bridge sees %b and the top %b",
                       bridge_delay / 2.0, dut.u_apb_bridge.core_rst_n, dut.core_rst_n));
    end
  end

  // watchdog
  initial begin
    #3_000_000;
    fail("watchdog: run still going after 3 ms");
    finish();
  end

  // apb_pready only in the access phase, once per access
  bit access_open = 1'b0;
  int readies = 0;

  always @(posedge apb_pclk) begin
    if (apb_pready === 1'b1) begin
      if (!access_open || apb_psel !== 1'b1 || apb_penable !== 1'b1)
        fail($sformatf("apb_pready high at %0.3f ns with no access in its access phase", $realtime));
      readies++;
    end
  end

  // One APB access. Setup on a falling edge of apb_pclk, access until
  // apb_pready, then idle. Returns completed low after a timeout.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit completed);
    int waits;
    @(negedge apb_pclk);
    apb_paddr   = addr;
    apb_pwrite  = write;
    apb_pwdata  = wdata;
    apb_pstrb   = write ? 4'hF : 4'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    access_open = 1'b1;
    readies     = 0;
    completed   = 1'b0;
    slverr      = 1'b0;
    rdata       = '0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (waits < APB_TIMEOUT) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        rdata     = apb_prdata;
        slverr    = apb_pslverr;
        completed = 1'b1;
        break;
      end
      waits++;
    end
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    access_open = 1'b0;
  endtask

  // Read STATUS until the partitions have finished their post-reset clear.
  task automatic wait_ready(string what);
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    for (int tries = 0; tries < 200; tries++) begin
      apb_access(1'b0, STATUS_ADDR, '0, value, slverr, completed);
      if (!completed) begin
        fail($sformatf("%s: STATUS read never completed", what));
        finish();
      end
      if (!slverr && value[1] === 1'b1)
        return;
    end
    fail($sformatf("%s: STATUS.ready never rose", what));
    finish();
  endtask

  // Write the register and read it back with no reset.
  task automatic set_value(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] read_back;
    bit          slverr;
    bit          completed;
    apb_access(1'b1, addr, value, read_back, slverr, completed);
    if (!completed || slverr)
      fail($sformatf("%s: write of %08h to %03h: completed %b pslverr %b", what, value, addr, completed, slverr));
    apb_access(1'b0, addr, '0, read_back, slverr, completed);
    if (!completed || slverr || read_back !== value)
      fail($sformatf("%s: %03h reads %08h (pslverr %b) after writing %08h", what, addr, read_back, slverr, value));
  endtask

  // Pulse core_rst_n low from a given time after now, for RESET_CYCLES
  // core cycles, released on a falling core edge.
  task automatic core_reset_after(real offset_ns);
    #(offset_ns);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // One read whose completion a core reset meets. The reset falls offset_ns
  // after apb_psel rises.
  int reads_ok;
  int reads_error;

  task automatic raced_read(logic [11:0] addr, logic [31:0] expected, real offset_ns, string what);
    logic [31:0] value;
    bit          slverr;
    bit          completed;
    int          pulses;
    @(posedge apb_pclk);
    fork
      core_reset_after(APB_PERIOD_NS / 2.0 + offset_ns);
      begin
        apb_access(1'b0, addr, '0, value, slverr, completed);
        pulses = readies;
      end
    join
    repeat (3) @(posedge apb_pclk);
    if (!completed)
      fail($sformatf("%s: read of %03h never completed (no apb_pready in %0d cycles)", what, addr, APB_TIMEOUT));
    else if (pulses != 1)
      fail($sformatf("%s: read of %03h saw %0d apb_pready pulses", what, addr, pulses));
    else if (!slverr && value !== expected)
      fail($sformatf("%s: read of %03h completed with pslverr 0 and data %08h, not %08h; a read that a core reset meets must return the true value or set pslverr",
                     what, addr, value, expected));
    if (completed && slverr)
      reads_error++;
    else if (completed && value === expected)
      reads_ok++;
  endtask

  // sweep the reset over the read, for several delays of the bridge's view
  initial begin
    real         delays [5] = '{0.0, 3.0, 7.5, 12.5, 20.0};
    logic [11:0] addr;
    logic [31:0] value;
    int          trial;
    int          seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (80) @(posedge core_clk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_ready("power-on");
    $display("out of reset at %0.1f ns", $realtime);
    trial = 0;
    foreach (delays[d]) begin
      bridge_delay = delays[d];
      reads_ok     = 0;
      reads_error  = 0;
      shown        = 0;
      for (real offset = 0.0; offset < 5.0 * APB_PERIOD_NS; offset += 0.25) begin
        string what;
        addr  = 12'(32'h100 + 32'h20 * (trial % 4) + HASH_MULT_OFFSET);
        value = $urandom() | 32'h8000_0001;
        what  = $sformatf("bridge delay %0.1f ns, reset %0.2f ns after apb_psel rose", bridge_delay, offset);
        set_value(addr, value, what);
        raced_read(addr, value, offset, what);
        wait_ready(what);
        trial++;
      end
      $display("bridge delay %4.1f ns: %0d reads with true data, %0d with pslverr, %0d failed",
               bridge_delay, reads_ok, reads_error, shown);
    end
    $display("%0d reads raced against a core reset", trial);
    finish();
  end

endmodule
