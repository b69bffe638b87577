module kpr_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tile_valid,
  input  logic        tile_last,
  input  logic [63:0] tile_data,
  output logic        tile_ready,
  input  logic        tile_done,
  output logic        refine,
  output logic        tile_error,
  output logic [9:0]  write_select,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [12:0] FINAL_BEAT = 13'd5119;

  logic        tile_ready_q;
  logic        refine_q;
  logic        refine_next;
  logic        discard_q;
  logic [12:0] beat_q;
  logic        accept;
  logic        store;
  logic        final_beat;
  logic        tile_end;
  logic        short_tile;
  logic        long_tile;
  logic [3:0]  beat_bank;
  logic        data_clk;
  logic        tile_error_q;
  logic [9:0]  write_select_q;
  logic [8:0]  write_address_q;
  logic [63:0] write_data_q;

  assign accept = tile_valid & tile_ready_q;
  assign store = accept & !discard_q;
  assign final_beat = beat_q == FINAL_BEAT;
  assign tile_end = accept & tile_last & (final_beat | discard_q);
  assign short_tile = accept & tile_last & !final_beat & !discard_q;
  assign long_tile = accept & !tile_last & final_beat & !discard_q;

  // phase
  assign refine_next = refine_q ? !tile_done : tile_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refine_q <= 1'b0;
      tile_ready_q <= 1'b0;
    end else begin
      refine_q <= refine_next;
      tile_ready_q <= !refine_next;
    end
  end

  // beat count and tile rules
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_q <= 13'd0;
      discard_q <= 1'b0;
      tile_error_q <= 1'b0;
    end else begin
      tile_error_q <= short_tile | long_tile;
      if (tile_end | short_tile | long_tile) begin
        beat_q <= 13'd0;
      end else if (store) begin
        beat_q <= beat_q + 13'd1;
      end
      if (tile_end) begin
        discard_q <= 1'b0;
      end else if (long_tile) begin
        discard_q <= 1'b1;
      end
    end
  end

  // beat register and bank select
  assign beat_bank = {beat_q[12:10], beat_q[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= 10'd0;
    end else begin
      for (int b = 0; b < 10; b++) begin
        write_select_q[b] <= store & (beat_bank == 4'(b));
      end
    end
  end

  kpr_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (store),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= tile_data;
    write_address_q <= {beat_q[9:5], beat_q[3:0]};
  end

  assign tile_ready = tile_ready_q;
  assign refine = refine_q;
  assign tile_error = tile_error_q;
  assign write_select = write_select_q;
  assign write_address = write_address_q;
  assign write_data = write_data_q;

endmodule
