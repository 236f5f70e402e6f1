// Event counters, sticky interrupt flags and the swath status, kept beside their sources.
module ddp_events (
  input  logic        clk,                        // gated unit clock
  input  logic        rst_n,

  // EVENT PULSES
  input  logic        ev_swath_done,
  input  logic        ev_queue_drop,
  input  logic        ev_label_exhausted,
  input  logic        ev_marker_error,
  input  logic        ev_forced_fold,
  input  logic        ev_record_queued,
  input  logic        ev_line_done,
  input  logic        ev_swath_end,

  // BUS COMMANDS
  input  logic        cmd_toggle,
  input  logic [4:0]  cmd_flag_clear,
  input  logic [5:0]  cmd_count_clear,

  // STATUS
  output logic [4:0]  irq_status,
  output logic        swath_complete,
  output logic [15:0] count_records,
  output logic [15:0] count_dropped,
  output logic [15:0] count_exhausted,
  output logic [15:0] count_marker,
  output logic [15:0] count_forced,
  output logic [15:0] count_lines,

  output logic        busy
);

  logic             cmd_seen;
  logic             cmd_new;
  logic [5:0]       count_event;
  logic [5:0][15:0] counts;
  logic [4:0]       flag_set;
  logic [4:0]       flag_clear;
  logic [5:0]       count_clear;

  // COMMAND TAKE
  // Each bus command flips cmd_toggle at an aclk edge, and the command bits
  // stay for two clk edges. Only the first of them sees the toggle differ from
  // its copy, so the command acts once. The copy needs no reset because the
  // unit clock runs during reset and the copy catches up there.
  assign cmd_new = cmd_toggle != cmd_seen;

  always_ff @(posedge clk) begin
    cmd_seen <= cmd_toggle;
  end

  assign flag_clear = cmd_new ? cmd_flag_clear : 5'd0;
  assign count_clear = cmd_new ? cmd_count_clear : 6'd0;

  // STICKY FLAGS
  // A hardware set in the cycle of a bus clear wins.
  assign flag_set = {ev_forced_fold, ev_marker_error, ev_label_exhausted, ev_queue_drop, ev_swath_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
    end else begin
      irq_status <= (irq_status & ~flag_clear) | flag_set;
    end
  end

  // SWATH STATUS
  // Cleared when a swath's last pixel reaches the labeler, set when all its
  // records are queued. The labeler sends the end of a swath before its own
  // done event, and never the done event of an earlier swath after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swath_complete <= 1'b0;
    end else if (ev_swath_end) begin
      swath_complete <= 1'b0;
    end else if (ev_swath_done) begin
      swath_complete <= 1'b1;
    end
  end

  // COUNTERS
  // Saturating at 16'hffff. A clear in the cycle of an event leaves a count of one.
  assign count_event = {ev_line_done, ev_forced_fold, ev_marker_error, ev_label_exhausted, ev_queue_drop, ev_record_queued};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (count_clear[i]) begin
          counts[i] <= {15'd0, count_event[i]};
        end else if (count_event[i] && counts[i] != 16'hffff) begin
          counts[i] <= counts[i] + 16'd1;
        end
      end
    end
  end

  assign count_records = counts[0];
  assign count_dropped = counts[1];
  assign count_exhausted = counts[2];
  assign count_marker = counts[3];
  assign count_forced = counts[4];
  assign count_lines = counts[5];

  assign busy = cmd_new || (|flag_set) || (|count_event) || ev_swath_end;

endmodule
