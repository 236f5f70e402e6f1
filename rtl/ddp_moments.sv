// Moment accumulator: centred bin sums over retained pixels, skip and forced-fold decisions.
module ddp_moments (
  input  logic         clk,
  input  logic         rst_n,

  // PIXEL IN S5
  input  logic         mo_valid,
  input  logic         mo_excluded,
  input  logic [38:0]  mo_e,
  input  logic [149:0] mo_s,
  input  logic         mo_bin_end,
  input  logic         mo_line_end,
  input  logic         mo_sos,
  input  logic [11:0]  mo_scale,
  input  logic [2:0]   mo_swath,
  input  logic [3:0]   mo_forget,
  input  logic [7:0]   mo_force_run,
  input  logic [5:0]   mo_retain_min,

  // BIN HAND-OVER
  output logic         bin_valid,
  output logic [53:0]  bin_sums,
  output logic [143:0] bin_squares,
  output logic [5:0]   bin_count,
  output logic [11:0]  bin_scale,
  output logic [3:0]   bin_forget,
  output logic         bin_fold,
  output logic [2:0]   bin_swath,

  output logic         ev_forced_fold,
  output logic         busy
);

  // ACCUMULATOR STATE
  // A closed bin stays in the accumulator for one cycle, where the factor takes it, and the next pixel
  // starts from zero. The sums hold the bin's retained pixels except the latest, whose terms wait one
  // cycle in the pending registers. The exclusion decision arrives late in S5, so it drives the single
  // flop pending_retain instead of every accumulator bit.
  logic signed [17:0] sums [3];
  logic signed [29:0] squares [6];
  logic [38:0]        pending_e;
  logic [149:0]       pending_s;
  logic               pending_retain;
  logic [5:0]         count;
  logic               restart;
  logic [7:0]         run;
  logic               forced;

  // BIN TOTALS
  logic signed [17:0] total_sums [3];
  logic signed [29:0] total_squares [6];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      total_sums[i] = sums[i] + (pending_retain ? 18'($signed(pending_e[13 * i +: 13])) : 18'sd0);
    end
    for (int pair = 0; pair < 6; pair++) begin
      total_squares[pair] = squares[pair] + (pending_retain ? 30'($signed(pending_s[25 * pair +: 25])) : 30'sd0);
    end
  end

  // COUNT FOR BOTH CASES
  logic [5:0]         base_count;
  logic [5:0]         with_count;
  logic               forced_now;
  logic               retain;

  assign base_count = (mo_sos || restart) ? 6'd0 : count;
  assign with_count = base_count + 6'd1;
  assign forced_now = !mo_sos && forced;
  assign retain = !mo_excluded || forced_now;

  // BIN DECISIONS FOR BOTH CASES
  logic [7:0] run_base;
  logic       fold_with;
  logic       fold_without;
  logic [7:0] run_with;
  logic [7:0] run_without;
  logic       force_with;
  logic       force_without;

  function automatic logic fold_decision(input logic [5:0] n, input logic is_forced, input logic [5:0] minimum);
    if (is_forced) begin
      return n != 6'd0;
    end
    return n != 6'd0 && n >= minimum;
  endfunction

  function automatic logic [7:0] next_run(input logic [7:0] current, input logic folded);
    if (folded) begin
      return 8'd0;
    end
    return (current == 8'd255) ? 8'd255 : current + 8'd1;
  endfunction

  assign run_base = mo_sos ? 8'd0 : run;
  assign fold_with = fold_decision(with_count, forced_now, mo_retain_min);
  assign fold_without = fold_decision(base_count, forced_now, mo_retain_min);
  assign run_with = next_run(run_base, fold_with);
  assign run_without = next_run(run_base, fold_without);
  assign force_with = mo_force_run != 8'd0 && run_with >= mo_force_run;
  assign force_without = mo_force_run != 8'd0 && run_without >= mo_force_run;

  function automatic logic [23:0] sat24(input logic signed [29:0] x);
    return (x > 30'sd8388607) ? 24'h7FFFFF : (x < -30'sd8388608) ? 24'h800000 : x[23:0];
  endfunction

  // ACCUMULATE AND HAND OVER
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bin_sums[18 * i +: 18] = total_sums[i];
    end
    for (int pair = 0; pair < 6; pair++) begin
      bin_squares[24 * pair +: 24] = sat24(total_squares[pair]);
    end
    bin_count = count;
  end

  // The pending terms are folded in on every cycle, so they need no hold when no pixel arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        sums[i] <= '0;
      end
      for (int pair = 0; pair < 6; pair++) begin
        squares[pair] <= '0;
      end
      pending_e <= '0;
      pending_s <= '0;
      pending_retain <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        sums[i] <= (mo_valid && (mo_sos || restart)) ? 18'sd0 : total_sums[i];
      end
      for (int pair = 0; pair < 6; pair++) begin
        squares[pair] <= (mo_valid && (mo_sos || restart)) ? 30'sd0 : total_squares[pair];
      end
      pending_e <= mo_e;
      pending_s <= mo_s;
      pending_retain <= mo_valid && retain;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      restart <= 1'b1;
      run <= '0;
      forced <= 1'b0;
      bin_valid <= 1'b0;
      bin_scale <= '0;
      bin_forget <= '0;
      bin_fold <= 1'b0;
      bin_swath <= 3'd0;
      ev_forced_fold <= 1'b0;
    end else begin
      bin_valid <= 1'b0;
      ev_forced_fold <= 1'b0;
      if (mo_valid) begin
        count <= retain ? with_count : base_count;
        restart <= mo_bin_end || mo_line_end;

        if (mo_bin_end) begin
          bin_valid <= 1'b1;
          bin_scale <= mo_scale;
          bin_forget <= mo_forget;
          bin_fold <= retain ? fold_with : fold_without;
          bin_swath <= mo_swath;
          run <= retain ? run_with : run_without;
          forced <= retain ? force_with : force_without;
          ev_forced_fold <= forced_now;
        end else if (mo_sos) begin
          run <= '0;
          forced <= 1'b0;
        end
      end
    end
  end

  assign busy = mo_valid || bin_valid || ev_forced_fold;

endmodule
