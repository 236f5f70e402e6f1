// 512-record FIFO between the labeler and the rec_ port.
module ddp_record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        lq_valid,
  input  logic [63:0] lq_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,
  output logic [9:0]  queue_level,
  output logic        ev_record_queued,
  output logic        ev_queue_drop,
  output logic        busy
);

  localparam logic [9:0] CAPACITY = 10'd512;

  logic        accept;
  logic        full;
  logic        load;
  logic        ready_pin;
  logic        valid_pin;
  logic        taken;
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic        stored;
  logic [1:0]  in_flight;
  logic [2:0]  return_valid;
  logic        issue_read;
  logic        stage_write;
  logic        stage_read;
  logic        stage_last;
  logic        stage_full;
  logic [63:0] stage_data;
  logic        mem_select;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;
  logic [63:0] returned;

  // PORT REGISTERS
  // queue_level counts a transfer one cycle late, so the queue is full only while
  // it reads 512 with no transfer waiting to be counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_pin <= 1'b0;
      valid_pin <= 1'b0;
    end else begin
      ready_pin <= rec_ready;
      valid_pin <= rec_valid;
    end
  end

  assign taken = ready_pin && valid_pin;

  // ADMISSION
  // A record that arrives at a full queue is dropped even if one leaves in the same cycle.
  assign full = queue_level == CAPACITY && !taken;
  assign accept = lq_valid && !full;

  // READ SCHEDULE
  // Reads fill the output register and the stage register, with room kept for
  // every read in flight.
  assign stored = write_ptr != read_ptr;
  assign in_flight = {1'b0, return_valid[0]} + {1'b0, return_valid[1]} + {1'b0, return_valid[2]};
  assign stage_read = !stage_last;
  assign stage_full = stage_write != stage_read;
  assign issue_read = !accept && stored && ({1'b0, rec_valid} + {1'b0, stage_full} + in_flight) < 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 10'd0;
      read_ptr <= 10'd0;
      mem_select <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= 9'd0;
      mem_wdata <= 64'd0;
      return_valid <= 3'd0;
      queue_level <= 10'd0;
      ev_record_queued <= 1'b0;
      ev_queue_drop <= 1'b0;
    end else begin
      mem_select <= accept || issue_read;
      mem_write <= accept;
      if (accept) begin
        mem_addr <= write_ptr[8:0];
        mem_wdata <= lq_data;
        write_ptr <= write_ptr + 10'd1;
      end else if (issue_read) begin
        mem_addr <= read_ptr[8:0];
        read_ptr <= read_ptr + 10'd1;
      end
      return_valid <= {return_valid[1:0], issue_read};
      queue_level <= queue_level + {9'd0, accept} - {9'd0, taken};
      ev_record_queued <= accept;
      ev_queue_drop <= lq_valid && !accept;
    end
  end

  ddp_sram_512x32 u_queue_lo (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (mem_select),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata[31:0]),
    .rdata     (rdata_lo)
  );

  ddp_sram_512x32 u_queue_hi (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (mem_select),
    .write     (mem_write),
    .addr      (mem_addr),
    .wdata     (mem_wdata[63:32]),
    .rdata     (rdata_hi)
  );

  assign returned = {rdata_hi, rdata_lo};

  // STAGE REGISTER
  // Every returned record is written here and counted by stage_write. The output
  // register marks what it has taken in stage_last, so that the stage needs no
  // copy of rec_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= 1'b0;
      stage_data <= 64'd0;
    end else if (return_valid[2]) begin
      stage_write <= !stage_write;
      stage_data <= returned;
    end
  end

  // RECORD PORT
  // rec_ready enables this bank only. Under the valid/ready rule the record on
  // rec_data must change at the edge of its transfer, which a registered ready
  // would see one cycle late.
  assign load = !rec_valid || rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      stage_last <= 1'b1;
    end else if (load) begin
      rec_valid <= stage_full || return_valid[2];
      if (stage_full || return_valid[2]) begin
        stage_last <= stage_read;
      end
    end
  end

  // The record flops have no reset. A clear would reach the pins only after
  // the reset tree, later than the record budget allows, and rec_valid
  // already marks them empty.
  always_ff @(posedge clk) begin
    if (load && stage_full) begin
      rec_data <= stage_data;
    end else if (load && return_valid[2]) begin
      rec_data <= returned;
    end
  end

  // CLOCK ENABLE
  assign busy = lq_valid || queue_level != 10'd0 || mem_select || return_valid != 3'd0 || ev_record_queued ||
                ev_queue_drop || valid_pin;

endmodule
