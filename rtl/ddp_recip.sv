// Four-stage reciprocal of a clamped pivot, table seed and one Newton step.
module ddp_recip (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [31:0] value,
  input  logic [4:0]         scale,                 // value is taken as (value << 4) >> scale
  output logic [20:0]        r
);

  // SEED TABLE
  function automatic logic [9:0] seed(input int index);
    longint denominator;
    denominator = 65536 + index * 512 + 256;
    return 10'((((64'd1 << 26) / denominator) + 1) >> 1);
  endfunction

  logic [9:0] seed_table [128];
  logic [19:0] square_table [128];

  always_comb begin
    for (int index = 0; index < 128; index++) begin
      seed_table[index] = seed(index);
      square_table[index] = 20'(seed(index) * seed(index));
    end
  end

  // STAGE 1: SCALE AND CLAMP
  logic signed [35:0] scaled;
  logic [15:0]        pivot;

  assign scaled = (36'(value) <<< 4) >>> scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot <= 16'd256;
    end else if (scaled[35] || scaled[34:8] == '0) begin
      pivot <= 16'd256;
    end else if (scaled[34:16] != '0) begin
      pivot <= 16'hFFFF;
    end else begin
      pivot <= scaled[15:0];
    end
  end

  // STAGE 2: NORMALIZE AND LOOK UP
  logic [3:0]  top;
  logic [16:0] normalized;
  logic [16:0] fraction;
  logic [3:0]  top_q;
  logic [9:0]  y0;
  logic [19:0] y0_square;

  always_comb begin
    top = 4'd8;
    for (int bit_index = 9; bit_index < 16; bit_index++) begin
      if (pivot[bit_index]) begin
        top = 4'(bit_index);
      end
    end
  end

  assign normalized = 17'(pivot) << (5'd16 - 5'(top));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction <= '0;
      top_q <= '0;
      y0 <= '0;
      y0_square <= '0;
    end else begin
      fraction <= normalized;
      top_q <= top;
      y0 <= seed_table[normalized[15:9]];
      y0_square <= square_table[normalized[15:9]];
    end
  end

  // STAGE 3: PARTIAL PRODUCTS OF f * y0^2
  logic [26:0] low_product;
  logic [26:0] high_product;
  logic [9:0]  y0_q;
  logic [3:0]  top_qq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
      y0_q <= '0;
      top_qq <= '0;
    end else begin
      low_product <= fraction * y0_square[9:0];
      high_product <= fraction * y0_square[19:10];
      y0_q <= y0;
      top_qq <= top_q;
    end
  end

  // STAGE 4: NEWTON STEP AND DENORMALIZE
  logic [36:0] product;
  logic [20:0] correction;
  logic [19:0] y1;

  assign product = 37'(low_product) + (37'(high_product) << 10);
  assign correction = product[36:16];
  assign y1 = 20'((21'(y0_q) << 10) - correction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= '0;
    end else if (top_qq < 4'd10) begin
      r <= 21'(y1) << (4'd10 - top_qq);
    end else begin
      r <= 21'(y1 >> (top_qq - 4'd10));
    end
  end

endmodule
