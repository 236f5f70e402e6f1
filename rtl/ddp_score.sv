// Scoring pipeline S0 to S6: residual, products, quadratic form and threshold decisions.
module ddp_score (
  input  logic         clk,
  input  logic         rst_n,

  // PIXEL STREAM
  input  logic         px_valid,
  input  logic [11:0]  px_ch0,
  input  logic [11:0]  px_ch1,
  input  logic [11:0]  px_ch2,
  input  logic [10:0]  px_col,
  input  logic [15:0]  px_line,
  input  logic         px_eol,
  input  logic         px_eos,
  input  logic         px_sos,

  // LINE SETTINGS
  input  logic [23:0]  cfg_excl_threshold,
  input  logic [23:0]  cfg_detect_threshold,
  input  logic [3:0]   cfg_forget_shift,
  input  logic [7:0]   cfg_force_run,
  input  logic [5:0]   cfg_retain_min,

  // SHADOW SET
  input  logic [50:0]  set_mean,
  input  logic [11:0]  set_scale,
  input  logic [83:0]  set_p,
  input  logic [4:0]   set_exponent,
  input  logic [1:0]   set_folds,
  input  logic [15:0]  set_tag,

  // SWATH START
  output logic         start_valid,
  output logic [35:0]  start_pixel,
  output logic [2:0]   start_swath,

  // MOMENTS, ALIGNED WITH S5
  output logic         mo_valid,
  output logic         mo_excluded,
  output logic [38:0]  mo_e,
  output logic [149:0] mo_s,
  output logic         mo_bin_end,
  output logic         mo_line_end,
  output logic         mo_sos,
  output logic [11:0]  mo_scale,
  output logic [2:0]   mo_swath,
  output logic [3:0]   mo_forget,
  output logic [7:0]   mo_force_run,
  output logic [5:0]   mo_retain_min,

  // DETECTION STREAM
  output logic         sc_valid,
  output logic         sc_detect,
  output logic [23:0]  sc_d2,
  output logic [10:0]  sc_col,
  output logic [15:0]  sc_line,
  output logic         sc_eol,
  output logic         sc_eos,

  output logic         busy
);

  localparam int STAGES = 7;

  // PIXEL TAGS
  // Index 0 is S0 (the pixel on the px_ inputs), index 6 is S6.
  typedef struct packed {
    logic        valid;
    logic        sos;
    logic        line_first;
    logic        bin_end;
    logic        line_end;
    logic        eol;
    logic        eos;
    logic [2:0]  swath;
    logic [10:0] col;
    logic [15:0] line;
  } pixel_tag_t;

  typedef struct packed {
    logic [23:0] excl;
    logic [23:0] detect;
    logic [3:0]  forget;
    logic [7:0]  force_run;
    logic [5:0]  retain_min;
  } line_cfg_t;

  pixel_tag_t tag [STAGES];
  line_cfg_t  cfg [STAGES - 1];
  logic [11:0] scale_tag [6];

  // S0: SET COPY AND RESIDUAL
  logic               fresh;                       // first pixel after a core reset starts a swath
  logic [2:0]         swath;                       // swath number, modulo 8
  logic               s0_sos;
  logic signed [16:0] s0_mean [3];
  logic [3:0]         s0_scale [3];
  logic [15:0]        s0_tag;
  logic [15:0]        bin_number;
  logic [1:0]         bins_started;
  logic signed [16:0] mean_now [3];
  logic [3:0]         scale_now [3];
  logic [11:0]        sample [3];
  logic signed [12:0] residual [3];
  logic [2:0]         clipped;

  assign s0_sos = px_valid && (px_sos || fresh);
  assign sample[0] = px_ch0;
  assign sample[1] = px_ch1;
  assign sample[2] = px_ch2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (s0_sos) begin
        mean_now[i] = $signed({1'b0, sample[i], 4'd0}) - 17'sd8;
        scale_now[i] = 4'd4;
      end else begin
        mean_now[i] = s0_mean[i];
        scale_now[i] = s0_scale[i];
      end
    end
  end

  // The swath's first pixel is its own start-up mean, (16x - (16x - 8)) >> 4 = 0, so its residual is zero
  // and the set in force is not waited for.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [17:0] difference;
      logic signed [17:0] shifted;
      logic               high;
      logic               low;
      difference = $signed({2'b00, sample[i], 4'd0}) - 18'(s0_mean[i]);
      shifted = difference >>> s0_scale[i];
      high = !shifted[17] && shifted[16:12] != 5'd0;
      low = shifted[17] && (shifted[16:12] != 5'h1F || shifted[11:0] == 12'd0);
      clipped[i] = !s0_sos && (high || low);
      if (s0_sos) begin
        residual[i] = '0;
      end else if (high) begin
        residual[i] = 13'sd4095;
      end else if (low) begin
        residual[i] = -13'sd4095;
      end else begin
        residual[i] = shifted[12:0];
      end
    end
  end

  assign start_valid = s0_sos;
  assign start_pixel = {px_ch2, px_ch1, px_ch0};
  assign start_swath = swath + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
      swath <= 3'd0;
      bin_number <= '0;
      bins_started <= '0;
      s0_tag <= 16'hFFFF;
      for (int i = 0; i < 3; i++) begin
        s0_mean[i] <= '0;
        s0_scale[i] <= '0;
      end
    end else if (px_valid) begin
      fresh <= 1'b0;
      if (s0_sos) begin
        swath <= swath + 3'd1;
        bin_number <= '0;
        bins_started <= '0;
        s0_tag <= 16'hFFFF;
        for (int i = 0; i < 3; i++) begin
          s0_mean[i] <= mean_now[i];
          s0_scale[i] <= 4'd4;
        end
      end
      // A full bin ends: the next bin takes the shadow set.
      if (px_col[4:0] == 5'd31) begin
        bin_number <= (s0_sos ? 16'd0 : bin_number) + 16'd1;
        bins_started <= (bins_started == 2'd2) ? 2'd2 : bins_started + 2'd1;
        s0_tag <= set_tag;
        for (int i = 0; i < 3; i++) begin
          s0_mean[i] <= $signed(set_mean[17 * i +: 17]);
          s0_scale[i] <= set_scale[4 * i +: 4];
        end
      end
    end
  end

  // The coefficient set in force for bin j >= 2 must end with bin j - 2.
  always_ff @(posedge clk) begin
    if (rst_n && px_valid && !s0_sos && bins_started == 2'd2) begin
      assert (s0_tag == bin_number - 16'd2);
    end
  end

  // PIPELINE TAGS AND LINE SETTINGS
  pixel_tag_t tag_in;

  always_comb begin
    tag_in.valid = px_valid;
    tag_in.sos = s0_sos;
    tag_in.line_first = px_valid && px_col == 11'd0;
    tag_in.bin_end = px_valid && px_col[4:0] == 5'd31;
    tag_in.line_end = px_valid && (px_eol || px_eos) && px_col[4:0] != 5'd31;
    tag_in.eol = px_eol;
    tag_in.eos = px_eos;
    tag_in.swath = s0_sos ? swath + 3'd1 : swath;
    tag_in.col = px_col;
    tag_in.line = px_line;
  end

  assign tag[0] = tag_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        tag[stage] <= '0;
      end
      for (int stage = 1; stage < 6; stage++) begin
        scale_tag[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage < STAGES; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
      scale_tag[1] <= {scale_now[2], scale_now[1], scale_now[0]};
      for (int stage = 2; stage < 6; stage++) begin
        scale_tag[stage] <= scale_tag[stage - 1];
      end
    end
  end

  assign cfg[0] = '{excl: cfg_excl_threshold, detect: cfg_detect_threshold, forget: cfg_forget_shift,
                    force_run: cfg_force_run, retain_min: cfg_retain_min};

  // Each stage takes the line's settings when the line's first pixel reaches it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 6; stage++) begin
        cfg[stage] <= '0;
      end
    end else begin
      for (int stage = 1; stage < 6; stage++) begin
        if (tag[stage - 1].valid && tag[stage - 1].line_first) begin
          cfg[stage] <= cfg[stage - 1];
        end
      end
    end
  end

  // S1, S2: PRODUCTS e'i * e'j
  // Pair order 00 10 11 20 21 22. Stage 1 keeps two partial products, stage 2 adds them.
  localparam int PAIR_I [6] = '{0, 1, 1, 2, 2, 2};
  localparam int PAIR_J [6] = '{0, 0, 1, 0, 1, 2};

  logic signed [12:0] e1 [3];
  logic signed [12:0] e_delay [2:5][3];
  logic               clip_delay [1:5];
  logic signed [19:0] square_low [6];
  logic signed [19:0] square_high [6];
  logic signed [24:0] s3 [6];
  logic signed [24:0] s_delay [4:5][6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        e1[i] <= '0;
        for (int stage = 2; stage < 6; stage++) begin
          e_delay[stage][i] <= '0;
        end
      end
      for (int stage = 1; stage < 6; stage++) begin
        clip_delay[stage] <= 1'b0;
      end
      for (int pair = 0; pair < 6; pair++) begin
        square_low[pair] <= '0;
        square_high[pair] <= '0;
        s3[pair] <= '0;
        s_delay[4][pair] <= '0;
        s_delay[5][pair] <= '0;
      end
    end else begin
      e1 <= residual;
      clip_delay[1] <= |clipped;
      for (int stage = 2; stage < 6; stage++) begin
        clip_delay[stage] <= clip_delay[stage - 1];
      end
      e_delay[2] <= e1;
      for (int stage = 3; stage < 6; stage++) begin
        e_delay[stage] <= e_delay[stage - 1];
      end
      for (int pair = 0; pair < 6; pair++) begin
        square_low[pair] <= e1[PAIR_I[pair]] * $signed({1'b0, e1[PAIR_J[pair]][6:0]});
        square_high[pair] <= e1[PAIR_I[pair]] * $signed(e1[PAIR_J[pair]][12:7]);
        s3[pair] <= 25'(square_low[pair]) + (25'(square_high[pair]) <<< 7);
      end
      s_delay[4] <= s3;
      s_delay[5] <= s_delay[4];
    end
  end

  // S3, S4: TERMS p * s
  // The start-up set has P = 0, so the first pixel of a swath clears its terms instead of its operand.
  logic signed [13:0] s3_p [6];
  logic signed [26:0] term_low [6];
  logic signed [25:0] term_high [6];
  logic signed [31:0] t5 [6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 6; pair++) begin
        s3_p[pair] <= '0;
        term_low[pair] <= '0;
        term_high[pair] <= '0;
        t5[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 6; pair++) begin
        if (tag[3].valid && tag[3].sos) begin
          s3_p[pair] <= '0;
        end
        if (tag[3].valid && tag[3].bin_end) begin
          s3_p[pair] <= $signed(set_p[14 * pair +: 14]);
        end
        if (tag[3].sos) begin
          term_low[pair] <= '0;
          term_high[pair] <= '0;
        end else begin
          term_low[pair] <= s3_p[pair] * $signed({1'b0, s3[pair][12:0]});
          term_high[pair] <= s3_p[pair] * $signed(s3[pair][24:13]);
        end
        t5[pair] <= 32'((38'(term_low[pair]) + (38'(term_high[pair]) <<< 13)) >>> 6);
      end
    end
  end

  // S4: EXPONENT AND SHIFTED THRESHOLDS
  logic [4:0]  s4_exponent;
  logic [1:0]  s4_folds;
  logic [4:0]  exponent_now;
  logic [1:0]  folds_now;
  logic [4:0]  exponent5;
  logic [4:0]  exponent6;
  logic        armed5;
  logic [37:0] excl_shifted5;
  logic [37:0] detect_shifted5;
  logic        excl_zero5;
  logic        detect_zero5;

  assign exponent_now = tag[4].sos ? 5'd24 : s4_exponent;
  assign folds_now = tag[4].sos ? 2'd0 : s4_folds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_exponent <= 5'd24;
      s4_folds <= '0;
      exponent5 <= 5'd24;
      exponent6 <= 5'd24;
      armed5 <= 1'b0;
      excl_shifted5 <= '0;
      detect_shifted5 <= '0;
      excl_zero5 <= 1'b0;
      detect_zero5 <= 1'b0;
    end else begin
      if (tag[4].valid && tag[4].sos) begin
        s4_exponent <= 5'd24;
        s4_folds <= '0;
      end
      if (tag[4].valid && tag[4].bin_end) begin
        s4_exponent <= set_exponent;
        s4_folds <= set_folds;
      end
      exponent5 <= exponent_now;
      exponent6 <= exponent5;
      armed5 <= folds_now == 2'd2;
      excl_shifted5 <= 38'(cfg[4].excl) << (exponent_now - 5'd10);
      detect_shifted5 <= 38'(cfg[4].detect) << (exponent_now - 5'd10);
      excl_zero5 <= cfg[4].excl == 24'd0;
      detect_zero5 <= cfg[4].detect == 24'd0;
    end
  end

  // S5: CARRY-SAVE SUM AND DECISIONS
  localparam int SUM_BITS = 40;

  function automatic logic [2 * SUM_BITS - 1:0] compress(input logic [SUM_BITS - 1:0] a,
                                                         input logic [SUM_BITS - 1:0] b,
                                                         input logic [SUM_BITS - 1:0] c);
    logic [SUM_BITS - 1:0] sum_bits;
    logic [SUM_BITS - 1:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [SUM_BITS - 1:0] operand [6];
  logic [SUM_BITS - 1:0] level1 [4];
  logic [SUM_BITS - 1:0] level2 [3];
  logic [SUM_BITS - 1:0] sum_vector;
  logic [SUM_BITS - 1:0] carry_vector;
  logic [SUM_BITS - 1:0] excl_sum;
  logic [SUM_BITS - 1:0] excl_carry;
  logic [SUM_BITS - 1:0] detect_sum;
  logic [SUM_BITS - 1:0] detect_carry;
  logic [SUM_BITS - 1:0] excl_difference;
  logic [SUM_BITS - 1:0] detect_difference;
  logic [SUM_BITS - 1:0] total;
  logic                  excluded5;
  logic                  detected5;

  always_comb begin
    operand[0] = SUM_BITS'(t5[0]);
    operand[1] = SUM_BITS'(t5[2]);
    operand[2] = SUM_BITS'(t5[5]);
    operand[3] = SUM_BITS'(t5[1]) << 1;
    operand[4] = SUM_BITS'(t5[3]) << 1;
    operand[5] = SUM_BITS'(t5[4]) << 1;
    {level1[1], level1[0]} = compress(operand[0], operand[1], operand[2]);
    {level1[3], level1[2]} = compress(operand[3], operand[4], operand[5]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    {carry_vector, sum_vector} = compress(level2[0], level2[1], level2[2]);
    {excl_carry, excl_sum} = compress(sum_vector, carry_vector, ~SUM_BITS'(excl_shifted5));
    {detect_carry, detect_sum} = compress(sum_vector, carry_vector, ~SUM_BITS'(detect_shifted5));
    excl_difference = excl_sum + excl_carry + SUM_BITS'(1);
    detect_difference = detect_sum + detect_carry + SUM_BITS'(1);
    total = sum_vector + carry_vector;
  end

  assign excluded5 = armed5 && (clip_delay[5] || excl_zero5 || !excl_difference[SUM_BITS - 1]);
  assign detected5 = armed5 && (clip_delay[5] || detect_zero5 || !detect_difference[SUM_BITS - 1]);

  // MOMENTS OUTPUTS
  always_comb begin
    mo_valid = tag[5].valid;
    mo_excluded = excluded5;
    mo_e = {e_delay[5][2], e_delay[5][1], e_delay[5][0]};
    mo_s = {s_delay[5][5], s_delay[5][4], s_delay[5][3], s_delay[5][2], s_delay[5][1], s_delay[5][0]};
    mo_bin_end = tag[5].valid && tag[5].bin_end;
    mo_line_end = tag[5].valid && tag[5].line_end;
    mo_sos = tag[5].valid && tag[5].sos;
    mo_scale = scale_tag[5];
    mo_swath = tag[5].swath;
    mo_forget = cfg[5].forget;
    mo_force_run = cfg[5].force_run;
    mo_retain_min = cfg[5].retain_min;
  end

  // S6: d2 OUTPUT
  logic signed [SUM_BITS - 1:0] total6;
  logic                         clip6;
  logic                         detected6;
  logic signed [SUM_BITS - 1:0] d2_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total6 <= '0;
      clip6 <= 1'b0;
      detected6 <= 1'b0;
    end else begin
      total6 <= $signed(total);
      clip6 <= clip_delay[5];
      detected6 <= detected5;
    end
  end

  assign d2_wide = total6 >>> (exponent6 - 5'd10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sc_valid <= 1'b0;
      sc_detect <= 1'b0;
      sc_d2 <= '0;
      sc_col <= '0;
      sc_line <= '0;
      sc_eol <= 1'b0;
      sc_eos <= 1'b0;
    end else begin
      sc_valid <= tag[6].valid;
      sc_detect <= tag[6].valid && detected6;
      if (clip6 || d2_wide > 40'sd16777215) begin
        sc_d2 <= 24'hFFFFFF;
      end else if (d2_wide < 40'sd0) begin
        sc_d2 <= '0;
      end else begin
        sc_d2 <= d2_wide[23:0];
      end
      sc_col <= tag[6].col;
      sc_line <= tag[6].line;
      sc_eol <= tag[6].eol;
      sc_eos <= tag[6].eos;
    end
  end

  assign busy = px_valid || tag[1].valid || tag[2].valid || tag[3].valid || tag[4].valid || tag[5].valid ||
                tag[6].valid || sc_valid;

endmodule
