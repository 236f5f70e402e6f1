`timescale 1ns/1ps
module scan_tb;
  // SHIFT MODE
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  // FUNCTIONAL PORTS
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

  ddp dut (.*);

  // SETTINGS
  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50.0;
  localparam realtime DRIVE = 40.0;  // inputs change and outputs are sampled here

  int flops;
  realtime skew;
  int limit;
  int lengths [CHAINS];
  int clk_late_lengths [CHAINS];
  int aclk_late_lengths [CHAINS];
  bit failed = 1'b0;

  logic [7:0] sent [];
  logic [7:0] seen [];

  typedef enum {ALIGNED, CLK_LATE, ACLK_LATE} late_t;

  // One shift cycle. The late clock rises and falls skew after the other.
  task automatic shift(input late_t late, input logic [7:0] bits, output logic [7:0] observed);
    realtime gap = (late == ALIGNED) ? 0.0 : skew;

    if (late != CLK_LATE)
      clk = 1'b1;
    if (late != ACLK_LATE)
      aclk = 1'b1;
    if (late != ALIGNED) begin
      #(gap);
      clk = 1'b1;
      aclk = 1'b1;
    end

    #(PERIOD / 2 - gap);
    if (late != CLK_LATE)
      clk = 1'b0;
    if (late != ACLK_LATE)
      aclk = 1'b0;
    if (late != ALIGNED) begin
      #(gap);
      clk = 1'b0;
      aclk = 1'b0;
    end

    #(DRIVE - PERIOD / 2 - gap);
    observed = scan_out;
    scan_in = bits;
    #(PERIOD - DRIVE);
  endtask

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next = state;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  // A flush of 0011, a pseudo-random stretch of more than twice the longest
  // chain searched, and a flush again to push it out. Each chain is then
  // matched against its own input at every delay from 1 to limit.
  task automatic pass(input late_t late, input string name, output int found [CHAINS]);
    int flush = limit;
    int random = 2 * limit + 1;
    int total = flush + random + limit;
    logic [31:0] state = 32'h2545f491;

    sent = new [total];
    seen = new [total];
    for (int t = 0; t < total; t++) begin
      if (t >= flush && t < flush + random) begin
        state = xorshift(state);
        sent[t] = state[7:0];
      end else begin
        sent[t] = (t % 4 < 2) ? 8'h00 : 8'hff;
      end
      shift(late, sent[t], seen[t]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int hits = 0;
      int best = 0;
      int best_errors = total;
      found[chain] = 0;
      for (int length = 1; length <= limit; length++) begin
        int errors = 0;
        for (int t = limit; t < total; t++) begin
          if (seen[t][chain] !== sent[t - length][chain])
            errors++;
          if (errors > best_errors)
            break;
        end
        if (errors < best_errors) begin
          best = length;
          best_errors = errors;
        end
        if (errors == 0) begin
          hits++;
          found[chain] = length;
        end
      end
      if (hits != 1) begin
        $display("SCAN %s: chain %0d does not shift (closest delay %0d cycles with %0d of %0d bits wrong)",
                 name, chain, best, best_errors, total - limit);
        found[chain] = 0;
        failed = 1'b1;
      end
    end
  endtask

  initial begin
    logic [7:0] ignored;
    int sum = 0;
    real mean;
    string reasons = "";

    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("SCAN FAIL no scan flip-flop count given");
      $finish;
    end
    if (!$value$plusargs("skew_ns=%f", skew) || skew <= 0.0 || skew >= DRIVE - PERIOD / 2) begin
      $display("SCAN FAIL skew must lie between 0 and %0.1f ns", DRIVE - PERIOD / 2);
      $finish;
    end
    limit = 2 * ((flops + CHAINS - 1) / CHAINS);

    // A few cycles first so that every clock gate latches its scan enable.
    repeat (4)
      shift(ALIGNED, 8'h00, ignored);

    pass(ALIGNED, "aligned edges", lengths);

    // Zero-delay simulation has no clock skew, so each clock is made late in
    // turn. A chain keeps its length only if every change of domain in it is
    // an aclk to clk hop through a lockup latch.
    pass(CLK_LATE, "clk late", clk_late_lengths);
    pass(ACLK_LATE, "aclk late", aclk_late_lengths);

    // RESULTS
    $display("SCAN chain  length  clk late  aclk late");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %5d  %6d  %8d  %9d", chain, lengths[chain], clk_late_lengths[chain], aclk_late_lengths[chain]);
      sum += lengths[chain];
    end
    mean = real'(flops) / CHAINS;
    $display("SCAN chains hold %0d flip-flops, the netlist %0d, a chain %0.1f on average, skew %0.1f ns",
             sum, flops, mean, skew);

    if (failed)
      reasons = {reasons, " chains that do not shift,"};
    if (sum != flops)
      reasons = {reasons, $sformatf(" %0d of %0d flip-flops in the chains,", sum, flops)};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0)
        continue;
      if (lengths[chain] > 1.05 * mean || lengths[chain] < 0.95 * mean)
        reasons = {reasons, $sformatf(" chain %0d off the mean by %0.1f%%,", chain, 100.0 * (lengths[chain] - mean) / mean)};
      if (clk_late_lengths[chain] != lengths[chain])
        reasons = {reasons, $sformatf(" chain %0d is %0d long with clk late,", chain, clk_late_lengths[chain])};
      if (aclk_late_lengths[chain] != lengths[chain])
        reasons = {reasons, $sformatf(" chain %0d is %0d long with aclk late,", chain, aclk_late_lengths[chain])};
    end

    if (reasons == "")
      $display("SCAN PASS");
    else
      $display("SCAN FAIL%s", reasons.substr(0, reasons.len() - 2));
    $finish;
  end
endmodule
