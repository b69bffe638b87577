module kpr_deriv (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [431:0]       nbhd,
  input  logic               nbhd_valid,
  output logic signed [17:0] gx,
  output logic signed [17:0] gy,
  output logic signed [17:0] gs,
  output logic signed [17:0] hxx,
  output logic signed [17:0] hyy,
  output logic signed [17:0] hss,
  output logic signed [17:0] hxy,
  output logic signed [17:0] hxs,
  output logic signed [17:0] hys,
  output logic signed [15:0] center,
  output logic               deriv_pending,
  output logic               deriv_valid
);

  // sample index 9*(ds+1) + 3*(dy+1) + (dx+1)
  localparam int CENTER = 13;
  localparam int X_PLUS = 14;
  localparam int X_MINUS = 12;
  localparam int Y_PLUS = 16;
  localparam int Y_MINUS = 10;
  localparam int S_PLUS = 22;
  localparam int S_MINUS = 4;
  localparam int XY_PP = 17;
  localparam int XY_PM = 11;
  localparam int XY_MP = 15;
  localparam int XY_MM = 9;
  localparam int XS_PP = 23;
  localparam int XS_PM = 5;
  localparam int XS_MP = 21;
  localparam int XS_MM = 3;
  localparam int YS_PP = 25;
  localparam int YS_PM = 7;
  localparam int YS_MP = 19;
  localparam int YS_MM = 1;

  logic [26:0][15:0]  samples;
  logic [1:0]         phase;
  logic               first_enable;
  logic               second_enable;
  logic               first_clk;
  logic               second_clk;
  logic               first_valid;
  logic signed [16:0] difference_x;
  logic signed [16:0] difference_y;
  logic signed [16:0] difference_s;
  logic signed [16:0] pair_x;
  logic signed [16:0] pair_y;
  logic signed [16:0] pair_s;
  logic signed [16:0] diagonal_xy;
  logic signed [16:0] antidiagonal_xy;
  logic signed [16:0] diagonal_xs;
  logic signed [16:0] antidiagonal_xs;
  logic signed [16:0] diagonal_ys;
  logic signed [16:0] antidiagonal_ys;
  logic signed [15:0] center_q;

  assign samples = nbhd;

  function automatic logic signed [16:0] add(input logic [15:0] a, input logic [15:0] b);
    return 17'($signed(a)) + 17'($signed(b));
  endfunction

  function automatic logic signed [16:0] subtract(input logic [15:0] a, input logic [15:0] b);
    return 17'($signed(a)) - 17'($signed(b));
  endfunction

  // mixed term (a - b + 2) >> 2 rounds half up
  function automatic logic signed [17:0] mixed(input logic signed [16:0] a, input logic signed [16:0] b);
    logic signed [18:0] total;
    total = 19'(a) - 19'(b) + 19'sd2;
    return 18'(total >>> 2);
  endfunction

  // phase 0 is the nbhd cycle c8, phase 1 is c9
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign first_enable = nbhd_valid && phase == 2'd0;
  assign deriv_pending = first_valid;
  assign second_enable = first_valid && phase == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      deriv_valid <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        first_valid <= nbhd_valid;
      end
      if (phase == 2'd1) begin
        deriv_valid <= first_valid;
      end
    end
  end

  // stage 1, pair sums and differences
  kpr_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (first_enable),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    difference_x <= subtract(samples[X_PLUS], samples[X_MINUS]);
    difference_y <= subtract(samples[Y_PLUS], samples[Y_MINUS]);
    difference_s <= subtract(samples[S_PLUS], samples[S_MINUS]);
    pair_x <= add(samples[X_PLUS], samples[X_MINUS]);
    pair_y <= add(samples[Y_PLUS], samples[Y_MINUS]);
    pair_s <= add(samples[S_PLUS], samples[S_MINUS]);
    diagonal_xy <= add(samples[XY_PP], samples[XY_MM]);
    antidiagonal_xy <= add(samples[XY_PM], samples[XY_MP]);
    diagonal_xs <= add(samples[XS_PP], samples[XS_MM]);
    antidiagonal_xs <= add(samples[XS_PM], samples[XS_MP]);
    diagonal_ys <= add(samples[YS_PP], samples[YS_MM]);
    antidiagonal_ys <= add(samples[YS_PM], samples[YS_MP]);
    center_q <= $signed(samples[CENTER]);
  end

  // stage 2, gradient and hessian
  kpr_clock_gate u_gate_second (
    .clk      (clk),
    .enable   (second_enable),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge second_clk) begin
    gx <= 18'(difference_x);
    gy <= 18'(difference_y);
    gs <= 18'(difference_s);
    hxx <= 18'(pair_x) - (18'(center_q) <<< 1);
    hyy <= 18'(pair_y) - (18'(center_q) <<< 1);
    hss <= 18'(pair_s) - (18'(center_q) <<< 1);
    hxy <= mixed(diagonal_xy, antidiagonal_xy);
    hxs <= mixed(diagonal_xs, antidiagonal_xs);
    hys <= mixed(diagonal_ys, antidiagonal_ys);
    center <= center_q;
  end

endmodule
