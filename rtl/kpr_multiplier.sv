module kpr_multiplier #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18,
  parameter int OUTPUTS = 1,
  // the low bits of the product that are held; fewer than A_WIDTH + B_WIDTH where the operands' range
  // keeps the upper bits zero, so that no register holds a constant
  parameter int PRODUCT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    operand_enable,
  input  logic [OUTPUTS-1:0]                      product_enable,
  input  logic [A_WIDTH-1:0]                      operand_a,
  input  logic [B_WIDTH-1:0]                      operand_b,
  output logic [OUTPUTS-1:0][PRODUCT_WIDTH-1:0]   product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = B_WIDTH / 2;
  localparam int LEVELS = tree_depth(ROWS);
  localparam int LAST_NEGATE = 2 * (ROWS - 1);

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int tree_depth(input int count);
    int depth;
    int remaining;
    depth = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = reduced(remaining);
      depth++;
    end
    return depth;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int i = 0; i < level; i++) begin
      remaining = reduced(remaining);
    end
    return remaining;
  endfunction

  // every row has its sign bit inverted, and this constant removes the bias that adds
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < ROWS; i++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return total;
  endfunction

  logic [B_WIDTH:0]                   recoded;
  logic [ROWS-1:0]                    negative;
  logic [ROWS-1:0][WIDTH-1:0]         partial;
  logic                               operand_clk;
  logic [PRODUCT_WIDTH-1:0]           sum_q;
  logic [PRODUCT_WIDTH-1:0]           carry_q;
  logic                               negative_q;
  logic [WIDTH-1:0]                   correction;
  logic [PRODUCT_WIDTH-1:0]           total;

  assign recoded = {operand_b, 1'b0};

  // radix-4 booth rows
  for (genvar i = 0; i < ROWS; i++) begin : g_row
    logic [2:0]       group;
    logic             single;
    logic             double;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] selected;
    logic [WIDTH-1:0] row;

    assign group = recoded[2*i+:3];
    assign single = group[1] ^ group[0];
    assign double = (group == 3'b011) || (group == 3'b100);
    assign negative[i] = group[2] & ~(group[1] & group[0]);
    assign magnitude = single ? {operand_a[A_WIDTH-1], operand_a} : (double ? {operand_a, 1'b0} : '0);
    assign selected = magnitude ^ {(A_WIDTH + 1){negative[i]}};
    assign row = WIDTH'({~selected[A_WIDTH], selected[A_WIDTH-1:0]}) << (2 * i);

    // the +1 of the row above sits in the two free bits below this row
    if (i == 0) begin : g_first
      assign partial[i] = row;
    end else begin : g_next
      assign partial[i] = row | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  // carry-save tree
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    wire [rows_at(level)-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = partial;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        wire [WIDTH-1:0] x;
        wire [WIDTH-1:0] y;
        wire [WIDTH-1:0] z;

        assign x = g_level[level-1].rows[3*g];
        assign y = g_level[level-1].rows[3*g+1];
        assign z = g_level[level-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : g_pass
        assign rows[2*GROUPS+r] = g_level[level-1].rows[3*GROUPS+r];
      end
    end
  end

  // stage 1
  kpr_clock_gate u_gate_operand (
    .clk      (clk),
    .enable   (operand_enable),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    sum_q <= g_level[LEVELS].rows[0][PRODUCT_WIDTH-1:0];
    carry_q <= g_level[LEVELS].rows[1][PRODUCT_WIDTH-1:0];
    negative_q <= negative[ROWS-1];
  end

  // stage 2, modulo 2^PRODUCT_WIDTH
  assign correction = sign_correction() | (WIDTH'(negative_q) << LAST_NEGATE);
  assign total = sum_q + carry_q + correction[PRODUCT_WIDTH-1:0];

  for (genvar k = 0; k < OUTPUTS; k++) begin : g_output
    logic                     product_clk;
    logic [PRODUCT_WIDTH-1:0] product_q;

    kpr_clock_gate u_gate_product (
      .clk      (clk),
      .enable   (product_enable[k]),
      .scan_en  (scan_en),
      .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_q <= total;
    end

    assign product[k] = product_q;
  end

endmodule
