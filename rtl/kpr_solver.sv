module kpr_solver
  import kpr_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [17:0] gx,
  input  logic signed [17:0] gy,
  input  logic signed [17:0] gs,
  input  logic signed [17:0] hxx,
  input  logic signed [17:0] hyy,
  input  logic signed [17:0] hss,
  input  logic signed [17:0] hxy,
  input  logic signed [17:0] hxs,
  input  logic signed [17:0] hys,
  input  logic signed [15:0] center,
  input  logic               deriv_pending,
  input  logic               deriv_valid,
  output logic signed [15:0] o_x,
  output logic signed [15:0] o_y,
  output logic signed [15:0] o_s,
  output logic               det_zero,
  output logic               solve_valid,
  output logic signed [15:0] t_center,
  output logic signed [17:0] t_gx,
  output logic signed [17:0] t_gy,
  output logic signed [17:0] t_gs,
  output logic signed [17:0] t_hxx,
  output logic signed [17:0] t_hyy,
  output logic signed [36:0] t_f
);

  localparam int FIRST = 10;
  localparam int LAST = DECISION_CYCLE - 1;


  typedef struct packed {
    logic signed [15:0] center;
    logic signed [17:0] gx;
    logic signed [17:0] gy;
    logic signed [17:0] gs;
    logic signed [17:0] hxx;
    logic signed [17:0] hyy;
  } context_t;

  function automatic logic [17:0] magnitude(input logic signed [17:0] value);
    return value[17] ? 18'(-value) : 18'(value);
  endfunction

  function automatic logic [4:0] bit_length(input logic [18:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 19; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [35:0] value);
    logic [5:0] count;
    count = 6'd36;
    for (int i = 0; i < 36; i++) begin
      if (value[i]) begin
        count = 6'(35 - i);
      end
    end
    return count;
  endfunction

  function automatic logic signed [17:0] scale(input logic signed [36:0] value, input logic [4:0] shift);
    return 18'(value >>> shift);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [44:0] value);
    if (value > 45'sd32767) begin
      return 16'sd32767;
    end
    if (value < -45'sd32768) begin
      return -16'sd32768;
    end
    return 16'(value);
  endfunction

  function automatic int slot_source(input int multiplier, input int phase);
    int product;
    product = slot_product(MULTIPLIERS, multiplier, phase);
    return (product == FREE) ? 0 : product;
  endfunction

  // busy phases of a multiplier below a given phase
  function automatic int used_phases(input int multiplier, input int below);
    int count;
    count = 0;
    for (int k = 0; k < below; k++) begin
      if (slot_product(MULTIPLIERS, multiplier, k) != FREE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic early_gradient(input int product);
    return product_cycle(MULTIPLIERS, product) <= 18;
  endfunction

  logic [1:0]                phase;
  logic [LAST:FIRST]         stage_valid;
  logic [LAST:FIRST+1]       valid_q;
  logic                      c10_clk;
  logic                      c12_clk;
  logic                      c13_clk;
  logic                      c14_clk;
  logic                      c15_clk;
  logic                      c16_clk;
  logic                      c17_clk;
  logic                      c18_clk;
  logic                      c20_clk;
  logic                      c22_clk;
  logic                      c23_clk;
  logic                      c24_clk;
  logic                      c26_clk;
  logic [PRODUCTS-1:0][17:0] operand_a;
  logic [PRODUCTS-1:0][17:0] operand_b;
  wire  [PRODUCTS-1:0][35:0] products;

  logic [17:0]               magnitude_union;
  logic [4:0]                magnitude_bits;
  logic [4:0]                scale_shift;
  context_t                  context_first;
  context_t                  context_second;
  context_t                  context_third;
  context_t                  context_fourth;

  logic signed [36:0]        full_a;
  logic signed [36:0]        full_b;
  logic signed [36:0]        full_c;
  logic signed [36:0]        full_d;
  logic signed [36:0]        full_e;
  logic signed [36:0]        full_f;
  logic signed [17:0]        cofactor_a;
  logic signed [17:0]        cofactor_b;
  logic signed [17:0]        cofactor_c;
  logic signed [17:0]        cofactor_d;
  logic signed [17:0]        cofactor_e;
  logic signed [17:0]        cofactor_f;
  logic signed [17:0]        copy_a;
  logic signed [17:0]        copy_b;
  logic signed [17:0]        copy_c;
  logic signed [17:0]        copy_d;
  logic signed [17:0]        copy_e;
  logic signed [17:0]        copy_f;
  logic signed [36:0]        f_first;
  logic signed [36:0]        f_second;
  logic signed [36:0]        f_third;
  logic signed [36:0]        f_fourth;

  logic signed [36:0]        determinant;
  logic [35:0]               negated_determinant;
  logic [35:0]               det_magnitude;
  logic                      det_negative;
  logic [5:0]                leading;
  logic [16:0]               normalized;
  logic [16:0]               mantissa;
  logic [5:0]                exponent;
  logic                      negative;
  logic                      zero;
  logic [16:0]               seed;
  logic [15:0]               seed_fraction_q;
  logic [16:0]               seed_q;
  logic [17:0]               seed_error;
  logic [17:0]               error;
  logic [5:0]                exponent_late;
  logic                      negative_late;
  logic                      zero_late;

  logic signed [36:0]        n_x;
  logic signed [36:0]        n_y;
  logic signed [36:0]        n_s;
  logic [18:0]               sign_changes;
  logic [4:0]                quotient_shift;
  logic [4:0]                quotient_shift_q;
  logic signed [17:0]        q_x;
  logic signed [17:0]        q_y;
  logic signed [17:0]        q_s;
  logic [16:0]               reciprocal;
  logic signed [17:0]        signed_reciprocal;
  logic [5:0]                offset_shift;
  logic                      zero_final;

  // the schedule package holds tables for these counts only
  if (MULTIPLIERS < MIN_MULTIPLIERS || MULTIPLIERS > MAX_MULTIPLIERS) begin : g_unsupported
    initial assert (MULTIPLIERS >= MIN_MULTIPLIERS && MULTIPLIERS <= MAX_MULTIPLIERS);
  end

  // ring phase, c10 falls on phase 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign stage_valid[FIRST] = deriv_valid && phase == 2'd2;
  assign stage_valid[LAST:FIRST+1] = valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_valid[LAST-1:FIRST];
    end
  end

  // product operands
  always_comb begin
    operand_a[P_HYY_HSS] = hyy;
    operand_b[P_HYY_HSS] = hss;
    operand_a[P_HYS_HYS] = hys;
    operand_b[P_HYS_HYS] = hys;
    operand_a[P_HXS_HYS] = hxs;
    operand_b[P_HXS_HYS] = hys;
    operand_a[P_HXY_HSS] = hxy;
    operand_b[P_HXY_HSS] = hss;
    operand_a[P_HXY_HYS] = hxy;
    operand_b[P_HXY_HYS] = hys;
    operand_a[P_HYY_HXS] = hyy;
    operand_b[P_HYY_HXS] = hxs;
    operand_a[P_HXX_HSS] = hxx;
    operand_b[P_HXX_HSS] = hss;
    operand_a[P_HXS_HXS] = hxs;
    operand_b[P_HXS_HXS] = hxs;
    operand_a[P_HXY_HXS] = hxy;
    operand_b[P_HXY_HXS] = hxs;
    operand_a[P_HXX_HYS] = hxx;
    operand_b[P_HXX_HYS] = hys;
    operand_a[P_HXX_HYY] = hxx;
    operand_b[P_HXX_HYY] = hyy;
    operand_a[P_HXY_HXY] = hxy;
    operand_b[P_HXY_HXY] = hxy;

    operand_a[P_DET_X] = hxx;
    operand_b[P_DET_X] = cofactor_a;
    operand_a[P_DET_Y] = hxy;
    operand_b[P_DET_Y] = cofactor_b;
    operand_a[P_DET_S] = hxs;
    operand_b[P_DET_S] = cofactor_c;

    operand_a[P_NX_X] = copy_a;
    operand_b[P_NX_X] = early_gradient(P_NX_X) ? context_second.gx : context_third.gx;
    operand_a[P_NX_Y] = copy_b;
    operand_b[P_NX_Y] = early_gradient(P_NX_Y) ? context_second.gy : context_third.gy;
    operand_a[P_NX_S] = copy_c;
    operand_b[P_NX_S] = early_gradient(P_NX_S) ? context_second.gs : context_third.gs;
    operand_a[P_NY_X] = copy_b;
    operand_b[P_NY_X] = early_gradient(P_NY_X) ? context_second.gx : context_third.gx;
    operand_a[P_NY_Y] = copy_d;
    operand_b[P_NY_Y] = early_gradient(P_NY_Y) ? context_second.gy : context_third.gy;
    operand_a[P_NY_S] = copy_e;
    operand_b[P_NY_S] = early_gradient(P_NY_S) ? context_second.gs : context_third.gs;
    operand_a[P_NS_X] = copy_c;
    operand_b[P_NS_X] = early_gradient(P_NS_X) ? context_second.gx : context_third.gx;
    operand_a[P_NS_Y] = copy_e;
    operand_b[P_NS_Y] = early_gradient(P_NS_Y) ? context_second.gy : context_third.gy;
    operand_a[P_NS_S] = copy_f;
    operand_b[P_NS_S] = early_gradient(P_NS_S) ? context_second.gs : context_third.gs;

    operand_a[P_SEED] = {1'b0, mantissa};
    operand_b[P_SEED] = {1'b0, seed_q};
    operand_a[P_NEWTON] = {1'b0, seed_q};
    operand_b[P_NEWTON] = error;

    operand_a[P_OFFSET_X] = q_x;
    operand_b[P_OFFSET_X] = signed_reciprocal;
    operand_a[P_OFFSET_Y] = q_y;
    operand_b[P_OFFSET_Y] = signed_reciprocal;
    operand_a[P_OFFSET_S] = q_s;
    operand_b[P_OFFSET_S] = signed_reciprocal;
  end

  // shared multipliers
  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int OUTPUTS = used_phases(m, 4);

    // operands are zero while a multiplier is idle, so its tree does not toggle
    logic [17:0]              a;
    logic [17:0]              b;
    logic [3:0]               issue_next;
    logic [3:0]               issue;
    wire  [OUTPUTS-1:0]       land;
    wire  [OUTPUTS-1:0][35:0] result;

    always_comb begin
      a = '0;
      b = '0;
      for (int k = 0; k < 4; k++) begin
        if (issue[k]) begin
          a = a | operand_a[slot_source(m, k)];
          b = b | operand_b[slot_source(m, k)];
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      localparam int PRODUCT = slot_product(MULTIPLIERS, m, k);

      if (PRODUCT == FREE) begin : g_free
        assign issue_next[k] = 1'b0;
      end else begin : g_used
        localparam int CYCLE = product_cycle(MULTIPLIERS, PRODUCT);

        localparam int OUTPUT = used_phases(m, k);

        if (CYCLE == FIRST) begin : g_first
          assign issue_next[k] = deriv_pending && phase == 2'd1;
        end else begin : g_later
          assign issue_next[k] = stage_valid[CYCLE-1];
        end
        assign land[OUTPUT] = stage_valid[CYCLE+1];
        assign products[PRODUCT] = result[OUTPUT];
      end
    end

    // issue flags are registered per multiplier because each one selects 36 operand bits
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue <= '0;
      end else begin
        issue <= issue_next;
      end
    end

    kpr_multiplier #(
      .OUTPUTS(OUTPUTS)
    ) u_multiplier (
      .clk           (clk),
      .scan_en       (scan_en),
      .operand_enable(|issue),
      .product_enable(land),
      .operand_a     (a),
      .operand_b     (b),
      .product       (result)
    );
  end

  // cofactor scale
  assign magnitude_union = magnitude(hxx) | magnitude(hyy) | magnitude(hss) | magnitude(hxy) | magnitude(hxs) | magnitude(hys);
  assign magnitude_bits = bit_length({1'b0, magnitude_union});

  kpr_clock_gate u_gate_c10 (
    .clk      (clk),
    .enable   (stage_valid[10]),
    .scan_en  (scan_en),
    .gated_clk(c10_clk)
  );

  always_ff @(posedge c10_clk) begin
    scale_shift <= (magnitude_bits > 5'd8) ? 5'(2 * magnitude_bits - 16) : 5'd0;
    context_first.center <= center;
    context_first.gx <= gx;
    context_first.gy <= gy;
    context_first.gs <= gs;
    context_first.hxx <= hxx;
    context_first.hyy <= hyy;
  end

  // cofactors
  assign full_a = $signed(products[P_HYY_HSS]) - $signed(products[P_HYS_HYS]);
  assign full_b = $signed(products[P_HXS_HYS]) - $signed(products[P_HXY_HSS]);
  assign full_c = $signed(products[P_HXY_HYS]) - $signed(products[P_HYY_HXS]);
  assign full_d = $signed(products[P_HXX_HSS]) - $signed(products[P_HXS_HXS]);
  assign full_e = $signed(products[P_HXY_HXS]) - $signed(products[P_HXX_HYS]);
  assign full_f = $signed(products[P_HXX_HYY]) - $signed(products[P_HXY_HXY]);

  kpr_clock_gate u_gate_c12 (
    .clk      (clk),
    .enable   (stage_valid[12]),
    .scan_en  (scan_en),
    .gated_clk(c12_clk)
  );

  always_ff @(posedge c12_clk) begin
    cofactor_a <= scale(full_a, scale_shift);
    cofactor_b <= scale(full_b, scale_shift);
    cofactor_c <= scale(full_c, scale_shift);
  end

  kpr_clock_gate u_gate_c13 (
    .clk      (clk),
    .enable   (stage_valid[13]),
    .scan_en  (scan_en),
    .gated_clk(c13_clk)
  );

  always_ff @(posedge c13_clk) begin
    cofactor_d <= scale(full_d, scale_shift);
    cofactor_e <= scale(full_e, scale_shift);
    cofactor_f <= scale(full_f, scale_shift);
    f_first <= full_f;
  end

  kpr_clock_gate u_gate_c14 (
    .clk      (clk),
    .enable   (stage_valid[14]),
    .scan_en  (scan_en),
    .gated_clk(c14_clk)
  );

  always_ff @(posedge c14_clk) begin
    context_second <= context_first;
    f_second <= f_first;
  end

  // determinant magnitude, both signs summed at once
  assign determinant = $signed(products[P_DET_X]) + $signed(products[P_DET_Y]) + $signed(products[P_DET_S]);
  assign negated_determinant = -$signed(products[P_DET_X]) - $signed(products[P_DET_Y]) - $signed(products[P_DET_S]);

  kpr_clock_gate u_gate_c15 (
    .clk      (clk),
    .enable   (stage_valid[15]),
    .scan_en  (scan_en),
    .gated_clk(c15_clk)
  );

  always_ff @(posedge c15_clk) begin
    det_magnitude <= determinant[36] ? negated_determinant[35:0] : determinant[35:0];
    det_negative <= determinant[36];
  end

  // normalize
  assign leading = leading_zeros(det_magnitude);
  assign normalized = 17'((det_magnitude << leading) >> 19);

  kpr_clock_gate u_gate_c16 (
    .clk      (clk),
    .enable   (stage_valid[16]),
    .scan_en  (scan_en),
    .gated_clk(c16_clk)
  );

  always_ff @(posedge c16_clk) begin
    if (det_magnitude == '0) begin
      mantissa <= 17'd65536;
      exponent <= '0;
    end else begin
      mantissa <= normalized;
      exponent <= 6'd35 - leading;
    end
    zero <= det_magnitude == '0;
    negative <= det_negative;
    copy_a <= cofactor_a;
    copy_b <= cofactor_b;
    copy_c <= cofactor_c;
    copy_d <= cofactor_d;
    copy_e <= cofactor_e;
    copy_f <= cofactor_f;
  end

  // reciprocal seed
  kpr_reciprocal_table u_table (
    .index(mantissa[15:10]),
    .seed (seed)
  );

  kpr_clock_gate u_gate_c17 (
    .clk      (clk),
    .enable   (stage_valid[17]),
    .scan_en  (scan_en),
    .gated_clk(c17_clk)
  );

  // every table entry lies in [2^16, 2^17), so bit 16 of the seed is a constant 1 and only the fraction is held
  always_ff @(posedge c17_clk) begin
    seed_fraction_q <= seed[15:0];
  end

  assign seed_q = {1'b1, seed_fraction_q};

  kpr_clock_gate u_gate_c18 (
    .clk      (clk),
    .enable   (stage_valid[18]),
    .scan_en  (scan_en),
    .gated_clk(c18_clk)
  );

  always_ff @(posedge c18_clk) begin
    context_third <= context_second;
    f_third <= f_second;
  end

  // newton step error
  assign seed_error = 18'((35'h4_0000_0000 - products[P_SEED][34:0]) >> 17);

  kpr_clock_gate u_gate_c20 (
    .clk      (clk),
    .enable   (stage_valid[20]),
    .scan_en  (scan_en),
    .gated_clk(c20_clk)
  );

  always_ff @(posedge c20_clk) begin
    error <= seed_error;
    exponent_late <= exponent;
    negative_late <= negative;
    zero_late <= zero;
  end

  // adjugate times gradient
  kpr_clock_gate u_gate_c22 (
    .clk      (clk),
    .enable   (stage_valid[22]),
    .scan_en  (scan_en),
    .gated_clk(c22_clk)
  );

  always_ff @(posedge c22_clk) begin
    n_x <= $signed(products[P_NX_X]) + $signed(products[P_NX_Y]) + $signed(products[P_NX_S]);
    n_y <= $signed(products[P_NY_X]) + $signed(products[P_NY_Y]) + $signed(products[P_NY_S]);
    n_s <= $signed(products[P_NS_X]) + $signed(products[P_NS_Y]) + $signed(products[P_NS_S]);
    context_fourth <= context_third;
    f_fourth <= f_third;
  end

  // quotient scale and refined reciprocal
  assign sign_changes = (n_x[36:18] ^ n_x[35:17]) | (n_y[36:18] ^ n_y[35:17]) | (n_s[36:18] ^ n_s[35:17]);
  assign quotient_shift = bit_length(sign_changes);
  assign reciprocal = (products[P_NEWTON][35:33] != 3'd0) ? 17'h1_ffff : products[P_NEWTON][32:16];

  // the sign of the offset is folded into the reciprocal operand
  kpr_clock_gate u_gate_c23 (
    .clk      (clk),
    .enable   (stage_valid[23]),
    .scan_en  (scan_en),
    .gated_clk(c23_clk)
  );

  always_ff @(posedge c23_clk) begin
    q_x <= 18'(n_x >>> quotient_shift);
    q_y <= 18'(n_y >>> quotient_shift);
    q_s <= 18'(n_s >>> quotient_shift);
    quotient_shift_q <= quotient_shift;
    signed_reciprocal <= negative_late ? $signed({1'b0, reciprocal}) : -$signed({1'b0, reciprocal});
  end

  // offset shift p + 10 - j, biased by 9 so that it never goes negative
  kpr_clock_gate u_gate_c24 (
    .clk      (clk),
    .enable   (stage_valid[24]),
    .scan_en  (scan_en),
    .gated_clk(c24_clk)
  );

  always_ff @(posedge c24_clk) begin
    offset_shift <= exponent_late + 6'd19 - 6'(quotient_shift_q);
    zero_final <= zero_late;
  end

  // outputs
  kpr_clock_gate u_gate_c26 (
    .clk      (clk),
    .enable   (stage_valid[26]),
    .scan_en  (scan_en),
    .gated_clk(c26_clk)
  );

  always_ff @(posedge c26_clk) begin
    o_x <= saturate($signed({products[P_OFFSET_X], 9'd0}) >>> offset_shift);
    o_y <= saturate($signed({products[P_OFFSET_Y], 9'd0}) >>> offset_shift);
    o_s <= saturate($signed({products[P_OFFSET_S], 9'd0}) >>> offset_shift);
    det_zero <= zero_final;
    t_center <= context_fourth.center;
    t_gx <= context_fourth.gx;
    t_gy <= context_fourth.gy;
    t_gs <= context_fourth.gs;
    t_hxx <= context_fourth.hxx;
    t_hyy <= context_fourth.hyy;
    t_f <= f_fourth;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_valid <= 1'b0;
    end else if (phase == 2'd2) begin
      solve_valid <= stage_valid[LAST];
    end
  end

endmodule
