// Background fold, LDL^T factorization and inverse, and the shadow coefficient set.
module ddp_factor #(
  parameter int MULT_COUNT = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // SWATH START
  input  logic         start_valid,
  input  logic [35:0]  start_pixel,
  input  logic         start_swath,

  // BIN SUMS
  input  logic         bin_valid,
  input  logic [53:0]  bin_sums,
  input  logic [143:0] bin_squares,
  input  logic [5:0]   bin_count,
  input  logic [11:0]  bin_scale,
  input  logic [3:0]   bin_forget,
  input  logic         bin_fold,
  input  logic         bin_swath,

  // SHADOW SET
  output logic [50:0]  set_mean,
  output logic [11:0]  set_scale,
  output logic [83:0]  set_p,
  output logic [4:0]   set_exponent,
  output logic [1:0]   set_folds,
  output logic [15:0]  set_tag,

  output logic         busy
);

  // Only the two-multiplier schedule exists, so another count stops elaboration on a missing module.
  if (MULT_COUNT != 2) begin : g_mult_count
    ddp_factor_mult_count_not_supported u_stop ();
  end

  localparam int LAST_STEP = 27;

  // SATURATION HELPERS
  function automatic logic signed [15:0] sat16(input logic signed [39:0] x);
    return (x > 40'sd32767) ? 16'sd32767 : (x < -40'sd32768) ? -16'sd32768 : x[15:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [39:0] x);
    return (x > 40'sd131071) ? 18'sd131071 : (x < -40'sd131072) ? -18'sd131072 : x[17:0];
  endfunction

  function automatic logic signed [21:0] sat22(input logic signed [39:0] x);
    return (x > 40'sd2097151) ? 22'sd2097151 : (x < -40'sd2097152) ? -22'sd2097152 : x[21:0];
  endfunction

  function automatic logic signed [24:0] sat25(input logic signed [39:0] x);
    return (x > 40'sd16777215) ? 25'sd16777215 : (x < -40'sd16777216) ? -25'sd16777216 : x[24:0];
  endfunction

  function automatic logic signed [13:0] sat14(input logic signed [24:0] x);
    return (x > 25'sd8191) ? 14'sd8191 : (x < -25'sd8192) ? -14'sd8192 : x[13:0];
  endfunction

  // CONTROL
  logic       running;
  logic [4:0] step;
  logic       swath;
  logic       first;
  logic [1:0] folds;
  logic [15:0] tag;
  logic [3:0] k;

  // INPUT COPY
  logic signed [17:0] sums [3];
  logic signed [23:0] squares [6];
  logic [16:0]        weight;
  logic [3:0]         sum_scale [3];

  // STATE
  logic [23:0]        mean [3];
  logic signed [30:0] cov [6];

  // WORK REGISTERS
  logic signed [30:0] lambda_cov [6];
  logic signed [16:0] mean_coarse [3];
  logic signed [25:0] mean_fine [3];
  logic signed [31:0] spread [6];
  logic [3:0]         scale [3];
  logic signed [15:0] c [6];
  logic [20:0]        r0;
  logic [20:0]        r1;
  logic [20:0]        r2;
  logic signed [17:0] d1;
  logic signed [17:0] t;
  logic signed [17:0] e2;
  logic signed [17:0] d2;
  logic signed [21:0] l10;
  logic signed [21:0] l20;
  logic signed [21:0] l21;
  logic signed [23:0] lr1;
  logic signed [23:0] ll;
  logic signed [23:0] gl;
  logic signed [21:0] g20;
  logic signed [24:0] a00;
  logic signed [24:0] p00;
  logic signed [24:0] p11;
  logic signed [24:0] p10;
  logic signed [24:0] p20;
  logic [3:0]         block;

  // MULTIPLIERS
  logic signed [23:0] m0_a;
  logic signed [21:0] m0_b;
  logic signed [5:0]  m0_shift;
  logic [2:0]         m0_limit;
  logic signed [33:0] m0_p;
  logic signed [23:0] m1_a;
  logic signed [21:0] m1_b;
  logic signed [5:0]  m1_shift;
  logic [2:0]         m1_limit;
  logic signed [33:0] m1_p;

  ddp_mult u_mult0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (m0_a),
    .b       (m0_b),
    .shift   (m0_shift),
    .limit   (m0_limit),
    .product (m0_p)
  );

  ddp_mult u_mult1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (m1_a),
    .b       (m1_b),
    .shift   (m1_shift),
    .limit   (m1_limit),
    .product (m1_p)
  );

  // RECIPROCAL
  logic signed [31:0] recip_value;
  logic signed [5:0]  recip_shift;
  logic [20:0]        recip_r;

  ddp_recip u_recip (
    .clk       (clk),
    .rst_n     (rst_n),
    .value     (recip_value),
    .pre_shift (recip_shift),
    .r         (recip_r)
  );

  // WEIGHT TABLE
  function automatic logic [16:0] inverse_count(input logic [5:0] n);
    int divisor;
    divisor = (n == 6'd0) ? 1 : int'(n);
    return 17'(((1 << 17) / divisor + 1) >> 1);
  endfunction

  // OPERAND HELPERS
  function automatic logic signed [21:0] unsigned_b(input logic [20:0] x);
    return $signed({1'b0, x});
  endfunction

  function automatic logic signed [5:0] weight_shift(input logic [3:0] scale_i, input logic [3:0] scale_j,
                                                     input int base);
    return 6'(base - int'(scale_i) - int'(scale_j));
  endfunction

  // MULTIPLIER OPERANDS
  always_comb begin
    m0_a = '0;
    m0_b = '0;
    m0_shift = '0;
    m1_a = '0;
    m1_b = '0;
    m1_shift = '0;
    m0_limit = '0;
    m1_limit = '0;
    case (step)
      5'd0: begin
        m0_limit = 3'd1;
        m1_limit = 3'd1;
        m0_a = 24'(sums[0]);
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[0], 4'd0, 16);
        m1_a = 24'(sums[1]);
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[1], 4'd0, 16);
      end
      5'd1: begin
        m0_limit = 3'd7;
        m1_limit = 3'd7;
        m0_a = squares[0];
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[0], sum_scale[0], 16);
        m1_a = squares[2];
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[1], sum_scale[1], 16);
      end
      5'd2: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'($signed(m0_p[16:0]));
        m0_b = 22'($signed(m0_p[16:0]));
        m1_a = 24'($signed(m1_p[16:0]));
        m1_b = 22'($signed(m1_p[16:0]));
      end
      5'd3: begin
        m0_limit = 3'd0;
        m1_limit = 3'd7;
        m0_a = 24'(mean_coarse[1]);
        m0_b = 22'(mean_coarse[0]);
        m1_a = squares[1];
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[1], sum_scale[0], 16);
      end
      5'd4: begin
        m0_limit = 3'd1;
        m1_limit = 3'd7;
        m0_a = 24'(sums[2]);
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[2], 4'd0, 16);
        m1_a = squares[5];
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[2], sum_scale[2], 16);
      end
      5'd5: begin
        m0_limit = 3'd7;
        m1_limit = 3'd7;
        m0_a = squares[3];
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[2], sum_scale[0], 16);
        m1_a = squares[4];
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[2], sum_scale[1], 16);
      end
      5'd6: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'($signed(m0_p[16:0]));
        m0_b = 22'($signed(m0_p[16:0]));
        m1_a = 24'($signed(m0_p[16:0]));
        m1_b = 22'(mean_coarse[0]);
      end
      5'd7: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'(c[1]);
        m0_b = 22'(c[1]);
        m0_shift = 6'sd8;
        m1_a = 24'(mean_coarse[2]);
        m1_b = 22'(mean_coarse[1]);
      end
      5'd8: begin
        m0_limit = 3'd6;
        m1_limit = 3'd6;
        m0_a = 24'(sums[0]);
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[0], 4'd0, 8);
        m1_a = 24'(sums[1]);
        m1_b = 22'(weight);
        m1_shift = weight_shift(sum_scale[1], 4'd0, 8);
      end
      5'd9: begin
        m0_limit = 3'd0;
        m1_limit = 3'd2;
        m0_a = m0_p[23:0];
        m0_b = unsigned_b(recip_r);
        m0_shift = 6'sd20;
        m1_a = 24'(c[1]);
        m1_b = unsigned_b(recip_r);
        m1_shift = 6'sd12;
      end
      5'd10: begin
        m0_limit = 3'd6;
        m1_limit = 3'd2;
        m0_a = 24'(sums[2]);
        m0_b = 22'(weight);
        m0_shift = weight_shift(sum_scale[2], 4'd0, 8);
        m1_a = 24'(c[3]);
        m1_b = unsigned_b(r0);
        m1_shift = 6'sd12;
      end
      5'd11: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'(c[3]);
        m0_b = $signed(m1_p[21:0]);
        m0_shift = 6'sd16;
      end
      5'd12: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'(c[3]);
        m0_b = $signed(m1_p[21:0]);
        m0_shift = 6'sd16;
      end
      5'd14: begin
        m0_limit = 3'd3;
        m1_limit = 3'd0;
        m0_a = 24'(t);
        m0_b = 22'(t);
        m0_shift = 6'sd8;
      end
      5'd16: begin
        m0_limit = 3'd0;
        m1_limit = 3'd2;
        m0_a = 24'(m0_p[22:0]);
        m0_b = unsigned_b(recip_r);
        m0_shift = 6'sd20;
        m1_a = 24'(t);
        m1_b = unsigned_b(recip_r);
        m1_shift = 6'sd12;
      end
      5'd17: begin
        m0_limit = 3'd4;
        m1_limit = 3'd0;
        m0_a = 24'(l10);
        m0_b = unsigned_b(r1);
        m0_shift = 6'sd16;
      end
      5'd18: begin
        m0_limit = 3'd0;
        m1_limit = 3'd4;
        m0_a = 24'(l10);
        m0_b = $signed(m1_p[21:0]);
        m0_shift = 6'sd16;
        m1_a = 24'($signed(m1_p[21:0]));
        m1_b = $signed(m1_p[21:0]);
        m1_shift = 6'sd16;
      end
      5'd19: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = $signed(m0_p[23:0]);
        m0_b = l10;
        m0_shift = 6'sd16;
      end
      5'd21: begin
        m0_limit = 3'd4;
        m1_limit = 3'd4;
        m0_a = 24'(g20);
        m0_b = g20;
        m0_shift = 6'sd16;
        m1_a = 24'(g20);
        m1_b = l21;
        m1_shift = 6'sd16;
      end
      5'd23: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = $signed(m0_p[23:0]);
        m0_b = unsigned_b(recip_r);
        m0_shift = 6'sd16;
        m1_a = ll;
        m1_b = unsigned_b(recip_r);
        m1_shift = 6'sd16;
      end
      5'd24: begin
        m0_limit = 3'd0;
        m1_limit = 3'd5;
        m0_a = gl;
        m0_b = unsigned_b(r2);
        m0_shift = 6'sd16;
        m1_a = 24'(g20);
        m1_b = unsigned_b(r2);
        m1_shift = 6'sd16;
      end
      5'd25: begin
        m0_limit = 3'd0;
        m1_limit = 3'd0;
        m0_a = 24'(l21);
        m0_b = unsigned_b(r2);
        m0_shift = 6'sd16;
      end
      default: begin
      end
    endcase
  end

  // RECIPROCAL OPERANDS
  always_comb begin
    recip_value = '0;
    recip_shift = '0;
    case (step)
      5'd5: begin
        recip_value = 32'(cov[0]);
        recip_shift = 6'(2 * int'(scale[0]) - 4);
      end
      5'd12: begin
        recip_value = 32'(d1);
      end
      5'd19: begin
        recip_value = 32'(d2);
      end
      default: begin
      end
    endcase
  end

  // LAMBDA UNITS
  logic [2:0]         lambda0_index;
  logic [2:0]         lambda1_index;
  logic signed [30:0] lambda0_value;
  logic signed [30:0] lambda1_value;

  assign lambda0_index = (step == 5'd0) ? 3'd0 : (step == 5'd1) ? 3'd1 : 3'd3;
  assign lambda1_index = (step == 5'd0) ? 3'd2 : (step == 5'd1) ? 3'd5 : 3'd4;
  assign lambda0_value = cov[lambda0_index] - (cov[lambda0_index] >>> k);
  assign lambda1_value = cov[lambda1_index] - (cov[lambda1_index] >>> k);

  // FOLD UNITS
  // Two units serve the six covariance entries in steps 4, 5, 8 and 9.
  logic [2:0]         fold0_index;
  logic [2:0]         fold1_index;
  logic signed [33:0] fold0_mm;
  logic signed [33:0] fold1_mm;
  logic signed [31:0] fold0_q;
  logic signed [31:0] fold1_q;
  logic signed [30:0] fold0_value;
  logic signed [30:0] fold1_value;
  logic [3:0]         fold0_scale;
  logic [3:0]         fold1_scale;

  always_comb begin
    fold0_index = 3'd0;
    fold1_index = 3'd2;
    fold0_q = spread[0];
    fold1_q = spread[2];
    fold0_mm = m0_p;
    fold1_mm = m1_p;
    case (step)
      5'd5: begin
        fold0_index = 3'd1;
        fold0_q = $signed(m1_p[31:0]);
        fold0_mm = m0_p;
      end
      5'd8: begin
        fold0_index = 3'd5;
        fold0_q = spread[5];
        fold0_mm = m0_p;
        fold1_index = 3'd3;
        fold1_q = spread[3];
        fold1_mm = m1_p;
      end
      5'd9: begin
        fold1_index = 3'd4;
        fold1_q = spread[4];
        fold1_mm = m1_p;
      end
      default: begin
      end
    endcase
  end

  function automatic logic signed [30:0] fold_entry(input logic signed [30:0] lambda_value,
                                                    input logic signed [31:0] spread_value,
                                                    input logic signed [33:0] centre_value,
                                                    input logic is_first, input logic [3:0] shift_k,
                                                    input logic diagonal);
    logic signed [39:0] total;
    if (is_first) begin
      total = 40'(spread_value) - 40'(centre_value);
    end else begin
      total = 40'(lambda_value) + (40'(spread_value) >>> shift_k) - (40'(centre_value) >>> (2 * shift_k));
    end
    if (diagonal) begin
      return (total > 40'sd1073741823) ? 31'sd1073741823 : (total < 40'sd0) ? 31'sd0 : total[30:0];
    end
    return (total > 40'sd1073741823) ? 31'sd1073741823 : (total < -40'sd1073741824) ? -31'sd1073741824 : total[30:0];
  endfunction

  function automatic logic [3:0] scale_for(input logic signed [30:0] variance);
    int width;
    width = 0;
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (variance[bit_index]) begin
        width = bit_index + 1;
      end
    end
    if (width <= 9) begin
      return 4'd0;
    end
    if ((width - 9) / 2 > 10) begin
      return 4'd10;
    end
    return 4'((width - 9) / 2);
  endfunction

  assign fold0_value = fold_entry(lambda_cov[fold0_index], fold0_q, fold0_mm, first, k,
                                  fold0_index == 3'd0 || fold0_index == 3'd2 || fold0_index == 3'd5);
  assign fold1_value = fold_entry(lambda_cov[fold1_index], fold1_q, fold1_mm, first, k,
                                  fold1_index == 3'd0 || fold1_index == 3'd2 || fold1_index == 3'd5);
  assign fold0_scale = scale_for(fold0_value);
  assign fold1_scale = scale_for(fold1_value);

  // SCALE UNITS
  // Two units bring the new covariance into 1/16 e'^2 in steps 6, 9 and 10.
  logic [2:0]         scale0_index;
  logic [2:0]         scale1_index;
  logic signed [5:0]  scale0_amount;
  logic signed [5:0]  scale1_amount;
  logic signed [15:0] scale0_value;
  logic signed [15:0] scale1_value;

  function automatic logic signed [15:0] scale_entry(input logic signed [30:0] value,
                                                     input logic signed [5:0] amount);
    logic signed [39:0] widened;
    widened = 40'(value);
    if (amount[5]) begin
      return sat16(widened <<< (-amount));
    end
    return sat16(widened >>> amount);
  endfunction

  always_comb begin
    scale0_index = 3'd1;
    scale1_index = 3'd2;
    scale0_amount = 6'(int'(scale[0]) + int'(scale[1]) - 4);
    scale1_amount = 6'(2 * int'(scale[1]) - 4);
    case (step)
      5'd9: begin
        scale0_index = 3'd3;
        scale0_amount = 6'(int'(scale[0]) + int'(scale[2]) - 4);
      end
      5'd10: begin
        scale0_index = 3'd4;
        scale0_amount = 6'(int'(scale[1]) + int'(scale[2]) - 4);
        scale1_index = 3'd5;
        scale1_amount = 6'(2 * int'(scale[2]) - 4);
      end
      default: begin
      end
    endcase
  end

  assign scale0_value = scale_entry(cov[scale0_index], scale0_amount);
  assign scale1_value = scale_entry(cov[scale1_index], scale1_amount);

  // ADDERS
  logic signed [24:0] add0_a;
  logic signed [24:0] add0_b;
  logic signed [33:0] add0_c;
  logic signed [39:0] add0_sum;
  logic signed [24:0] add1_a;
  logic signed [33:0] add1_c;
  logic signed [39:0] add1_sum;

  always_comb begin
    add0_a = '0;
    add0_b = '0;
    add0_c = m0_p;
    add1_a = 25'(r1);
    add1_c = m1_p;
    case (step)
      5'd11: add0_a = 25'(c[2]);
      5'd13: add0_a = 25'(c[4]);
      5'd14: add0_a = 25'(c[5]);
      5'd18: add0_a = 25'(e2);
      5'd20: add0_b = 25'(l20);
      5'd21: add0_a = 25'(r0);
      5'd25: add0_a = a00;
      5'd26: add0_b = 25'(lr1);
      default: begin
      end
    endcase
  end

  // Step 20 subtracts l20 from the product, steps 21 and 25 add it, step 26 negates both terms, and the other
  // steps subtract the product from the register operand.
  always_comb begin
    case (step)
      5'd20: add0_sum = 40'(add0_c) - 40'(add0_b);
      5'd21, 5'd25: add0_sum = 40'(add0_a) + 40'(add0_c);
      5'd26: add0_sum = -40'(add0_b) - 40'(add0_c);
      default: add0_sum = 40'(add0_a) - 40'(add0_c);
    endcase
  end

  assign add1_sum = 40'(add1_a) + 40'(add1_c);

  // BLOCK EXPONENT
  logic signed [24:0] largest;
  logic [3:0]         block_next;

  always_comb begin
    largest = p00;
    if (p11 > largest) begin
      largest = p11;
    end
    if (25'(r2) > largest) begin
      largest = 25'(r2);
    end
    block_next = 4'd0;
    for (int bit_index = 13; bit_index < 24; bit_index++) begin
      if (largest[bit_index]) begin
        block_next = 4'(bit_index - 12);
      end
    end
  end

  // MEAN ADDER
  logic [1:0]         mean_channel;
  logic signed [25:0] mean_step;
  logic signed [39:0] mean_total;
  logic [16:0]        mean_rounded;
  logic signed [16:0] mean_biased;

  assign mean_channel = (step == 5'd11 || step == 5'd14) ? 2'd0 : (step == 5'd12 || step == 5'd15) ? 2'd1 : 2'd2;
  assign mean_step = mean_fine[mean_channel];
  assign mean_total = first ? $signed({16'd0, mean[mean_channel]}) + 40'(mean_step)
                            : $signed({16'd0, mean[mean_channel]}) + (40'(mean_step) >>> k);

  always_comb begin
    logic [24:0] rounded_wide;
    rounded_wide = 25'(mean[mean_channel]) + 25'd128;
    mean_rounded = (rounded_wide[24:8] > 17'd65535) ? 17'd65535 : rounded_wide[24:8];
    if (scale[mean_channel] == 4'd0) begin
      mean_biased = $signed(mean_rounded);
    end else begin
      mean_biased = $signed(mean_rounded) - $signed(17'(1 << (scale[mean_channel] - 4'd1)));
    end
  end

  // MANTISSAS
  function automatic logic signed [13:0] mantissa(input logic signed [24:0] value, input logic [3:0] shift_by);
    return sat14(value >>> shift_by);
  endfunction

  // SEQUENCER AND DATAPATH
  logic bin_accepted;

  assign bin_accepted = bin_valid && (bin_swath == swath) && !start_valid;
  assign busy = running || bin_valid || start_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      swath <= 1'b0;
      first <= 1'b1;
      folds <= '0;
      tag <= 16'hFFFF;
      k <= 4'd12;
      weight <= '0;
      for (int i = 0; i < 3; i++) begin
        sums[i] <= '0;
        sum_scale[i] <= '0;
        mean[i] <= '0;
        mean_coarse[i] <= '0;
        mean_fine[i] <= '0;
        scale[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        squares[i] <= '0;
        cov[i] <= '0;
        lambda_cov[i] <= '0;
        spread[i] <= '0;
        c[i] <= '0;
      end
      r0 <= '0;
      r1 <= '0;
      r2 <= '0;
      d1 <= '0;
      t <= '0;
      e2 <= '0;
      d2 <= '0;
      l10 <= '0;
      l20 <= '0;
      l21 <= '0;
      lr1 <= '0;
      ll <= '0;
      gl <= '0;
      g20 <= '0;
      a00 <= '0;
      p00 <= '0;
      p11 <= '0;
      p10 <= '0;
      p20 <= '0;
      block <= '0;
      set_mean <= '0;
      set_scale <= '0;
      set_p <= '0;
      set_exponent <= 5'd24;
      set_folds <= '0;
      set_tag <= 16'hFFFF;
    end else if (start_valid) begin
      // Restart: an unfinished fold of the previous swath is dropped here.
      running <= 1'b0;
      step <= '0;
      swath <= start_swath;
      first <= 1'b1;
      folds <= '0;
      tag <= 16'hFFFF;
      for (int i = 0; i < 3; i++) begin
        mean[i] <= {start_pixel[12 * i +: 12], 12'd0};
      end
      for (int i = 0; i < 6; i++) begin
        cov[i] <= '0;
      end
      set_mean <= {17'({1'b0, start_pixel[35:24], 4'd0}) - 17'sd8,
                   17'({1'b0, start_pixel[23:12], 4'd0}) - 17'sd8,
                   17'({1'b0, start_pixel[11:0], 4'd0}) - 17'sd8};
      set_scale <= {4'd4, 4'd4, 4'd4};
      set_p <= '0;
      set_exponent <= 5'd24;
      set_folds <= '0;
      set_tag <= 16'hFFFF;
    end else if (bin_accepted) begin
      tag <= tag + 16'd1;
      if (bin_fold) begin
        running <= 1'b1;
        step <= '0;
        weight <= inverse_count(bin_count);
        k <= (bin_forget == 4'd0 || bin_forget > 4'd12) ? 4'd12 : bin_forget;
        for (int i = 0; i < 3; i++) begin
          sums[i] <= $signed(bin_sums[18 * i +: 18]);
          sum_scale[i] <= bin_scale[4 * i +: 4];
        end
        for (int i = 0; i < 6; i++) begin
          squares[i] <= $signed(bin_squares[24 * i +: 24]);
        end
      end else begin
        set_tag <= tag + 16'd1;
      end
    end else if (running) begin
      step <= step + 5'd1;
      if (step == 5'(LAST_STEP)) begin
        running <= 1'b0;
      end

      if (step <= 5'd2) begin
        lambda_cov[lambda0_index] <= lambda0_value;
        lambda_cov[lambda1_index] <= lambda1_value;
      end

      case (step)
        5'd2: begin
          mean_coarse[0] <= $signed(m0_p[16:0]);
          mean_coarse[1] <= $signed(m1_p[16:0]);
        end
        5'd3: begin
          spread[0] <= $signed(m0_p[31:0]);
          spread[2] <= $signed(m1_p[31:0]);
        end
        5'd4: begin
          cov[0] <= fold0_value;
          cov[2] <= fold1_value;
          scale[0] <= fold0_scale;
          scale[1] <= fold1_scale;
        end
        5'd5: begin
          cov[1] <= fold0_value;
        end
        5'd6: begin
          mean_coarse[2] <= $signed(m0_p[16:0]);
          spread[5] <= $signed(m1_p[31:0]);
          c[1] <= scale0_value;
          c[2] <= scale1_value;
        end
        5'd7: begin
          spread[3] <= $signed(m0_p[31:0]);
          spread[4] <= $signed(m1_p[31:0]);
        end
        5'd8: begin
          cov[5] <= fold0_value;
          scale[2] <= fold0_scale;
          cov[3] <= fold1_value;
        end
        5'd9: begin
          cov[4] <= fold1_value;
          c[3] <= scale0_value;
          r0 <= recip_r;
        end
        5'd10: begin
          mean_fine[0] <= $signed(m0_p[25:0]);
          mean_fine[1] <= $signed(m1_p[25:0]);
          c[4] <= scale0_value;
          c[5] <= scale1_value;
        end
        5'd11: begin
          l10 <= $signed(m1_p[21:0]);
          d1 <= sat18(add0_sum);
          mean[0] <= (mean_total > 40'sd16777215) ? 24'hFFFFFF : (mean_total < 40'sd0) ? 24'd0 : mean_total[23:0];
        end
        5'd12: begin
          mean_fine[2] <= $signed(m0_p[25:0]);
          l20 <= $signed(m1_p[21:0]);
          mean[1] <= (mean_total > 40'sd16777215) ? 24'hFFFFFF : (mean_total < 40'sd0) ? 24'd0 : mean_total[23:0];
        end
        5'd13: begin
          t <= sat18(add0_sum);
          mean[2] <= (mean_total > 40'sd16777215) ? 24'hFFFFFF : (mean_total < 40'sd0) ? 24'd0 : mean_total[23:0];
        end
        5'd14: begin
          e2 <= sat18(add0_sum);
          set_mean[16:0] <= mean_biased;
        end
        5'd15: begin
          set_mean[33:17] <= mean_biased;
        end
        5'd16: begin
          r1 <= recip_r;
          set_mean[50:34] <= mean_biased;
          set_scale <= {scale[2], scale[1], scale[0]};
          set_folds <= (folds == 2'd2) ? 2'd2 : folds + 2'd1;
          set_tag <= tag;
        end
        5'd18: begin
          l21 <= $signed(m1_p[21:0]);
          d2 <= sat18(add0_sum);
        end
        5'd19: begin
          lr1 <= $signed(m0_p[23:0]);
        end
        5'd20: begin
          ll <= $signed(m1_p[23:0]);
          g20 <= sat22(add0_sum);
        end
        5'd21: begin
          a00 <= sat25(add0_sum);
        end
        5'd23: begin
          r2 <= recip_r;
          gl <= $signed(m1_p[23:0]);
        end
        5'd25: begin
          p00 <= sat25(add0_sum);
          p11 <= sat25(add1_sum);
        end
        5'd26: begin
          p20 <= $signed(m1_p[24:0]);
          p10 <= sat25(add0_sum);
          block <= block_next;
        end
        5'd27: begin
          set_p <= {mantissa(25'(r2), block), mantissa(sat25(-40'(m0_p)), block), mantissa(p20, block),
                    mantissa(p11, block), mantissa(p10, block), mantissa(p00, block)};
          set_exponent <= 5'(5'd24 - 5'(block));
          folds <= (folds == 2'd2) ? 2'd2 : folds + 2'd1;
          first <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
