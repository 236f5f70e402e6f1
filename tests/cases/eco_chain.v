// Buffer part-way along a routed net, for the ECO round's setup repair test.
module eco_chain (clk, d, q, tap);
  input clk;
  input d;
  output q;
  output tap;
  wire trunk;
  wire branch;
  sky130_fd_sc_hd__dfxtp_1 launch (.CLK(clk), .D(d), .Q(trunk));
  sky130_fd_sc_hd__buf_1 middle (.A(trunk), .X(branch));
  sky130_fd_sc_hd__dfxtp_1 capture (.CLK(clk), .D(branch), .Q(q));
  sky130_fd_sc_hd__buf_1 far (.A(trunk), .X(tap));
endmodule
