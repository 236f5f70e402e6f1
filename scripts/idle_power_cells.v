/* verilator tracing_off */
`timescale 1ns/1ps

// LATCH CELLS
// These replace the models that Yosys derives from Liberty, which leave out the
// clock gates. The gate's latch is transparent while CLK is low, so an enable
// change reaches GCLK from the next rising edge.
module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__dlxtn_1 (input wire D, input wire GATE_N, output reg Q);
  always_latch if (!GATE_N) Q = D;
endmodule

module sky130_fd_sc_hd__dlxtn_2 (input wire D, input wire GATE_N, output reg Q);
  always_latch if (!GATE_N) Q = D;
endmodule

module sky130_fd_sc_hd__dlxtn_4 (input wire D, input wire GATE_N, output reg Q);
  always_latch if (!GATE_N) Q = D;
endmodule
