module kpr_outfifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        kp_ready,
  output logic        kp_valid,
  output logic [63:0] kp_data,
  output logic        kp_release
);

  // the output register is the twelfth entry
  localparam int DEPTH = 11;

  logic [DEPTH-1:0][63:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic [3:0]             write_pointer_q;
  logic [3:0]             read_pointer_q;
  logic [3:0]             count_q;
  logic                   kp_valid_q;
  logic                   kp_release_q;
  logic [63:0]            kp_data_q;
  logic                   output_clk;
  logic                   output_open;
  logic                   stored;
  logic                   bypass;
  logic                   store;
  logic                   unload;
  logic                   output_load;

  assign output_open = !kp_valid_q | kp_ready;
  assign stored = count_q != 4'd0;
  assign bypass = push & output_open & !stored;
  assign store = push & !bypass;
  assign unload = output_open & stored;
  assign output_load = unload | bypass;

  // entries
  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      kpr_clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (store & (write_pointer_q == 4'(i))),
        .scan_en  (scan_en),
        .gated_clk(entry_clk[i])
      );

      logic [63:0] entry_q;

      always_ff @(posedge entry_clk[i]) begin
        entry_q <= push_data;
      end

      assign entry[i] = entry_q;
    end
  endgenerate

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (store) begin
        write_pointer_q <= (write_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : write_pointer_q + 4'd1;
      end
      if (unload) begin
        read_pointer_q <= (read_pointer_q == 4'(DEPTH - 1)) ? 4'd0 : read_pointer_q + 4'd1;
      end
      count_q <= count_q + 4'(store) - 4'(unload);
    end
  end

  // output register
  kpr_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (output_load),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    kp_data_q <= stored ? entry[read_pointer_q] : push_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_valid_q <= 1'b0;
      kp_release_q <= 1'b0;
    end else begin
      if (output_open) begin
        kp_valid_q <= output_load;
      end
      kp_release_q <= kp_valid_q & kp_ready;
    end
  end

  assign kp_valid = kp_valid_q;
  assign kp_data = kp_data_q;
  assign kp_release = kp_release_q;

endmodule
