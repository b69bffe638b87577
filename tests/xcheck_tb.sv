`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real HCLK_PERIOD = 16.666;
  localparam int RESET_CYCLES = 12;
  localparam int HRESET_CYCLES = 4;
  localparam int CHECK_START = 5;
  localparam int RUN_CYCLES = 200;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        tile_ready;
  logic        cand_ready;
  logic        kp_valid;
  logic [63:0] kp_data;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [7:0]  scan_out;
  logic        checking = 1'b0;
  int          cycle = 0;

  dundalk_kpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_valid(1'b0),
    .tile_last (1'b0),
    .tile_ready(tile_ready),
    .tile_data (64'd0),
    .cand_valid(1'b0),
    .cand_ready(cand_ready),
    .cand_data (32'd0),
    .kp_valid  (kp_valid),
    .kp_ready  (1'b1),
    .kp_data   (kp_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // hclk starts off the clk edges because the two clocks are asynchronous
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #1.3;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // resets at minimum length
  initial begin
    repeat (HRESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at %0.3f ns", $realtime);
  end

  // unknown control outputs, sampled mid-cycle in both domains
  task automatic sample;
    if (!checking)
      return;
    if ($isunknown(tile_ready))
      $display("XCHECK unknown tile_ready=%b at %0.3f ns, clk cycle %0d", tile_ready, $realtime, cycle);
    if ($isunknown(cand_ready))
      $display("XCHECK unknown cand_ready=%b at %0.3f ns, clk cycle %0d", cand_ready, $realtime, cycle);
    if ($isunknown(kp_valid))
      $display("XCHECK unknown kp_valid=%b at %0.3f ns, clk cycle %0d", kp_valid, $realtime, cycle);
    if ($isunknown(hreadyout))
      $display("XCHECK unknown hreadyout=%b at %0.3f ns, clk cycle %0d", hreadyout, $realtime, cycle);
    if ($isunknown(hresp))
      $display("XCHECK unknown hresp=%b at %0.3f ns, clk cycle %0d", hresp, $realtime, cycle);
    for (int chain = 0; chain < 8; chain++)
      if ($isunknown(scan_out[chain]))
        $display("XCHECK unknown scan_out[%0d]=%b at %0.3f ns, clk cycle %0d", chain, scan_out[chain], $realtime, cycle);
  endtask

  always @(negedge clk)
    sample;

  always @(negedge hclk)
    sample;

  // cycles counted from the rst_n release
  initial begin
    @(posedge rst_n);
    repeat (CHECK_START) @(posedge clk);
    checking = 1'b1;
    $display("XCHECK checking from %0.3f ns", $realtime);
    for (cycle = CHECK_START; cycle < RUN_CYCLES; cycle++)
      @(posedge clk);
    $display("XCHECK outputs at the end: tile_ready %b, cand_ready %b, kp_valid %b, hreadyout %b, hresp %b, scan_out %b",
             tile_ready, cand_ready, kp_valid, hreadyout, hresp, scan_out);
    $display("XCHECK data bits unknown at the end: kp_data %0d, hrdata %0d", count_unknown(kp_data), count_unknown(hrdata));
    $display("XCHECK DONE");
    $finish;
  end

  function automatic int count_unknown(input logic [63:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule
