// -----------------------------------------------------------------------------
// offlist_bad.v  Netlist with one cell off the approved list
// -----------------------------------------------------------------------------

module offlist_bad (a, b, c, d, clk, rst_n, q);
  input a;
  input b;
  input c;
  input d;
  input clk;
  input rst_n;
  output q;
  wire n1;
  wire n2;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_inv_2 u_inv (.A(n1), .Y(n2));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(q));
endmodule
