// The Liberty gives sdlclkp as an integrated clock gate without a function,
// so read_liberty writes no model for it.
module sky130_fd_sc_hd__sdlclkp_1 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;
  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (GCLK, SCE, GATE, CLK);
  output GCLK;
  input SCE;
  input GATE;
  input CLK;

  sky130_fd_sc_hd__sdlclkp_1 gate (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));
endmodule
