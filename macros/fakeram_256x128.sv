// Simulation model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import hjp_sram_fault_pkg::*;

  localparam int WORDS = 256;
  localparam int BITS  = 127 + 1;

  logic [BITS-1:0] memory [WORDS];

  // Faults that name this instance
  bit          match [FAULTS];
  int unsigned seen_epoch;

  function automatic logic [BITS-1:0] apply_faults(logic [BITS-1:0] word, int unsigned address);
    logic [BITS-1:0] result;
    result = word;
    for (int slot = 0; slot < FAULTS; slot++) begin
      if (match[slot] && fault_address[slot] == address && fault_bit[slot] < BITS) begin
        result[fault_bit[slot]] = fault_value[slot];
      end
    end
    return result;
  endfunction

  always @(posedge clk) begin
    // Refresh the matches after the fault table changed. A new fault
    // therefore acts from the second edge after it is set.
    if (seen_epoch != fault_epoch) begin
      for (int slot = 0; slot < FAULTS; slot++) begin
        match[slot] <= fault_active[slot] && path_matches($sformatf("%m"), fault_path[slot]);
      end
      seen_epoch <= fault_epoch;
    end

    // Write plainly and return the old word on a write, so a read of the
    // address written in the same cycle gives the word held before the edge.
    // The output holds its value in a cycle without ce_in.
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= apply_faults(wd_in, int'(addr_in));
      end
      rd_out <= apply_faults(memory[addr_in], int'(addr_in));
    end
  end

endmodule
