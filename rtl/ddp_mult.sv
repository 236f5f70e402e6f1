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

  // STAGE 1: PARTIAL PRODUCTS AND SATURATION MASKS
  // The product is taken four places to the left, so every shift becomes a right shift by shift + 4.
  // mask marks the bits of that value which must all equal the sign, so that the overflow test runs
  // beside the shifter instead of after it. limit_mask is the lower bound, and its inverse the upper.
  logic signed [34:0] low_product;
  logic signed [34:0] high_product;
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
      low_product <= '0;
      high_product <= '0;
      amount <= '0;
      mask <= '0;
      limit_mask <= '0;
      positive_q <= 1'b0;
    end else begin
      low_product <= a * $signed({1'b0, b[10:0]});
      high_product <= a * $signed(b[21:11]);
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

  assign full_product = 46'(low_product) + (46'(high_product) <<< 11);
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
