module kpr_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_start,
  input  logic        read_outer,
  input  logic        read_split,
  input  logic [4:0]  row_first,
  input  logic [4:0]  row_second,
  input  logic [3:0]  word_left,
  input  logic [3:0]  word_right,
  input  logic [1:0]  x_phase,
  output logic [47:0] row_bus
);

  logic        outer_q;
  logic        split_q;
  logic [4:0]  row_first_q;
  logic [4:0]  row_second_q;
  logic [3:0]  word_left_q;
  logic [3:0]  word_right_q;
  logic [1:0]  x_phase_q;
  logic        plan_clk;
  logic [1:0]  step_q;
  logic        sequence_q;
  logic        sequence_next;
  logic [1:0]  step_next;
  logic        read_next;
  logic [8:0]  read_address;
  logic        memory_enable_q;
  logic        write_q;
  logic        read_q;
  logic [8:0]  address_q;
  logic        write_clk;
  logic [63:0] write_data_q;
  logic [63:0] read_data;
  logic        land_q;
  logic [1:0]  land_step_q;
  logic [1:0]  land_phase_q;
  logic        landing_clk;
  logic [63:0] landing_q;
  logic [2:0]  from_right;
  logic [2:0]  staging_load_q;
  logic [2:0]  merge_q;
  logic [5:0]  sample_index_q;

  // read plan, held for the four reads
  kpr_clock_gate u_plan_gate (
    .clk      (clk),
    .enable   (read_start),
    .scan_en  (scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    outer_q <= read_outer;
    split_q <= read_split;
    row_first_q <= row_first;
    row_second_q <= row_second;
    word_left_q <= word_left;
    word_right_q <= word_right;
    x_phase_q <= x_phase;
  end

  // read sequence
  // read 0 takes its address straight from the issue bus, reads 1 to 3 from the plan
  // a read is skipped when x - 1 and x + 1 share a word, or when this bank holds only the center row
  always_comb begin
    sequence_next = sequence_q & (step_q != 2'd3);
    step_next = sequence_q ? step_q + 2'd1 : step_q;
    read_next = 1'b0;
    read_address = {row_first, word_left};
    if (read_start) begin
      sequence_next = 1'b1;
      step_next = 2'd0;
      read_next = 1'b1;
    end else if (sequence_q) begin
      case (step_q)
        2'd0: begin
          read_next = split_q;
          read_address = {row_first_q, word_right_q};
        end
        2'd1: begin
          read_next = outer_q;
          read_address = {row_second_q, word_left_q};
        end
        default: begin
          read_next = outer_q & split_q;
          read_address = {row_second_q, word_right_q};
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= 1'b0;
      step_q <= 2'd0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      memory_enable_q <= 1'b0;
    end else begin
      sequence_q <= sequence_next;
      step_q <= step_next;
      read_q <= read_next;
      write_q <= write_enable;
      memory_enable_q <= read_next | write_enable;
    end
  end

  // macro address and write data
  always_ff @(posedge clk) begin
    if (write_enable) begin
      address_q <= write_address;
    end else if (read_next) begin
      address_q <= read_address;
    end
  end

  kpr_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  kpr_sram u_sram (
    .clk       (clk),
    .enable    (memory_enable_q),
    .write     (write_q),
    .read      (read_q),
    .address   (address_q),
    .write_data(write_data_q),
    .read_data (read_data)
  );

  // landing word beside the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_q <= 1'b0;
      land_step_q <= 2'd0;
      land_phase_q <= 2'd0;
    end else begin
      land_q <= read_q;
      land_step_q <= step_q;
      land_phase_q <= x_phase_q;
    end
  end

  kpr_clock_gate u_landing_gate (
    .clk      (clk),
    .enable   (land_q),
    .scan_en  (scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_q <= read_data;
  end

  // sample select, decoded while the word lands
  // window sample p (x - 1 + p) sits in the right word for x mod 4 = 0 (p = 1, 2) and 3 (p = 2)
  assign from_right[0] = 1'b0;
  assign from_right[1] = land_phase_q == 2'd0;
  assign from_right[2] = (land_phase_q == 2'd0) | (land_phase_q == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_load_q <= 3'd0;
      merge_q <= 3'd0;
      sample_index_q <= '0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        staging_load_q[p] <= land_q & (land_step_q != 2'd3) & (from_right[p] == land_step_q[0]);
        merge_q[p] <= land_q & (land_step_q == 2'd3) & from_right[p];
        sample_index_q[2 * p +: 2] <= land_phase_q + 2'(p) - 2'd1;
      end
    end
  end

  // row staging
  // the fourth word never enters the staging register, it joins the row on its way to the bus
  generate
    for (genvar p = 0; p < 3; p++) begin : g_staging
      logic [15:0] sample;
      logic        staging_clk;
      logic [15:0] staging_q;

      assign sample = landing_q[16 * sample_index_q[2 * p +: 2] +: 16];

      kpr_clock_gate u_staging_gate (
        .clk      (clk),
        .enable   (staging_load_q[p]),
        .scan_en  (scan_en),
        .gated_clk(staging_clk)
      );

      always_ff @(posedge staging_clk) begin
        staging_q <= sample;
      end

      assign row_bus[16 * p +: 16] = merge_q[p] ? sample : staging_q;
    end
  endgenerate

endmodule
