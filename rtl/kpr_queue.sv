module kpr_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cand_valid,
  input  logic [19:0] cand_data,
  output logic        cand_ready,
  input  logic        thr_valid,
  input  logic        pop,
  output logic        head_valid,
  output logic [19:0] head
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][19:0] entry;
  logic [DEPTH-1:0]       entry_clk;
  logic [3:0]             write_pointer_q;
  logic [3:0]             read_pointer_q;
  logic [4:0]             count_q;
  logic [4:0]             count_next;
  logic                   cand_ready_q;
  logic                   head_valid_q;
  logic                   push;

  assign push = cand_valid & cand_ready_q;

  // entries
  generate
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      kpr_clock_gate u_entry_gate (
        .clk      (clk),
        .enable   (push & (write_pointer_q == 4'(i))),
        .scan_en  (scan_en),
        .gated_clk(entry_clk[i])
      );

      logic [19:0] entry_q;

      always_ff @(posedge entry_clk[i]) begin
        entry_q <= cand_data;
      end

      assign entry[i] = entry_q;
    end
  endgenerate

  // pointers and count
  always_comb begin
    count_next = count_q;
    if (push & !pop) begin
      count_next = count_q + 5'd1;
    end else if (pop & !push) begin
      count_next = count_q - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 5'd0;
      cand_ready_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      count_q <= count_next;
      cand_ready_q <= thr_valid & (count_next != 5'(DEPTH));
      head_valid_q <= count_next != 5'd0;
    end
  end

  assign cand_ready = cand_ready_q;
  assign head_valid = head_valid_q;
  assign head = entry[read_pointer_q];

endmodule
