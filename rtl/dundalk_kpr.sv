module dundalk_kpr #(
  parameter int MULTIPLIERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_valid,
  input  logic        tile_last,
  output logic        tile_ready,
  input  logic [63:0] tile_data,
  input  logic        cand_valid,
  output logic        cand_ready,
  input  logic [31:0] cand_data,
  output logic        kp_valid,
  input  logic        kp_ready,
  output logic [63:0] kp_data,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic             core_rst_n;
  logic             unused_inputs;

  logic             refine;
  logic             tile_done;
  logic             tile_error;
  logic [9:0]       write_select;
  logic [8:0]       write_address;
  logic [63:0]      write_data;

  logic [15:0]      thr_contrast;
  logic [15:0]      thr_edge;
  logic             thr_valid;
  logic             head_valid;
  logic [19:0]      head;
  logic             pop;

  logic             read_valid;
  logic [4:0]       read_scale;
  logic [1:0]       read_s;
  logic             read_y_odd;
  logic [1:0]       read_outer;
  logic             read_split;
  logic [1:0][4:0]  read_row_first;
  logic [1:0][4:0]  read_row_second;
  logic [3:0]       read_word_left;
  logic [3:0]       read_word_right;
  logic [1:0]       read_x_phase;
  logic [9:0][47:0] row_bus;
  logic [431:0]     nbhd;
  logic             nbhd_valid;

  logic [17:0]      gx;
  logic [17:0]      gy;
  logic [17:0]      gs;
  logic [17:0]      hxx;
  logic [17:0]      hyy;
  logic [17:0]      hss;
  logic [17:0]      hxy;
  logic [17:0]      hxs;
  logic [17:0]      hys;
  logic [15:0]      center;
  logic             deriv_pending;
  logic             deriv_valid;

  logic [15:0]      o_x;
  logic [15:0]      o_y;
  logic [15:0]      o_s;
  logic             det_zero;
  logic             solve_valid;
  logic [15:0]      t_center;
  logic [17:0]      t_gx;
  logic [17:0]      t_gy;
  logic [17:0]      t_gs;
  logic [17:0]      t_hxx;
  logic [17:0]      t_hyy;
  logic [36:0]      t_f;

  logic             test_start;
  logic [5:0]       ctx_x;
  logic [5:0]       ctx_y;
  logic [1:0]       ctx_s;
  logic [2:0]       ctx_octave;
  logic             ctx_polarity;
  logic [2:0]       ctx_relocations;
  logic             kp_push;
  logic [63:0]      kp_word;
  logic             test_drop;
  logic             kp_release;
  logic [1:0]       drop_add;

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;
  assign unused_inputs = ^{scan_in, cand_data[31:20]};

  kpr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .core_rst_n(core_rst_n)
  );

  // tile load
  kpr_loader u_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tile_valid   (tile_valid),
    .tile_last    (tile_last),
    .tile_data    (tile_data),
    .tile_ready   (tile_ready),
    .tile_done    (tile_done),
    .refine       (refine),
    .tile_error   (tile_error),
    .write_select (write_select),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // candidates and issue
  kpr_queue u_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .cand_valid(cand_valid),
    .cand_data (cand_data[19:0]),
    .cand_ready(cand_ready),
    .thr_valid (thr_valid),
    .pop       (pop),
    .head_valid(head_valid),
    .head      (head)
  );

  kpr_issue u_issue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head           (head),
    .pop            (pop),
    .refine         (refine),
    .tile_done      (tile_done),
    .o_x            (o_x),
    .o_y            (o_y),
    .o_s            (o_s),
    .det_zero       (det_zero),
    .solve_valid    (solve_valid),
    .test_start     (test_start),
    .ctx_x          (ctx_x),
    .ctx_y          (ctx_y),
    .ctx_s          (ctx_s),
    .ctx_octave     (ctx_octave),
    .ctx_polarity   (ctx_polarity),
    .ctx_relocations(ctx_relocations),
    .kp_push        (kp_push),
    .test_drop      (test_drop),
    .kp_release     (kp_release),
    .drop_add       (drop_add),
    .read_valid     (read_valid),
    .read_scale     (read_scale),
    .read_s         (read_s),
    .read_y_odd     (read_y_odd),
    .read_outer     (read_outer),
    .read_split     (read_split),
    .read_row_first (read_row_first),
    .read_row_second(read_row_second),
    .read_word_left (read_word_left),
    .read_word_right(read_word_right),
    .read_x_phase   (read_x_phase)
  );

  // banks, even rows in bank 2s and odd rows in bank 2s + 1
  generate
    for (genvar i = 0; i < 10; i++) begin : g_bank
      kpr_bank u_bank (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .write_enable (write_select[i]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_start   (read_scale[i / 2]),
        .read_outer   (read_outer[i % 2]),
        .read_split   (read_split),
        .row_first    (read_row_first[i % 2]),
        .row_second   (read_row_second[i % 2]),
        .word_left    (read_word_left),
        .word_right   (read_word_right),
        .x_phase      (read_x_phase),
        .row_bus      (row_bus[i])
      );
    end
  endgenerate

  kpr_gather u_gather (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .read_valid(read_valid),
    .read_s    (read_s),
    .read_y_odd(read_y_odd),
    .row_bus   (row_bus),
    .nbhd      (nbhd),
    .nbhd_valid(nbhd_valid)
  );

  // refinement datapath
  kpr_deriv u_deriv (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .nbhd       (nbhd),
    .nbhd_valid (nbhd_valid),
    .gx         (gx),
    .gy         (gy),
    .gs         (gs),
    .hxx        (hxx),
    .hyy        (hyy),
    .hss        (hss),
    .hxy        (hxy),
    .hxs        (hxs),
    .hys        (hys),
    .center       (center),
    .deriv_pending(deriv_pending),
    .deriv_valid  (deriv_valid)
  );

  kpr_solver #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_solver (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .gx         (gx),
    .gy         (gy),
    .gs         (gs),
    .hxx        (hxx),
    .hyy        (hyy),
    .hss        (hss),
    .hxy        (hxy),
    .hxs        (hxs),
    .hys        (hys),
    .center       (center),
    .deriv_pending(deriv_pending),
    .deriv_valid  (deriv_valid),
    .o_x        (o_x),
    .o_y        (o_y),
    .o_s        (o_s),
    .det_zero   (det_zero),
    .solve_valid(solve_valid),
    .t_center   (t_center),
    .t_gx       (t_gx),
    .t_gy       (t_gy),
    .t_gs       (t_gs),
    .t_hxx      (t_hxx),
    .t_hyy      (t_hyy),
    .t_f        (t_f)
  );

  kpr_test u_test (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (test_start),
    .ctx_x          (ctx_x),
    .ctx_y          (ctx_y),
    .ctx_s          (ctx_s),
    .ctx_octave     (ctx_octave),
    .ctx_polarity   (ctx_polarity),
    .ctx_relocations(ctx_relocations),
    .o_x            (o_x),
    .o_y            (o_y),
    .o_s            (o_s),
    .t_center       (t_center),
    .t_gx           (t_gx),
    .t_gy           (t_gy),
    .t_gs           (t_gs),
    .t_hxx          (t_hxx),
    .t_hyy          (t_hyy),
    .t_f            (t_f),
    .thr_contrast   (thr_contrast),
    .thr_edge       (thr_edge),
    .kp_push        (kp_push),
    .kp_word        (kp_word),
    .test_drop      (test_drop)
  );

  // keypoint output
  kpr_outfifo u_outfifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (kp_push),
    .push_data (kp_word),
    .kp_ready  (kp_ready),
    .kp_valid  (kp_valid),
    .kp_data   (kp_data),
    .kp_release(kp_release)
  );

  // register slave and threshold crossing
  kpr_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .tile_error  (tile_error),
    .refine      (refine),
    .kp_written  (kp_push),
    .drop_add    (drop_add),
    .thr_contrast(thr_contrast),
    .thr_edge    (thr_edge),
    .thr_valid   (thr_valid)
  );

endmodule
