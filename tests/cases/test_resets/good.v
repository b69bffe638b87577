module top(clk, hclk, rst_n, hresetn, test_mode, scan_en, scan_in, d, q, status, scan_out);
  input clk, hclk, rst_n, hresetn, test_mode, scan_en, scan_in, d;
  output q, status, scan_out;
  wire one, stage1, synced_rst_n, core_rst_n;
  sg13g2_tiehi tie_high (.L_HI(one));
  sg13g2_sdfrbpq_1 \u_sync.stage1_q  (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(stage1));
  sg13g2_sdfrbpq_1 \u_sync.stage2_q  (.CLK(clk), .D(stage1), .RESET_B(rst_n), .SCD(stage1), .SCE(scan_en), .Q(synced_rst_n));
  sg13g2_mux2_1 reset_mux (.A0(synced_rst_n), .A1(rst_n), .S(test_mode), .X(core_rst_n));
  sg13g2_sdfrbpq_1 data_q (.CLK(clk), .D(d), .RESET_B(core_rst_n), .SCD(synced_rst_n), .SCE(scan_en), .Q(q));
  sg13g2_sdfrbpq_1 status_q (.CLK(hclk), .D(q), .RESET_B(hresetn), .SCD(q), .SCE(scan_en), .Q(status));
  assign scan_out = status;
endmodule
