// Single-pass 8-connected labeler with its line, feature and closure logic.
module ddp_label (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sc_valid,
  input  logic        sc_detect,
  input  logic [23:0] sc_d2,
  input  logic [10:0] sc_col,
  input  logic [15:0] sc_line,
  input  logic        sc_eol,
  input  logic        sc_eos,
  input  logic [9:0]  cfg_min_area,
  output logic        line_end_taken,
  output logic        closures_pending,
  output logic        lq_valid,
  output logic [63:0] lq_data,
  output logic        ev_label_exhausted,
  output logic        ev_swath_done,
  output logic        ev_swath_end,               // a swath's last pixel was decided
  output logic        busy
);

  localparam logic [255:0] LABELS = {1'b0, {254{1'b1}}, 1'b0};

  function automatic logic is_label(input logic [7:0] code);
    is_label = code != 8'd0 && code != 8'd255;
  endfunction

  function automatic logic [255:0] one_hot(input logic [7:0] code);
    one_hot = 256'd1 << code;
  endfunction

  // Lowest and second lowest set bits as {found, index, found, index}, built
  // as a tree of pairs.
  function automatic logic [17:0] first_two(input logic [255:0] bits);
    logic [255:0] found;
    logic [255:0] found_next;
    logic [7:0]   index [256];
    logic [7:0]   index_next [256];
    found = bits;
    found_next = 256'd0;
    for (int i = 0; i < 256; i++) begin
      index[i] = 8'd0;
      index_next[i] = 8'd0;
    end
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        if (found_next[2 * i]) begin
          index_next[i] = index_next[2 * i];
        end else if (found[2 * i]) begin
          index_next[i] = index[2 * i + 1] | (8'd1 << level);
        end else begin
          index_next[i] = index_next[2 * i + 1] | (8'd1 << level);
        end
        found_next[i] = found_next[2 * i] || (found[2 * i] && found[2 * i + 1]) || found_next[2 * i + 1];
        index[i] = found[2 * i] ? index[2 * i] : (index[2 * i + 1] | (8'd1 << level));
        found[i] = found[2 * i] || found[2 * i + 1];
      end
    end
    first_two = {found[0], index[0], found_next[0], index_next[0]};
  endfunction

  function automatic logic [3:0] first_of8(input logic [7:0] bits);
    first_of8 = 4'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of8 = {1'b1, 3'(i)};
      end
    end
  endfunction

  function automatic logic [7:0] e5m3(input logic [27:0] value);
    logic [4:0] msb;
    logic [27:0] shifted;
    msb = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        msb = 5'(i);
      end
    end
    shifted = value >> (msb - 5'd3);
    e5m3 = value < 28'd8 ? {5'd0, value[2:0]} : {msb - 5'd2, shifted[2:0]};
  endfunction

  // INPUT STAGE
  logic        s1_valid;
  logic        s1_detect;
  logic [23:0] s1_d2;
  logic [10:0] s1_col;
  logic [15:0] s1_line;
  logic        s1_eol;
  logic        s1_eos;
  logic [9:0]  s1_min_area;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_detect <= 1'b0;
      s1_d2 <= 24'd0;
      s1_col <= 11'd0;
      s1_line <= 16'd0;
      s1_eol <= 1'b0;
      s1_eos <= 1'b0;
      s1_min_area <= 10'd0;
    end else begin
      s1_valid <= sc_valid;
      if (sc_valid) begin
        s1_detect <= sc_detect;
        s1_d2 <= sc_d2;
        s1_col <= sc_col;
        s1_line <= sc_line;
        s1_eol <= sc_eol;
        s1_eos <= sc_eos;
        if (sc_col == 11'd0) begin
          s1_min_area <= cfg_min_area;
        end
      end
    end
  end

  // DECISION STAGE
  // A pixel is decided once the next one is in the input stage, or at once at a line end.
  logic        d_valid;
  logic        d_detect;
  logic [23:0] d_d2;
  logic [10:0] d_col;
  logic [15:0] d_line;
  logic        d_eol;
  logic        d_eos;
  logic [9:0]  d_min_area;
  logic        decide;      // d_valid && (s1_valid || d_eol), registered
  logic        valid_next;
  logic        eol_next;

  // The decision enable has over a thousand loads, so it is formed a cycle
  // early from the same terms and taken from a flip-flop.
  always_comb begin
    valid_next = s1_valid || (d_valid && !decide);
    eol_next = s1_valid ? s1_eol : d_eol;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= valid_next && (sc_valid || eol_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_detect <= 1'b0;
      d_d2 <= 24'd0;
      d_col <= 11'd0;
      d_line <= 16'd0;
      d_eol <= 1'b0;
      d_eos <= 1'b0;
      d_min_area <= 10'd0;
    end else if (s1_valid) begin
      d_valid <= 1'b1;
      d_detect <= s1_detect;
      d_d2 <= s1_d2;
      d_col <= s1_col;
      d_line <= s1_line;
      d_eol <= s1_eol;
      d_eos <= s1_eos;
      d_min_area <= s1_min_area;
    end else if (decide) begin
      d_valid <= 1'b0;
    end
  end

  // LABEL STATE
  // Three flags per label. Free 000, live 100, seen 110, held 101, retired 011
  // and waiting 001 as {owner, touched, ending}.
  logic [255:0] owner;          // component in progress or closed
  logic [255:0] touched;        // extended or retired on this line
  logic [255:0] ending;         // held, retired or waiting
  logic [7:0]   eq [256];
  logic [8:0]   free_first;     // lowest free label
  logic [8:0]   free_lowest;
  logic [8:0]   free_after;
  logic         allocated;
  logic [8:0]   closing_first;  // lowest held label still to read
  logic [4:0]   closing_group;  // lowest group of eight labels with one held
  logic         closing_found;

  // WINDOW AND RUN STATE
  logic [7:0] window0;  // previous line at x-1
  logic [7:0] window1;  // previous line at x
  logic [7:0] window2;  // previous line at x+1
  logic       in_run;
  logic       preloaded;
  logic [7:0] run_label;

  // DECISION
  logic       window1_label;
  logic       window2_label;
  logic       fresh_start;
  logic [7:0] base_label;
  logic       allocate;
  logic       start_read;
  logic       joins;
  logic       acquire;
  logic       retire;
  logic [7:0] label;
  logic       preload;
  logic [7:0] preload_label;
  logic       read_pixel;
  logic [7:0] read_label;
  logic [7:0] code;
  logic       flag;
  logic       run_end;
  logic       write;
  logic       boundary;

  always_comb begin
    window1_label = is_label(window1);
    window2_label = is_label(window2);
    fresh_start = d_detect && !in_run && !preloaded;

    if (!fresh_start) begin
      base_label = run_label;
    end else if (window1_label) begin
      base_label = window1;
    end else if (window2_label) begin
      base_label = window2;
    end else if (free_first[8]) begin
      base_label = free_first[7:0];
    end else begin
      base_label = 8'd255;
    end

    allocate = decide && fresh_start && !window1_label && !window2_label && free_first[8];
    start_read = decide && fresh_start && (window1_label || window2_label);
    joins = decide && d_detect && !fresh_start && window2_label && window2 != base_label;
    acquire = joins && base_label == 8'd255;
    retire = joins && base_label != 8'd255;
    label = acquire ? window2 : base_label;

    preload = decide && !d_detect && !d_eol && s1_detect && (window1_label || window2_label);
    preload_label = window1_label ? window1 : window2;

    read_pixel = start_read || joins || preload;
    if (joins) begin
      read_label = window2;
    end else if (start_read) begin
      read_label = base_label;
    end else begin
      read_label = preload_label;
    end

    code = d_detect ? label : 8'd0;
    flag = d_detect && (window0 == 8'd255 || window1 == 8'd255 || window2 == 8'd255 || label == 8'd255);
    run_end = d_detect && (d_eol || !s1_detect);
    write = decide && run_end && label != 8'd255;
    boundary = decide && d_eol;
  end

  // REDIRECTS
  // The merge of this cycle is applied to every code that moves now; the table
  // itself takes it one cycle later, so its output is redirected by the registered merge.
  logic       merge_pending;
  logic [7:0] merge_from;
  logic [7:0] merge_to;
  logic       alloc_pending;
  logic [7:0] alloc_label;
  logic [7:0] table_value;

  function automatic logic [7:0] redirect(input logic [7:0] value, input logic enable, input logic [7:0] from,
                                          input logic [7:0] to);
    redirect = (enable && value == from) ? to : value;
  endfunction

  // PREVIOUS LINE CODES
  // The code at x+2 is picked from the buffer as the pixel arrives, looked up in
  // the table while it waits in the input stage and held in ahead, so the lookup
  // never shares a cycle with the decision.
  logic        prev_valid;
  logic [10:0] prev_last;
  logic [7:0]  cache_prev [8];
  logic [7:0]  cache_cur [8];
  logic [31:0] buffer [2];
  logic [11:0] next_col;
  logic [11:0] ahead_col;
  logic        ahead_in_prev;
  logic [2:0]  arrival_col;
  logic [7:0]  raw_code;
  logic [7:0]  looked_up;
  logic [7:0]  ahead;
  logic [7:0]  ahead_next;
  logic [7:0]  cache_cur_next [8];
  logic [7:0]  cache_prev_next [8];

  always_comb begin
    next_col = {1'b0, d_col} + 12'd2;
    ahead_col = {1'b0, s1_col} + 12'd2;
    ahead_in_prev = prev_valid && ahead_col <= {1'b0, prev_last};
    looked_up = redirect(is_label(raw_code) ? eq[raw_code] : raw_code, merge_pending, merge_from, merge_to);

    for (int i = 0; i < 8; i++) begin
      cache_cur_next[i] = redirect(cache_cur[i], retire, window2, label);
      if (decide && d_col == 11'(i)) begin
        cache_cur_next[i] = code;
      end
      cache_prev_next[i] = redirect(cache_prev[i], retire, window2, label);
    end

    if (boundary) begin
      ahead_next = (d_eos || d_col < 11'd2) ? 8'd0 : cache_cur_next[2];
    end else if (!s1_valid) begin
      ahead_next = redirect(ahead, retire, window2, label);
    end else if (!ahead_in_prev) begin
      ahead_next = 8'd0;
    end else if (ahead_col < 12'd8) begin
      ahead_next = cache_prev_next[ahead_col[2:0]];
    end else begin
      ahead_next = redirect(looked_up, retire, window2, label);
    end
  end

  assign arrival_col = sc_col[2:0] + 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_code <= 8'd0;
    end else if (sc_valid) begin
      raw_code <= buffer[arrival_col[2]][arrival_col[1:0] * 8 +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window0 <= 8'd0;
      window1 <= 8'd0;
      window2 <= 8'd0;
      ahead <= 8'd0;
      in_run <= 1'b0;
      preloaded <= 1'b0;
      run_label <= 8'd0;
      prev_valid <= 1'b0;
      prev_last <= 11'd0;
      for (int i = 0; i < 8; i++) begin
        cache_prev[i] <= 8'd0;
        cache_cur[i] <= 8'd0;
      end
    end else begin
      ahead <= ahead_next;
      if (boundary) begin
        window0 <= 8'd0;
        window1 <= d_eos ? 8'd0 : cache_cur_next[0];
        window2 <= d_eos ? 8'd0 : cache_cur_next[1];
        in_run <= 1'b0;
        preloaded <= 1'b0;
        run_label <= label;
        prev_valid <= !d_eos;
        prev_last <= d_col;
        for (int i = 0; i < 8; i++) begin
          cache_prev[i] <= d_eos ? 8'd0 : cache_cur_next[i];
          cache_cur[i] <= 8'd0;
        end
      end else if (decide) begin
        window0 <= redirect(window1, retire, window2, label);
        window1 <= redirect(window2, retire, window2, label);
        window2 <= redirect(ahead, retire, window2, label);
        in_run <= d_detect;
        preloaded <= preload;
        run_label <= preload ? preload_label : label;
        for (int i = 0; i < 8; i++) begin
          cache_prev[i] <= cache_prev_next[i];
          cache_cur[i] <= cache_cur_next[i];
        end
      end
    end
  end

  // EQUIVALENCE TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pending <= 1'b0;
      merge_from <= 8'd0;
      merge_to <= 8'd0;
      table_value <= 8'd0;
      alloc_pending <= 1'b0;
      alloc_label <= 8'd0;
    end else begin
      merge_pending <= retire;
      alloc_pending <= allocate;
      if (retire) begin
        merge_from <= window2;
        merge_to <= label;
      end
      if (allocate) begin
        alloc_label <= free_first[7:0];
      end
      table_value <= retire ? label : free_first[7:0];
    end
  end

  // The table is not reset: an entry is written when its label is allocated,
  // before any code can refer to it, so enable flip-flops can hold it.
  always_ff @(posedge clk) begin
    eq[0] <= 8'd0;
    eq[255] <= 8'd0;
    for (int i = 1; i < 255; i++) begin
      if ((alloc_pending && alloc_label == 8'(i)) || (merge_pending && eq[i] == merge_from)) begin
        eq[i] <= table_value;
      end
    end
  end

  // LINE MEMORY
  // Writes take port 0 first. Group g+2 is asked for at the decision of column
  // 4g and lands in the cycle before column 4g+6 can arrive, so this read must
  // never wait; writes fall on columns 4g+3 and line ends only.
  logic [7:0]  group_codes [4];
  logic        line_write;
  logic [31:0] line_write_data;
  logic        read_request;
  logic [1:0]  reads_owed;
  logic [1:0]  reads_total;
  logic [8:0]  read_group;
  logic        issue_read;
  logic        line_epoch;
  logic        lm_select;
  logic        lm_write;
  logic [8:0]  lm_addr;
  logic [31:0] lm_wdata;
  logic [31:0] lm_rdata;
  logic [2:0]  return_valid;
  logic [2:0]  return_epoch;
  logic [2:0]  return_parity;
  logic [11:0] request_col;
  logic [1:0]  start_reads;

  always_comb begin
    line_write = decide && (d_col[1:0] == 2'd3 || d_eol);
    for (int k = 0; k < 4; k++) begin
      if (2'(k) < d_col[1:0]) begin
        line_write_data[k * 8 +: 8] = group_codes[k];
      end else if (2'(k) == d_col[1:0]) begin
        line_write_data[k * 8 +: 8] = code;
      end else begin
        line_write_data[k * 8 +: 8] = 8'd0;
      end
    end
    request_col = {next_col[11:2] + 10'd2, 2'd0};
    read_request = decide && !d_eol && next_col >= 12'd8 && next_col[1:0] == 2'd2 && prev_valid &&
                   request_col <= {1'b0, prev_last};
    reads_total = reads_owed + {1'b0, read_request};
    issue_read = !line_write && reads_total != 2'd0;
    start_reads = {1'b0, !d_eos && d_col >= 11'd8} + {1'b0, !d_eos && d_col >= 11'd12};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        group_codes[k] <= 8'd0;
      end
      reads_owed <= 2'd0;
      read_group <= 9'd0;
      line_epoch <= 1'b0;
      lm_select <= 1'b0;
      lm_write <= 1'b0;
      lm_addr <= 9'd0;
      lm_wdata <= 32'd0;
      return_valid <= 3'd0;
      return_epoch <= 3'd0;
      return_parity <= 3'd0;
      buffer[0] <= 32'd0;
      buffer[1] <= 32'd0;
    end else begin
      if (decide) begin
        group_codes[d_col[1:0]] <= code;
      end

      lm_select <= line_write || issue_read;
      lm_write <= line_write;
      if (line_write) begin
        lm_addr <= d_col[10:2];
        lm_wdata <= line_write_data;
      end else if (issue_read) begin
        lm_addr <= read_group;
      end

      if (boundary) begin
        reads_owed <= start_reads;
        read_group <= 9'd2;
        line_epoch <= !line_epoch;
      end else begin
        reads_owed <= reads_total - {1'b0, issue_read};
        read_group <= read_group + {8'd0, issue_read};
      end

      return_valid <= {return_valid[1:0], issue_read};
      return_epoch <= {return_epoch[1:0], line_epoch};
      return_parity <= {return_parity[1:0], read_group[0]};
      if (return_valid[2] && return_epoch[2] == line_epoch) begin
        buffer[return_parity[2]] <= lm_rdata;
      end
    end
  end

  ddp_sram_512x32 u_line_labels (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (lm_select),
    .write     (lm_write),
    .addr      (lm_addr),
    .wdata     (lm_wdata),
    .rdata     (lm_rdata)
  );

  // RECENT WRITES
  // Labels written by the last three decisions, one slot per cycle. A read that
  // matches one takes the merge stage's copy instead of the macro.
  logic [2:0] recent_valid;
  logic [7:0] recent_label [3];

  function automatic logic [2:0] bypass_tag(input logic [7:0] label_in, input logic [2:0] valid,
                                            input logic [7:0] labels [3]);
    logic [2:0] hit;
    for (int k = 0; k < 3; k++) begin
      hit[k] = valid[k] && labels[k] == label_in;
    end
    if (hit[0]) begin
      bypass_tag = 3'd1;
    end else if (hit[1]) begin
      bypass_tag = 3'd1 + {2'd0, valid[0]};
    end else if (hit[2]) begin
      bypass_tag = 3'd1 + {2'd0, valid[0]} + {2'd0, valid[1]};
    end else begin
      bypass_tag = 3'd0;
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 3'd0;
      for (int k = 0; k < 3; k++) begin
        recent_label[k] <= 8'd0;
      end
    end else begin
      recent_valid <= {recent_valid[1:0], write};
      recent_label[0] <= label;
      recent_label[1] <= recent_label[0];
      recent_label[2] <= recent_label[1];
    end
  end

  // CLOSURE ENGINE
  logic [2:0] pixel_tag;
  logic [2:0] engine_tag;
  logic       engine_go;
  logic [7:0] engine_label;

  always_comb begin
    pixel_tag = bypass_tag(read_label, recent_valid, recent_label);
    engine_label = closing_first[7:0];
    engine_tag = bypass_tag(engine_label, recent_valid, recent_label);
    engine_go = closing_first[8] && !read_pixel && engine_tag == 3'd0;
  end

  // LABEL BOOKKEEPING
  logic [255:0] label_hit;
  logic [255:0] retire_hit;
  logic [255:0] engine_hit;
  logic [255:0] touched_any;
  logic [255:0] owner_next;
  logic [255:0] touched_next;
  logic [255:0] ending_next;
  logic [255:0] free_now;
  logic [255:0] waiting_now;
  logic [255:0] held_now;
  logic [255:0] live_now;
  logic [255:0] seen_now;
  logic         live_any;
  logic         seen_any;
  logic [255:0] held_pending;
  logic         closing_any;
  logic [255:0] old;            // held since an earlier line end than the other held labels
  logic [255:0] old_next;
  logic         old_waiting;    // some label is old
  logic         old_busy;       // old labels wait or their reads are in flight
  logic [255:0] read_set;
  logic         new_any;        // some held label is not old
  logic [255:0] free_soon;
  logic [17:0]  free_pair;
  logic [31:0]  group_held;
  logic [3:0]   group_lowest [4];
  logic [3:0]   quarter;
  logic [5:0]   group_next;
  logic [3:0]   in_group;

  always_comb begin
    label_hit = (decide && d_detect) ? one_hot(label) : 256'd0;
    retire_hit = retire ? one_hot(window2) : 256'd0;
    engine_hit = op_engine[0] ? one_hot(feature_addr) : 256'd0;

    // A line end moves seen to live, live to held, retired to waiting and
    // waiting to free, after the events of its own cycle.
    touched_any = touched | label_hit | retire_hit;
    owner_next = LABELS & (label_hit | (owner & ~retire_hit & ~engine_hit));
    touched_next = boundary ? 256'd0 : LABELS & touched_any;
    if (boundary) begin
      ending_next = LABELS & ((owner_next & (~touched_any | {256{d_eos}})) | (~owner_next & touched_any));
    end else begin
      ending_next = LABELS & (ending | retire_hit);
    end

    free_now = LABELS & ~owner & ~touched & ~ending;
    waiting_now = ~owner & ~touched & ending;
    held_now = owner & ~touched & ending;
    live_now = owner & ~touched & ~ending;
    seen_now = owner & touched;

    // An allocation always takes free_first, so both candidates for the next
    // cycle are registered and the allocation only selects between them.
    live_any = |live_now;
    seen_any = |seen_now;
    held_pending = held_now & ~engine_hit;
    closing_any = |held_pending;

    // Closed labels wait in two sets, each with its own minimum area. The old set is read first. A line
    // end that finds it still busy adds its closures to the newer set, whose minimum area it shares because
    // the register block holds a MIN_AREA write until no closure waits.
    old_next = LABELS & ((boundary && !old_busy) ? held_pending : (old & ~engine_hit));
    read_set = old_waiting ? (old & ~engine_hit) : held_pending;
    new_any = |(held_now & ~old);
    free_soon = boundary ? (free_now | waiting_now) : free_now;
    free_pair = first_two(free_soon);

    // Record reads go through the held labels group by group. The group is
    // registered, so a read never waits for the full search.
    for (int g = 0; g < 32; g++) begin
      group_held[g] = |read_set[g * 8 +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      group_lowest[k] = first_of8(group_held[k * 8 +: 8]);
    end
    quarter = first_of8({4'd0, group_lowest[3][3], group_lowest[2][3], group_lowest[1][3], group_lowest[0][3]});
    group_next = {quarter[3], quarter[1:0], group_lowest[quarter[1:0]][2:0]};
    in_group = first_of8(read_set[closing_group * 8 +: 8]);
  end

  // A record read retires its held label one cycle later, from the registered
  // read address, so the read decision never reaches the label states.
  assign closing_first = {closing_found && in_group[3], closing_group, in_group[2:0]};
  assign free_first = allocated ? free_after : free_lowest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= 256'd0;
      touched <= 256'd0;
      ending <= 256'd0;
      free_lowest <= {1'b1, 8'd1};
      free_after <= 9'd0;
      allocated <= 1'b0;
      closing_group <= 5'd0;
      closing_found <= 1'b0;
      old <= 256'd0;
      old_waiting <= 1'b0;
    end else begin
      owner <= owner_next;
      touched <= touched_next;
      ending <= ending_next;
      free_lowest <= free_pair[17:9];
      // The second label counts only if the tree's lowest is the one that an
      // allocation in this cycle takes.
      free_after <= free_pair[17:9] == free_first ? free_pair[8:0] : free_pair[17:9];
      allocated <= allocate;
      closing_group <= group_next[4:0];
      closing_found <= group_next[5];
      old <= old_next;
      old_waiting <= |old_next;
    end
  end

  // OPERATION PIPELINE
  // Three stages line the operation up with its read data at the merge stages.
  logic        op_valid [3];
  logic        op_start [3];
  logic        op_pixel [3];
  logic        op_read [3];
  logic [1:0]  op_tag [3];
  logic        op_write [3];
  logic [7:0]  op_label [3];
  logic        op_flag [3];
  logic [23:0] op_d2 [3];
  logic [10:0] op_col [3];
  logic [15:0] op_line [3];
  logic        op_engine [3];
  logic        op_old [3];     // record read of the older line end
  logic        feature_select;
  logic [7:0]  feature_addr;
  logic        new_in_flight;  // record read of the newer line end in flight
  logic        new_moving;     // this line end makes the newer labels the older ones

  assign new_in_flight = (op_engine[0] && !op_old[0]) || (op_engine[1] && !op_old[1]);
  assign old_busy = old_waiting || (op_engine[0] && op_old[0]) || (op_engine[1] && op_old[1]);
  assign new_moving = !old_busy && (closing_any || new_in_flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        op_valid[k] <= 1'b0;
        op_start[k] <= 1'b0;
        op_pixel[k] <= 1'b0;
        op_read[k] <= 1'b0;
        op_tag[k] <= 2'd0;
        op_write[k] <= 1'b0;
        op_label[k] <= 8'd0;
        op_flag[k] <= 1'b0;
        op_d2[k] <= 24'd0;
        op_col[k] <= 11'd0;
        op_line[k] <= 16'd0;
        op_engine[k] <= 1'b0;
        op_old[k] <= 1'b0;
      end
      feature_select <= 1'b0;
      feature_addr <= 8'd0;
    end else begin
      op_valid[0] <= decide && (d_detect || preload);
      op_start[0] <= fresh_start || preload;
      op_pixel[0] <= d_detect;
      op_read[0] <= read_pixel;
      op_tag[0] <= read_pixel ? pixel_tag[1:0] : 2'd0;
      op_write[0] <= write;
      op_label[0] <= label;
      op_flag[0] <= flag;
      op_d2[0] <= d_d2;
      op_col[0] <= d_col;
      op_line[0] <= d_line;
      op_engine[0] <= engine_go;
      // At a line end the reads in flight belong to the line end that becomes the older one.
      op_old[0] <= (engine_go && old_waiting) || (boundary && new_moving);
      for (int k = 1; k < 3; k++) begin
        op_valid[k] <= op_valid[k - 1];
        op_start[k] <= op_start[k - 1];
        op_pixel[k] <= op_pixel[k - 1];
        op_read[k] <= op_read[k - 1];
        op_tag[k] <= op_tag[k - 1];
        op_write[k] <= op_write[k - 1];
        op_label[k] <= op_label[k - 1];
        op_flag[k] <= op_flag[k - 1];
        op_d2[k] <= op_d2[k - 1];
        op_col[k] <= op_col[k - 1];
        op_line[k] <= op_line[k - 1];
        op_engine[k] <= op_engine[k - 1];
        op_old[k] <= op_old[k - 1] || (boundary && new_moving);
      end
      feature_select <= (read_pixel && pixel_tag == 3'd0) || engine_go;
      feature_addr <= read_pixel ? read_label : engine_label;
    end
  end

  // FEATURE MEMORIES
  logic        area_wr_select;
  logic [7:0]  area_wr_addr;
  logic [31:0] area_wr_data;
  logic [31:0] area_rd_data;
  logic        bbox_wr_select;
  logic [7:0]  bbox_wr_addr;
  logic [31:0] bbox_wr_data;
  logic [31:0] bbox_rd_data;
  logic        peak_wr_select;
  logic [7:0]  peak_wr_addr;
  logic [31:0] peak_wr_data;
  logic [31:0] peak_rd_data;
  logic        sum_wr_select;
  logic [7:0]  sum_wr_addr;
  logic [31:0] sum_wr_data;
  logic [31:0] sum_rd_data;

  ddp_label_merge #(.FEATURE(0)) u_area_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid[2]),
    .op_start  (op_start[2]),
    .op_pixel  (op_pixel[2]),
    .op_read   (op_read[2]),
    .op_tag    (op_tag[2]),
    .op_write  (op_write[2]),
    .op_label  (op_label[2]),
    .op_flag   (op_flag[2]),
    .op_d2     (op_d2[2]),
    .op_col    (op_col[2]),
    .op_line   (op_line[2]),
    .read_data (area_rd_data),
    .wr_select (area_wr_select),
    .wr_addr   (area_wr_addr),
    .wr_data   (area_wr_data)
  );

  ddp_sram_256x32 u_feat_area (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_select (area_wr_select),
    .wr_addr   (area_wr_addr),
    .wr_data   (area_wr_data),
    .rd_select (feature_select),
    .rd_addr   (feature_addr),
    .rd_data   (area_rd_data)
  );

  ddp_label_merge #(.FEATURE(1)) u_bbox_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid[2]),
    .op_start  (op_start[2]),
    .op_pixel  (op_pixel[2]),
    .op_read   (op_read[2]),
    .op_tag    (op_tag[2]),
    .op_write  (op_write[2]),
    .op_label  (op_label[2]),
    .op_flag   (op_flag[2]),
    .op_d2     (op_d2[2]),
    .op_col    (op_col[2]),
    .op_line   (op_line[2]),
    .read_data (bbox_rd_data),
    .wr_select (bbox_wr_select),
    .wr_addr   (bbox_wr_addr),
    .wr_data   (bbox_wr_data)
  );

  ddp_sram_256x32 u_feat_bbox (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_select (bbox_wr_select),
    .wr_addr   (bbox_wr_addr),
    .wr_data   (bbox_wr_data),
    .rd_select (feature_select),
    .rd_addr   (feature_addr),
    .rd_data   (bbox_rd_data)
  );

  ddp_label_merge #(.FEATURE(2)) u_peak_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid[2]),
    .op_start  (op_start[2]),
    .op_pixel  (op_pixel[2]),
    .op_read   (op_read[2]),
    .op_tag    (op_tag[2]),
    .op_write  (op_write[2]),
    .op_label  (op_label[2]),
    .op_flag   (op_flag[2]),
    .op_d2     (op_d2[2]),
    .op_col    (op_col[2]),
    .op_line   (op_line[2]),
    .read_data (peak_rd_data),
    .wr_select (peak_wr_select),
    .wr_addr   (peak_wr_addr),
    .wr_data   (peak_wr_data)
  );

  ddp_sram_256x32 u_feat_peak (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_select (peak_wr_select),
    .wr_addr   (peak_wr_addr),
    .wr_data   (peak_wr_data),
    .rd_select (feature_select),
    .rd_addr   (feature_addr),
    .rd_data   (peak_rd_data)
  );

  ddp_label_merge #(.FEATURE(3)) u_sum_merge (
    .clk       (clk),
    .rst_n     (rst_n),
    .op_valid  (op_valid[2]),
    .op_start  (op_start[2]),
    .op_pixel  (op_pixel[2]),
    .op_read   (op_read[2]),
    .op_tag    (op_tag[2]),
    .op_write  (op_write[2]),
    .op_label  (op_label[2]),
    .op_flag   (op_flag[2]),
    .op_d2     (op_d2[2]),
    .op_col    (op_col[2]),
    .op_line   (op_line[2]),
    .read_data (sum_rd_data),
    .wr_select (sum_wr_select),
    .wr_addr   (sum_wr_addr),
    .wr_data   (sum_wr_data)
  );

  ddp_sram_256x32 u_feat_sum (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .wr_select (sum_wr_select),
    .wr_addr   (sum_wr_addr),
    .wr_data   (sum_wr_data),
    .rd_select (feature_select),
    .rd_addr   (feature_addr),
    .rd_data   (sum_rd_data)
  );

  // RECORD FORMAT
  logic [9:0]  batch_min_area;
  logic [9:0]  old_min_area;
  logic [10:0] area;
  logic [15:0] y_min;
  logic        tall;
  logic        incomplete;
  logic [10:0] x_min;
  logic [10:0] width;
  logic [5:0]  height;
  logic        saturated;
  logic [63:0] record;

  always_comb begin
    area = area_rd_data[10:0];
    y_min = area_rd_data[26:11];
    tall = area_rd_data[27];
    incomplete = area_rd_data[28];
    x_min = bbox_rd_data[10:0];
    width = bbox_rd_data[21:11] - x_min;
    height = tall ? 6'd63 : bbox_rd_data[27:22] - y_min[5:0];
    saturated = width > 11'd127 || tall || area > 11'd1023 || sum_rd_data == 32'hffff_ffff;
    record = {incomplete, saturated, x_min, width > 11'd127 ? 7'd127 : width[6:0], y_min[11:0], height,
              area > 11'd1023 ? 10'd1023 : area[9:0], e5m3({8'd0, peak_rd_data[23:4]}), e5m3(sum_rd_data[31:4])};
  end

  // OUTPUTS
  logic         swath_pending;
  logic         swath_done;
  logic [255:0] swath_labels;   // unread labels of the ended swath
  logic [255:0] swath_marked;
  logic         swath_read;     // record read of one of them in the first operation stage
  logic [2:1]   swath_op;       // and in the later stages
  logic         records_pending; // closed defects wait to be read

  // At a swath end every owned label belongs to that swath or an earlier one. The two sets of closures do not
  // follow the swath, because line ends of the next swath can join the set that holds its last labels, so each
  // label is marked. The marks are taken from the registered owners in the cycle after the swath end, which
  // keeps them off the decision path, and owner then holds exactly what the swath end left.
  assign swath_marked = ev_swath_end ? owner : swath_labels;
  assign swath_read = op_engine[0] && swath_marked[feature_addr];
  assign swath_done = swath_pending && swath_marked == 256'd0 && !swath_read && swath_op == 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_min_area <= 10'd0;
      old_min_area <= 10'd0;
      lq_valid <= 1'b0;
      lq_data <= 64'd0;
      ev_label_exhausted <= 1'b0;
      ev_swath_done <= 1'b0;
      ev_swath_end <= 1'b0;
      swath_pending <= 1'b0;
      swath_labels <= 256'd0;
      swath_op <= 2'd0;
      records_pending <= 1'b0;
      line_end_taken <= 1'b0;
    end else begin
      if (boundary && new_moving) begin
        old_min_area <= batch_min_area;
      end
      if (boundary) begin
        batch_min_area <= d_min_area;
      end
      lq_valid <= op_engine[2] && area >= {1'b0, op_old[2] ? old_min_area : batch_min_area};
      if (op_engine[2]) begin
        lq_data <= record;
      end
      ev_label_exhausted <= decide && d_detect && label == 8'd255;
      ev_swath_done <= swath_done;
      ev_swath_end <= boundary && d_eos;
      swath_pending <= (swath_pending && !swath_done) || (boundary && d_eos);

      // A swath end closes every owned label, and the reads in flight are of earlier line ends
      swath_labels <= swath_marked & ~engine_hit;
      swath_op[1] <= swath_read || (boundary && d_eos && op_engine[0]);
      swath_op[2] <= swath_op[1] || (boundary && d_eos && op_engine[1]);
      records_pending <= closing_any || (boundary && (live_any || (d_eos && (seen_any || d_detect))));
      line_end_taken <= boundary;
    end
  end

  // A line end that joins the newer set has that set's minimum area, so each record is judged with the
  // minimum area of the line at whose end its defect closed.
  always_ff @(posedge clk) begin
    if (rst_n && boundary && old_busy && (new_any || new_in_flight)) begin
      assert (d_min_area == batch_min_area);
    end
  end

  // A marked label stays owned until its read clears the mark
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((swath_marked & ~owner) == 256'd0);
    end
  end

  // CLOSURES FOR THE REGISTER BLOCK
  assign closures_pending = records_pending || op_engine[0] || op_engine[1] || op_engine[2];

  // CLOCK ENABLE
  assign busy = sc_valid || s1_valid || d_valid || swath_pending || records_pending || line_end_taken ||
                op_valid[0] || op_valid[1] || op_valid[2] || op_engine[0] || op_engine[1] || op_engine[2] ||
                merge_pending || alloc_pending || reads_owed != 2'd0 || return_valid != 3'd0 || lm_select ||
                feature_select || area_wr_select || lq_valid || ev_label_exhausted || ev_swath_done ||
                ev_swath_end;

endmodule
