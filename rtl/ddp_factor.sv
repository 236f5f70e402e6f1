// Background fold, LDL^T factorization and inverse, and the shadow coefficient set.
module ddp_factor #(
  parameter int MULT_COUNT = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // SWATH START
  input  logic         start_valid,
  input  logic [35:0]  start_pixel,
  input  logic [2:0]   start_swath,

  // BIN SUMS
  input  logic         bin_valid,
  input  logic [53:0]  bin_sums,
  input  logic [143:0] bin_squares,
  input  logic [5:0]   bin_count,
  input  logic [11:0]  bin_scale,
  input  logic [3:0]   bin_forget,
  input  logic         bin_fold,
  input  logic [2:0]   bin_swath,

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
  // Each result keeps the low bits when every bit above them equals the sign.
  function automatic logic signed [13:0] sat14(input logic signed [34:0] x);
    return (x[34:13] == {22{x[34]}}) ? x[13:0] : x[34] ? -14'sd8192 : 14'sd8191;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [34:0] x);
    return (x[34:15] == {20{x[34]}}) ? x[15:0] : x[34] ? -16'sd32768 : 16'sd32767;
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [34:0] x);
    return (x[34:17] == {18{x[34]}}) ? x[17:0] : x[34] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic signed [21:0] sat22(input logic signed [34:0] x);
    return (x[34:21] == {14{x[34]}}) ? x[21:0] : x[34] ? -22'sd2097152 : 22'sd2097151;
  endfunction

  function automatic logic signed [24:0] sat25(input logic signed [34:0] x);
    return (x[34:24] == {11{x[34]}}) ? x[24:0] : x[34] ? -25'sd16777216 : 25'sd16777215;
  endfunction

  // CONTROL
  logic [LAST_STEP:0] phase;                       // one-hot step of a running fold
  logic               running;
  logic [2:0]         swath;
  logic               first;
  logic [1:0]         folds;
  logic [15:0]        tag;

  // INPUT COPY
  logic signed [17:0] sums [3];
  logic signed [23:0] squares [6];
  logic [16:0]        weight;
  logic [3:0]         sum_scale [3];
  logic [3:0]         k;
  logic [3:0]         fold_k;                      // 0 for the first fold, else k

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
  logic signed [22:0] l20_negated;
  logic signed [21:0] l21;
  logic signed [24:0] lr1_negated;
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
  logic [5:0]         m0_width;
  logic               m0_positive;
  logic signed [33:0] m0_p;
  logic signed [23:0] m1_a;
  logic signed [21:0] m1_b;
  logic signed [5:0]  m1_shift;
  logic [5:0]         m1_width;
  logic signed [33:0] m1_p;

  ddp_mult u_mult0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (m0_a),
    .b        (m0_b),
    .shift    (m0_shift),
    .width    (m0_width),
    .positive (m0_positive),
    .product  (m0_p)
  );

  ddp_mult u_mult1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .a        (m1_a),
    .b        (m1_b),
    .shift    (m1_shift),
    .width    (m1_width),
    .positive (1'b0),
    .product  (m1_p)
  );

  // RECIPROCAL
  logic signed [31:0] recip_value;
  logic [4:0]         recip_scale;
  logic [20:0]        recip_r;

  ddp_recip u_recip (
    .clk   (clk),
    .rst_n (rst_n),
    .value (recip_value),
    .scale (recip_scale),
    .r     (recip_r)
  );

  // WEIGHT TABLE
  function automatic logic [16:0] inverse_count(input int n);
    return 17'(((1 << 17) / n + 1) >> 1);
  endfunction

  logic [16:0] weight_next;

  always_comb begin
    weight_next = inverse_count(1);
    for (int n = 2; n <= 32; n++) begin
      if (bin_count == 6'(n)) begin
        weight_next = inverse_count(n);
      end
    end
  end

  // OPERAND HELPERS
  function automatic logic signed [21:0] unsigned_b(input logic [20:0] x);
    return $signed({1'b0, x});
  endfunction

  // The forgetting shifts of a fold ride on the product shifts, and the saturation width narrows with
  // them, which gives exactly sat(x) >>> k.
  function automatic logic signed [5:0] weight_shift(input logic [3:0] scale_i, input logic [3:0] scale_j,
                                                     input int base, input logic [3:0] extra);
    return 6'(base - int'(scale_i) - int'(scale_j) + int'(extra));
  endfunction

  // NEXT STEP
  logic               bin_accepted;
  logic               fold_accepted;
  logic [LAST_STEP:0] phase_next;
  logic [3:0]         scale_next [3];
  logic [3:0]         k_next;
  logic signed [5:0]  centre_shift_next;
  logic [5:0]         spread_width_next;
  logic [5:0]         fine_width_next;
  logic signed [5:0]  m0_shift_next;
  logic [5:0]         m0_width_next;
  logic               m0_positive_next;
  logic signed [5:0]  m1_shift_next;
  logic [5:0]         m1_width_next;

  // A bin reaches the factor six cycles after its last pixel left S0, and at most six swaths can start in
  // that time, so a bin of an earlier swath never carries the current swath number.
  assign bin_accepted = bin_valid && (bin_swath == swath) && !start_valid;
  assign fold_accepted = bin_accepted && bin_fold;

  always_comb begin
    if (start_valid) begin
      phase_next = '0;
    end else if (fold_accepted) begin
      phase_next = {{LAST_STEP{1'b0}}, 1'b1};
    end else if (running && !bin_accepted) begin
      phase_next = phase << 1;
    end else begin
      phase_next = phase;
    end
    for (int i = 0; i < 3; i++) begin
      scale_next[i] = fold_accepted ? bin_scale[4 * i +: 4] : sum_scale[i];
    end
  end

  assign k_next = fold_accepted ? (first ? 4'd0 : (bin_forget == 4'd0 || bin_forget > 4'd12) ? 4'd12 : bin_forget)
                                : fold_k;
  assign centre_shift_next = 6'({k_next, 1'b0});
  assign spread_width_next = 6'd32 - 6'(k_next);
  assign fine_width_next = 6'd26 - 6'(k_next);

  // OPERAND SELECTS
  // Every operand source has its own select flop, decoded from the next step, so the multiplexers in
  // front of the multipliers are one AND-OR level on flops and the step bits stay off these paths.
  // Each operand masks its selects with a different step that issues no product. This changes nothing,
  // because the step is one-hot, but it keeps Yosys from merging the select flops with the step flops
  // and with each other, which would hand the whole load of a step bit back to the operand paths.
  logic [15:0] m0_a_select;
  logic [10:0] m0_b_select;
  logic [13:0] m1_a_select;
  logic [8:0]  m1_b_select;
  logic [15:0] m0_a_select_next;
  logic [10:0] m0_b_select_next;
  logic [13:0] m1_a_select_next;
  logic [8:0]  m1_b_select_next;

  always_comb begin
    m0_a_select_next[0] = phase_next[0] || phase_next[8];
    m0_a_select_next[1] = phase_next[1];
    m0_a_select_next[2] = phase_next[2] || phase_next[6];
    m0_a_select_next[3] = phase_next[3];
    m0_a_select_next[4] = phase_next[4] || phase_next[10];
    m0_a_select_next[5] = phase_next[5];
    m0_a_select_next[6] = phase_next[7];
    m0_a_select_next[7] = phase_next[9];
    m0_a_select_next[8] = phase_next[11] || phase_next[12];
    m0_a_select_next[9] = phase_next[14];
    m0_a_select_next[10] = phase_next[16];
    m0_a_select_next[11] = phase_next[17] || phase_next[18];
    m0_a_select_next[12] = phase_next[19] || phase_next[23];
    m0_a_select_next[13] = phase_next[21];
    m0_a_select_next[14] = phase_next[24];
    m0_a_select_next[15] = phase_next[25];

    m0_b_select_next[0] = phase_next[0] || phase_next[1] || phase_next[4] || phase_next[5] || phase_next[8]
                       || phase_next[10];
    m0_b_select_next[1] = phase_next[2] || phase_next[6];
    m0_b_select_next[2] = phase_next[3];
    m0_b_select_next[3] = phase_next[7];
    m0_b_select_next[4] = phase_next[9] || phase_next[16] || phase_next[23];
    m0_b_select_next[5] = phase_next[11] || phase_next[12] || phase_next[18];
    m0_b_select_next[6] = phase_next[14];
    m0_b_select_next[7] = phase_next[17];
    m0_b_select_next[8] = phase_next[19];
    m0_b_select_next[9] = phase_next[21];
    m0_b_select_next[10] = phase_next[24] || phase_next[25];

    m1_a_select_next[0] = phase_next[0] || phase_next[8];
    m1_a_select_next[1] = phase_next[1];
    m1_a_select_next[2] = phase_next[2];
    m1_a_select_next[3] = phase_next[3];
    m1_a_select_next[4] = phase_next[4];
    m1_a_select_next[5] = phase_next[5];
    m1_a_select_next[6] = phase_next[6];
    m1_a_select_next[7] = phase_next[7];
    m1_a_select_next[8] = phase_next[9];
    m1_a_select_next[9] = phase_next[10];
    m1_a_select_next[10] = phase_next[16];
    m1_a_select_next[11] = phase_next[18];
    m1_a_select_next[12] = phase_next[21] || phase_next[24];
    m1_a_select_next[13] = phase_next[23];

    m1_b_select_next[0] = phase_next[0] || phase_next[1] || phase_next[3] || phase_next[4] || phase_next[5]
                       || phase_next[8];
    m1_b_select_next[1] = phase_next[2];
    m1_b_select_next[2] = phase_next[6];
    m1_b_select_next[3] = phase_next[7];
    m1_b_select_next[4] = phase_next[9] || phase_next[16] || phase_next[23];
    m1_b_select_next[5] = phase_next[10];
    m1_b_select_next[6] = phase_next[18];
    m1_b_select_next[7] = phase_next[21];
    m1_b_select_next[8] = phase_next[24];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_a_select <= '0;
      m0_b_select <= '0;
      m1_a_select <= '0;
      m1_b_select <= '0;
    end else begin
      m0_a_select <= m0_a_select_next & ~{16{phase_next[27]}};
      m0_b_select <= m0_b_select_next & ~{11{phase_next[26]}};
      m1_a_select <= m1_a_select_next & ~{14{phase_next[22]}};
      m1_b_select <= m1_b_select_next & ~{9{phase_next[20]}};
    end
  end

  // MULTIPLIER OPERANDS
  always_comb begin
    m0_a = {24{m0_a_select[0]}} & 24'(sums[0])
         | {24{m0_a_select[1]}} & squares[0]
         | {24{m0_a_select[2]}} & 24'($signed(m0_p[16:0]))
         | {24{m0_a_select[3]}} & 24'(mean_coarse[1])
         | {24{m0_a_select[4]}} & 24'(sums[2])
         | {24{m0_a_select[5]}} & squares[3]
         | {24{m0_a_select[6]}} & 24'(c[1])
         | {24{m0_a_select[7]}} & 24'(m0_p[23:0])
         | {24{m0_a_select[8]}} & 24'(c[3])
         | {24{m0_a_select[9]}} & 24'(t)
         | {24{m0_a_select[10]}} & 24'(m0_p[22:0])
         | {24{m0_a_select[11]}} & 24'(l10)
         | {24{m0_a_select[12]}} & $signed(m0_p[23:0])
         | {24{m0_a_select[13]}} & 24'(g20)
         | {24{m0_a_select[14]}} & gl
         | {24{m0_a_select[15]}} & 24'(l21);
    m0_b = {22{m0_b_select[0]}} & 22'(weight)
         | {22{m0_b_select[1]}} & 22'($signed(m0_p[16:0]))
         | {22{m0_b_select[2]}} & 22'(mean_coarse[0])
         | {22{m0_b_select[3]}} & 22'(c[1])
         | {22{m0_b_select[4]}} & unsigned_b(recip_r)
         | {22{m0_b_select[5]}} & $signed(m1_p[21:0])
         | {22{m0_b_select[6]}} & 22'(t)
         | {22{m0_b_select[7]}} & unsigned_b(r1)
         | {22{m0_b_select[8]}} & l10
         | {22{m0_b_select[9]}} & g20
         | {22{m0_b_select[10]}} & unsigned_b(r2);
    m1_a = {24{m1_a_select[0]}} & 24'(sums[1])
         | {24{m1_a_select[1]}} & squares[2]
         | {24{m1_a_select[2]}} & 24'($signed(m1_p[16:0]))
         | {24{m1_a_select[3]}} & squares[1]
         | {24{m1_a_select[4]}} & squares[5]
         | {24{m1_a_select[5]}} & squares[4]
         | {24{m1_a_select[6]}} & 24'($signed(m0_p[16:0]))
         | {24{m1_a_select[7]}} & 24'(mean_coarse[2])
         | {24{m1_a_select[8]}} & 24'(c[1])
         | {24{m1_a_select[9]}} & 24'(c[3])
         | {24{m1_a_select[10]}} & 24'(t)
         | {24{m1_a_select[11]}} & 24'($signed(m1_p[21:0]))
         | {24{m1_a_select[12]}} & 24'(g20)
         | {24{m1_a_select[13]}} & ll;
    m1_b = {22{m1_b_select[0]}} & 22'(weight)
         | {22{m1_b_select[1]}} & 22'($signed(m1_p[16:0]))
         | {22{m1_b_select[2]}} & 22'(mean_coarse[0])
         | {22{m1_b_select[3]}} & 22'(mean_coarse[1])
         | {22{m1_b_select[4]}} & unsigned_b(recip_r)
         | {22{m1_b_select[5]}} & unsigned_b(r0)
         | {22{m1_b_select[6]}} & $signed(m1_p[21:0])
         | {22{m1_b_select[7]}} & l21
         | {22{m1_b_select[8]}} & unsigned_b(r2);
  end

  // MULTIPLIER CONTROLS
  // The shifts and widths of the next step are registered, so the saturation masks start from flops.
  always_comb begin
    m0_shift_next = '0;
    m0_width_next = 6'd34;
    m0_positive_next = 1'b0;
    unique case (1'b1)
      phase_next[0]: begin
        m0_shift_next = weight_shift(scale_next[0], 4'd0, 16, 4'd0);
        m0_width_next = 6'd17;
      end
      phase_next[1]: begin
        m0_shift_next = weight_shift(scale_next[0], scale_next[0], 16, k_next);
        m0_width_next = spread_width_next;
      end
      phase_next[2], phase_next[6]: begin
        m0_shift_next = centre_shift_next;
      end
      phase_next[3]: begin
        m0_shift_next = centre_shift_next;
      end
      phase_next[4]: begin
        m0_shift_next = weight_shift(scale_next[2], 4'd0, 16, 4'd0);
        m0_width_next = 6'd17;
      end
      phase_next[5]: begin
        m0_shift_next = weight_shift(scale_next[2], scale_next[0], 16, k_next);
        m0_width_next = spread_width_next;
      end
      phase_next[7]: begin
        m0_shift_next = 6'sd8;
      end
      phase_next[8]: begin
        m0_shift_next = weight_shift(scale_next[0], 4'd0, 8, k_next);
        m0_width_next = fine_width_next;
      end
      phase_next[9]: begin
        m0_shift_next = 6'sd20;
      end
      phase_next[10]: begin
        m0_shift_next = weight_shift(scale_next[2], 4'd0, 8, k_next);
        m0_width_next = fine_width_next;
      end
      phase_next[11], phase_next[12]: begin
        m0_shift_next = 6'sd16;
      end
      phase_next[14]: begin
        m0_shift_next = 6'sd8;
        m0_width_next = 6'd23;
        m0_positive_next = 1'b1;
      end
      phase_next[16]: begin
        m0_shift_next = 6'sd20;
      end
      phase_next[17]: begin
        m0_shift_next = 6'sd16;
        m0_width_next = 6'd24;
      end
      phase_next[18]: begin
        m0_shift_next = 6'sd16;
      end
      phase_next[19]: begin
        m0_shift_next = 6'sd16;
      end
      phase_next[21]: begin
        m0_shift_next = 6'sd16;
        m0_width_next = 6'd24;
      end
      phase_next[23]: begin
        m0_shift_next = 6'sd16;
      end
      phase_next[24]: begin
        m0_shift_next = 6'sd16;
      end
      phase_next[25]: begin
        m0_shift_next = 6'sd16;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    m1_shift_next = '0;
    m1_width_next = 6'd34;
    unique case (1'b1)
      phase_next[0]: begin
        m1_shift_next = weight_shift(scale_next[1], 4'd0, 16, 4'd0);
        m1_width_next = 6'd17;
      end
      phase_next[1]: begin
        m1_shift_next = weight_shift(scale_next[1], scale_next[1], 16, k_next);
        m1_width_next = spread_width_next;
      end
      phase_next[2]: begin
        m1_shift_next = centre_shift_next;
      end
      phase_next[3]: begin
        m1_shift_next = weight_shift(scale_next[1], scale_next[0], 16, k_next);
        m1_width_next = spread_width_next;
      end
      phase_next[4]: begin
        m1_shift_next = weight_shift(scale_next[2], scale_next[2], 16, k_next);
        m1_width_next = spread_width_next;
      end
      phase_next[5]: begin
        m1_shift_next = weight_shift(scale_next[2], scale_next[1], 16, k_next);
        m1_width_next = spread_width_next;
      end
      phase_next[6]: begin
        m1_shift_next = centre_shift_next;
      end
      phase_next[7]: begin
        m1_shift_next = centre_shift_next;
      end
      phase_next[8]: begin
        m1_shift_next = weight_shift(scale_next[1], 4'd0, 8, k_next);
        m1_width_next = fine_width_next;
      end
      phase_next[9]: begin
        m1_shift_next = 6'sd12;
        m1_width_next = 6'd22;
      end
      phase_next[10]: begin
        m1_shift_next = 6'sd12;
        m1_width_next = 6'd22;
      end
      phase_next[16]: begin
        m1_shift_next = 6'sd12;
        m1_width_next = 6'd22;
      end
      phase_next[18]: begin
        m1_shift_next = 6'sd16;
        m1_width_next = 6'd24;
      end
      phase_next[21]: begin
        m1_shift_next = 6'sd16;
        m1_width_next = 6'd24;
      end
      phase_next[23]: begin
        m1_shift_next = 6'sd16;
      end
      phase_next[24]: begin
        m1_shift_next = 6'sd16;
        m1_width_next = 6'd25;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      m0_shift <= '0;
      m0_width <= 6'd34;
      m0_positive <= 1'b0;
      m1_shift <= '0;
      m1_width <= 6'd34;
    end else begin
      phase <= phase_next;
      m0_shift <= m0_shift_next;
      m0_width <= m0_width_next;
      m0_positive <= m0_positive_next;
      m1_shift <= m1_shift_next;
      m1_width <= m1_width_next;
    end
  end

  // RECIPROCAL OPERANDS
  always_comb begin
    recip_value = '0;
    recip_scale = 5'd4;
    unique case (1'b1)
      phase[5]: begin
        recip_value = 32'(cov[0]);
        recip_scale = 5'({scale[0], 1'b0});
      end
      phase[12]: recip_value = 32'(d1);
      phase[19]: recip_value = 32'(d2);
      default: begin
      end
    endcase
  end

  // LAMBDA UNITS
  logic signed [30:0] lambda0_source;
  logic signed [30:0] lambda1_source;
  logic signed [30:0] lambda0_value;
  logic signed [30:0] lambda1_value;

  assign lambda0_source = phase[0] ? cov[0] : phase[1] ? cov[1] : cov[3];
  assign lambda1_source = phase[0] ? cov[2] : phase[1] ? cov[5] : cov[4];
  assign lambda0_value = lambda0_source - (lambda0_source >>> k);
  assign lambda1_value = lambda1_source - (lambda1_source >>> k);

  // FOLD UNITS
  // Two units serve the six covariance entries in steps 4, 5, 8 and 9. The spread and centre terms
  // arrive already shifted by k and 2k, and both are zero shifts in the first fold, whose lambda_cov
  // is zero because the state was cleared at the swath start.
  logic signed [30:0] fold0_lambda;
  logic signed [31:0] fold0_spread;
  logic               fold0_diagonal;
  logic signed [30:0] fold1_lambda;
  logic signed [31:0] fold1_spread;
  logic               fold1_diagonal;
  logic signed [30:0] fold0_value;
  logic signed [30:0] fold1_value;
  logic [3:0]         fold0_scale;
  logic [3:0]         fold1_scale;

  always_comb begin
    unique case (1'b1)
      phase[5]: begin
        fold0_lambda = lambda_cov[1];
        fold0_spread = $signed(m1_p[31:0]);
      end
      phase[8]: begin
        fold0_lambda = lambda_cov[5];
        fold0_spread = spread[5];
      end
      default: begin
        fold0_lambda = lambda_cov[0];
        fold0_spread = spread[0];
      end
    endcase
    unique case (1'b1)
      phase[8]: begin
        fold1_lambda = lambda_cov[3];
        fold1_spread = spread[3];
      end
      phase[9]: begin
        fold1_lambda = lambda_cov[4];
        fold1_spread = spread[4];
      end
      default: begin
        fold1_lambda = lambda_cov[2];
        fold1_spread = spread[2];
      end
    endcase
  end

  assign fold0_diagonal = !phase[5];
  assign fold1_diagonal = phase[4];

  function automatic logic signed [34:0] fold_total(input logic signed [30:0] lambda_value,
                                                    input logic signed [31:0] spread_value,
                                                    input logic signed [33:0] centre_value);
    return 35'(lambda_value) + 35'(spread_value) - 35'(centre_value);
  endfunction

  function automatic logic signed [30:0] fold_entry(input logic signed [34:0] total, input logic diagonal);
    if (total[34:30] == {5{total[34]}}) begin
      return (diagonal && total[34]) ? 31'sd0 : total[30:0];
    end
    if (total[34]) begin
      return diagonal ? 31'sd0 : -31'sd1073741824;
    end
    return 31'sd1073741823;
  endfunction

  // Scale from the bit length of the clamped variance, taken from the sum beside the clamp.
  function automatic logic [3:0] scale_for(input logic signed [34:0] total);
    logic [3:0] result;
    result = 4'd0;
    for (int pair = 1; pair < 10; pair++) begin
      if (|total[2 * pair + 9 -: 2]) begin
        result = 4'(pair);
      end
    end
    if (|total[33:28]) begin
      result = 4'd10;
    end
    if (total[34]) begin
      result = 4'd0;
    end
    return result;
  endfunction

  logic signed [34:0] fold0_total;
  logic signed [34:0] fold1_total;

  assign fold0_total = fold_total(fold0_lambda, fold0_spread, m0_p);
  assign fold1_total = fold_total(fold1_lambda, fold1_spread, m1_p);
  assign fold0_value = fold_entry(fold0_total, fold0_diagonal);
  assign fold1_value = fold_entry(fold1_total, fold1_diagonal);
  assign fold0_scale = scale_for(fold0_total);
  assign fold1_scale = scale_for(fold1_total);

  // SCALE UNITS
  // Two units bring the new covariance into 1/16 e'^2 in steps 6, 9 and 10, as (x << 4) >> (ai + aj).
  logic signed [30:0] scale0_source;
  logic signed [30:0] scale1_source;
  logic [4:0]         scale0_amount;
  logic [4:0]         scale1_amount;
  logic signed [15:0] scale0_value;
  logic signed [15:0] scale1_value;

  function automatic logic signed [15:0] scale_entry(input logic signed [30:0] value, input logic [4:0] amount);
    logic signed [34:0] widened;
    widened = 35'(value) <<< 4;
    return sat16(widened >>> amount);
  endfunction

  always_comb begin
    unique case (1'b1)
      phase[9]: begin
        scale0_source = cov[3];
        scale0_amount = 5'(scale[0]) + 5'(scale[2]);
      end
      phase[10]: begin
        scale0_source = cov[4];
        scale0_amount = 5'(scale[1]) + 5'(scale[2]);
      end
      default: begin
        scale0_source = cov[1];
        scale0_amount = 5'(scale[0]) + 5'(scale[1]);
      end
    endcase
    if (phase[10]) begin
      scale1_source = cov[5];
      scale1_amount = 5'({scale[2], 1'b0});
    end else begin
      scale1_source = cov[2];
      scale1_amount = 5'({scale[1], 1'b0});
    end
  end

  assign scale0_value = scale_entry(scale0_source, scale0_amount);
  assign scale1_value = scale_entry(scale1_source, scale1_amount);

  // ADDER
  // One adder forms x + m0_p or x - m0_p. The two steps that negate a register operand (20 and 26) read a
  // copy that was stored negated.
  logic signed [24:0] add0_x;
  logic               add0_subtract;
  logic signed [34:0] add0_sum;
  logic signed [34:0] add1_sum;

  always_comb begin
    unique case (1'b1)
      phase[11]: add0_x = 25'(c[2]);
      phase[13]: add0_x = 25'(c[4]);
      phase[14]: add0_x = 25'(c[5]);
      phase[18]: add0_x = 25'(e2);
      phase[20]: add0_x = 25'(l20_negated);
      phase[21]: add0_x = 25'(r0);
      phase[25]: add0_x = a00;
      default: add0_x = lr1_negated;
    endcase
  end

  assign add0_subtract = !(phase[20] || phase[21] || phase[25]);
  assign add0_sum = 35'(add0_x) + (add0_subtract ? ~35'(m0_p) : 35'(m0_p)) + 35'(add0_subtract);
  assign add1_sum = 35'(r1) + 35'(m1_p);

  // BLOCK EXPONENT
  // P00, P11 and r2 are never negative, so the bit length of their maximum is that of their OR.
  logic [24:0] largest_bits;
  logic [3:0]  block_next;

  always_comb begin
    largest_bits = p00 | p11 | 25'(r2);
    block_next = 4'd0;
    for (int bit_index = 13; bit_index < 24; bit_index++) begin
      if (largest_bits[bit_index]) begin
        block_next = 4'(bit_index - 12);
      end
    end
  end

  // MEAN ADDER
  logic [23:0]        mean_now;
  logic [3:0]         scale_now;
  logic signed [25:0] mean_step;
  logic signed [26:0] mean_total;
  logic [23:0]        mean_next;
  logic [16:0]        mean_rounded;
  logic [16:0]        mean_bias;
  logic signed [16:0] mean_biased;

  always_comb begin
    unique case (1'b1)
      phase[11], phase[14]: begin
        mean_now = mean[0];
        mean_step = mean_fine[0];
        scale_now = scale[0];
      end
      phase[12], phase[15]: begin
        mean_now = mean[1];
        mean_step = mean_fine[1];
        scale_now = scale[1];
      end
      default: begin
        mean_now = mean[2];
        mean_step = mean_fine[2];
        scale_now = scale[2];
      end
    endcase
  end

  assign mean_total = $signed({3'd0, mean_now}) + 27'(mean_step);
  assign mean_next = mean_total[26] ? 24'd0 : (mean_total[25:24] != 2'd0) ? 24'hFFFFFF : mean_total[23:0];
  assign mean_rounded = (&mean_now[23:7]) ? 17'd65535 : 17'(mean_now[23:8]) + 17'(mean_now[7]);
  assign mean_bias = (scale_now == 4'd0) ? 17'd0 : 17'(1 << (scale_now - 4'd1));
  assign mean_biased = $signed(mean_rounded - mean_bias);

  // MANTISSAS
  function automatic logic signed [13:0] mantissa(input logic signed [34:0] value, input logic [3:0] shift_by);
    return sat14(value >>> shift_by);
  endfunction

  // SEQUENCER AND STATE
  // S3 and S4 copy P, the exponent and the fold count at a bin end three and four cycles after S0, so
  // pixels of the old swath that follow its last full bin still need the old values there. The start-up
  // values replace them four cycles after the swath start, long before the new swath's first bin end.
  logic [3:0] start_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:0], start_valid};
    end
  end

  assign busy = running || bin_valid || start_valid || start_delay != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      swath <= 3'd0;
      first <= 1'b1;
      folds <= '0;
      tag <= 16'hFFFF;
      k <= 4'd12;
      fold_k <= '0;
      weight <= '0;
      for (int i = 0; i < 3; i++) begin
        sums[i] <= '0;
        sum_scale[i] <= '0;
        mean[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
        squares[i] <= '0;
        cov[i] <= '0;
      end
      set_mean <= '0;
      set_scale <= '0;
      set_p <= '0;
      set_exponent <= 5'd24;
      set_folds <= '0;
      set_tag <= 16'hFFFF;
    end else if (start_valid) begin
      // Restart: an unfinished fold of the previous swath is dropped here.
      running <= 1'b0;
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
      set_tag <= 16'hFFFF;
    end else if (start_delay[3]) begin
      set_p <= '0;
      set_exponent <= 5'd24;
      set_folds <= '0;
    end else if (bin_accepted) begin
      tag <= tag + 16'd1;
      if (bin_fold) begin
        running <= 1'b1;
        weight <= weight_next;
        k <= (bin_forget == 4'd0 || bin_forget > 4'd12) ? 4'd12 : bin_forget;
        fold_k <= k_next;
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
      if (phase[LAST_STEP]) begin
        running <= 1'b0;
      end
      if (phase[4]) begin
        cov[0] <= fold0_value;
        cov[2] <= fold1_value;
      end
      if (phase[5]) begin
        cov[1] <= fold0_value;
      end
      if (phase[8]) begin
        cov[5] <= fold0_value;
        cov[3] <= fold1_value;
      end
      if (phase[9]) begin
        cov[4] <= fold1_value;
      end
      if (phase[11]) begin
        mean[0] <= mean_next;
      end
      if (phase[12]) begin
        mean[1] <= mean_next;
      end
      if (phase[13]) begin
        mean[2] <= mean_next;
      end
      if (phase[14]) begin
        set_mean[16:0] <= mean_biased;
      end
      if (phase[15]) begin
        set_mean[33:17] <= mean_biased;
      end
      if (phase[16]) begin
        set_mean[50:34] <= mean_biased;
        set_scale <= {scale[2], scale[1], scale[0]};
        set_folds <= (folds == 2'd2) ? 2'd2 : folds + 2'd1;
        set_tag <= tag;
      end
      if (phase[27]) begin
        set_p <= {mantissa(35'(r2), block), mantissa(-35'(m0_p), block), mantissa(35'(p20), block),
                  mantissa(35'(p11), block), mantissa(35'(p10), block), mantissa(35'(p00), block)};
        set_exponent <= 5'(5'd24 - 5'(block));
        folds <= (folds == 2'd2) ? 2'd2 : folds + 2'd1;
        first <= 1'b0;
      end
    end
  end

  // WORK DATAPATH
  // These registers are written and read only inside a fold, so they follow the step alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        mean_coarse[i] <= '0;
        mean_fine[i] <= '0;
        scale[i] <= '0;
      end
      for (int i = 0; i < 6; i++) begin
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
      l20_negated <= '0;
      l21 <= '0;
      lr1_negated <= '0;
      ll <= '0;
      gl <= '0;
      g20 <= '0;
      a00 <= '0;
      p00 <= '0;
      p11 <= '0;
      p10 <= '0;
      p20 <= '0;
      block <= '0;
    end else begin
      if (phase[0]) begin
        lambda_cov[0] <= lambda0_value;
        lambda_cov[2] <= lambda1_value;
      end
      if (phase[1]) begin
        lambda_cov[1] <= lambda0_value;
        lambda_cov[5] <= lambda1_value;
      end
      if (phase[2]) begin
        lambda_cov[3] <= lambda0_value;
        lambda_cov[4] <= lambda1_value;
        mean_coarse[0] <= $signed(m0_p[16:0]);
        mean_coarse[1] <= $signed(m1_p[16:0]);
      end
      if (phase[3]) begin
        spread[0] <= $signed(m0_p[31:0]);
        spread[2] <= $signed(m1_p[31:0]);
      end
      if (phase[4]) begin
        scale[0] <= fold0_scale;
        scale[1] <= fold1_scale;
      end
      if (phase[6]) begin
        mean_coarse[2] <= $signed(m0_p[16:0]);
        spread[5] <= $signed(m1_p[31:0]);
        c[1] <= scale0_value;
        c[2] <= scale1_value;
      end
      if (phase[7]) begin
        spread[3] <= $signed(m0_p[31:0]);
        spread[4] <= $signed(m1_p[31:0]);
      end
      if (phase[8]) begin
        scale[2] <= fold0_scale;
      end
      if (phase[9]) begin
        c[3] <= scale0_value;
        r0 <= recip_r;
      end
      if (phase[10]) begin
        mean_fine[0] <= $signed(m0_p[25:0]);
        mean_fine[1] <= $signed(m1_p[25:0]);
        c[4] <= scale0_value;
        c[5] <= scale1_value;
      end
      if (phase[11]) begin
        l10 <= $signed(m1_p[21:0]);
        d1 <= sat18(add0_sum);
      end
      if (phase[12]) begin
        mean_fine[2] <= $signed(m0_p[25:0]);
        l20_negated <= -23'($signed(m1_p[21:0]));
      end
      if (phase[13]) begin
        t <= sat18(add0_sum);
      end
      if (phase[14]) begin
        e2 <= sat18(add0_sum);
      end
      if (phase[16]) begin
        r1 <= recip_r;
      end
      if (phase[18]) begin
        l21 <= $signed(m1_p[21:0]);
        d2 <= sat18(add0_sum);
      end
      if (phase[19]) begin
        lr1_negated <= -25'($signed(m0_p[23:0]));
      end
      if (phase[20]) begin
        ll <= $signed(m1_p[23:0]);
        g20 <= sat22(add0_sum);
      end
      if (phase[21]) begin
        a00 <= sat25(add0_sum);
      end
      if (phase[23]) begin
        r2 <= recip_r;
        gl <= $signed(m1_p[23:0]);
      end
      if (phase[25]) begin
        p00 <= sat25(add0_sum);
        p11 <= sat25(add1_sum);
      end
      if (phase[26]) begin
        p20 <= $signed(m1_p[24:0]);
        p10 <= sat25(add0_sum);
        block <= block_next;
      end
    end
  end

endmodule
