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
  logic        take;
  logic [9:0]  write_ptr;
  logic [9:0]  read_ptr;
  logic        stored;
  logic [1:0]  in_flight;
  logic [2:0]  return_valid;
  logic        issue_read;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        mem_select;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [31:0] rdata_lo;
  logic [31:0] rdata_hi;
  logic [63:0] returned;

  // ADMISSION
  // A record that arrives at a full queue is dropped even if one leaves in the same cycle.
  assign accept = lq_valid && queue_level != CAPACITY;
  assign take = rec_valid && rec_ready;

  // READ SCHEDULE
  // Reads fill the output and skid registers, with room kept for every read in flight.
  assign stored = write_ptr != read_ptr;
  assign in_flight = {1'b0, return_valid[0]} + {1'b0, return_valid[1]} + {1'b0, return_valid[2]};
  assign issue_read = !accept && stored && ({1'b0, rec_valid} + {1'b0, skid_valid} + in_flight) < 2'd2;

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
      queue_level <= queue_level + {9'd0, accept} - {9'd0, take};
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

  // SKID REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= 64'd0;
    end else if (!rec_valid || take) begin
      skid_valid <= skid_valid && return_valid[2];
      if (return_valid[2]) begin
        skid_data <= returned;
      end
    end else if (return_valid[2]) begin
      skid_valid <= 1'b1;
      skid_data <= returned;
    end
  end

  // RECORD PORT
  // rec_ready enables the output load directly: a registered ready would come one
  // cycle after the transfer that it allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= 64'd0;
    end else if (!rec_valid || take) begin
      rec_valid <= skid_valid || return_valid[2];
      if (skid_valid) begin
        rec_data <= skid_data;
      end else if (return_valid[2]) begin
        rec_data <= returned;
      end
    end
  end

  // CLOCK ENABLE
  assign busy = lq_valid || queue_level != 10'd0 || mem_select || return_valid != 3'd0 || ev_record_queued ||
                ev_queue_drop;

endmodule
