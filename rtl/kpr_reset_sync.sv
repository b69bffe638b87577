module kpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_rst_n
);

  logic synced_rst_n;

  // no asynchronous clear, so the core reset asserts and releases on clk edges
  kpr_sync u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (synced_rst_n)
  );

  assign core_rst_n = test_mode ? rst_n : synced_rst_n;

endmodule
