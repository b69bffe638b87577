module kpr_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             read_valid,
  input  logic [1:0]       read_s,
  input  logic             read_y_odd,
  input  logic [9:0][47:0] row_bus,
  output logic [431:0]     nbhd,
  output logic             nbhd_valid
);

  logic [1:0]       phase_q;
  logic             early_valid_q;
  logic [1:0]       early_s_q;
  logic             early_y_odd_q;
  logic             late_valid_q;
  logic [2:0]       late_base_q;
  logic             late_y_odd_q;
  logic             nbhd_valid_q;
  logic [4:0][47:0] center_bus;
  logic [4:0][47:0] outer_bus;
  logic [8:0][47:0] source;
  logic             first_rows;
  logic             last_rows;
  logic             first_clk;
  logic             last_clk;

  // ring phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // candidate select, two stages of four cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid_q <= 1'b0;
      early_s_q <= 2'd0;
      early_y_odd_q <= 1'b0;
      late_valid_q <= 1'b0;
      late_base_q <= 3'd0;
      late_y_odd_q <= 1'b0;
      nbhd_valid_q <= 1'b0;
    end else begin
      if (phase_q == 2'd1) begin
        early_valid_q <= read_valid;
        early_s_q <= read_s;
        early_y_odd_q <= read_y_odd;
        late_valid_q <= early_valid_q;
        late_base_q <= {early_s_q == 2'd3, early_s_q == 2'd2, early_s_q == 2'd1};
        late_y_odd_q <= early_y_odd_q;
      end
      nbhd_valid_q <= last_rows;
    end
  end

  // row sources
  // the bank that holds the center row of a scale alternates with the parity of y
  // scale s - 1 + d feeds row group d, selected one-hot by s
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      center_bus[k] = late_y_odd_q ? row_bus[2 * k + 1] : row_bus[2 * k];
      outer_bus[k] = late_y_odd_q ? row_bus[2 * k] : row_bus[2 * k + 1];
    end
    for (int d = 0; d < 3; d++) begin
      source[3 * d] = '0;
      source[3 * d + 1] = '0;
      for (int j = 0; j < 3; j++) begin
        source[3 * d] = source[3 * d] | ({48{late_base_q[j]}} & outer_bus[j + d]);
        source[3 * d + 1] = source[3 * d + 1] | ({48{late_base_q[j]}} & center_bus[j + d]);
      end
      source[3 * d + 2] = source[3 * d];
    end
  end

  // neighbourhood register
  // row y + 1 comes one cycle after rows y - 1 and y, from the same bus as row y - 1
  assign first_rows = late_valid_q & (phase_q == 2'd2);
  assign last_rows = late_valid_q & (phase_q == 2'd3);

  kpr_clock_gate u_first_gate (
    .clk      (clk),
    .enable   (first_rows),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  kpr_clock_gate u_last_gate (
    .clk      (clk),
    .enable   (last_rows),
    .scan_en  (scan_en),
    .gated_clk(last_clk)
  );

  generate
    for (genvar d = 0; d < 3; d++) begin : g_scale
      logic [95:0] first_q;
      logic [47:0] last_q;

      always_ff @(posedge first_clk) begin
        first_q <= {source[3 * d + 1], source[3 * d]};
      end

      always_ff @(posedge last_clk) begin
        last_q <= source[3 * d + 2];
      end

      assign nbhd[144 * d +: 144] = {last_q, first_q};
    end
  endgenerate

  assign nbhd_valid = nbhd_valid_q;

endmodule
