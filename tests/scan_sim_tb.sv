`timescale 1ns / 1ps

module scan_sim_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;
  logic [7:0] stimulus [0:65535];
  string      stimulus_file;
  string      observed_file;
  int         cycles;
  int         observed;

  // both clocks from the one shift clock
  dundalk_kpr dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .tile_valid(1'b0),
    .tile_last (1'b0),
    .tile_ready(),
    .tile_data (64'd0),
    .cand_valid(1'b0),
    .cand_ready(),
    .cand_data (32'd0),
    .kp_valid  (),
    .kp_ready  (1'b1),
    .kp_data   (),
    .hclk      (clk),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .hwrite    (1'b0),
    .hready    (1'b1),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // scan_out is read before each new scan_in bit, so a chain of n flops returns bit t in cycle t + n
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "usage: +stimulus=FILE +observed=FILE +cycles=N");
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    observed = $fopen(observed_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(observed, "%b", scan_out);
      scan_in = stimulus[cycle];
    end

    $fclose(observed);
    $display("SCAN DONE");
    $finish;
  end

endmodule
