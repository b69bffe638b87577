module kpr_test (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [5:0]         ctx_x,
  input  logic [5:0]         ctx_y,
  input  logic [1:0]         ctx_s,
  input  logic [2:0]         ctx_octave,
  input  logic               ctx_polarity,
  input  logic [2:0]         ctx_relocations,
  input  logic signed [15:0] o_x,
  input  logic signed [15:0] o_y,
  input  logic signed [15:0] o_s,
  input  logic signed [15:0] t_center,
  input  logic signed [17:0] t_gx,
  input  logic signed [17:0] t_gy,
  input  logic signed [17:0] t_gs,
  input  logic signed [17:0] t_hxx,
  input  logic signed [17:0] t_hyy,
  input  logic signed [36:0] t_f,
  input  logic [15:0]        thr_contrast,
  input  logic [15:0]        thr_edge,
  output logic               kp_push,
  output logic [63:0]        kp_word,
  output logic               test_drop
);

  // keypoint word without its contrast field
  typedef struct packed {
    logic [2:0] relocations;
    logic [8:0] o_s;
    logic [8:0] o_y;
    logic [8:0] o_x;
    logic       polarity;
    logic [2:0] octave;
    logic [1:0] s;
    logic [5:0] y;
    logic [5:0] x;
  } fields_t;

  logic                      first_valid;
  logic                      second_valid;
  logic                      third_valid;
  logic                      first_clk;
  logic                      second_clk;
  logic                      third_clk;
  logic                      output_clk;

  logic [0:0][33:0]          gradient_x_product;
  logic [0:0][33:0]          gradient_y_product;
  logic [0:0][33:0]          gradient_s_product;
  logic [0:0][38:0]          trace_product;
  logic [0:0][49:0]          edge_product;

  logic signed [18:0]        trace;
  logic [33:0]               f_value;
  logic                      f_positive_first;
  logic                      f_positive_second;
  logic                      f_positive_third;
  logic [15:0]               edge_threshold;
  logic [15:0]               contrast_first;
  logic [15:0]               contrast_second;
  logic [15:0]               contrast_third;
  logic signed [15:0]        center_first;
  logic signed [15:0]        center_second;
  fields_t                   fields_first;
  fields_t                   fields_second;
  fields_t                   fields_third;
  logic signed [35:0]        value;
  logic [35:0]               value_magnitude;
  logic [25:0]               value_scaled;
  logic [15:0]               contrast;
  logic                      contrast_pass;
  logic                      edge_pass;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      first_valid <= start;
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  kpr_clock_gate u_gate_first (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  kpr_clock_gate u_gate_second (
    .clk      (clk),
    .enable   (first_valid),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  kpr_clock_gate u_gate_third (
    .clk      (clk),
    .enable   (second_valid),
    .scan_en  (scan_en),
    .gated_clk(third_clk)
  );

  kpr_clock_gate u_gate_output (
    .clk      (clk),
    .enable   (third_valid),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  // gradient times offset
  kpr_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gradient_x (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_enable(start),
    .product_enable(first_valid),
    .operand_a     (t_gx),
    .operand_b     (o_x),
    .product       (gradient_x_product)
  );

  kpr_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gradient_y (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_enable(start),
    .product_enable(first_valid),
    .operand_a     (t_gy),
    .operand_b     (o_y),
    .product       (gradient_y_product)
  );

  kpr_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(16)
  ) u_gradient_s (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_enable(start),
    .product_enable(first_valid),
    .operand_a     (t_gs),
    .operand_b     (o_s),
    .product       (gradient_s_product)
  );

  // stage 1
  always_ff @(posedge first_clk) begin
    trace <= 19'(t_hxx) + 19'(t_hyy);
    f_value <= t_f[33:0];
    f_positive_first <= t_f > 37'sd0;
    edge_threshold <= thr_edge;
    contrast_first <= thr_contrast;
    center_first <= t_center;
    fields_first.relocations <= ctx_relocations;
    fields_first.o_s <= o_s[8:0];
    fields_first.o_y <= o_y[8:0];
    fields_first.o_x <= o_x[8:0];
    fields_first.polarity <= ctx_polarity;
    fields_first.octave <= ctx_octave;
    fields_first.s <= ctx_s;
    fields_first.y <= ctx_y;
    fields_first.x <= ctx_x;
  end

  // trace squared and edge threshold times f
  kpr_multiplier #(
    .A_WIDTH(19),
    .B_WIDTH(20)
  ) u_trace (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_enable(first_valid),
    .product_enable(second_valid),
    .operand_a     (trace),
    .operand_b     (20'(trace)),
    .product       (trace_product)
  );

  // both operands are unsigned, so the product is below 2^50 and its upper four bits are zero
  kpr_multiplier #(
    .A_WIDTH      (36),
    .B_WIDTH      (18),
    .PRODUCT_WIDTH(50)
  ) u_edge (
    .clk           (clk),
    .scan_en       (scan_en),
    .operand_enable(first_valid),
    .product_enable(second_valid),
    .operand_a     ({2'b00, f_value}),
    .operand_b     ({2'b00, edge_threshold}),
    .product       (edge_product)
  );

  // stage 2
  always_ff @(posedge second_clk) begin
    center_second <= center_first;
    f_positive_second <= f_positive_first;
    contrast_second <= contrast_first;
    fields_second <= fields_first;
  end

  // stage 3
  always_ff @(posedge third_clk) begin
    value <= (36'(center_second) <<< 10) + 36'($signed(gradient_x_product[0])) + 36'($signed(gradient_y_product[0])) + 36'($signed(gradient_s_product[0]));
    f_positive_third <= f_positive_second;
    contrast_third <= contrast_second;
    fields_third <= fields_second;
  end

  // contrast and edge decision
  assign value_magnitude = value[35] ? 36'(-value) : 36'(value);
  assign value_scaled = 26'(value_magnitude >> 10);
  assign contrast = (value_scaled[25:16] != '0) ? 16'hffff : value_scaled[15:0];
  assign contrast_pass = value_scaled >= 26'(contrast_third);
  assign edge_pass = f_positive_third && {7'd0, trace_product[0], 8'd0} < 54'(edge_product[0]);

  always_ff @(posedge output_clk) begin
    kp_word <= {fields_third.relocations, contrast, fields_third.o_s, fields_third.o_y, fields_third.o_x, fields_third.polarity, fields_third.octave, fields_third.s, fields_third.y, fields_third.x};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_push <= 1'b0;
      test_drop <= 1'b0;
    end else begin
      kp_push <= third_valid && contrast_pass && edge_pass;
      test_drop <= third_valid && !(contrast_pass && edge_pass);
    end
  end

endmodule
