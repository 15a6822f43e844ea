// Valid/ready skid buffer

module hjp_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,

  input  logic [WIDTH-1:0] up_data,
  input  logic             up_valid,
  output logic             up_ready,

  output logic [WIDTH-1:0] down_data,
  output logic             down_valid,
  input  logic             down_ready
);

  logic [WIDTH-1:0] skid_data;
  logic             skid_valid;
  logic             take;
  logic             main_load;
  logic             skid_valid_next;

  assign take      = up_valid & up_ready;
  assign main_load = ~down_valid | down_ready;

  // park a word that the output cannot pass on
  assign skid_valid_next = main_load ? 1'b0 : (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
      skid_valid <= 1'b0;
      up_ready   <= 1'b0;
    end else begin
      if (main_load) begin
        down_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      up_ready   <= ~skid_valid_next & accept;
    end
  end

  // Load the words from local state alone and let the valid bits qualify
  // them, so that a late up_valid does not drive the data enables.
  always_ff @(posedge clk) begin
    if (main_load) begin
      down_data <= skid_valid ? skid_data : up_data;
    end
    if (~main_load & ~skid_valid) begin
      skid_data <= up_data;
    end
  end

endmodule
