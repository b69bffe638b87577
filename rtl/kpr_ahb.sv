module kpr_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        tile_error,
  input  logic        refine,
  input  logic        kp_written,
  input  logic [1:0]  drop_add,
  output logic [15:0] thr_contrast,
  output logic [15:0] thr_edge,
  output logic        thr_valid
);

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_CONTRAST = 3'd1;
  localparam logic [2:0] WORD_EDGE = 3'd2;
  localparam logic [2:0] WORD_STATUS = 3'd3;
  localparam logic [2:0] WORD_KEYPOINTS = 3'd4;
  localparam logic [2:0] WORD_DROPS = 3'd5;

  logic        unused_inputs;
  logic        core_rst_hclk_n;
  logic        core_view_rst_n;
  logic        crossing_rst_n;
  logic        transfer;
  logic [2:0]  word;
  logic        mapped;
  logic        write_taken;
  logic        read_taken;
  logic        write_contrast_q;
  logic        write_edge_q;
  logic        write_status_q;
  logic        contrast_clk;
  logic        edge_clk;
  logic        read_clk;
  logic [15:0] contrast_q;
  logic [15:0] edge_q;
  logic [15:0] contrast_next;
  logic [15:0] edge_next;
  logic        tile_error_toggle_q;
  logic        tile_error_pending_q;
  logic        tile_error_taken;
  logic        tile_error_send;
  logic        tile_error_hclk;
  logic        tile_error_seen_q;
  logic        tile_error_q;
  logic        tile_error_next;
  logic        refine_hclk;
  logic        push_busy;
  logic        status_busy;
  logic [2:0]  drops_waiting_q;
  logic        drop_increment;
  logic [15:0] keypoint_count;
  logic [15:0] drop_count;
  logic [31:0] read_data;

  // size, byte lanes, burst type and the upper data half are ignored
  assign unused_inputs = ^{hsize, haddr[1:0], htrans[0], hwdata[31:16]};

  // core reset seen in hclk
  kpr_sync u_core_reset_sync (
    .clk  (hclk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_rst_hclk_n)
  );

  // in test mode the crossing flops take their reset from rst_n, as the core
  // does, because the synchronizer that drives it is itself a scan flop
  assign core_view_rst_n = test_mode ? rst_n : core_rst_hclk_n;
  assign crossing_rst_n = hresetn & core_view_rst_n;

  // address phase
  assign transfer = hsel & hready & htrans[1];
  assign word = haddr[4:2];
  assign mapped = (haddr[11:5] == 7'd0) & (word <= WORD_DROPS);
  assign write_taken = transfer & hwrite & mapped;
  assign read_taken = transfer & ~hwrite & mapped;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      hreadyout <= ~(transfer & ~mapped);
      hresp <= (transfer & ~mapped) | ~hreadyout;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_contrast_q <= 1'b0;
      write_edge_q <= 1'b0;
      write_status_q <= 1'b0;
    end else begin
      write_contrast_q <= write_taken & (word == WORD_CONTRAST);
      write_edge_q <= write_taken & (word == WORD_EDGE);
      write_status_q <= write_taken & (word == WORD_STATUS);
    end
  end

  // data phase writes
  kpr_clock_gate u_contrast_gate (
    .clk      (hclk),
    .enable   (write_contrast_q),
    .scan_en  (scan_en),
    .gated_clk(contrast_clk)
  );

  always_ff @(posedge contrast_clk or negedge hresetn) begin
    if (!hresetn) begin
      contrast_q <= 16'h0040;
    end else begin
      contrast_q <= hwdata[15:0];
    end
  end

  kpr_clock_gate u_edge_gate (
    .clk      (hclk),
    .enable   (write_edge_q),
    .scan_en  (scan_en),
    .gated_clk(edge_clk)
  );

  always_ff @(posedge edge_clk or negedge hresetn) begin
    if (!hresetn) begin
      edge_q <= 16'h0c1a;
    end else begin
      edge_q <= hwdata[15:0];
    end
  end

  // a read right behind a write returns the new value
  assign contrast_next = write_contrast_q ? hwdata[15:0] : contrast_q;
  assign edge_next = write_edge_q ? hwdata[15:0] : edge_q;

  // threshold push
  kpr_push u_push (
    .hclk              (hclk),
    .hclk_rst_n        (crossing_rst_n),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .update            (write_contrast_q | write_edge_q),
    .contrast_threshold(contrast_q),
    .edge_threshold    (edge_q),
    .busy              (push_busy),
    .thr_contrast      (thr_contrast),
    .thr_edge          (thr_edge),
    .thr_valid         (thr_valid)
  );

  // tile error toggle
  // a new toggle waits until hclk has taken the last one, and errors that
  // arrive meanwhile are held in one pending flag, because two toggles
  // between hclk samples would cancel
  kpr_sync u_tile_error_ack_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (tile_error_seen_q),
    .q    (tile_error_taken)
  );

  assign tile_error_send = (tile_error_toggle_q == tile_error_taken) & (tile_error_pending_q | tile_error);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_error_toggle_q <= 1'b0;
      tile_error_pending_q <= 1'b0;
    end else begin
      tile_error_toggle_q <= tile_error_toggle_q ^ tile_error_send;
      tile_error_pending_q <= (tile_error_pending_q | tile_error) & ~tile_error_send;
    end
  end

  // the receiver follows the core reset and not hresetn, so that an AHB reset
  // alone, with the toggle left high, is not taken for a new error
  kpr_sync u_tile_error_sync (
    .clk  (hclk),
    .rst_n(core_view_rst_n),
    .d    (tile_error_toggle_q),
    .q    (tile_error_hclk)
  );

  always_ff @(posedge hclk or negedge core_view_rst_n) begin
    if (!core_view_rst_n) begin
      tile_error_seen_q <= 1'b0;
    end else begin
      tile_error_seen_q <= tile_error_hclk;
    end
  end

  // a new error wins over a clear in the same cycle
  assign tile_error_next = (tile_error_hclk ^ tile_error_seen_q) | (tile_error_q & ~(write_status_q & hwdata[0]));

  always_ff @(posedge hclk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      tile_error_q <= 1'b0;
    end else begin
      tile_error_q <= tile_error_next;
    end
  end

  kpr_sync u_refine_sync (
    .clk  (hclk),
    .rst_n(core_view_rst_n),
    .d    (refine),
    .q    (refine_hclk)
  );

  // counters
  kpr_counter_sync u_keypoint_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (kp_written),
    .hclk      (hclk),
    .hclk_rst_n(core_view_rst_n),
    .count     (keypoint_count)
  );

  // up to three drops can arrive in one cycle but the gray count may step by
  // one only, the surplus waits here and is counted in later cycles
  assign drop_increment = (drops_waiting_q != 3'd0) | (drop_add != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_waiting_q <= 3'd0;
    end else begin
      drops_waiting_q <= drops_waiting_q + {1'b0, drop_add} - {2'd0, drop_increment};
    end
  end

  kpr_counter_sync u_drop_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (drop_increment),
    .hclk      (hclk),
    .hclk_rst_n(core_view_rst_n),
    .count     (drop_count)
  );

  // read data
  assign status_busy = push_busy | write_contrast_q | write_edge_q;

  always_comb begin
    case (word)
      WORD_ID: read_data = 32'h4b505231;
      WORD_CONTRAST: read_data = {16'd0, contrast_next};
      WORD_EDGE: read_data = {16'd0, edge_next};
      WORD_STATUS: read_data = {28'd0, ~core_rst_hclk_n, status_busy, refine_hclk, tile_error_next};
      WORD_KEYPOINTS: read_data = {16'd0, keypoint_count};
      WORD_DROPS: read_data = {16'd0, drop_count};
      default: read_data = 32'd0;
    endcase
  end

  kpr_clock_gate u_read_gate (
    .clk      (hclk),
    .enable   (read_taken),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= read_data;
    end
  end

endmodule
