`timescale 1ns/1ps
module xcheck_tb;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic irq;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [11:0] pix_ch0 = 'x;
  logic [11:0] pix_ch1 = 'x;
  logic [11:0] pix_ch2 = 'x;
  logic pix_eol = 1'b0;
  logic pix_eos = 1'b0;
  logic rec_valid;
  logic rec_ready = 1'b1;
  logic [63:0] rec_data;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 'x;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // aclk rises with every other clk edge
  always #6.25 clk = !clk;
  initial begin
    #6.25;
    forever begin
      aclk = !aclk;
      #12.5;
    end
  end

  ddp dut (.*);

  int unknown = 0;
  bit checking = 1'b0;

  task automatic known(input logic value, input string name);
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown <= 10) $display("XCHECK %t: %s is %b", $realtime, name, value);
    end
  endtask

  // sample half a cycle after every clk edge
  always @(negedge clk) begin
    if (checking) begin
      known(pix_ready, "pix_ready");
      known(rec_valid, "rec_valid");
      known(irq, "irq");
      known(s_axi_awready, "s_axi_awready");
      known(s_axi_wready, "s_axi_wready");
      known(s_axi_arready, "s_axi_arready");
      known(s_axi_bvalid, "s_axi_bvalid");
      known(s_axi_rvalid, "s_axi_rvalid");
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);

    // both resets with the clocks running
    repeat (8) @(posedge aclk);
    #1;
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge aclk);
    checking = 1'b1;
    repeat (40) @(posedge aclk);

    // one register write and one read
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 8'h0C;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'h5;
    s_axi_wstrb = 4'hf;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 8'h0C;
    repeat (3) @(posedge aclk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    repeat (8) @(posedge aclk);

    // a short line of pixels
    @(posedge clk);
    #1;
    for (int i = 0; i < 64; i++) begin
      pix_valid = 1'b1;
      pix_ch0 = 12'(i);
      pix_ch1 = 12'(2 * i);
      pix_ch2 = 12'(3 * i);
      pix_eol = (i == 63);
      @(posedge clk);
      #1;
    end
    pix_valid = 1'b0;
    pix_ch0 = 'x;
    pix_ch1 = 'x;
    pix_ch2 = 'x;
    pix_eol = 1'b0;
    repeat (200) @(posedge clk);

    if (unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown);
    end
    $finish;
  end
endmodule
