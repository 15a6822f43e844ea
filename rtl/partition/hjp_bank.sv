// Table bank

module hjp_bank (
  input  logic         clk,
  input  logic         rst_n,

  // Probe request from the crossbar
  input  logic         request_valid,
  input  logic [7:0]   request_bucket,
  input  logic [31:0]  request_key,
  input  logic [1:0]   request_row,

  // Load and clear source
  input  logic         load_enable,
  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,

  // BIST source
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,

  // Select of the merged source, registered here
  input  logic         auxiliary_next,

  // Result at P6
  output logic         result_hit,
  output logic [31:0]  result_attribute,
  output logic [1:0]   result_row,
  output logic         bist_mismatch
);

  // Merge the load and BIST sources into one register beside the macro
  logic         auxiliary_select;
  logic         auxiliary_enable;
  logic         auxiliary_write;
  logic [7:0]   auxiliary_address;
  logic [127:0] auxiliary_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      auxiliary_select <= 1'b0;
      auxiliary_enable <= 1'b0;
      auxiliary_write  <= 1'b0;
    end else begin
      auxiliary_select <= auxiliary_next;
      auxiliary_enable <= bist_select ? bist_enable : load_enable;
      auxiliary_write  <= bist_select ? bist_write : load_write;
    end
  end

  always_ff @(posedge clk) begin
    auxiliary_address <= bist_select ? bist_address : load_address;
    auxiliary_data    <= bist_select ? {128{bist_data}} : load_data;
  end

  // Drive the macro through a single select
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read;

  assign sram_enable = auxiliary_select ? auxiliary_enable : request_valid;
  assign sram_write = auxiliary_select && auxiliary_write;
  assign sram_address = auxiliary_select ? auxiliary_address : request_bucket;

  hjp_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_enable),
    .we    (sram_write),
    .addr  (sram_address),
    .wdata (auxiliary_data),
    .rdata (sram_read)
  );

  // Probe key and row beside the macro
  logic        probe_valid;
  logic [31:0] probe_key;
  logic [1:0]  probe_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= request_valid && !auxiliary_select;
    end
  end

  always_ff @(posedge clk) begin
    probe_key <= request_key;
    probe_row <= request_row;
  end

  // Compare both entries, entry 0 first
  logic match0;
  logic match1;

  assign match0 = (sram_read[31:0] == probe_key);
  assign match1 = (sram_read[95:64] == probe_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= probe_valid && (match0 || match1);
    end
  end

  always_ff @(posedge clk) begin
    result_attribute <= match0 ? sram_read[63:32] : sram_read[127:96];
    result_row       <= probe_row;
  end

  // Check the read word against the expected background. Reduce the word
  // both ways first, so the expected bit drives one select, not 128 gates.
  logic any_one;
  logic any_zero;

  assign any_one = |sram_read;
  assign any_zero = !(&sram_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= bist_compare && (bist_expect ? any_zero : any_one);
    end
  end

endmodule
