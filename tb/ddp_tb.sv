`timescale 1ns/1ps

module ddp_tb;

  // OPCODES
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_LEVELS = 8'h10;
  localparam logic [7:0] OP_NOISE = 8'h11;
  localparam logic [7:0] OP_DEFECT = 8'h12;
  localparam logic [7:0] OP_CLEAR_DEFECTS = 8'h13;
  localparam logic [7:0] OP_LINES = 8'h20;
  localparam logic [7:0] OP_GAP = 8'h21;
  localparam logic [7:0] OP_STALLS = 8'h22;
  localparam logic [7:0] OP_MARK = 8'h23;
  localparam logic [7:0] OP_LINE_MARK = 8'h24;
  localparam logic [7:0] OP_WAIT_SINK = 8'h25;
  localparam logic [7:0] OP_FIGURE = 8'h26;
  localparam logic [7:0] OP_SCENE_LINE = 8'h27;
  localparam logic [7:0] OP_LINE_GAP = 8'h28;
  localparam logic [7:0] OP_WRITE = 8'h30;
  localparam logic [7:0] OP_READ = 8'h31;
  localparam logic [7:0] OP_SINK = 8'h32;
  localparam logic [7:0] OP_WAIT_MARK = 8'h33;
  localparam logic [7:0] OP_WAIT_DRIVER = 8'h34;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h35;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h36;
  localparam logic [7:0] OP_CORE_RESET = 8'h37;
  localparam logic [7:0] OP_AXI_RESET = 8'h38;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h39;
  localparam logic [7:0] OP_READ_WRITE = 8'h3A;
  localparam logic [7:0] OP_BUS_DELAYS = 8'h3B;
  localparam logic [7:0] OP_CALIBRATE = 8'h3C;
  localparam logic [7:0] OP_RACE = 8'h3D;
  localparam logic [7:0] OP_CORE_ASSERT = 8'h3E;
  localparam logic [7:0] OP_CORE_RELEASE = 8'h3F;
  localparam logic [7:0] OP_BOUND = 8'h40;
  localparam logic [7:0] OP_POLL_FLAG = 8'h41;
  localparam logic [7:0] OP_CHECK_FLAG = 8'h42;
  localparam logic [7:0] OP_CORE_RESET_AT = 8'h43;
  localparam logic [7:0] OP_SWATH_DONE = 8'h44;
  localparam logic [7:0] OP_CHECK_DROPS = 8'h45;
  localparam logic [7:0] OP_SWATH_QUEUED = 8'h46;

  // Kinds of expected record
  localparam logic [7:0] KIND_REQUIRED = 8'd0;
  localparam logic [7:0] KIND_OLD = 8'd1;  // the line kept its old settings; paired with the next entry
  localparam logic [7:0] KIND_DEFAULT = 8'd2;  // the line took the defaults after an AXI reset
  localparam logic [7:0] KIND_OPTIONAL = 8'd3;  // may be lost at the next core reset
  localparam logic [7:0] KIND_COUNT = 8'd4;  // a run of records counted without comparison; the count is in bits 31:0
  localparam logic [7:0] KIND_DROPPABLE = 8'd5;  // may be dropped at a full queue; only in the last group of a run

  // Registers
  localparam logic [7:0] IRQ_ENABLE = 8'h14;
  localparam logic [7:0] IRQ_STATUS = 8'h18;
  localparam logic [7:0] STATUS = 8'h1C;
  localparam logic [7:0] COUNT_RECORDS = 8'h20;
  localparam logic [7:0] COUNT_DROPPED = 8'h24;
  localparam logic [7:0] COUNT_LINES = 8'h34;
  localparam logic [7:0] COUNT_CLEAR = 8'h38;

  localparam int PROGRAM_WORDS = 65536;
  localparam int RECORD_SLOTS = 8192;
  localparam int LINE_PIXELS = 2048;
  localparam int MAX_DEFECTS = 64;
  localparam int MAX_AXI_RESETS = 16;
  localparam int CORE_ENTRY_EDGES = 2;  // the clk domain, its port flops included, clears at the second edge after rst_n falls
  localparam int PORT_EDGES = 3;  // ports work again from the third edge after a reset pin rises, and the aclk domain clears at the third after aresetn falls
  localparam int ERROR_LIMIT = 10;
  localparam int BUS_TIMEOUT = 2000;
  localparam int MAX_EVENTS = 64;
  localparam int LINE_CYCLES_LIMIT = 2064;  // from the first offer of a line's first pixel to the transfer of its last
  localparam int MAX_MARKS = 256;

  // CLOCKS AND RESETS
  real period_ns = 12.5;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // Both clocks come from one process, so that every aclk rising edge falls in the time step of a clk rising edge
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 12.5;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic irq;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [11:0] pix_ch0 = 12'd0;
  logic [11:0] pix_ch1 = 12'd0;
  logic [11:0] pix_ch2 = 12'd0;
  logic pix_eol = 1'b0;
  logic pix_eos = 1'b0;
  logic rec_valid;
  logic rec_ready = 1'b0;
  logic [63:0] rec_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'd0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 8'd0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  ddp dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .irq(irq),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_ch0(pix_ch0),
    .pix_ch1(pix_ch1),
    .pix_ch2(pix_ch2),
    .pix_eol(pix_eol),
    .pix_eos(pix_eos),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // RUN STATE
  string test_name = "";
  string case_folder = "tests/cases";
  logic [31:0] program_memory [PROGRAM_WORDS];
  logic [127:0] expected_memory [RECORD_SLOTS];
  int expected_count = 0;
  longint max_cycles = 200000;
  longint cycle = 0;  // label of the clk rising edge; a process woken by an edge reads that edge's label
  realtime last_clk_rise = 0.0;
  int error_count = 0;
  bit started = 1'b0;
  bit finishing = 1'b0;
  bit line_figure_owed = 1'b0;  // the program prints line_cycles and has not reached that point yet
  int lines_measured = 0;
  int held_cycles_max = 0;  // most back-pressure cycles seen by one full line
  int held_line = -1;

  task automatic print_line_figure();
    line_figure_owed = 1'b0;
    $display("FIGURE line_cycles %0d", LINE_PIXELS + held_cycles_max);
  endtask

  // A run stopped by its errors still gives the figure, over the lines driven until then
  task automatic finish_run();
    finishing = 1'b1;
    if (line_figure_owed) print_line_figure();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    if (finishing) return;
    error_count++;
    $display("ERROR at %0.3f ns (clk edge %0d): %s", $realtime, cycle, text);
    if (error_count >= ERROR_LIMIT) finish_run();
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > max_cycles && !finishing) begin
      report_error($sformatf("watchdog: run longer than %0d clk cycles", max_cycles));
      finish_run();
    end
  end

  // RESET TRACKING
  // Each count is read before its update, so at the n-th edge after a reset pin moves it reads n - 1
  int core_low_edges = 0;
  int core_high_edges = 0;
  int bus_low_edges = 0;
  int bus_high_edges = 0;
  int core_epoch = 0;
  event core_reset_entered;

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    core_high_edges <= !rst_n ? 0 : (core_high_edges < 1000 ? core_high_edges + 1 : core_high_edges);
    // Records taken at the second edge still belong to the traffic before the reset
    if (!rst_n && core_low_edges == CORE_ENTRY_EDGES && started) -> core_reset_entered;
  end

  always @(posedge aclk) begin
    bus_low_edges <= aresetn ? 0 : bus_low_edges + 1;
    bus_high_edges <= !aresetn ? 0 : (bus_high_edges < 1000 ? bus_high_edges + 1 : bus_high_edges);
  end

  // PORT CHECKS
  // An output that moves between clock edges comes from an asynchronous clear or from logic after the port flops
  always @(pix_ready or rec_valid or rec_data or irq or s_axi_awready or s_axi_wready or s_axi_bvalid
           or s_axi_bresp or s_axi_arready or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (started && $realtime != last_clk_rise) begin
      report_error($sformatf("a port output changed %0.3f ns after the last clk edge", $realtime - last_clk_rise));
    end
  end

  always @(posedge clk) begin
    if (started) begin
      if (!rst_n && core_low_edges >= CORE_ENTRY_EDGES) begin
        if (pix_ready !== 1'b0) report_error("pix_ready is not 0 during core reset");
        if (rec_valid !== 1'b0) report_error("rec_valid is not 0 during core reset");
      end else if (rst_n && core_high_edges < PORT_EDGES) begin
        if (pix_ready !== 1'b0 || rec_valid !== 1'b0) report_error("pix_ready or rec_valid high before the third edge after core reset");
      end else if (rst_n && core_high_edges == PORT_EDGES) begin
        if (pix_ready !== 1'b1) report_error("pix_ready is not high at the fourth edge after core reset");
      end
      if ($isunknown(pix_ready) || $isunknown(rec_valid)) report_error("pix_ready or rec_valid is unknown");
    end
  end

  always @(posedge aclk) begin
    if (started) begin
      if ((!aresetn && bus_low_edges >= PORT_EDGES) || (aresetn && bus_high_edges < PORT_EDGES)) begin
        if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq} !== 6'd0) begin
          report_error("an AXI ready or valid output or irq is high during AXI reset or before the third edge after it");
        end
      end
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq})) begin
        report_error("an AXI control output or irq is unknown");
      end
    end
  end

  // PIXELS TAKEN IN CORE RESET
  // Edges after the fall of rst_n, counted from 1, at which a pixel was taken while the pin was low
  int reset_taken_edges [$];

  always @(posedge clk) begin
    if (started && !rst_n && pix_valid && pix_ready === 1'b1) reset_taken_edges.push_back(core_low_edges + 1);
  end

  // RANDOM DECISIONS
  int unsigned seed = 1;
  int pixel_stall_percent = 0;
  int sink_ready_percent = 100;
  int bus_delay_percent = 0;

  function automatic bit chance(input int percent);
    return ($urandom_range(99, 0) < percent);
  endfunction

  // AXI RESETS AGAINST LINE STARTS
  // For AXI reset s: the aclk edge that clears the settings, the first line start after it and the rewrite of the
  // old settings. The line gets the defaults exactly when its first pixel is taken at or after the clear and
  // before the rewrite takes effect.
  int axi_resets = 0;
  longint settings_cleared_at [MAX_AXI_RESETS];
  int reset_mark [MAX_AXI_RESETS];  // the mark at which the reset was started
  longint settings_restored_at [MAX_AXI_RESETS];
  longint start_after_mark [256];  // first line start after each mark
  int awaiting_start = 0;

  initial begin
    for (int index = 0; index < MAX_AXI_RESETS; index++) begin
      settings_cleared_at[index] = -1;
      reset_mark[index] = 0;
      settings_restored_at[index] = -1;
    end
    for (int index = 0; index < 256; index++) start_after_mark[index] = -1;
  end

  // EXPECTED RECORDS
  bit record_taken [RECORD_SLOTS];
  int group_first = 0;  // first entry of the group now being received
  int records_received = 0;
  int records_counted = 0;  // records taken so far against the KIND_COUNT entry at group_first
  longint record_edges [$];  // the clk edge of each record transfer, in order
  int entry_arrival [RECORD_SLOTS];  // the transfer, counted from 1, that matched each entry

  function automatic logic [7:0] entry_kind(input int index);
    return expected_memory[index][127:120];
  endfunction

  function automatic int entry_epoch(input int index);
    return int'(expected_memory[index][119:112]);
  endfunction

  function automatic int entry_selector(input int index);
    return int'(expected_memory[index][111:104]);
  endfunction

  function automatic int entry_group(input int index);
    return int'(expected_memory[index][95:64]);
  endfunction

  function automatic int group_last(input int first);
    int index = first;
    while (index + 1 < expected_count && entry_group(index + 1) == entry_group(first)) index++;
    return index;
  endfunction

  function automatic bit group_complete(input int first);
    int last = group_last(first);
    for (int index = first; index <= last; index++) begin
      if (!record_taken[index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("%h (inc %0d sat %0d x %0d w %0d y %0d h %0d area %0d peak %h sum %h)", record, record[63], record[62],
                     record[61:51], int'(record[50:44]) + 1, record[43:32], int'(record[31:26]) + 1, record[25:16],
                     record[15:8], record[7:0]);
  endfunction

  task automatic advance_groups();
    while (group_first < expected_count && group_complete(group_first)) group_first = group_last(group_first) + 1;
  endtask

  task automatic check_variant(input int index);
    int reset = entry_selector(index) - 1;
    longint line_start;
    bit took_default;
    string used;
    string rule;
    if (reset < 0 || reset >= axi_resets || settings_restored_at[reset] < 0) begin
      report_error($sformatf("record of AXI reset %0d arrived before that reset and the write after it", reset + 1));
      return;
    end
    line_start = start_after_mark[reset_mark[reset] % 256];
    if (line_start < 0) begin
      report_error($sformatf("record of AXI reset %0d arrived before its line started", reset + 1));
      return;
    end
    took_default = settings_cleared_at[reset] <= line_start && line_start < settings_restored_at[reset];
    used = entry_kind(index) == KIND_DEFAULT ? "default" : "old";
    rule = took_default ? "default" : "old";
    $display("AXI reset %0d: settings cleared at edge %0d, line started at %0d, settings restored at %0d, line used the %s settings",
             reset + 1, settings_cleared_at[reset], line_start, settings_restored_at[reset], used);
    if (used != rule) report_error($sformatf("after AXI reset %0d the line used the %s settings, expected the %s ones", reset + 1, used, rule));
  endtask

  task automatic check_record(input logic [63:0] record);
    int last;
    int found = -1;
    records_received++;
    record_edges.push_back(cycle);
    if ($isunknown(record)) begin
      report_error($sformatf("record %0d has unknown bits: %h", records_received, record));
      return;
    end
    if (group_first >= expected_count) begin
      report_error($sformatf("record %0d is not expected: %s", records_received, record_text(record)));
      return;
    end
    if (entry_epoch(group_first) != core_epoch) begin
      report_error($sformatf("record %0d arrived in core reset epoch %0d but the next expected belongs to epoch %0d: %s",
                             records_received, core_epoch, entry_epoch(group_first), record_text(record)));
      return;
    end
    if (entry_kind(group_first) == KIND_COUNT) begin
      records_counted++;
      if (records_counted == int'(expected_memory[group_first][31:0])) begin
        record_taken[group_first] = 1'b1;
        records_counted = 0;
        advance_groups();
      end
      return;
    end
    last = group_last(group_first);
    for (int index = group_first; index <= last && found < 0; index++) begin
      if (!record_taken[index] && expected_memory[index][63:0] == record) found = index;
    end
    if (found < 0) begin
      report_error($sformatf("record %0d does not match: got %s", records_received, record_text(record)));
      for (int index = group_first; index <= last; index++) begin
        if (!record_taken[index]) $display("  expected one of: %s", record_text(expected_memory[index][63:0]));
      end
      return;
    end
    record_taken[found] = 1'b1;
    entry_arrival[found] = records_received;
    if (entry_kind(found) == KIND_OLD) record_taken[found + 1] = 1'b1;
    if (entry_kind(found) == KIND_DEFAULT) record_taken[found - 1] = 1'b1;
    if (entry_selector(found) != 0) check_variant(found);
    advance_groups();
  endtask

  // Records of the old epoch that may sit in the queue are given up; a required one still missing is an error
  always @(core_reset_entered) begin
    core_epoch++;
    while (group_first < expected_count && entry_epoch(group_first) < core_epoch) begin
      for (int index = group_first; index <= group_last(group_first); index++) begin
        if (!record_taken[index] && entry_kind(index) != KIND_OPTIONAL) begin
          report_error($sformatf("record lost at core reset: %s", record_text(expected_memory[index][63:0])));
        end
        record_taken[index] = 1'b1;
      end
      group_first = group_last(group_first) + 1;
    end
  end

  function automatic int droppable_missing();
    int missing = 0;
    for (int index = 0; index < expected_count; index++) begin
      if (!record_taken[index] && entry_kind(index) == KIND_DROPPABLE) missing++;
    end
    return missing;
  endfunction

  task automatic check_all_records();
    advance_groups();
    if (droppable_missing() > 0) $display("%0d records dropped at a full queue", droppable_missing());
    for (int index = 0; index < expected_count; index++) begin
      if (!record_taken[index] && entry_kind(index) == KIND_DROPPABLE) begin
        continue;
      end else if (!record_taken[index] && entry_kind(index) == KIND_COUNT) begin
        report_error($sformatf("%0d of %0d counted records arrived", index == group_first ? records_counted : 0,
                               expected_memory[index][31:0]));
      end else if (!record_taken[index]) begin
        report_error($sformatf("record never arrived: %s", record_text(expected_memory[index][63:0])));
      end
    end
  endtask

  // RECORD SINK
  logic held_valid = 1'b0;
  logic [63:0] held_data = 64'd0;

  always @(posedge clk) begin
    if (started) begin
      if (held_valid && rst_n && (rec_valid !== 1'b1 || rec_data !== held_data)) begin
        report_error("rec_valid fell or rec_data changed before the record was taken");
      end
      if (rec_valid === 1'b1 && rec_ready) check_record(rec_data);
      held_valid <= (rec_valid === 1'b1) && !rec_ready;
      held_data <= rec_data;
      rec_ready <= chance(sink_ready_percent);
    end
  end

  // SCENE
  int level_main [3];
  int level_alt [3];
  logic [31:0] alt_columns = 32'd0;
  int unsigned noise_seed = 32'd1;
  int noise_mask [3];
  int noise_coupling [3];
  int defect_count = 0;
  int defect_line [MAX_DEFECTS];
  int defect_height [MAX_DEFECTS];
  int defect_column [MAX_DEFECTS];
  int defect_width [MAX_DEFECTS];
  int defect_pitch [MAX_DEFECTS];
  int defect_repeat [MAX_DEFECTS];
  int defect_line_pitch [MAX_DEFECTS];
  int defect_line_repeat [MAX_DEFECTS];
  int defect_amplitude [MAX_DEFECTS][3];
  logic [11:0] line_ch0 [LINE_PIXELS];
  logic [11:0] line_ch1 [LINE_PIXELS];
  logic [11:0] line_ch2 [LINE_PIXELS];
  int scene_line = 0;  // lines started in this run, the index that defects and noise use

  initial begin
    for (int channel = 0; channel < 3; channel++) begin
      level_main[channel] = 0;
      level_alt[channel] = 0;
      noise_mask[channel] = 0;
      noise_coupling[channel] = 0;
    end
    for (int index = 0; index < MAX_DEFECTS; index++) begin
      defect_line[index] = 0;
      defect_height[index] = 0;
      defect_column[index] = 0;
      defect_width[index] = 0;
      defect_pitch[index] = 1;
      defect_repeat[index] = 0;
      defect_line_pitch[index] = 1;
      defect_line_repeat[index] = 0;
      for (int channel = 0; channel < 3; channel++) defect_amplitude[index][channel] = 0;
    end
  end

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Noise restarts from the seed and the line number at every line, so gaps and resets never shift it
  task automatic build_line(input int line, input int length);
    int unsigned state;
    int noise [3];
    int value [3];
    int active [MAX_DEFECTS];
    int active_count = 0;
    for (int index = 0; index < defect_count; index++) begin
      int rows = line - defect_line[index];
      if (rows >= 0 && rows / defect_line_pitch[index] < defect_line_repeat[index]
          && rows % defect_line_pitch[index] < defect_height[index]) begin
        active[active_count] = index;
        active_count++;
      end
    end
    state = noise_seed ^ (line * 32'h9E3779B9);
    if (state == 0) state = 1;
    for (int column = 0; column < length; column++) begin
      state = xorshift(state);
      noise[0] = int'(state[9:0]) & noise_mask[0];
      noise[1] = int'(state[20:11]) & noise_mask[1];
      noise[2] = int'(state[31:22]) & noise_mask[2];
      for (int channel = 0; channel < 3; channel++) begin
        value[channel] = alt_columns[column % 32] ? level_alt[channel] : level_main[channel];
        value[channel] += noise[channel];
      end
      value[1] += (noise[0] * noise_coupling[1]) >> 2;
      value[2] += (noise[1] * noise_coupling[2]) >> 2;
      for (int slot = 0; slot < active_count; slot++) begin
        int index = active[slot];
        int offset = column - defect_column[index];
        if (offset >= 0 && offset / defect_pitch[index] < defect_repeat[index]
            && offset % defect_pitch[index] < defect_width[index]) begin
          for (int channel = 0; channel < 3; channel++) value[channel] += defect_amplitude[index][channel];
        end
      end
      for (int channel = 0; channel < 3; channel++) begin
        if (value[channel] > 4095) value[channel] = 4095;
      end
      line_ch0[column] = 12'(value[0]);
      line_ch1[column] = 12'(value[1]);
      line_ch2[column] = 12'(value[2]);
    end
  endtask

  // PIXEL DRIVER
  int driver_queue [$];
  bit driver_busy = 1'b0;
  int driver_mark = 0;
  longint mark_edge [MAX_MARKS] = '{default: -1};  // the clk edge at which each mark was set
  int pixels_accepted = 0;
  int line_mark_column = -1;
  int line_mark_id = 0;
  int line_gap_column = -1;
  int line_gap_cycles = 0;

  function automatic logic [31:0] word(input int address);
    return program_memory[address];
  endfunction

  // Inputs change at the clk falling edge only. Verilator lets a process that writes at a rising edge reach the
  // design's flops at that same edge, so a write there would be taken one cycle early.
  task automatic drive_idle();
    @(negedge clk);
    pix_valid = 1'b0;
    pix_eol = 1'b0;
    pix_eos = 1'b0;
  endtask

  task automatic note_line_start();
    if (awaiting_start != 0) start_after_mark[awaiting_start % 256] = cycle;
    awaiting_start = 0;
  endtask

  // The bench's own gaps do not count, so a line offered back to back takes its pixels plus the cycles held
  task automatic check_line_cycles(input int line, input int length, input int held, input int longest_wait,
                                   input int wait_column);
    if (length == LINE_PIXELS) begin
      lines_measured++;
      if (held > held_cycles_max) begin
        held_cycles_max = held;
        held_line = line;
      end
    end
    if (length + held > LINE_CYCLES_LIMIT) begin
      report_error($sformatf("scene line %0d of %0d pixels: accepted in %0d cycles, more than %0d (the longest wait %0d cycles, at column %0d)",
                             line, length, length + held, LINE_CYCLES_LIMIT, longest_wait, wait_column));
    end
  endtask

  // One line, with eol and eos on its last pixel as asked. A core reset that catches the line part way gives it up.
  task automatic drive_line(input int length, input bit eol, input bit eos);
    int column = 0;
    int line = scene_line;
    int held = 0;
    int longest_wait = 0;
    int wait_column = 0;
    bit abandoned = 1'b0;
    bit pending = 1'b0;
    int waited = 0;
    int mark_column = line_mark_column;
    int mark_id = line_mark_id;
    int gap_column = line_gap_column;
    line_mark_column = -1;
    line_gap_column = -1;
    build_line(scene_line, length);
    scene_line++;
    while (column < length && !abandoned) begin
      @(negedge clk);
      if (!pending && column == gap_column) begin
        pix_valid = 1'b0;
        gap_column = -1;
        repeat (line_gap_cycles) @(negedge clk);
      end
      // A pixel once offered stays offered until it is taken
      if (!pending && pixel_stall_percent > 0 && chance(pixel_stall_percent)) begin
        pix_valid = 1'b0;
      end else begin
        pending = 1'b1;
        pix_valid = 1'b1;
        pix_ch0 = line_ch0[column];
        pix_ch1 = line_ch1[column];
        pix_ch2 = line_ch2[column];
        pix_eol = eol && column == length - 1;
        pix_eos = eos && column == length - 1;
      end
      @(posedge clk);
      if (!pix_valid) continue;
      if (pix_ready === 1'b1) begin
        if (column == 0) note_line_start();
        if (column == mark_column) begin
          driver_mark = mark_id;
          mark_edge[mark_id % MAX_MARKS] = cycle;
          awaiting_start = mark_id;
        end
        column++;
        pixels_accepted++;
        pending = 1'b0;
        waited = 0;
      end else begin
        waited++;
        // Cycles in core reset and before the fourth edge after it are the reset's, not the line-end hold's
        if (rst_n && core_high_edges >= PORT_EDGES) begin
          held++;
          if (waited > longest_wait) begin
            longest_wait = waited;
            wait_column = column;
          end
        end
        if (!rst_n && core_low_edges >= CORE_ENTRY_EDGES && column > 0) abandoned = 1'b1;
        if (waited > 50000 && rst_n) begin
          report_error("watchdog: pix_ready stayed low for 50000 cycles");
          finish_run();
        end
      end
    end
    if (!abandoned) check_line_cycles(line, length, held, longest_wait, wait_column);
  endtask

  task automatic run_driver_op(input int address);
    logic [31:0] opword = word(address);
    int argument = int'(opword[23:0]);
    case (opword[31:24])
      OP_LEVELS: begin
        for (int channel = 0; channel < 3; channel++) begin
          level_main[channel] = int'(word(address + 1 + channel));
          level_alt[channel] = int'(word(address + 4 + channel));
        end
        alt_columns = word(address + 7);
      end
      OP_NOISE: begin
        noise_seed = word(address + 1);
        for (int channel = 0; channel < 3; channel++) noise_mask[channel] = int'(word(address + 2 + channel));
        noise_coupling[1] = int'(word(address + 5));
        noise_coupling[2] = int'(word(address + 6));
      end
      OP_DEFECT: begin
        if (defect_count >= MAX_DEFECTS) begin
          report_error("too many defects in the scene");
        end else begin
          defect_line[defect_count] = int'(word(address + 1));
          defect_height[defect_count] = int'(word(address + 2));
          defect_column[defect_count] = int'(word(address + 3));
          defect_width[defect_count] = int'(word(address + 4));
          defect_pitch[defect_count] = int'(word(address + 5));
          defect_repeat[defect_count] = int'(word(address + 6));
          defect_line_pitch[defect_count] = int'(word(address + 7));
          defect_line_repeat[defect_count] = int'(word(address + 8));
          for (int channel = 0; channel < 3; channel++) defect_amplitude[defect_count][channel] = int'(word(address + 9 + channel));
          defect_count++;
        end
      end
      OP_CLEAR_DEFECTS: defect_count = 0;
      OP_LINES: begin
        int length = int'(word(address + 1));
        logic [31:0] flags = word(address + 2);
        for (int line = 0; line < argument; line++) begin
          drive_line(length, flags[0], flags[2] || (flags[1] && line == argument - 1));
        end
      end
      OP_GAP: begin
        drive_idle();
        repeat (argument) @(posedge clk);
      end
      OP_STALLS: pixel_stall_percent = argument;
      OP_MARK: begin
        driver_mark = argument;
        mark_edge[argument % MAX_MARKS] = cycle;
      end
      OP_LINE_MARK: begin
        line_mark_id = argument;
        line_mark_column = int'(word(address + 1));
      end
      OP_SCENE_LINE: scene_line = argument;
      OP_LINE_GAP: begin
        line_gap_cycles = argument;
        line_gap_column = int'(word(address + 1));
      end
      OP_WAIT_SINK: begin
        drive_idle();
        while (records_received < argument) @(posedge clk);
      end
      OP_FIGURE: begin
        case (argument)
          1: $display("FIGURE load_start_ns %0.3f", $realtime);
          2: $display("FIGURE load_end_ns %0.3f", $realtime);
          3: $display("FIGURE idle_start_ns %0.3f", $realtime);
          4: $display("FIGURE idle_end_ns %0.3f", $realtime);
          5: print_line_figure();
          default: report_error($sformatf("unknown figure %0d", argument));
        endcase
      end
      default: report_error($sformatf("opcode %h is not a driver operation", opword[31:24]));
    endcase
  endtask

  initial begin
    forever begin
      while (driver_queue.size() == 0) @(posedge clk);
      driver_busy = 1'b1;
      run_driver_op(driver_queue[0]);
      void'(driver_queue.pop_front());
      // The next line follows without a bubble when it is already queued
      if (driver_queue.size() == 0) begin
        drive_idle();
        if (driver_queue.size() == 0) driver_busy = 1'b0;
      end
    end
  end

  // AXI4-LITE MASTER
  // The edges at which the last write took effect (its bvalid rose) and the last read sampled its register
  longint write_effect_edge = -1;
  longint read_sample_edge = -1;
  longint read_offer_edge = -1;

  function automatic int bus_delay();
    int cycles = 0;
    while (bus_delay_percent > 0 && cycles < 8 && chance(bus_delay_percent)) cycles++;
    return cycles;
  endfunction

  task automatic bus_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int address_delay = bus_delay();
    int data_delay = bus_delay();
    int response_delay = bus_delay();
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit response_seen = 1'b0;
    logic [1:0] response = 2'd0;
    int waited = 0;
    while (!(address_done && data_done)) begin
      @(negedge clk);
      if (!address_done && address_delay == 0) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (!data_done && data_delay == 0) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      @(posedge aclk);
      if (address_delay > 0) address_delay--;
      if (data_delay > 0) data_delay--;
      if (s_axi_bvalid === 1'b1) report_error("bvalid before the write was accepted");
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (++waited > BUS_TIMEOUT) begin
        report_error($sformatf("watchdog: write to %h not accepted", address));
        finish_run();
      end
    end
    waited = 0;
    forever begin
      if (response_delay == 0) s_axi_bready = 1'b1;
      @(posedge aclk);
      if (response_delay > 0) response_delay--;
      if (response_seen && s_axi_bvalid !== 1'b1) report_error("bvalid fell before bready");
      if (s_axi_bvalid === 1'b1) begin
        if (!response_seen) write_effect_edge = cycle - 2;
        if (response_seen && s_axi_bresp !== response) report_error("bresp changed while waiting for bready");
        response_seen = 1'b1;
        response = s_axi_bresp;
        if (s_axi_bready) break;
      end
      @(negedge clk);
      if (++waited > BUS_TIMEOUT) begin
        report_error($sformatf("watchdog: no write response from %h", address));
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (response !== 2'b00) report_error($sformatf("write to %h: bresp %b", address, response));
    for (int index = 0; index < axi_resets; index++) begin
      if (settings_restored_at[index] < 0) settings_restored_at[index] = write_effect_edge;
    end
  endtask

  task automatic bus_read(input logic [7:0] address, output logic [31:0] data);
    int address_delay = bus_delay();
    int response_delay = bus_delay();
    bit address_done = 1'b0;
    bit data_seen = 1'b0;
    logic [31:0] first_data = 32'd0;
    logic [1:0] response = 2'd0;
    int waited = 0;
    read_offer_edge = -1;
    while (!address_done) begin
      @(negedge clk);
      if (address_delay == 0) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      @(posedge aclk);
      if (address_delay > 0) address_delay--;
      if (s_axi_arvalid && read_offer_edge < 0) read_offer_edge = cycle;
      if (s_axi_rvalid === 1'b1) report_error("rvalid before the read was accepted");
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_done = 1'b1;
      if (++waited > BUS_TIMEOUT) begin
        report_error($sformatf("watchdog: read of %h not accepted", address));
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      if (response_delay == 0) s_axi_rready = 1'b1;
      @(posedge aclk);
      if (response_delay > 0) response_delay--;
      if (data_seen && s_axi_rvalid !== 1'b1) report_error("rvalid fell before rready");
      if (s_axi_rvalid === 1'b1) begin
        if (!data_seen) read_sample_edge = cycle - 2;
        if (data_seen && (s_axi_rdata !== first_data || s_axi_rresp !== response)) report_error("rdata changed while waiting for rready");
        data_seen = 1'b1;
        first_data = s_axi_rdata;
        response = s_axi_rresp;
        if (s_axi_rready) break;
      end
      @(negedge clk);
      if (++waited > BUS_TIMEOUT) begin
        report_error($sformatf("watchdog: no read data from %h", address));
        finish_run();
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (response !== 2'b00) report_error($sformatf("read of %h: rresp %b", address, response));
    data = first_data;
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected,
                            input logic [31:0] mask, input logic [31:0] alternative);
    if ((data & mask) !== (expected & mask) && (data & mask) !== (alternative & mask)) begin
      if (expected == alternative) begin
        report_error($sformatf("read of %h: %h, expected %h under mask %h", address, data, expected, mask));
      end else begin
        report_error($sformatf("read of %h: %h, expected %h or %h under mask %h", address, data, expected, alternative, mask));
      end
    end
  endtask

  // ACCESS TIMING
  // An armed bound applies to the next write or read of the program, measured from the edge of a mark
  bit bound_armed = 1'b0;
  int bound_mark = 0;
  longint bound_earliest = 0;
  longint bound_latest = 0;

  task automatic check_bound(input string access, input logic [7:0] address, input longint edge_at);
    longint distance;
    if (!bound_armed) return;
    bound_armed = 1'b0;
    if (mark_edge[bound_mark % MAX_MARKS] < 0) begin
      report_error($sformatf("%s of %h is timed from mark %0d, which was never set", access, address, bound_mark));
      return;
    end
    distance = edge_at - mark_edge[bound_mark % MAX_MARKS];
    $display("%s of %h at clk edge %0d, %0d edges after mark %0d (allowed %0d to %0d)", access, address, edge_at,
             distance, bound_mark, bound_earliest, bound_latest);
    if (distance < bound_earliest || distance > bound_latest) begin
      report_error($sformatf("%s of %h came %0d clk edges after mark %0d, outside %0d to %0d", access, address,
                             distance, bound_mark, bound_earliest, bound_latest));
    end
  endtask

  // A write and a read of one address offered together. The read returns the old value when it samples at or
  // before the edge at which the write takes effect.
  task automatic bus_read_write(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value,
                                input logic [31:0] mask);
    logic [31:0] result = 32'd0;
    logic [31:0] expected;
    int saved = bus_delay_percent;
    bus_delay_percent = 0;
    fork
      bus_write(address, data, 4'hf);
      bus_read(address, result);
    join
    bus_delay_percent = saved;
    expected = read_sample_edge <= write_effect_edge ? old_value : data;
    $display("read and write of %h: read sampled at edge %0d, write took effect at edge %0d", address,
             read_sample_edge, write_effect_edge);
    check_read(address, result, expected, mask, expected);
  endtask

  // EVENT TIMING
  // Bus commands act at a stated clk edge, but the latency from a pixel at the port to its event counter is the
  // design's own. The bench measures it through reads, whose sampling edge is stated, and then checks clears and
  // flag writes that race events exactly.
  int event_latency [256];
  longint event_edges [MAX_EVENTS];

  initial begin
    for (int index = 0; index < 256; index++) event_latency[index] = -1;
  end

  // One-pixel lines with pix_eol at column 0, each a marker error and a line end, the first at edge first_edge
  task automatic send_event_lines(input int count, input longint first_edge, input int spacing);
    int waited;
    for (int index = 0; index < count; index++) begin
      longint target = first_edge + index * spacing;
      while (cycle < target - 1) @(posedge clk);
      build_line(scene_line, 1);
      @(negedge clk);
      pix_valid = 1'b1;
      pix_ch0 = line_ch0[0];
      pix_ch1 = line_ch1[0];
      pix_ch2 = line_ch2[0];
      pix_eol = 1'b1;
      pix_eos = 1'b0;
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (pix_ready !== 1'b1 && waited < 1000);
      if (waited >= 1000) report_error("pix_ready stayed low during an event burst");
      event_edges[index] = cycle;
      // A line held back moves its event off the edge that the race or the calibration was built around
      if (waited > 1) report_error($sformatf("event line %0d waited %0d cycles before it was taken", index, waited - 1));
      check_line_cycles(scene_line, 1, waited - 1, waited - 1, 0);
      scene_line++;
      pixels_accepted++;
      if (index == count - 1 || spacing > 1) begin
        @(negedge clk);
        pix_valid = 1'b0;
        pix_eol = 1'b0;
      end
    end
  endtask

  function automatic bit changed(input logic [7:0] address, input logic [31:0] earlier, input logic [31:0] later,
                                 input logic [31:0] mask);
    if (address == IRQ_STATUS) return (later & mask) != 0;
    return ((later - earlier) & mask) != 0;
  endfunction

  // Events k edges before a read's sampling edge show in the read exactly when k exceeds the latency
  task automatic calibrate(input logic [7:0] address, input logic [31:0] mask);
    logic [31:0] earlier;
    logic [31:0] later;
    int lowest_seen = 1000;
    int highest_unseen = 0;
    longint offset;
    int saved = bus_delay_percent;
    bus_delay_percent = 0;
    repeat (16) @(posedge clk);
    bus_read(address, earlier);
    offset = read_sample_edge - read_offer_edge;
    for (int distance = 1; distance <= 16; distance++) begin
      longint start;
      longint planned;
      if (address == IRQ_STATUS) bus_write(IRQ_STATUS, mask, 4'hf);
      repeat (16) @(posedge clk);
      bus_read(address, earlier);
      @(posedge aclk);
      start = cycle;
      planned = start + 2 * 12 + 2 + offset;
      fork
        begin
          repeat (12) @(posedge aclk);
          bus_read(address, later);
        end
        send_event_lines(1, planned - distance, 1);
      join
      if (read_sample_edge != planned) begin
        report_error($sformatf("read of %h sampled at edge %0d, the same read before at %0d", address, read_sample_edge, planned));
      end
      if (changed(address, earlier, later, mask)) begin
        if (read_sample_edge - event_edges[0] < lowest_seen) lowest_seen = int'(read_sample_edge - event_edges[0]);
      end else begin
        if (read_sample_edge - event_edges[0] > highest_unseen) highest_unseen = int'(read_sample_edge - event_edges[0]);
      end
    end
    repeat (32) @(posedge clk);
    bus_delay_percent = saved;
    if (lowest_seen != highest_unseen + 1) begin
      report_error($sformatf("register %h: events %0d edges before a read show but %0d edges before do not",
                             address, lowest_seen, highest_unseen));
    end else begin
      event_latency[address] = highest_unseen;
      $display("register %h counts an event at the port %0d clk edges after its transfer", address, highest_unseen);
    end
  endtask

  function automatic int events_from(input int count, input longint edge_from, input int latency);
    int total = 0;
    for (int index = 0; index < count; index++) begin
      if (event_edges[index] + latency >= edge_from) total++;
    end
    return total;
  endfunction

  // A COUNT_CLEAR or IRQ_STATUS write racing a burst of marker-error lines. The command acts at the clk edge after
  // the aclk edge at which its bvalid rises, and an event at that same edge still counts.
  task automatic race(input logic [7:0] address, input logic [31:0] data, input int count, input int spacing,
                      input int offset);
    longint start;
    longint acts_at;
    logic [31:0] value;
    int saved = bus_delay_percent;
    bus_delay_percent = 0;
    repeat (16) @(posedge clk);
    @(posedge aclk);
    start = cycle;
    fork
      bus_write(address, data, 4'hf);
      send_event_lines(count, start + offset, spacing);
    join
    acts_at = write_effect_edge + 1;
    if (event_latency[COUNT_LINES] >= 0) begin
      string note = "";
      for (int index = 0; index < count; index++) begin
        if (event_edges[index] + event_latency[COUNT_LINES] == acts_at) note = ", one of them at that edge";
      end
      $display("write of %h acts at edge %0d, events counted at edges %0d to %0d%s", address, acts_at,
               event_edges[0] + event_latency[COUNT_LINES], event_edges[count - 1] + event_latency[COUNT_LINES], note);
    end
    repeat (32) @(posedge clk);
    bus_delay_percent = saved;
    if (address == COUNT_CLEAR) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        logic [7:0] counter = COUNT_RECORDS + 8'(4 * bit_index);
        int expected = 0;
        if (!data[bit_index]) continue;
        if (counter == COUNT_LINES || counter == 8'h2C) begin
          if (event_latency[counter] < 0) begin
            report_error($sformatf("register %h has not been calibrated", counter));
            continue;
          end
          expected = events_from(count, acts_at, event_latency[counter]);
        end
        bus_read(counter, value);
        check_read(counter, value, expected, 32'hffff, expected);
      end
    end else if (address == IRQ_STATUS && data[3]) begin
      if (event_latency[IRQ_STATUS] < 0) begin
        report_error("IRQ_STATUS has not been calibrated");
      end else begin
        int expected = events_from(count, acts_at, event_latency[IRQ_STATUS]) > 0;
        bus_read(IRQ_STATUS, value);
        check_read(IRQ_STATUS, value, 32'(expected) << 3, 32'h8, 32'(expected) << 3);
      end
    end
  endtask

  // SWATH FLAG SWEEP
  // Each trial reads STATUS back to back across a swath end, and the program moves the pixels one edge later from
  // trial to trial, so that together the trials read bit 16 at every clk edge of the window. Map 0 holds a swath
  // end with nothing behind it, map 1 a five-pixel swath right behind another. Both count from the mark on the
  // last pixel.
  localparam int FLAG_BEFORE = 64;
  localparam int FLAG_SPAN = 256;
  localparam int LABELER_EDGES = 8;  // from a pixel's transfer to its entry at the labeler
  int flag_map [2][FLAG_SPAN];

  initial begin
    for (int map = 0; map < 2; map++) begin
      for (int slot = 0; slot < FLAG_SPAN; slot++) flag_map[map][slot] = -1;
    end
  end

  task automatic poll_flag(input int map, input int mark, input int delay, input int after);
    logic [31:0] data;
    longint sample_edges [$];
    bit values [$];
    longint end_edge;
    int saved = bus_delay_percent;
    bus_delay_percent = 0;
    repeat (delay) @(posedge clk);
    do begin
      bus_read(STATUS, data);
      sample_edges.push_back(read_sample_edge);
      values.push_back(data[16]);
    end while (driver_mark < mark || read_sample_edge < mark_edge[mark % MAX_MARKS] + after);
    bus_delay_percent = saved;
    end_edge = mark_edge[mark % MAX_MARKS];
    for (int index = 0; index < sample_edges.size(); index++) begin
      longint distance = sample_edges[index] - end_edge;
      int slot;
      if (distance < -FLAG_BEFORE || distance >= FLAG_SPAN - FLAG_BEFORE) continue;
      slot = int'(distance) + FLAG_BEFORE;
      if (flag_map[map][slot] >= 0 && flag_map[map][slot] != int'(values[index])) begin
        report_error($sformatf("STATUS[16] read %0d and %0d in two trials, %0d edges after the swath's last pixel",
                               flag_map[map][slot], values[index], distance));
      end
      flag_map[map][slot] = int'(values[index]);
    end
  endtask

  function automatic string flag_text(input int map, input int first, input int last);
    string text = "";
    for (int distance = first; distance <= last; distance++) begin
      text = {text, flag_map[map][distance + FLAG_BEFORE] < 0 ? "." : $sformatf("%0d", flag_map[map][distance + FLAG_BEFORE])};
    end
    return text;
  endfunction

  // A swath end clears bit 16 when its pixel reaches the labeler, which takes the input register's edge and the
  // seven cycles from px_valid to sc_valid, so a read sampling 8 edges after the transfer or sooner still sees the
  // flag of the swath before. The five-pixel swath reaches the labeler at the same distance from its last pixel as
  // a lone swath end, and it cannot be complete at that edge.
  task automatic check_flag_sweep(input int first, input int last);
    int missing = 0;
    int fall = last + 1;
    int rise = last + 1;
    int cleared = 0;
    if (first < -FLAG_BEFORE || last >= FLAG_SPAN - FLAG_BEFORE || first > LABELER_EDGES || last <= LABELER_EDGES) begin
      report_error($sformatf("flag window %0d to %0d does not fit the bench's map around edge %0d", first, last, LABELER_EDGES));
      return;
    end
    $display("STATUS[16] from %0d to %0d edges after the last pixel, lone swath end:  %s", first, last, flag_text(0, first, last));
    $display("STATUS[16] from %0d to %0d edges after the last pixel, five-pixel swath: %s", first, last, flag_text(1, first, last));
    for (int map = 0; map < 2; map++) begin
      for (int distance = first; distance <= last; distance++) begin
        if (flag_map[map][distance + FLAG_BEFORE] < 0) missing++;
      end
    end
    if (missing > 0) begin
      report_error($sformatf("STATUS[16] was not read at %0d of the edges in the window", missing));
      return;
    end

    // Lone swath end
    for (int distance = first; distance <= last && fall > last; distance++) begin
      if (flag_map[0][distance + FLAG_BEFORE] == 0) fall = distance;
    end
    for (int distance = fall; distance <= last && rise > last; distance++) begin
      if (flag_map[0][distance + FLAG_BEFORE] == 1) rise = distance;
    end
    if (fall <= LABELER_EDGES) begin
      report_error($sformatf("lone swath end: STATUS[16] reads 0 %0d edges after its last pixel, before the pixel can reach the labeler", fall));
    end
    if (fall > last) begin
      report_error("lone swath end: STATUS[16] never reads 0 inside the window");
    end else if (rise > last) begin
      report_error("lone swath end: STATUS[16] does not read 1 again inside the window");
    end else begin
      $display("lone swath end: STATUS[16] reads 0 from %0d to %0d edges after its last pixel", fall, rise - 1);
    end
    for (int distance = rise; distance <= last; distance++) begin
      if (flag_map[0][distance + FLAG_BEFORE] != 1) begin
        report_error($sformatf("lone swath end: STATUS[16] falls again %0d edges after its last pixel", distance));
        break;
      end
    end

    // Five-pixel swath right behind another
    for (int distance = LABELER_EDGES + 1; distance <= last; distance++) begin
      if (flag_map[1][distance + FLAG_BEFORE] == 0 && cleared == 0) cleared = distance;
    end
    if (cleared == 0) begin
      report_error($sformatf("five-pixel swath: STATUS[16] reads 1 at every edge from %0d to %0d after its last pixel, so its end never cleared it",
                             LABELER_EDGES + 1, last));
    end else begin
      int set_again = cleared;
      while (set_again <= last && flag_map[1][set_again + FLAG_BEFORE] == 0) set_again++;
      $display("five-pixel swath: STATUS[16] reads 0 from %0d to %0d edges after its last pixel", cleared, set_again - 1);
    end
    if (fall > LABELER_EDGES && fall <= last && flag_map[1][fall + FLAG_BEFORE] != 0) begin
      report_error($sformatf("five-pixel swath: STATUS[16] reads 1 %0d edges after its last pixel, where a lone swath end has cleared it",
                             fall));
    end
    if (flag_map[1][last + FLAG_BEFORE] != 1) begin
      report_error("five-pixel swath: STATUS[16] does not read 1 at the end of the window");
    end
  endtask

  // SWATH DONE DURING THE NEXT SWATH
  // The interface chapter sets STATUS[16] when the last record of a swath has been queued, a few clk cycles through
  // ev_swath_done and ddp_events. A record is queued before it can leave at the rec_ port, and a read returns
  // the value held just before its sampling edge, so every read that samples DONE_EDGES or more edges after the
  // transfer of the swath's last record must show the flag. Reads back to back sample 8 edges apart, so the first
  // of them samples within 15 edges of that transfer. The swath end reaches the labeler LABELER_EDGES after its
  // transfer at the earliest and its records are read at most one a cycle, so no read may show the flag before that.
  // The program gives the number of the run's records that come ahead of the swath's, all of which arrive first.
  localparam int DONE_EDGES = 8;
  // Polling goes on this far past the stop mark to find where a late flag rises
  localparam int DONE_TAIL = 400;

  task automatic poll_swath_done(input int records, input int end_mark, input int stop_mark, input int ahead);
    logic [31:0] data;
    int last_record = ahead + records;
    string last_text = $sformatf("the swath's last record (record %0d of the run)", last_record);
    longint earliest = mark_edge[end_mark % MAX_MARKS] + LABELER_EDGES + records;
    longint first_early = -1;
    longint last_transfer = -1;
    longint set_from = -1;  // the first read of 1 with no read of 0 after it
    longint first_late = -1;
    longint first_fall = -1;
    longint stop_edge;
    int late_reads = 0;
    int reads_before_stop = 0;
    bit seen_set = 1'b0;
    bit flags_checked = 1'b0;
    int saved = bus_delay_percent;
    if (mark_edge[end_mark % MAX_MARKS] < 0) begin
      report_error($sformatf("STATUS polled for a swath end at mark %0d, which was never set", end_mark));
      return;
    end
    bus_delay_percent = 0;
    do begin
      bus_read(STATUS, data);
      if (last_transfer < 0 && records_received >= last_record) last_transfer = record_edges[last_record - 1];

      if (data[16]) begin
        if (set_from < 0) set_from = read_sample_edge;
        if (read_sample_edge <= earliest && first_early < 0) first_early = read_sample_edge;
        seen_set = 1'b1;
      end else begin
        set_from = -1;
        if (seen_set && first_fall < 0) first_fall = read_sample_edge;
      end

      if (last_transfer >= 0 && read_sample_edge >= last_transfer + DONE_EDGES) begin
        if (!data[16]) begin
          late_reads++;
          if (first_late < 0) first_late = read_sample_edge;
        end
        if (driver_mark < stop_mark) reads_before_stop++;

        // IRQ_STATUS bit 0 and irq flag the same event
        if (!flags_checked && driver_mark < stop_mark) begin
          flags_checked = 1'b1;
          bus_read(IRQ_STATUS, data);
          if (!data[0]) report_error($sformatf("IRQ_STATUS reads %h %0d edges after the transfer of %s, swath_done not set",
                                               data, read_sample_edge - last_transfer, last_text));
          @(posedge aclk);
          if (irq !== 1'b1) report_error($sformatf("irq is %b %0d edges after the transfer of %s", irq,
                                                   cycle - last_transfer, last_text));
        end
      end
    end while (driver_mark < stop_mark || read_sample_edge < mark_edge[stop_mark % MAX_MARKS] + DONE_TAIL);
    bus_delay_percent = saved;
    stop_edge = mark_edge[stop_mark % MAX_MARKS];

    if (first_early >= 0) begin
      report_error($sformatf("STATUS[16] reads 1 %0d edges after the swath's last pixel, before its %0d records can have been read",
                             first_early - mark_edge[end_mark % MAX_MARKS], records));
    end
    if (last_transfer < 0) begin
      report_error($sformatf("%0d of %0d records arrived while STATUS was polled", records_received, last_record));
      return;
    end
    $display("swath end at clk edge %0d, its last record (record %0d of the run) transferred at edge %0d, the short lines stop at edge %0d",
             mark_edge[end_mark % MAX_MARKS], last_record, last_transfer, stop_edge);
    if (set_from >= last_transfer) begin
      $display("STATUS[16] reads 1 from edge %0d on, %0d edges after the transfer of %s", set_from,
               set_from - last_transfer, last_text);
    end else if (set_from >= 0) begin
      $display("STATUS[16] reads 1 from edge %0d on, %0d edges before the transfer of %s", set_from,
               last_transfer - set_from, last_text);
    end else begin
      $display("STATUS[16] does not read 1 at the end of the polling, %0d edges after the short lines stop", DONE_TAIL);
    end
    if (first_late >= 0) begin
      report_error($sformatf("STATUS[16] reads 0 %0d edges after the transfer of %s, %0d such reads, where every read from %0d edges on must show the swath complete",
                             first_late - last_transfer, last_text, late_reads, DONE_EDGES));
    end
    if (reads_before_stop == 0) begin
      report_error($sformatf("no STATUS read sampled %0d edges after the transfer of %s before the short lines stopped",
                             DONE_EDGES, last_text));
    end
    if (first_fall >= 0) begin
      report_error($sformatf("STATUS[16] falls again %0d edges after the transfer of %s with no swath end on its way",
                             first_fall - last_transfer, last_text));
    end
  endtask

  // SWATH DONE AGAINST THE QUEUE
  // The swath's last record may sit in the queue for hundreds of cycles, so its transfer says little about when it
  // was queued. Records leave the rec_ port in queue order, and STATUS gives the queue level with the flag in one
  // read. The level counts a record transferred at the edge before the sampling edge once more, so the records
  // queued by that edge are the level plus the transfers up to two edges before the sampling edge. The swath's
  // last record in queue order is the latest transfer among its entries.
  localparam int SWATH_CLEAR_EDGES = 12;  // a swath end clears STATUS[16] at this edge after its last pixel
  localparam int QUEUE_SKEW_EDGES = 8;  // one read interval either way between STATUS[16] and the level

  task automatic poll_swath_queued(input int entries, input int end_mark, input int stop_mark, input int first_entry);
    logic [31:0] data;
    longint sample_edges [$];
    int queued [$];
    bit flags [$];
    longint end_edge = mark_edge[end_mark % MAX_MARKS];
    longint stop_edge;
    longint queued_edge = -1;  // the first read that counts the swath's last record as queued
    longint before_edge = -1;  // the read before it
    longint flag_edge = -1;  // the first read of 1 after the swath end has cleared the flag
    longint first_early = -1;
    longint first_late = -1;
    int late_reads = 0;
    int reads_before_stop = 0;
    int last_record = 0;
    int sent = 0;
    int saved = bus_delay_percent;
    if (end_edge < 0) begin
      report_error($sformatf("STATUS polled for a swath end at mark %0d, which was never set", end_mark));
      return;
    end

    // STATUS back to back
    bus_delay_percent = 0;
    do begin
      bus_read(STATUS, data);
      sample_edges.push_back(read_sample_edge);
      queued.push_back(int'(data[9:0]));
      flags.push_back(data[16]);

      // IRQ_STATUS bit 0 and irq flag the same event
      if (data[16] && read_sample_edge > end_edge + SWATH_CLEAR_EDGES && flag_edge < 0) begin
        flag_edge = read_sample_edge;
        bus_read(IRQ_STATUS, data);
        if (!data[0]) report_error($sformatf("IRQ_STATUS reads %h at edge %0d, after STATUS[16] read 1 at edge %0d, swath_done not set",
                                             data, read_sample_edge, flag_edge));
        @(posedge aclk);
        if (irq !== 1'b1) report_error($sformatf("irq is %b at edge %0d, after STATUS[16] read 1 at edge %0d", irq, cycle, flag_edge));
      end
    end while (driver_mark < stop_mark || read_sample_edge < mark_edge[stop_mark % MAX_MARKS] + DONE_TAIL);
    bus_delay_percent = saved;
    stop_edge = mark_edge[stop_mark % MAX_MARKS];

    // Last record in queue order
    for (int index = first_entry; index < first_entry + entries; index++) begin
      if (!record_taken[index]) begin
        report_error($sformatf("the swath's record %s had not arrived when the polling stopped",
                               record_text(expected_memory[index][63:0])));
        return;
      end
      if (entry_arrival[index] > last_record) last_record = entry_arrival[index];
    end
    foreach (sample_edges[index]) begin
      while (sent < record_edges.size() && record_edges[sent] <= sample_edges[index] - 2) sent++;
      queued[index] += sent;
      if (queued_edge < 0 && queued[index] >= last_record) begin
        queued_edge = sample_edges[index];
        $display("the read at edge %0d counts %0d records queued, level %0d and %0d sent", queued_edge, queued[index],
                 queued[index] - sent, sent);
      end
      if (queued_edge < 0) before_edge = sample_edges[index];
    end
    if (queued_edge < 0) begin
      report_error($sformatf("no STATUS read counts record %0d of the run as queued", last_record));
      return;
    end
    $display("swath end at clk edge %0d, its last record (record %0d of the run) queued after the read at edge %0d and by the read at edge %0d (%0d edges after the swath end), transferred at edge %0d, the short lines stop at edge %0d",
             end_edge, last_record, before_edge, queued_edge, queued_edge - end_edge, record_edges[last_record - 1], stop_edge);
    if (flag_edge >= queued_edge) begin
      $display("STATUS[16] first reads 1 at edge %0d, %0d edges after the swath end and %0d edges after the first read that counts its last record queued",
               flag_edge, flag_edge - end_edge, flag_edge - queued_edge);
    end else if (flag_edge >= 0) begin
      $display("STATUS[16] first reads 1 at edge %0d, %0d edges after the swath end and %0d edges before the first read that counts its last record queued",
               flag_edge, flag_edge - end_edge, queued_edge - flag_edge);
    end else begin
      $display("STATUS[16] does not read 1 after the swath end, up to %0d edges after the short lines stop", DONE_TAIL);
    end

    // Flag against the level
    foreach (sample_edges[index]) begin
      if (sample_edges[index] <= end_edge + SWATH_CLEAR_EDGES) continue;
      if (flags[index] && sample_edges[index] + QUEUE_SKEW_EDGES < queued_edge && first_early < 0) first_early = sample_edges[index];
      if (sample_edges[index] >= queued_edge + QUEUE_SKEW_EDGES) begin
        if (!flags[index]) begin
          late_reads++;
          if (first_late < 0) first_late = sample_edges[index];
        end
        if (sample_edges[index] < stop_edge) reads_before_stop++;
      end
    end
    if (first_early >= 0) begin
      report_error($sformatf("STATUS[16] reads 1 at edge %0d, %0d edges before the first read that counts the swath's last record (record %0d of the run) queued",
                             first_early, queued_edge - first_early, last_record));
    end
    if (first_late >= 0) begin
      report_error($sformatf("STATUS[16] reads 0 at edge %0d, %0d edges after the first read that counts the swath's last record (record %0d of the run) queued, %0d such reads, where every read from %0d edges on must show the swath complete",
                             first_late, first_late - queued_edge, last_record, late_reads, QUEUE_SKEW_EDGES));
    end
    if (reads_before_stop == 0) begin
      report_error($sformatf("no STATUS read sampled %0d edges after the swath's last record was queued before the short lines stopped",
                             QUEUE_SKEW_EDGES));
    end
  endtask

  // DROPS AT A FULL QUEUE
  // Once the queue reads empty, every record of the run has been queued and sent or dropped. The counters must then
  // count the records received since the program cleared them and the droppable entries still missing. The program
  // gives the number of records received before the clear.
  task automatic check_drops(input int ahead);
    logic [31:0] data;
    int polls = 0;
    int missing;
    do begin
      bus_read(STATUS, data);
      polls++;
    end while (data[9:0] != 0 && polls < BUS_TIMEOUT);
    if (data[9:0] != 0) begin
      report_error($sformatf("the record queue still holds %0d records after %0d reads of STATUS", data[9:0], polls));
      return;
    end
    missing = droppable_missing();
    $display("the queue is empty with %0d records received, %0d of them since the counters were cleared, and %0d expected records missing",
             records_received, records_received - ahead, missing);
    bus_read(COUNT_RECORDS, data);
    check_read(COUNT_RECORDS, data, 32'(records_received - ahead), 32'hffff, 32'(records_received - ahead));
    bus_read(COUNT_DROPPED, data);
    check_read(COUNT_DROPPED, data, 32'(missing), 32'hffff, 32'(missing));
    bus_read(IRQ_STATUS, data);
    check_read(IRQ_STATUS, data, missing > 0 ? 32'h2 : 32'h0, 32'h2, missing > 0 ? 32'h2 : 32'h0);
  endtask

  // RESETS DURING A RUN
  // A reset pin falls a quarter period after a clock edge, away from every edge, as an asynchronous source does
  task automatic core_reset(input int hold);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  // The pin falls steps 48ths of a period after a clk edge, never in the time step of an edge, and rises a quarter
  // period after the last of hold edges. A pixel may be taken up to the edge at which pix_ready falls, the second.
  int core_resets_placed = 0;

  task automatic core_reset_at(input int hold, input int steps);
    string edges_text = "";
    bit late = 1'b0;
    if (steps < 1 || steps > 47 || steps == 24) begin
      report_error($sformatf("core reset offset of %0d/48 of a period falls on a clk edge", steps));
      return;
    end
    core_resets_placed++;
    @(posedge clk);
    #(period_ns * steps / 48.0);
    reset_taken_edges.delete();
    rst_n = 1'b0;
    repeat (hold) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;

    foreach (reset_taken_edges[index]) begin
      edges_text = {edges_text, $sformatf(" %0d", reset_taken_edges[index])};
      if (reset_taken_edges[index] > CORE_ENTRY_EDGES) late = 1'b1;
    end
    if (reset_taken_edges.size() == 0) edges_text = " none";
    $display("core reset %0d of the sweep: rst_n fell %0d/48 of a period after a clk edge, low through %0d edges, pixels taken at edges%s",
             core_resets_placed, steps, hold, edges_text);
    if (late) begin
      report_error($sformatf("core reset %0d of the sweep, rst_n falling %0d/48 of a period after a clk edge: pixels taken at edges%s, later than edge %0d",
                             core_resets_placed, steps, edges_text, CORE_ENTRY_EDGES));
    end
  endtask

  // Mode 1 leaves a read waiting for rready and mode 2 a write waiting for bready when the reset falls
  task automatic bus_reset(input int hold, input int mode);
    int waited = 0;
    if (mode == 1) begin
      @(negedge clk);
      s_axi_arvalid = 1'b1;
      s_axi_araddr = COUNT_LINES;
      do begin
        @(posedge aclk);
        if (s_axi_arready === 1'b1) begin
          @(negedge clk);
          s_axi_arvalid = 1'b0;
        end
        waited++;
      end while (s_axi_rvalid !== 1'b1 && waited < BUS_TIMEOUT);
    end else if (mode == 2) begin
      @(negedge clk);
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = IRQ_ENABLE;
      s_axi_wvalid = 1'b1;
      s_axi_wdata = 32'd0;
      s_axi_wstrb = 4'hf;
      do begin
        @(posedge aclk);
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1) begin
          @(negedge clk);
          if (s_axi_awready === 1'b1) s_axi_awvalid = 1'b0;
          if (s_axi_wready === 1'b1) s_axi_wvalid = 1'b0;
        end
        waited++;
      end while (s_axi_bvalid !== 1'b1 && waited < BUS_TIMEOUT);
    end
    if (waited >= BUS_TIMEOUT) report_error("no response to the transfer left open across the AXI reset");
    @(posedge aclk);
    // The settings clear at the third aclk edge after the pin falls
    if (axi_resets < MAX_AXI_RESETS) begin
      settings_cleared_at[axi_resets] = cycle + 6;
      reset_mark[axi_resets] = driver_mark;
      axi_resets++;
    end
    #(period_ns / 4.0);
    aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    repeat (hold) @(posedge aclk);
    #(period_ns / 4.0);
    aresetn = 1'b1;
    @(posedge aclk);
  endtask

  // PROGRAM
  function automatic int operation_length(input logic [7:0] opcode);
    case (opcode)
      OP_HEADER: return 3;
      OP_LEVELS: return 8;
      OP_NOISE: return 7;
      OP_DEFECT: return 12;
      OP_LINES: return 3;
      OP_LINE_MARK: return 2;
      OP_LINE_GAP: return 2;
      OP_WRITE: return 4;
      OP_READ: return 5;
      OP_WAIT_RECORDS: return 2;
      OP_READ_WRITE: return 5;
      OP_CALIBRATE: return 3;
      OP_RACE: return 6;
      OP_BOUND: return 3;
      OP_POLL_FLAG: return 4;
      OP_CHECK_FLAG: return 3;
      OP_CORE_RESET_AT: return 2;
      OP_SWATH_DONE: return 4;
      OP_CHECK_DROPS: return 1;
      OP_SWATH_QUEUED: return 4;
      default: return 1;
    endcase
  endfunction

  function automatic bit is_driver_op(input logic [7:0] opcode);
    return opcode inside {OP_LEVELS, OP_NOISE, OP_DEFECT, OP_CLEAR_DEFECTS, OP_LINES, OP_GAP, OP_STALLS, OP_MARK,
                          OP_LINE_MARK, OP_WAIT_SINK, OP_FIGURE, OP_SCENE_LINE, OP_LINE_GAP};
  endfunction

  function automatic bit prints_line_figure();
    int address = 0;
    while (address < PROGRAM_WORDS && word(address)[31:24] != OP_END) begin
      if (word(address) == {OP_FIGURE, 24'd5}) return 1'b1;
      address += operation_length(word(address)[31:24]);
    end
    return 1'b0;
  endfunction

  task automatic wait_driver();
    while (driver_busy || driver_queue.size() > 0) @(posedge clk);
  endtask

  task automatic run_program();
    int address = 0;
    forever begin
      logic [31:0] opword = word(address);
      logic [7:0] opcode = opword[31:24];
      int argument = int'(opword[23:0]);
      logic [31:0] data;
      if ($isunknown(opword)) begin
        report_error($sformatf("program word %0d is unknown", address));
        return;
      end
      if (is_driver_op(opcode)) begin
        driver_queue.push_back(address);
        driver_busy = 1'b1;
      end else begin
        case (opcode)
          OP_END: return;
          OP_HEADER: begin
            max_cycles = longint'(word(address + 1)) * 1000;
            expected_count = int'(word(address + 2));
          end
          OP_WRITE: begin
            bus_write(word(address + 1), word(address + 2), word(address + 3));
            check_bound("write", word(address + 1), write_effect_edge);
          end
          OP_READ: begin
            bus_read(word(address + 1), data);
            check_bound("read", word(address + 1), read_sample_edge);
            check_read(word(address + 1), data, word(address + 2), word(address + 3), word(address + 4));
          end
          OP_BOUND: begin
            bound_armed = 1'b1;
            bound_mark = argument;
            bound_earliest = longint'(word(address + 1));
            bound_latest = longint'(word(address + 2));
          end
          OP_POLL_FLAG: poll_flag(argument, int'(word(address + 1)), int'(word(address + 2)), int'(word(address + 3)));
          OP_CHECK_FLAG: check_flag_sweep(int'(word(address + 1)), int'(word(address + 2)));
          OP_READ_WRITE: bus_read_write(word(address + 1), word(address + 2), word(address + 3), word(address + 4));
          OP_SINK: sink_ready_percent = argument;
          OP_BUS_DELAYS: bus_delay_percent = argument;
          OP_WAIT_MARK: while (driver_mark < argument) @(posedge clk);
          OP_WAIT_DRIVER: wait_driver();
          OP_WAIT_RECORDS: begin
            int limit = int'(word(address + 1));
            int waited = 0;
            while (records_received < argument && waited < limit) begin
              @(posedge clk);
              waited++;
            end
            if (records_received < argument) begin
              report_error($sformatf("%0d records after %0d cycles, expected %0d", records_received, limit, argument));
            end
          end
          OP_WAIT_CYCLES: repeat (argument) @(posedge clk);
          OP_CORE_RESET: core_reset(argument);
          OP_CORE_RESET_AT: core_reset_at(argument, int'(word(address + 1)));
          OP_SWATH_DONE: poll_swath_done(argument, int'(word(address + 1)), int'(word(address + 2)), int'(word(address + 3)));
          OP_CHECK_DROPS: check_drops(argument);
          OP_SWATH_QUEUED: poll_swath_queued(argument, int'(word(address + 1)), int'(word(address + 2)), int'(word(address + 3)));
          OP_CORE_ASSERT: begin
            @(posedge clk);
            #(period_ns / 4.0);
            rst_n = 1'b0;
            repeat (argument) @(posedge clk);
          end
          OP_CORE_RELEASE: begin
            @(posedge clk);
            #(period_ns / 4.0);
            rst_n = 1'b1;
          end
          OP_AXI_RESET: bus_reset(argument & 16'hffff, argument >> 16);
          OP_CHECK_IRQ: begin
            @(posedge aclk);
            if (irq !== argument[0]) report_error($sformatf("irq is %b, expected %0d", irq, argument[0]));
          end
          OP_CALIBRATE: begin
            wait_driver();
            calibrate(word(address + 1), word(address + 2));
          end
          OP_RACE: begin
            wait_driver();
            race(word(address + 1), word(address + 2), int'(word(address + 3)), int'(word(address + 4)), int'(word(address + 5)));
          end
          default: begin
            report_error($sformatf("unknown opcode %h at word %0d", opcode, address));
            return;
          end
        endcase
      end
      address += operation_length(opcode);
      if (address >= PROGRAM_WORDS) begin
        report_error("program runs past its end");
        return;
      end
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    for (int index = 0; index < PROGRAM_WORDS; index++) program_memory[index] = 32'd0;
    for (int index = 0; index < RECORD_SLOTS; index++) begin
      expected_memory[index] = 128'd0;
      record_taken[index] = 1'b0;
      entry_arrival[index] = 0;
    end
    for (int index = 0; index < MAX_EVENTS; index++) event_edges[index] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      error_count++;
      finish_run();
    end
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh($sformatf("%s/%s.hex", case_folder, test_name), program_memory);
    $readmemh($sformatf("%s/%s.rec.hex", case_folder, test_name), expected_memory);
    if (word(0)[31:24] != OP_HEADER) begin
      report_error($sformatf("%s/%s.hex does not start with a header", case_folder, test_name));
      finish_run();
    end
    $display("run %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    line_figure_owed = prints_line_figure();

    // Both resets are held for 9 clk cycles with the clocks running, and the port checks start once they have acted
    repeat (PORT_EDGES + 2) @(posedge clk);
    started = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);

    run_program();
    wait_driver();
    repeat (20) @(posedge clk);
    check_all_records();
    $display("records received %0d of %0d expected entries, %0d pixels accepted, %0d lines", records_received,
             expected_count, pixels_accepted, scene_line);
    $display("%0d full lines, the most back-pressure %0d cycles on scene line %0d", lines_measured, held_cycles_max,
             held_line);
    finish_run();
  end

endmodule
