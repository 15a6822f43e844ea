// Hash of one lane

module hjp_hash_lane (
  input  logic        clk_p2,
  input  logic        clk_p3,
  input  logic [31:0] key,
  input  logic        live,
  input  logic [31:0] p2_mult,
  input  logic [31:0] p2_mult3,
  output logic [31:0] p3_key,
  output logic        p3_live,
  output logic [3:0]  p3_bank,
  output logic [7:0]  p3_bucket
);

  localparam int DIGITS = 11;

  // Recode the key in radix 8 while it is still in P1. Digit i weighs 8^i
  // and takes the values -4 to 4, and three times HASH_MULT comes from a
  // register, so P2 selects its partial products without an adder.
  logic [33:0]       key_extended;
  logic [DIGITS-1:0] digit_neg;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_three;
  logic [DIGITS-1:0] digit_four;

  assign key_extended = {1'b0, key, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [3:0] bits;

    assign bits = key_extended[3*i +: 4];
    assign digit_neg[i] = bits[3] && !(&bits[2:0]);

    always_comb begin
      digit_one[i]   = 1'b0;
      digit_two[i]   = 1'b0;
      digit_three[i] = 1'b0;
      digit_four[i]  = 1'b0;
      case (bits)
        4'b0001, 4'b0010, 4'b1101, 4'b1110: digit_one[i] = 1'b1;
        4'b0011, 4'b0100, 4'b1011, 4'b1100: digit_two[i] = 1'b1;
        4'b0101, 4'b0110, 4'b1001, 4'b1010: digit_three[i] = 1'b1;
        4'b0111, 4'b1000:                   digit_four[i] = 1'b1;
        default:                            digit_one[i] = 1'b0;
      endcase
    end
  end

  // P2 registers
  logic [31:0]       p2_key;
  logic              p2_live;
  logic [DIGITS-1:0] p2_neg;
  logic [DIGITS-1:0] p2_one;
  logic [DIGITS-1:0] p2_two;
  logic [DIGITS-1:0] p2_three;
  logic [DIGITS-1:0] p2_four;

  always_ff @(posedge clk_p2) begin
    p2_key   <= key;
    p2_live  <= live;
    p2_neg   <= digit_neg;
    p2_one   <= digit_one;
    p2_two   <= digit_two;
    p2_three <= digit_three;
    p2_four  <= digit_four;
  end

  // Select the partial products
  logic [31:0] product [12];
  logic [31:0] negate_bits;

  for (genvar i = 0; i < DIGITS; i++) begin : g_product
    logic [31:0] multiple;
    logic [31:0] signed_multiple;

    assign multiple = ({32{p2_one[i]}} & p2_mult) |
                      ({32{p2_two[i]}} & {p2_mult[30:0], 1'b0}) |
                      ({32{p2_three[i]}} & p2_mult3) |
                      ({32{p2_four[i]}} & {p2_mult[29:0], 2'b00});
    assign signed_multiple = multiple ^ {32{p2_neg[i]}};
    assign product[i] = signed_multiple << (3 * i);
  end

  // Add one at the bottom of each negated product
  always_comb begin
    negate_bits = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negate_bits[3*i] = p2_neg[i];
    end
  end

  assign product[11] = negate_bits;

  // Reduce 12 rows to 3 in four carry-save levels
  logic [31:0] level1 [8];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    hjp_csa u_csa (
      .a     (product[3*i]),
      .b     (product[3*i+1]),
      .c     (product[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    hjp_csa u_csa (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    hjp_csa u_csa (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  hjp_csa u_csa4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  assign level4[2] = level3[3];

  // P3 registers
  logic [31:0] p3_row [3];

  always_ff @(posedge clk_p3) begin
    p3_key  <= p2_key;
    p3_live <= p2_live;
    for (int i = 0; i < 3; i++) begin
      p3_row[i] <= level4[i];
    end
  end

  // Reduce the last three rows and add
  logic [31:0] level5 [2];
  logic [19:0] unused_low;

  hjp_csa u_csa5 (
    .a     (p3_row[0]),
    .b     (p3_row[1]),
    .c     (p3_row[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  // Only the bank and bucket bits of the sum are used
  assign {p3_bank, p3_bucket, unused_low} = level5[0] + level5[1];

endmodule
