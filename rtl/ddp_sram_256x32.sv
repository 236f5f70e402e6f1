// Two-port 256x32 memory on the kit's 1 KB macro, written on port 0 and read on port 1.
module ddp_sram_256x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_select,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_select,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic        write_clk;
  logic        read_clk;
  logic        read_pending;
  logic [31:0] macro_rdata;
  logic [31:0] spare_rdata;

  // PORT CLOCKS
  ddp_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (wr_select),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  ddp_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rd_select),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!(wr_select && !test_mode)),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (spare_rdata),
    .clk1   (read_clk),
    .csb1   (!(rd_select && !test_mode)),
    .addr1  (rd_addr),
    .dout1  (macro_rdata)
  );

  // READ CAPTURE
  always_ff @(posedge clk) begin
    read_pending <= rd_select && !test_mode;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
