module kpr_counter_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  input  logic        hclk,
  input  logic        hclk_rst_n,
  output logic [15:0] count
);

  logic [15:0] binary_q;
  logic [15:0] gray_q;
  logic [15:0] gray_hclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      binary_q <= 16'd0;
      gray_q <= 16'd0;
    end else begin
      binary_q <= binary_q + {15'd0, increment};
      gray_q <= binary_q ^ (binary_q >> 1);
    end
  end

  kpr_sync #(
    .WIDTH(16)
  ) u_gray_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (gray_q),
    .q    (gray_hclk)
  );

  // gray to binary
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count[i] = ^(gray_hclk >> i);
    end
  end

endmodule
