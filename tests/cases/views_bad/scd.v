module scd (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 sky130_fd_sc_hd__dfxtp_1 r (.CLK(clk),
    .D(d),
    .Q(q));
endmodule
