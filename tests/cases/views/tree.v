// Three-buffer clock tree, two registers and a port on each side
module tree (input clk, input d, output q);
  wire c1, c2, c3, m;
  sg13g2_buf_1 b1 (.A(clk), .X(c1));
  sg13g2_buf_1 b2 (.A(c1), .X(c2));
  sg13g2_buf_1 b3 (.A(c2), .X(c3));
  sg13g2_dfrbp_1 r1 (.CLK(c3), .D(d), .RESET_B(1'b1), .Q(m), .Q_N());
  sg13g2_dfrbp_1 r2 (.CLK(c3), .D(m), .RESET_B(1'b1), .Q(q), .Q_N());
endmodule
