module top(clk, rst_n, a, b, c, kp_valid, q, status);
  input clk, rst_n, a, b, c, kp_valid;
  output q, status;
  wire ab, x, r0, r1, s1, s2;
  sg13g2_and2_1 _1_ (.A(a), .B(b), .X(ab));
  sg13g2_dfrbpq_1 \r0$_DFF_PN0_  (.CLK(clk), .D(ab), .RESET_B(rst_n), .Q(r0));
  sg13g2_xor2_1 _2_ (.A(c), .B(r0), .X(x));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .D(x), .RESET_B(rst_n), .Q(r1));
  sg13g2_dfrbpq_1 \u_sync.stage1_q$_DFF_PN0_  (.CLK(clk), .D(kp_valid), .RESET_B(rst_n), .Q(s1));
  sg13g2_dfrbpq_1 \u_sync.stage2_q$_DFF_PN0_  (.CLK(clk), .D(s1), .RESET_B(rst_n), .Q(s2));
  assign q = r1;
  assign status = s2;
endmodule
