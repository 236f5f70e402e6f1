// Top level of the Balkhash-DDP defect detector.
module ddp (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  output logic        irq,

  // PIXEL LINK
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [11:0] pix_ch0,
  input  logic [11:0] pix_ch1,
  input  logic [11:0] pix_ch2,
  input  logic        pix_eol,
  input  logic        pix_eos,

  // RECORD LINK
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // RESETS
  logic        rst_core_n;
  logic        rst_bus_n;

  // UNIT CLOCKS
  logic        pixel_in_clk;
  logic        label_clk;
  logic        queue_clk;
  logic        events_clk;
  logic        regs_clk;
  logic        pixel_in_busy;
  logic        label_busy;
  logic        queue_busy;
  logic        events_busy;
  logic        regs_busy;

  // PIXEL STREAM
  logic        px_valid;
  logic [11:0] px_ch0;
  logic [11:0] px_ch1;
  logic [11:0] px_ch2;
  logic [10:0] px_col;
  logic [15:0] px_line;
  logic        px_eol;
  logic        px_eos;
  logic        px_sos;

  // DETECTION STREAM
  logic        sc_valid;
  logic        sc_detect;
  logic [23:0] sc_d2;
  logic [10:0] sc_col;
  logic [15:0] sc_line;
  logic        sc_eol;
  logic        sc_eos;

  // RECORD STREAM
  logic        lq_valid;
  logic [63:0] lq_data;
  logic        line_end_pending;
  logic        closures_pending;
  logic        min_area_hold;
  logic        line_end_taken;
  logic [9:0]  queue_level;

  // REGISTER SETTINGS
  logic [23:0] reg_excl_threshold;
  logic [23:0] reg_detect_threshold;
  logic [3:0]  reg_forget_shift;
  logic [9:0]  core_min_area;
  logic [7:0]  reg_force_run;
  logic [5:0]  reg_retain_min;

  // LINE SETTINGS
  logic [23:0] cfg_excl_threshold;
  logic [23:0] cfg_detect_threshold;
  logic [3:0]  cfg_forget_shift;
  logic [9:0]  cfg_min_area;
  logic [7:0]  cfg_force_run;
  logic [5:0]  cfg_retain_min;

  // EVENTS AND STATUS
  logic        ev_marker_error;
  logic        ev_line_done;
  logic        ev_swath_end;
  logic        ev_forced_fold;
  logic        ev_label_exhausted;
  logic        ev_record_queued;
  logic        ev_queue_drop;
  logic        ev_swath_done;
  logic        cmd_toggle;
  logic [4:0]  cmd_flag_clear;
  logic [5:0]  cmd_count_clear;
  logic [4:0]  irq_status;
  logic        swath_complete;
  logic [15:0] count_records;
  logic [15:0] count_dropped;
  logic [15:0] count_exhausted;
  logic [15:0] count_marker;
  logic [15:0] count_forced;
  logic [15:0] count_lines;

  // Chains are stitched in the flow.
  assign scan_out = 8'd0;

  // RESET SYNCHRONIZERS
  ddp_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_core_n)
  );

  ddp_reset_sync u_bus_reset (
    .clk       (aclk),
    .test_mode (test_mode),
    .rst_in_n  (aresetn),
    .rst_out_n (rst_bus_n)
  );

  // CLOCK GATES
  // Each gate also opens while its domain is in reset, because the register
  // block clears synchronously and the command copy has no reset.
  ddp_clock_gate u_pixel_in_gate (
    .clk     (clk),
    .enable  (pixel_in_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (pixel_in_clk)
  );

  ddp_clock_gate u_label_gate (
    .clk     (clk),
    .enable  (label_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (label_clk)
  );

  ddp_clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (queue_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  ddp_clock_gate u_events_gate (
    .clk     (clk),
    .enable  (events_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (events_clk)
  );

  ddp_clock_gate u_regs_gate (
    .clk     (aclk),
    .enable  (regs_busy || !rst_bus_n),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  // PIXEL INPUT
  ddp_pixel_in u_pixel_in (
    .clk                  (clk),
    .unit_clk             (pixel_in_clk),
    .rst_n                (rst_core_n),
    .pix_valid            (pix_valid),
    .pix_ready            (pix_ready),
    .pix_ch0              (pix_ch0),
    .pix_ch1              (pix_ch1),
    .pix_ch2              (pix_ch2),
    .pix_eol              (pix_eol),
    .pix_eos              (pix_eos),
    .line_end_pending     (line_end_pending),
    .line_end_taken       (line_end_taken),
    .reg_excl_threshold   (reg_excl_threshold),
    .reg_detect_threshold (reg_detect_threshold),
    .reg_forget_shift     (reg_forget_shift),
    .reg_min_area         (core_min_area),
    .reg_force_run        (reg_force_run),
    .reg_retain_min       (reg_retain_min),
    .px_valid             (px_valid),
    .px_ch0               (px_ch0),
    .px_ch1               (px_ch1),
    .px_ch2               (px_ch2),
    .px_col               (px_col),
    .px_line              (px_line),
    .px_eol               (px_eol),
    .px_eos               (px_eos),
    .px_sos               (px_sos),
    .cfg_excl_threshold   (cfg_excl_threshold),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_forget_shift     (cfg_forget_shift),
    .cfg_min_area         (cfg_min_area),
    .cfg_force_run        (cfg_force_run),
    .cfg_retain_min       (cfg_retain_min),
    .ev_marker_error      (ev_marker_error),
    .ev_line_done         (ev_line_done),
    .busy                 (pixel_in_busy)
  );

  // LOOP UNITS
  logic score_clk;
  logic moments_clk;
  logic factor_clk;
  logic score_busy;
  logic moments_busy;
  logic factor_busy;

  ddp_clock_gate u_score_gate (
    .clk     (clk),
    .enable  (score_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (score_clk)
  );

  ddp_clock_gate u_moments_gate (
    .clk     (clk),
    .enable  (moments_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (moments_clk)
  );

  ddp_clock_gate u_factor_gate (
    .clk     (clk),
    .enable  (factor_busy || !rst_core_n),
    .scan_en (scan_en),
    .gclk    (factor_clk)
  );

  // shadow coefficient set
  logic [50:0]  set_mean;
  logic [11:0]  set_scale;
  logic [83:0]  set_p;
  logic [4:0]   set_exponent;
  logic [1:0]   set_folds;
  logic [15:0]  set_tag;

  // swath start
  logic         start_valid;
  logic [35:0]  start_pixel;
  logic [2:0]   start_swath;

  // pixel in S5
  logic         mo_valid;
  logic         mo_excluded;
  logic [38:0]  mo_e;
  logic [149:0] mo_s;
  logic         mo_bin_end;
  logic         mo_line_end;
  logic         mo_sos;
  logic [11:0]  mo_scale;
  logic [2:0]   mo_swath;
  logic [3:0]   mo_forget;
  logic [7:0]   mo_force_run;
  logic [5:0]   mo_retain_min;

  // closed bins
  logic         bin_valid;
  logic [53:0]  bin_sums;
  logic [143:0] bin_squares;
  logic [5:0]   bin_count;
  logic [11:0]  bin_scale;
  logic [3:0]   bin_forget;
  logic         bin_fold;
  logic [2:0]   bin_swath;

  ddp_score u_score (
    .clk                  (score_clk),
    .rst_n                (rst_core_n),
    .px_valid             (px_valid),
    .px_ch0               (px_ch0),
    .px_ch1               (px_ch1),
    .px_ch2               (px_ch2),
    .px_col               (px_col),
    .px_line              (px_line),
    .px_eol               (px_eol),
    .px_eos               (px_eos),
    .px_sos               (px_sos),
    .cfg_excl_threshold   (cfg_excl_threshold),
    .cfg_detect_threshold (cfg_detect_threshold),
    .cfg_forget_shift     (cfg_forget_shift),
    .cfg_force_run        (cfg_force_run),
    .cfg_retain_min       (cfg_retain_min),
    .set_mean             (set_mean),
    .set_scale            (set_scale),
    .set_p                (set_p),
    .set_exponent         (set_exponent),
    .set_folds            (set_folds),
    .set_tag              (set_tag),
    .start_valid          (start_valid),
    .start_pixel          (start_pixel),
    .start_swath          (start_swath),
    .mo_valid             (mo_valid),
    .mo_excluded          (mo_excluded),
    .mo_e                 (mo_e),
    .mo_s                 (mo_s),
    .mo_bin_end           (mo_bin_end),
    .mo_line_end          (mo_line_end),
    .mo_sos               (mo_sos),
    .mo_scale             (mo_scale),
    .mo_swath             (mo_swath),
    .mo_forget            (mo_forget),
    .mo_force_run         (mo_force_run),
    .mo_retain_min        (mo_retain_min),
    .sc_valid             (sc_valid),
    .sc_detect            (sc_detect),
    .sc_d2                (sc_d2),
    .sc_col               (sc_col),
    .sc_line              (sc_line),
    .sc_eol               (sc_eol),
    .sc_eos               (sc_eos),
    .busy                 (score_busy)
  );

  ddp_moments u_moments (
    .clk            (moments_clk),
    .rst_n          (rst_core_n),
    .mo_valid       (mo_valid),
    .mo_excluded    (mo_excluded),
    .mo_e           (mo_e),
    .mo_s           (mo_s),
    .mo_bin_end     (mo_bin_end),
    .mo_line_end    (mo_line_end),
    .mo_sos         (mo_sos),
    .mo_scale       (mo_scale),
    .mo_swath       (mo_swath),
    .mo_forget      (mo_forget),
    .mo_force_run   (mo_force_run),
    .mo_retain_min  (mo_retain_min),
    .bin_valid      (bin_valid),
    .bin_sums       (bin_sums),
    .bin_squares    (bin_squares),
    .bin_count      (bin_count),
    .bin_scale      (bin_scale),
    .bin_forget     (bin_forget),
    .bin_fold       (bin_fold),
    .bin_swath      (bin_swath),
    .ev_forced_fold (ev_forced_fold),
    .busy           (moments_busy)
  );

  ddp_factor #(
    .MULT_COUNT (2)
  ) u_factor (
    .clk          (factor_clk),
    .rst_n        (rst_core_n),
    .start_valid  (start_valid),
    .start_pixel  (start_pixel),
    .start_swath  (start_swath),
    .bin_valid    (bin_valid),
    .bin_sums     (bin_sums),
    .bin_squares  (bin_squares),
    .bin_count    (bin_count),
    .bin_scale    (bin_scale),
    .bin_forget   (bin_forget),
    .bin_fold     (bin_fold),
    .bin_swath    (bin_swath),
    .set_mean     (set_mean),
    .set_scale    (set_scale),
    .set_p        (set_p),
    .set_exponent (set_exponent),
    .set_folds    (set_folds),
    .set_tag      (set_tag),
    .busy         (factor_busy)
  );

  // LABELER
  ddp_label u_label (
    .clk                (label_clk),
    .rst_n              (rst_core_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .sc_valid           (sc_valid),
    .sc_detect          (sc_detect),
    .sc_d2              (sc_d2),
    .sc_col             (sc_col),
    .sc_line            (sc_line),
    .sc_eol             (sc_eol),
    .sc_eos             (sc_eos),
    .cfg_min_area       (cfg_min_area),
    .closures_pending   (closures_pending),
    .line_end_taken     (line_end_taken),
    .lq_valid           (lq_valid),
    .lq_data            (lq_data),
    .ev_label_exhausted (ev_label_exhausted),
    .ev_swath_done      (ev_swath_done),
    .ev_swath_end       (ev_swath_end),
    .busy               (label_busy)
  );

  // RECORD QUEUE
  ddp_record_queue u_record_queue (
    .clk              (queue_clk),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .lq_valid         (lq_valid),
    .lq_data          (lq_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .queue_level      (queue_level),
    .ev_record_queued (ev_record_queued),
    .ev_queue_drop    (ev_queue_drop),
    .busy             (queue_busy)
  );

  // EVENTS
  ddp_events u_events (
    .clk                (events_clk),
    .rst_n              (rst_core_n),
    .ev_swath_done      (ev_swath_done),
    .ev_queue_drop      (ev_queue_drop),
    .ev_label_exhausted (ev_label_exhausted),
    .ev_marker_error    (ev_marker_error),
    .ev_forced_fold     (ev_forced_fold),
    .ev_record_queued   (ev_record_queued),
    .ev_line_done       (ev_line_done),
    .ev_swath_end       (ev_swath_end),
    .cmd_toggle         (cmd_toggle),
    .cmd_flag_clear     (cmd_flag_clear),
    .cmd_count_clear    (cmd_count_clear),
    .irq_status         (irq_status),
    .swath_complete     (swath_complete),
    .count_records      (count_records),
    .count_dropped      (count_dropped),
    .count_exhausted    (count_exhausted),
    .count_marker       (count_marker),
    .count_forced       (count_forced),
    .count_lines        (count_lines),
    .busy               (events_busy)
  );

  // REGISTERS
  assign min_area_hold = line_end_pending || closures_pending;

  ddp_regs u_regs (
    .aclk                 (aclk),
    .unit_clk             (regs_clk),
    .rst_n                (rst_bus_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .irq                  (irq),
    .min_area_hold        (min_area_hold),
    .reg_excl_threshold   (reg_excl_threshold),
    .reg_detect_threshold (reg_detect_threshold),
    .reg_forget_shift     (reg_forget_shift),
    .core_min_area        (core_min_area),
    .reg_force_run        (reg_force_run),
    .reg_retain_min       (reg_retain_min),
    .irq_status           (irq_status),
    .swath_complete       (swath_complete),
    .queue_level          (queue_level),
    .count_records        (count_records),
    .count_dropped        (count_dropped),
    .count_exhausted      (count_exhausted),
    .count_marker         (count_marker),
    .count_forced         (count_forced),
    .count_lines          (count_lines),
    .cmd_toggle           (cmd_toggle),
    .cmd_flag_clear       (cmd_flag_clear),
    .cmd_count_clear      (cmd_count_clear),
    .busy                 (regs_busy)
  );

endmodule
