module kpr_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             head_valid,
  input  logic [19:0]      head,
  output logic             pop,
  input  logic             refine,
  output logic             tile_done,
  input  logic [15:0]      o_x,
  input  logic [15:0]      o_y,
  input  logic [15:0]      o_s,
  input  logic             det_zero,
  input  logic             solve_valid,
  output logic             test_start,
  output logic [5:0]       ctx_x,
  output logic [5:0]       ctx_y,
  output logic [1:0]       ctx_s,
  output logic [2:0]       ctx_octave,
  output logic             ctx_polarity,
  output logic [2:0]       ctx_relocations,
  input  logic             kp_push,
  input  logic             test_drop,
  input  logic             kp_release,
  output logic [1:0]       drop_add,
  output logic             read_valid,
  output logic [4:0]       read_scale,
  output logic [1:0]       read_s,
  output logic             read_y_odd,
  output logic [1:0]       read_outer,
  output logic             read_split,
  output logic [1:0][4:0]  read_row_first,
  output logic [1:0][4:0]  read_row_second,
  output logic [3:0]       read_word_left,
  output logic [3:0]       read_word_right,
  output logic [1:0]       read_x_phase
);

  localparam int SLOTS = 7;
  localparam logic [3:0] CREDITS = 4'd12;
  localparam logic [2:0] MAX_RELOCATIONS = 3'd5;

  typedef struct packed {
    logic [2:0] relocations;
    logic       polarity;
    logic [2:0] octave;
    logic [1:0] s;
    logic [5:0] y;
    logic [5:0] x;
  } slot_context_t;

  logic [1:0]                phase_q;
  logic [2:0]                turn_q;
  logic [SLOTS-1:0]          busy_q;
  slot_context_t [SLOTS-1:0] slot;
  logic [SLOTS-1:0]          slot_clk;
  logic                      stopped_q;
  logic [3:0]                credits_used_q;
  logic [2:0]                tests_q;
  logic [1:0]                drop_add_q;

  slot_context_t             current;
  logic                      deciding;
  logic [1:0]                move_x;
  logic [1:0]                move_y;
  logic [1:0]                move_s;
  logic [5:0]                moved_x;
  logic [5:0]                moved_y;
  logic [2:0]                moved_s;
  logic                      moving;
  logic                      moved_outside;
  logic                      relocate;
  logic                      finish;
  logic                      drop;
  logic                      decision_clk;
  logic                      decision_relocate_q;
  logic                      decision_finish_q;
  logic                      decision_drop_q;
  slot_context_t             decision_q;

  slot_context_t             fresh;
  logic                      head_empty;
  logic                      head_last;
  logic                      head_outside;
  logic                      issue_cycle;
  logic                      offer;
  logic                      slot_open;
  logic                      credit_free;
  logic                      pop_flag;
  logic                      pop_outside;
  logic                      take;
  logic                      reissue;
  logic                      issue;
  slot_context_t             issued;
  logic [4:0]                row_half;
  logic                      broadcast_clk;
  logic                      read_valid_q;
  logic [4:0]                read_scale_q;
  logic [1:0]                read_s_q;
  logic                      read_y_odd_q;
  logic [1:0]                read_outer_q;
  logic                      read_split_q;
  logic [1:0][4:0]           read_row_first_q;
  logic [1:0][4:0]           read_row_second_q;
  logic [3:0]                read_word_left_q;
  logic [3:0]                read_word_right_q;
  logic [1:0]                read_x_phase_q;
  logic [1:0]                credits_returned;

  // ring phase and slot turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      turn_q <= 3'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
      if (phase_q == 2'd0) begin
        turn_q <= (turn_q == 3'(SLOTS - 1)) ? 3'd0 : turn_q + 3'd1;
      end
    end
  end

  // relocate-or-finish decision
  // the slot whose turn comes next holds the candidate whose solve ends in this cycle
  assign current = slot[turn_q];
  assign deciding = (phase_q == 2'd3) & busy_q[turn_q] & solve_valid;

  assign move_x = ($signed(o_x) > 16'sd128) ? 2'b01 : ($signed(o_x) < -16'sd128) ? 2'b11 : 2'b00;
  assign move_y = ($signed(o_y) > 16'sd128) ? 2'b01 : ($signed(o_y) < -16'sd128) ? 2'b11 : 2'b00;
  assign move_s = ($signed(o_s) > 16'sd128) ? 2'b01 : ($signed(o_s) < -16'sd128) ? 2'b11 : 2'b00;

  assign moved_x = current.x + {{4{move_x[1]}}, move_x};
  assign moved_y = current.y + {{4{move_y[1]}}, move_y};
  assign moved_s = {1'b0, current.s} + {move_s[1], move_s};
  assign moving = (move_x != 2'b00) | (move_y != 2'b00) | (move_s != 2'b00);
  assign moved_outside = (moved_x == 6'd0) | (moved_x == 6'd63) | (moved_y == 6'd0) | (moved_y == 6'd63) | (moved_s == 3'd0) | (moved_s > 3'd3);

  assign drop = det_zero | (moving & ((current.relocations == MAX_RELOCATIONS) | moved_outside));
  assign relocate = !drop & moving;
  assign finish = !drop & !moving;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_relocate_q <= 1'b0;
      decision_finish_q <= 1'b0;
      decision_drop_q <= 1'b0;
    end else begin
      decision_relocate_q <= deciding & relocate;
      decision_finish_q <= deciding & finish;
      decision_drop_q <= deciding & drop;
    end
  end

  kpr_clock_gate u_decision_gate (
    .clk      (clk),
    .enable   (deciding),
    .scan_en  (scan_en),
    .gated_clk(decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_q.x <= moved_x;
    decision_q.y <= moved_y;
    decision_q.s <= moved_s[1:0];
    decision_q.octave <= current.octave;
    decision_q.polarity <= current.polarity;
    decision_q.relocations <= current.relocations + 3'(relocate);
  end

  // issue
  // decision pulses are high only in issue cycles, one cycle after the decision
  assign head_empty = head[19];
  assign head_last = head[18];
  assign fresh.x = head[5:0];
  assign fresh.y = head[11:6];
  assign fresh.s = head[13:12];
  assign fresh.octave = head[16:14];
  assign fresh.polarity = head[17];
  assign fresh.relocations = 3'd0;
  assign head_outside = (fresh.x == 6'd0) | (fresh.x == 6'd63) | (fresh.y == 6'd0) | (fresh.y == 6'd63) | (fresh.s == 2'd0);

  assign issue_cycle = phase_q == 2'd0;
  assign offer = issue_cycle & refine & !stopped_q & head_valid;
  assign slot_open = !busy_q[turn_q] | decision_finish_q | decision_drop_q;
  assign credit_free = credits_used_q != CREDITS;
  assign pop_flag = offer & head_empty;
  assign pop_outside = offer & !head_empty & head_outside;
  assign take = offer & !head_empty & !head_outside & slot_open & credit_free;
  assign reissue = decision_relocate_q;
  assign issue = take | reissue;
  assign pop = pop_flag | pop_outside | take;
  assign issued = reissue ? decision_q : fresh;

  // slot context
  generate
    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      kpr_clock_gate u_slot_gate (
        .clk      (clk),
        .enable   (issue & (turn_q == 3'(i))),
        .scan_en  (scan_en),
        .gated_clk(slot_clk[i])
      );

      slot_context_t slot_q;

      always_ff @(posedge slot_clk[i]) begin
        slot_q <= issued;
      end

      assign slot[i] = slot_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_q[i] <= 1'b0;
        end else if (issue_cycle & (turn_q == 3'(i))) begin
          busy_q[i] <= issue | (busy_q[i] & !decision_finish_q & !decision_drop_q);
        end
      end
    end
  endgenerate

  // last-of-tile stop and return to load
  assign tile_done = refine & stopped_q & (busy_q == '0) & (tests_q == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped_q <= 1'b0;
    end else if (tile_done) begin
      stopped_q <= 1'b0;
    end else if (pop & head_last) begin
      stopped_q <= 1'b1;
    end
  end

  // output credits and tests in flight
  assign credits_returned = 2'(decision_drop_q) + 2'(test_drop) + 2'(kp_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used_q <= 4'd0;
      tests_q <= 3'd0;
      drop_add_q <= 2'd0;
    end else begin
      credits_used_q <= credits_used_q + 4'(take) - 4'(credits_returned);
      tests_q <= tests_q + 3'(decision_finish_q) - 3'(kp_push | test_drop);
      drop_add_q <= 2'(pop_outside) + 2'(decision_drop_q) + 2'(test_drop);
    end
  end

  // bank read broadcast
  assign row_half = issued.y[5:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      read_scale_q <= 5'd0;
    end else begin
      read_valid_q <= issue;
      read_scale_q <= issue ? (5'b00111 << (issued.s - 2'd1)) : 5'd0;
    end
  end

  kpr_clock_gate u_broadcast_gate (
    .clk      (clk),
    .enable   (issue),
    .scan_en  (scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    read_s_q <= issued.s;
    read_y_odd_q <= issued.y[0];
    read_outer_q <= {!issued.y[0], issued.y[0]};
    read_split_q <= (issued.x[1:0] == 2'd0) | (issued.x[1:0] == 2'd3);
    read_row_first_q[0] <= row_half;
    read_row_second_q[0] <= row_half + 5'(issued.y[0]);
    read_row_first_q[1] <= row_half - 5'(!issued.y[0]);
    read_row_second_q[1] <= row_half;
    read_word_left_q <= 4'((issued.x - 6'd1) >> 2);
    read_word_right_q <= 4'((issued.x + 6'd1) >> 2);
    read_x_phase_q <= issued.x[1:0];
  end

  assign test_start = decision_finish_q;
  assign ctx_x = decision_q.x;
  assign ctx_y = decision_q.y;
  assign ctx_s = decision_q.s;
  assign ctx_octave = decision_q.octave;
  assign ctx_polarity = decision_q.polarity;
  assign ctx_relocations = decision_q.relocations;
  assign drop_add = drop_add_q;
  assign read_valid = read_valid_q;
  assign read_scale = read_scale_q;
  assign read_s = read_s_q;
  assign read_y_odd = read_y_odd_q;
  assign read_outer = read_outer_q;
  assign read_split = read_split_q;
  assign read_row_first = read_row_first_q;
  assign read_row_second = read_row_second_q;
  assign read_word_left = read_word_left_q;
  assign read_word_right = read_word_right_q;
  assign read_x_phase = read_x_phase_q;

endmodule
