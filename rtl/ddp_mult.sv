// Shared two-stage signed multiplier of the factorization unit.
module ddp_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [23:0] a,
  input  logic signed [21:0] b,
  input  logic signed [5:0]  shift,                 // right shift, -4 to 31, left when negative
  input  logic [5:0]         width,                 // saturation width, 14 to 34 bits
  input  logic               positive,              // saturate to [0, 2^width - 1] instead
  output logic signed [33:0] product
);

  // BOOTH PARTIAL PRODUCTS
  // Eleven radix-4 digits of b select 0, a or 2a. Each row carries its sign bit inverted, and a single
  // constant row restores the sign extension, so the rows stay 26 bits wide. The +1 of a negated row
  // rides in the two free bits below the next row.
  function automatic logic [45:0] sign_constant();
    logic [45:0] total;
    total = '0;
    for (int i = 0; i < 11; i++) begin
      total -= 46'd1 << (25 + 2 * i);
    end
    return total;
  endfunction

  logic [22:0]        b_extended;
  logic [10:0]        digit_negative;
  logic [25:0]        row_term [11];
  logic [45:0]        rows [12];

  assign b_extended = {b, 1'b0};

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      logic one;
      logic two;
      logic [25:0] magnitude;
      one = b_extended[2 * i + 1] ^ b_extended[2 * i];
      two = (b_extended[2 * i + 2] && !b_extended[2 * i + 1] && !b_extended[2 * i])
         || (!b_extended[2 * i + 2] && b_extended[2 * i + 1] && b_extended[2 * i]);
      digit_negative[i] = b_extended[2 * i + 2];
      magnitude = {26{one}} & 26'(a) | {26{two}} & (26'(a) << 1);
      row_term[i] = magnitude ^ {26{digit_negative[i]}};
    end
    rows[0] = 46'({!row_term[0][25], row_term[0][24:0]});
    for (int i = 1; i < 11; i++) begin
      rows[i] = 46'({!row_term[i][25], row_term[i][24:0], 1'b0, digit_negative[i - 1]}) << (2 * i - 2);
    end
    rows[11] = sign_constant() | (46'(digit_negative[10]) << 20);
  end

  // CARRY-SAVE TREE
  // Twelve rows fall to two in five levels of 3:2 compressors. The carry-propagate add waits for stage 2.
  function automatic logic [91:0] compress(input logic [45:0] x, input logic [45:0] y, input logic [45:0] z);
    return {(x & y | x & z | y & z) << 1, x ^ y ^ z};
  endfunction

  logic [45:0] level1 [8];
  logic [45:0] level2 [6];
  logic [45:0] level3 [4];
  logic [45:0] level4 [3];
  logic [91:0] level5;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      {level1[2 * i + 1], level1[2 * i]} = compress(rows[3 * i], rows[3 * i + 1], rows[3 * i + 2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level2[2 * i + 1], level2[2 * i]} = compress(level1[3 * i], level1[3 * i + 1], level1[3 * i + 2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];
    for (int i = 0; i < 2; i++) begin
      {level3[2 * i + 1], level3[2 * i]} = compress(level2[3 * i], level2[3 * i + 1], level2[3 * i + 2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5 = compress(level4[0], level4[1], level4[2]);
  end

  // STAGE 1: SUM AND CARRY, SATURATION MASKS
  // The product is taken four places to the left, so every shift becomes a right shift by shift + 4.
  // mask marks the bits of that value which must all equal the sign, so that the overflow test runs
  // beside the shifter instead of after it. limit_mask is the lower bound, and its inverse the upper.
  logic [45:0]        product_sum;
  logic [45:0]        product_carry;
  logic [5:0]         amount;
  logic [49:0]        mask;
  logic [33:0]        limit_mask;
  logic               positive_q;
  logic [5:0]         amount_next;
  logic [6:0]         limit_bit;
  logic [6:0]         low_bit;

  assign amount_next = $unsigned(shift) + 6'd4;
  assign limit_bit = positive ? 7'(width) : 7'(width) - 7'd1;
  assign low_bit = {1'b0, amount_next} + limit_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sum <= '0;
      product_carry <= '0;
      amount <= '0;
      mask <= '0;
      limit_mask <= '0;
      positive_q <= 1'b0;
    end else begin
      product_sum <= level5[45:0];
      product_carry <= level5[91:46];
      amount <= amount_next;
      for (int bit_index = 0; bit_index < 50; bit_index++) begin
        mask[bit_index] <= 7'(bit_index) >= low_bit;
      end
      for (int bit_index = 0; bit_index < 34; bit_index++) begin
        limit_mask[bit_index] <= 7'(bit_index) >= limit_bit;
      end
      positive_q <= positive;
    end
  end

  // STAGE 2: CARRY-PROPAGATE ADD, SHIFT, SATURATE
  logic signed [45:0] full_product;
  logic signed [49:0] widened;
  logic signed [49:0] shifted;
  logic               negative;
  logic               overflow;

  assign full_product = $signed(product_sum + product_carry);
  assign widened = 50'(full_product) <<< 4;
  assign shifted = widened >>> amount;
  assign negative = widened[49];
  assign overflow = positive_q ? (negative || |(widened & mask)) : |((widened ^ {50{negative}}) & mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (!overflow) begin
      product <= shifted[33:0];
    end else if (negative) begin
      product <= positive_q ? 34'sd0 : $signed(limit_mask);
    end else begin
      product <= $signed(~limit_mask);
    end
  end

endmodule
