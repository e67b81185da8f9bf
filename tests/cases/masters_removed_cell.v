// Gate netlist with two masters that the approved list removes (nand4_1, dlygate4sd3_1).
module masters_removed_cell (clk, rst_n, a, b, c, d, q);
  input clk;
  input rst_n;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire all_high_n;
  wire delayed;
  wire all_high;

  sg13g2_nand4_1 u_all_high_n (.A(a), .B(b), .C(c), .D(d), .Y(all_high_n));
  sg13g2_inv_2 u_all_high (.A(all_high_n), .Y(all_high));
  sg13g2_dlygate4sd3_1 u_hold_fix (.A(all_high), .X(delayed));
  sg13g2_dfrbpq_2 \q_reg[0] (.CLK(clk), .D(delayed), .RESET_B(rst_n), .Q(q));
endmodule
