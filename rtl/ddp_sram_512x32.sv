// Single-port 512x32 memory on port 0 of the kit's 2 KB macro.
module ddp_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        port_clk;
  logic        read_pending;
  logic [31:0] macro_rdata;
  logic [31:0] spare_rdata;

  // PORT CLOCK
  ddp_clock_gate u_gate (
    .clk     (clk),
    .enable  (select),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port_clk),
    .csb0   (!(select && !test_mode)),
    .web0   (!write),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (spare_rdata)
  );

  // READ CAPTURE
  // The macro drives dout0 only after the falling edge, so the data is taken
  // at the next rising edge and held until the following read.
  always_ff @(posedge clk) begin
    read_pending <= select && !write && !test_mode;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
