// One multiply-accumulate slice of the filter engine.
// Stage 1 forms eight radix-4 Booth rows of sample x coefficient and compresses them, with one constant
// row for the sign extension, to a registered carry-save pair. Stage 2 adds the pair to the 40-bit
// accumulator through one 3:2 stage and one carry-propagate adder, so a sum takes exactly one cycle.
module mac_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample,
  input  logic [15:0] coefficient,
  input  logic        first,
  output logic [39:0] accumulator
);

  // The rows sum to the product plus 2^33, a positive integer below 2^34. This constant is
  // 2^33 minus the sign-extension correction 2^17 * (4^0 + 4^1 + ... + 4^7).
  localparam logic [33:0] SIGN_CONSTANT = 34'h155560000;

  function automatic logic [33:0] compress_sum(input logic [33:0] a, input logic [33:0] b, input logic [33:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [33:0] compress_carry(input logic [32:0] a, input logic [32:0] b, input logic [32:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  // Booth rows
  logic [16:0] multiplicand;
  logic [16:0] multiplicand_double;
  logic [16:0] coefficient_extended;
  logic [8:0][33:0] rows;
  logic [33:0] negate_row;

  assign multiplicand = {sample[15], sample};
  assign multiplicand_double = {sample, 1'b0};
  assign coefficient_extended = {coefficient, 1'b0};

  always_comb begin
    negate_row = '0;
    for (int i = 0; i < 8; i++) begin
      logic high;
      logic middle;
      logic low;
      logic select_one;
      logic select_two;
      logic [16:0] magnitude;
      logic [16:0] pattern;

      high = coefficient_extended[2 * i + 2];
      middle = coefficient_extended[2 * i + 1];
      low = coefficient_extended[2 * i];
      select_one = middle ^ low;
      select_two = (high & ~middle & ~low) | (~high & middle & low);
      magnitude = ({17{select_one}} & multiplicand) | ({17{select_two}} & multiplicand_double);
      pattern = magnitude ^ {17{high}};
      rows[i] = 34'({~pattern[16], pattern}) << (2 * i);
      negate_row[2 * i] = high;
    end
    rows[8] = negate_row | SIGN_CONSTANT;
  end

  // Carry-save tree, 9 rows to 2
  logic [5:0][33:0] level1;
  logic [3:0][33:0] level2;
  logic [2:0][33:0] level3;
  logic [1:0][33:0] level4;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1[2 * g] = compress_sum(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
      level1[2 * g + 1] = compress_carry(rows[3 * g][32:0], rows[3 * g + 1][32:0], rows[3 * g + 2][32:0]);
    end

    for (int g = 0; g < 2; g++) begin
      level2[2 * g] = compress_sum(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);
      level2[2 * g + 1] = compress_carry(level1[3 * g][32:0], level1[3 * g + 1][32:0], level1[3 * g + 2][32:0]);
    end

    level3[0] = compress_sum(level2[0], level2[1], level2[2]);
    level3[1] = compress_carry(level2[0][32:0], level2[1][32:0], level2[2][32:0]);
    level3[2] = level2[3];

    level4[0] = compress_sum(level3[0], level3[1], level3[2]);
    level4[1] = compress_carry(level3[0][32:0], level3[1][32:0], level3[2][32:0]);
  end

  // Stage 1 registers
  // At most one of the two top bits can be set. When neither is, the 2^33 offset is still in the pair
  // and stage 2 removes it by extending the sum word with ones.
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic        offset_pending;
  logic        partial_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      offset_pending <= 1'b0;
      partial_first <= 1'b0;
    end else begin
      partial_sum <= level4[0][32:0];
      partial_carry <= level4[1][32:0];
      offset_pending <= ~(level4[0][33] | level4[1][33]);
      partial_first <= first;
    end
  end

  // Stage 2, one 3:2 stage and the carry-propagate add
  logic [39:0] addend_sum;
  logic [39:0] addend_carry;
  logic [39:0] addend_accumulator;
  logic [39:0] merged_sum;
  logic [39:0] merged_carry;

  assign addend_sum = {{7{offset_pending}}, partial_sum};
  assign addend_carry = {7'd0, partial_carry};
  assign addend_accumulator = partial_first ? 40'd0 : accumulator;
  assign merged_sum = addend_sum ^ addend_carry ^ addend_accumulator;
  assign merged_carry = {((addend_sum[38:0] & addend_carry[38:0]) | (addend_sum[38:0] & addend_accumulator[38:0]) | (addend_carry[38:0] & addend_accumulator[38:0])), 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else begin
      accumulator <= merged_sum + merged_carry;
    end
  end

endmodule
