module dundalk_kpr (clk,
    kp_ready,
    kp_valid,
    rst_n,
    kp_data);
 input clk;
 input kp_ready;
 output kp_valid;
 input rst_n;
 output [1:0] kp_data;

 sg13g2_sdfrbpq_1 \u_issue.state_q[0]  (.CLK(clk),
    .D(_00_),
    .Q(_q00_),
    .RESET_B(rst_n),
    .SCD(_scan_in0_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_issue.state_q[1]  (.CLK(clk),
    .D(_01_),
    .Q(_q01_),
    .RESET_B(rst_n),
    .SCD(_q00_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_queue.head_q[0]  (.CLK(clk),
    .D(_10_),
    .Q(_q10_),
    .RESET_B(rst_n),
    .SCD(_scan_in1_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_queue.tail_q[0]  (.CLK(clk),
    .D(_20_),
    .Q(_q20_),
    .RESET_B(rst_n),
    .SCD(_scan_in2_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_gather.scale_q[0]  (.CLK(clk),
    .D(_30_),
    .Q(_q30_),
    .RESET_B(rst_n),
    .SCD(_scan_in3_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_solver.valid_q[0]  (.CLK(clk),
    .D(_40_),
    .Q(_q40_),
    .RESET_B(rst_n),
    .SCD(_scan_in4_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_test.valid_q[0]  (.CLK(clk),
    .D(_50_),
    .Q(_q50_),
    .RESET_B(rst_n),
    .SCD(_scan_in5_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_output.valid_q[0]  (.CLK(clk),
    .D(_60_),
    .Q(_q60_),
    .RESET_B(rst_n),
    .SCD(_scan_in6_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_ahb.ready_q  (.CLK(_hclk_),
    .D(_70_),
    .Q(_q70_),
    .RESET_B(rst_n),
    .SCD(_scan_in7_),
    .SCE(_scan_en_));
 sg13g2_sdfrbpq_1 \u_ahb.status_q[0]  (.CLK(_hclk_),
    .D(_71_),
    .Q(_q71_),
    .RESET_B(rst_n),
    .SCD(_q70_),
    .SCE(_scan_en_));
 sg13g2_buf_1 _90_ (.A(kp_ready),
    .X(kp_valid));
endmodule
