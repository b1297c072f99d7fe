// ===========================================================================
// branch.v : one clock branch for the clock transition check
// ===========================================================================

module scd (input clk, input d, output q);
  wire branch;
  sky130_fd_sc_hd__clkbuf_1 root (.A(clk), .X(branch));
  sky130_fd_sc_hd__dfxtp_1 sink (.CLK(branch), .D(d), .Q(q));
endmodule
