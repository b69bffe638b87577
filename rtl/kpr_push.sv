module kpr_push (
  input  logic        hclk,
  input  logic        hclk_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        update,
  input  logic [15:0] contrast_threshold,
  input  logic [15:0] edge_threshold,
  output logic        busy,
  output logic [15:0] thr_contrast,
  output logic [15:0] thr_edge,
  output logic        thr_valid
);

  logic        pending_q;
  logic        loading_q;
  logic        request_q;
  logic        start;
  logic        hold_clk;
  logic [31:0] hold_q;
  logic        acknowledge_hclk;
  logic        request_clk;
  logic        request_seen_q;
  logic        acknowledge_q;
  logic        load;
  logic        threshold_clk;

  // request side
  assign start = pending_q & ~loading_q & ~request_q & ~acknowledge_hclk;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      pending_q <= 1'b1;
      loading_q <= 1'b0;
      request_q <= 1'b0;
    end else begin
      pending_q <= update | (pending_q & ~start);
      loading_q <= start;
      request_q <= loading_q | (request_q & ~acknowledge_hclk);
    end
  end

  assign busy = pending_q | loading_q | request_q;

  kpr_clock_gate u_hold_gate (
    .clk      (hclk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  // the hold register has no reset, so a reset in either domain never
  // changes it while the core may be sampling it
  always_ff @(posedge hold_clk) begin
    hold_q <= {edge_threshold, contrast_threshold};
  end

  kpr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (acknowledge_q),
    .q    (acknowledge_hclk)
  );

  // core side
  kpr_sync #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_q),
    .q    (request_clk)
  );

  assign load = request_clk & ~request_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b1;
      acknowledge_q <= 1'b0;
      thr_valid <= 1'b0;
    end else begin
      request_seen_q <= request_clk;
      acknowledge_q <= load | (acknowledge_q & request_clk);
      thr_valid <= thr_valid | load;
    end
  end

  kpr_clock_gate u_threshold_gate (
    .clk      (clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      thr_contrast <= 16'h0040;
      thr_edge <= 16'h0c1a;
    end else begin
      thr_contrast <= hold_q[15:0];
      thr_edge <= hold_q[31:16];
    end
  end

endmodule
