// Pixel port, marker checks, line counters and the per-line settings copy.
module ddp_pixel_in (
  input  logic        clk,                        // free-running, pin flops only
  input  logic        unit_clk,                   // gated unit clock
  input  logic        rst_n,

  // PIXEL LINK
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_ch0,
  input  logic [11:0] pix_ch1,
  input  logic [11:0] pix_ch2,
  input  logic        pix_eol,
  input  logic        pix_eos,

  // LINE ENDS ON THEIR WAY TO THE LABELER
  input  logic        line_end_taken,
  output logic        line_end_pending,

  // REGISTER SETTINGS
  input  logic [23:0] reg_excl_threshold,
  input  logic [23:0] reg_detect_threshold,
  input  logic [3:0]  reg_forget_shift,
  input  logic [9:0]  reg_min_area,
  input  logic [7:0]  reg_force_run,
  input  logic [5:0]  reg_retain_min,

  // PIXEL STREAM
  output logic        px_valid,
  output logic [11:0] px_ch0,
  output logic [11:0] px_ch1,
  output logic [11:0] px_ch2,
  output logic [10:0] px_col,
  output logic [15:0] px_line,
  output logic        px_eol,
  output logic        px_eos,
  output logic        px_sos,

  // SETTINGS FOR THE CURRENT LINE
  output logic [23:0] cfg_excl_threshold,
  output logic [23:0] cfg_detect_threshold,
  output logic [3:0]  cfg_forget_shift,
  output logic [9:0]  cfg_min_area,
  output logic [7:0]  cfg_force_run,
  output logic [5:0]  cfg_retain_min,

  // EVENTS
  output logic        ev_marker_error,
  output logic        ev_line_done,

  output logic        busy
);

  localparam logic [10:0] LAST_COLUMN = 11'd2047;

  // PIN REGISTER
  logic        in_valid;
  logic [11:0] in_ch0;
  logic [11:0] in_ch1;
  logic [11:0] in_ch2;
  logic        in_eol;
  logic        in_eos;

  // LINE STATE
  logic [10:0] column;
  logic [15:0] line;
  logic        line_start;                        // next pixel out opens a line
  logic        swath_start;                       // next pixel out opens a swath
  logic [3:0]  ends_in_flight;                    // line ends that have left but not reached the labeler
  logic        px_marker_error;

  logic        take;
  logic        advance;
  logic        marker;
  logic        last_column;
  logic        line_end;

  assign marker = in_eol || in_eos;
  assign last_column = (column == LAST_COLUMN);
  assign line_end = marker || last_column;

  // The block applies no back-pressure: every pixel in the pin register
  // moves on in the next cycle, and ready is low only in reset.
  assign advance = in_valid;
  assign take = pix_valid && pix_ready;

  // PIN FLOPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      pix_ready <= 1'b0;
    end else begin
      in_valid <= take;
      pix_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_ch0 <= pix_ch0;
      in_ch1 <= pix_ch1;
      in_ch2 <= pix_ch2;
      in_eol <= pix_eol;
      in_eos <= pix_eos;
    end
  end

  // COUNTERS
  // A marker at another column, or column 2047 without one, ends the line
  // there and is reported as a marker error.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 11'd0;
      line <= 16'd0;
      line_start <= 1'b1;
      swath_start <= 1'b1;
    end else if (advance) begin
      column <= line_end ? 11'd0 : column + 11'd1;
      line_start <= line_end;
      swath_start <= in_eos;
      if (in_eos) begin
        line <= 16'd0;
      end else if (line_end) begin
        line <= line + 16'd1;
      end
    end
  end

  // LINE ENDS IN FLIGHT
  // Counted for the register block, which holds a MIN_AREA write until the
  // labeler has taken every line end. The pipeline holds at most twelve.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ends_in_flight <= 4'd0;
    end else if ((advance && line_end) != line_end_taken) begin
      ends_in_flight <= line_end_taken ? ends_in_flight - 4'd1 : ends_in_flight + 4'd1;
    end
  end

  assign line_end_pending = ends_in_flight != 4'd0;

  always_ff @(posedge unit_clk) begin
    if (rst_n && advance && line_end && !line_end_taken) begin
      assert (ends_in_flight != 4'd15);
    end
  end

  // PIXEL STREAM OUT
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= advance;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (advance) begin
      px_ch0 <= in_ch0;
      px_ch1 <= in_ch1;
      px_ch2 <= in_ch2;
      px_col <= column;
      px_line <= line;
      px_eol <= line_end;
      px_eos <= in_eos;
      px_sos <= swath_start;
      px_marker_error <= marker != last_column;
    end
  end

  // SETTINGS COPY
  // Taken with the first pixel of a line, so a whole line sees one set.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_excl_threshold <= 24'h000100;
      cfg_detect_threshold <= 24'h000190;
      cfg_forget_shift <= 4'd6;
      cfg_min_area <= 10'd1;
      cfg_force_run <= 8'd8;
      cfg_retain_min <= 6'd16;
    end else if (advance && line_start) begin
      cfg_excl_threshold <= reg_excl_threshold;
      cfg_detect_threshold <= reg_detect_threshold;
      cfg_forget_shift <= reg_forget_shift;
      cfg_min_area <= reg_min_area;
      cfg_force_run <= reg_force_run;
      cfg_retain_min <= reg_retain_min;
    end
  end

  // EVENTS
  assign ev_marker_error = px_valid && px_marker_error;
  assign ev_line_done = px_valid && px_eol;

  assign busy = in_valid || px_valid || line_end_pending;

endmodule
