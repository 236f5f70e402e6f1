// AXI4-Lite register slave with the settings, status reads and the interrupt.
module ddp_regs (
  input  logic        aclk,                       // free-running, handshake flops only
  input  logic        unit_clk,                   // gated aclk
  input  logic        rst_n,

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
  output logic [1:0]  s_axi_rresp,

  output logic        irq,

  // SETTINGS
  output logic [23:0] reg_excl_threshold,
  output logic [23:0] reg_detect_threshold,
  output logic [3:0]  reg_forget_shift,
  output logic [9:0]  core_min_area,              // MIN_AREA as the core takes it at line starts
  output logic [7:0]  reg_force_run,
  output logic [5:0]  reg_retain_min,

  // CORE STATUS
  input  logic        min_area_hold,              // closures or line ends on their way
  input  logic [4:0]  irq_status,
  input  logic        swath_complete,
  input  logic [9:0]  queue_level,
  input  logic [15:0] count_records,
  input  logic [15:0] count_dropped,
  input  logic [15:0] count_exhausted,
  input  logic [15:0] count_marker,
  input  logic [15:0] count_forced,
  input  logic [15:0] count_lines,

  // COMMANDS TO THE CORE
  output logic        cmd_toggle,
  output logic [4:0]  cmd_flag_clear,
  output logic [5:0]  cmd_count_clear,

  output logic        busy
);

  // WORD ADDRESSES
  localparam logic [5:0] EXCL_THRESHOLD   = 6'h00;
  localparam logic [5:0] DETECT_THRESHOLD = 6'h01;
  localparam logic [5:0] FORGET           = 6'h02;
  localparam logic [5:0] MIN_AREA         = 6'h03;
  localparam logic [5:0] FORCE_FOLD       = 6'h04;
  localparam logic [5:0] IRQ_ENABLE       = 6'h05;
  localparam logic [5:0] IRQ_STATUS       = 6'h06;
  localparam logic [5:0] STATUS           = 6'h07;
  localparam logic [5:0] COUNT_RECORDS    = 6'h08;
  localparam logic [5:0] COUNT_DROPPED    = 6'h09;
  localparam logic [5:0] COUNT_EXHAUSTED  = 6'h0a;
  localparam logic [5:0] COUNT_MARKER     = 6'h0b;
  localparam logic [5:0] COUNT_FORCED     = 6'h0c;
  localparam logic [5:0] COUNT_LINES      = 6'h0d;
  localparam logic [5:0] COUNT_CLEAR      = 6'h0e;

  logic        aw_full;
  logic [5:0]  aw_word;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_full;
  logic [5:0]  ar_word;
  logic [9:0]  reg_min_area;
  logic [4:0]  irq_enable;
  logic        min_area_owed;                     // the default has not reached the core since an AXI reset

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_go;
  logic        read_go;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic [31:0] read_word;

  // WRITE CHANNELS
  // Ready is raised only after valid has been seen, so the address and data
  // flops can sit behind the gated clock while the bus is quiet. A write waits
  // for both address and data, and for the previous response.
  assign aw_take = s_axi_awvalid && s_axi_awready;
  assign w_take = s_axi_wvalid && s_axi_wready;

  // A MIN_AREA write also waits until the labeler has read every closed
  // defect and taken every line end, because the labeler keeps only two
  // minimum areas for the closures it has still to read.
  assign write_go = aw_full && w_full && !s_axi_bvalid && !(aw_word == MIN_AREA && min_area_hold);
  assign aw_full_next = aw_take || (aw_full && !write_go);
  assign w_full_next = w_take || (w_full && !write_go);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axi_awready <= s_axi_awvalid && !aw_full_next;
      s_axi_wready <= s_axi_wvalid && !w_full_next;
      s_axi_bvalid <= write_go || (s_axi_bvalid && !s_axi_bready);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (aw_take) begin
      aw_word <= s_axi_awaddr[7:2];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  assign s_axi_bresp = 2'b00;

  // SETTINGS
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      reg_excl_threshold <= 24'h000100;
      reg_detect_threshold <= 24'h000190;
      reg_forget_shift <= 4'd6;
      reg_min_area <= 10'd1;
      reg_force_run <= 8'd8;
      reg_retain_min <= 6'd16;
      irq_enable <= 5'd0;
    end else if (write_go) begin
      case (aw_word)
        EXCL_THRESHOLD: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              reg_excl_threshold[8*i +: 8] <= w_data[8*i +: 8];
            end
          end
        end
        DETECT_THRESHOLD: begin
          for (int i = 0; i < 3; i++) begin
            if (w_strb[i]) begin
              reg_detect_threshold[8*i +: 8] <= w_data[8*i +: 8];
            end
          end
        end
        FORGET: begin
          if (w_strb[0]) begin
            reg_forget_shift <= w_data[3:0];
          end
        end
        MIN_AREA: begin
          if (w_strb[0]) begin
            reg_min_area[7:0] <= w_data[7:0];
          end
          if (w_strb[1]) begin
            reg_min_area[9:8] <= w_data[9:8];
          end
        end
        FORCE_FOLD: begin
          if (w_strb[0]) begin
            reg_force_run <= w_data[7:0];
          end
          if (w_strb[2]) begin
            reg_retain_min <= w_data[21:16];
          end
        end
        IRQ_ENABLE: begin
          if (w_strb[0]) begin
            irq_enable <= w_data[4:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MIN_AREA FOR THE CORE
  // The labeler keeps only two minimum areas for the closures it has still
  // to read, so the core's copy changes only while it has none. A write waits
  // for that (write_go), and after an AXI reset the default is owed until then.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      min_area_owed <= 1'b1;
    end else if (!min_area_hold) begin
      min_area_owed <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_n && write_go && aw_word == MIN_AREA) begin
      core_min_area[7:0] <= w_strb[0] ? w_data[7:0] : reg_min_area[7:0];
      core_min_area[9:8] <= w_strb[1] ? w_data[9:8] : reg_min_area[9:8];
    end else if ((!rst_n || min_area_owed) && !min_area_hold) begin
      core_min_area <= 10'd1;
    end
  end

  // CORE COMMANDS
  // Flag clears and counter clears are carried into the clk domain by a toggle
  // and held until the next command.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      cmd_toggle <= 1'b0;
      cmd_flag_clear <= 5'd0;
      cmd_count_clear <= 6'd0;
    end else if (write_go && (aw_word == IRQ_STATUS || aw_word == COUNT_CLEAR)) begin
      cmd_toggle <= !cmd_toggle;
      cmd_flag_clear <= (aw_word == IRQ_STATUS && w_strb[0]) ? w_data[4:0] : 5'd0;
      cmd_count_clear <= (aw_word == COUNT_CLEAR && w_strb[0]) ? w_data[5:0] : 6'd0;
    end
  end

  // READ CHANNEL
  assign ar_take = s_axi_arvalid && s_axi_arready;
  assign read_go = ar_full && !s_axi_rvalid;
  assign ar_full_next = ar_take || (ar_full && !read_go);

  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      ar_full <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      ar_full <= ar_full_next;
      s_axi_arready <= s_axi_arvalid && !ar_full_next;
      s_axi_rvalid <= read_go || (s_axi_rvalid && !s_axi_rready);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (ar_take) begin
      ar_word <= s_axi_araddr[7:2];
    end
  end

  always_comb begin
    read_word = 32'd0;
    case (ar_word)
      EXCL_THRESHOLD:   read_word[23:0] = reg_excl_threshold;
      DETECT_THRESHOLD: read_word[23:0] = reg_detect_threshold;
      FORGET:           read_word[3:0] = reg_forget_shift;
      MIN_AREA:         read_word[9:0] = reg_min_area;
      FORCE_FOLD:       read_word = {10'd0, reg_retain_min, 8'd0, reg_force_run};
      IRQ_ENABLE:       read_word[4:0] = irq_enable;
      IRQ_STATUS:       read_word[4:0] = irq_status;
      STATUS:           read_word = {15'd0, swath_complete, 6'd0, queue_level};
      COUNT_RECORDS:    read_word[15:0] = count_records;
      COUNT_DROPPED:    read_word[15:0] = count_dropped;
      COUNT_EXHAUSTED:  read_word[15:0] = count_exhausted;
      COUNT_MARKER:     read_word[15:0] = count_marker;
      COUNT_FORCED:     read_word[15:0] = count_forced;
      COUNT_LINES:      read_word[15:0] = count_lines;
      default:          read_word = 32'd0;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= 32'd0;
    end else if (read_go) begin
      s_axi_rdata <= read_word;
    end
  end

  assign s_axi_rresp = 2'b00;

  // INTERRUPT
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // The gated clock runs at every edge that can take an address, data or a
  // read word, or apply a write.
  assign busy = s_axi_awready || s_axi_wready || s_axi_arready || write_go || read_go || min_area_owed;

endmodule
