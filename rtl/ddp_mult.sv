// Shared two-stage signed multiplier of the factorization unit.
module ddp_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [23:0] a,
  input  logic signed [21:0] b,
  input  logic signed [5:0]  shift,                 // right shift, left when negative
  input  logic [2:0]         limit,                 // saturation range, see RANGES
  output logic signed [33:0] product
);

  // RANGES
  // limit selects 34, 17, 22, 23 (unsigned), 24, 25, 26 or 32 bits.
  localparam int WIDTH [8] = '{34, 17, 22, 23, 24, 25, 26, 32};

  // STAGE 1: PARTIAL PRODUCTS
  logic signed [34:0] low_product;
  logic signed [34:0] high_product;
  logic signed [5:0]  shift_q;
  logic [2:0]         limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      shift_q <= '0;
      limit_q <= '0;
    end else begin
      low_product <= a * $signed({1'b0, b[10:0]});
      high_product <= a * $signed(b[21:11]);
      shift_q <= shift;
      limit_q <= limit;
    end
  end

  // STAGE 2: CARRY-PROPAGATE ADD, SHIFT, SATURATE
  logic signed [45:0] full_product;
  logic signed [53:0] shifted;
  logic signed [53:0] widened;

  assign full_product = 46'(low_product) + (46'(high_product) <<< 11);
  assign widened = 54'(full_product);
  assign shifted = shift_q[5] ? (widened <<< (-shift_q)) : (widened >>> shift_q);

  logic signed [53:0] upper;
  logic signed [53:0] lower;

  always_comb begin
    upper = (54'sd1 <<< (WIDTH[limit_q] - 1)) - 54'sd1;
    lower = -(54'sd1 <<< (WIDTH[limit_q] - 1));
    if (limit_q == 3'd3) begin
      upper = (54'sd1 <<< 23) - 54'sd1;
      lower = 54'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (shifted > upper) begin
      product <= upper[33:0];
    end else if (shifted < lower) begin
      product <= lower[33:0];
    end else begin
      product <= shifted[33:0];
    end
  end

endmodule
