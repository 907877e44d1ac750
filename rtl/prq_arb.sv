module prq_arb
  import prq_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                  core_clk,
  input  logic                                  core_reset,
  input  logic                                  scan_en,

  input  logic [NUM_BANKS-1:0]                  credit_valid,
  input  logic [NUM_BANKS-1:0][2:0]             credit_class,
  input  logic [NUM_BANKS-1:0][2:0]             credit_round,
  input  logic [NUM_BANKS-1:0]                  credit_last,
  input  logic [NUM_BANKS-1:0]                  credit_epoch,

  input  logic [NUM_BANKS-1:0]                  word_valid,
  input  logic [NUM_BANKS-1:0][WORD_WIDTH-1:0]  word_data,
  input  logic [NUM_BANKS-1:0][2:0]             word_undo,

  input  logic [7:0]                            xoff,
  input  logic [7:0]                            xoff_ahead,
  input  logic [NUM_BANKS-1:0][7:0]             resume_busy,
  input  logic [NUM_BANKS-1:0][7:0]             round_hold,
  input  logic [NUM_BANKS-1:0][7:0]             queues_listed,
  input  logic [7:0][7:0]                       ets_weight,

  output logic                                  pick_valid,
  output logic [3:0]                            pick_bank,
  output logic [2:0]                            pick_class,
  output logic                                  flush_valid,
  output logic [2:0]                            flush_class,
  output logic [7:0][2:0]                       round_current,

  output logic                                  back_valid,
  output logic [3:0]                            back_bank,
  output logic [WORD_WIDTH-1:0]                 back_data,
  output logic [2:0]                            back_undo,
  output logic                                  back_end_valid,
  output logic [2:0]                            back_end_class,

  output logic                                  grant_valid,
  input  logic                                  grant_ready,
  output logic [GRANT_WIDTH-1:0]                grant_data,
  output logic                                  taken_valid,
  output logic [3:0]                            taken_bank,
  output logic [2:0]                            taken_class,
  output logic                                  presented_valid,
  output logic [3:0]                            presented_bank,
  output logic [2:0]                            presented_class
);

  localparam int LEVELS = 7;

  function automatic logic [7:0] first_class(input logic [7:0] request);
    logic [7:0] result;
    logic       seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      result[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return result;
  endfunction

  function automatic logic [2:0] class_index(input logic [7:0] one_hot);
    logic [2:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result | ({3{one_hot[i]}} & 3'(i));
    end
    return result;
  endfunction

  function automatic logic [3:0] bank_index(input logic [NUM_BANKS-1:0] one_hot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      result = result | ({4{one_hot[i]}} & 4'(i));
    end
    return result;
  endfunction

  // flush and take-back state per class
  logic [7:0] xoff_seen;
  logic [7:0] flush_pending;
  logic [7:0] takeback;
  logic [7:0] block;
  logic [7:0] present_block;
  logic [7:0] epoch;
  logic [7:0] flush_grant;
  logic [7:0] back_end_grant;
  logic [7:0] present;

  // stage A stops picking a class one cycle before its xoff rises, and the
  // output stage one cycle after, so the last word picked before the mask is
  // still presented
  assign block = xoff_ahead | xoff | flush_pending | takeback;
  assign present_block = xoff_seen | flush_pending | takeback;

  // credit stores, with the eligibility of each head in flops
  logic [NUM_BANKS-1:0][7:0] head_valid;
  logic [NUM_BANKS-1:0][7:0] head_current;
  logic [NUM_BANKS-1:0][7:0] head_next;
  logic [NUM_BANKS-1:0][7:0] head_last;
  logic [NUM_BANKS-1:0][7:0][2:0] head_round;
  logic [NUM_BANKS-1:0][7:0] pop;
  logic [7:0]                advance;
  logic [7:0]                round_back;
  logic [2:0]                back_round;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    prq_arb_credit store (
      .core_clk      (core_clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .credit_valid  (credit_valid[b]),
      .credit_class  (credit_class[b]),
      .credit_round  (credit_round[b]),
      .credit_last   (credit_last[b]),
      .credit_epoch  (credit_epoch[b]),
      .epoch         (epoch),
      .round_current (round_current),
      .advance       (advance),
      .pop           (pop[b]),
      .clear         (flush_grant),
      .head_valid    (head_valid[b]),
      .head_current  (head_current[b]),
      .head_next     (head_next[b]),
      .head_last     (head_last[b]),
      .head_round    (head_round[b])
    );
  end

  // an idle class steps its round only after 16 cycles without a credit or a
  // hold, and then once in 16 cycles, so that a list that starts while the
  // class is idle sends credits of the round it was given, and a list whose
  // round looks too far ahead still comes into the window. a resumed list's
  // first credits are still on their way when the hold ends, and a step then
  // would cost the list a round
  logic [7:0][3:0] idle_count;
  logic [7:0]      idle_step;

  // stage A: banks holding a credit of the current round, or of the next
  // round for the case that the round advances in this cycle
  logic [7:0][NUM_BANKS-1:0] eligible_current;
  logic [7:0][NUM_BANKS-1:0] eligible_next;
  logic [7:0][NUM_BANKS-1:0] request_current;
  logic [7:0][NUM_BANKS-1:0] request_next;
  logic [7:0][NUM_BANKS-1:0] more_current;
  logic [7:0][NUM_BANKS-1:0] more_next;
  logic [7:0][NUM_BANKS-1:0] holding;
  logic [NUM_BANKS-1:0][7:0] mid;
  logic [7:0][NUM_BANKS-1:0] mid_by_class;
  logic [7:0]                class_ready;
  logic                      space;
  logic                      pick_room;
  logic [7:0]                hold_round;
  logic [7:0]                lagging;
  logic [7:0]                pick_lagging;
  logic [7:0]                thaw;
  logic [7:0]                resume_any;
  logic [7:0]                resume_seen;
  logic [7:0][3:0]           xon_recent;
  logic [7:0]                xon_fall;

  // a paused class keeps its round until every bank has walked its park
  // list, since the banks' lists keep their rounds through the pause; the
  // banks report the walk a few cycles after xoff falls, which xon_recent covers.
  // each class waits on its own walks only, or a class whose walk ended would
  // keep its round, and the grant port idle, while another class walks
  assign xon_fall = xoff_seen & ~xoff;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      resume_any[c] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        resume_any[c] = resume_any[c] | resume_busy[b][c] | round_hold[b][c];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      resume_seen <= '0;
      xon_recent <= '0;
      thaw <= '0;
    end else begin
      resume_seen <= resume_any;
      for (int c = 0; c < 8; c++) begin
        xon_recent[c] <= {xon_recent[c][2:0], xon_fall[c]};
        thaw[c] <= xoff[c] | flush_pending[c] | takeback[c] |
                   (thaw[c] & (resume_seen[c] | xon_fall[c] | (|xon_recent[c])));
      end
    end
  end

  assign hold_round = xoff | flush_pending | takeback | thaw;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      idle_count <= '0;
      idle_step <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if ((|holding[c]) || hold_round[c] || idle_step[c]) begin
          idle_count[c] <= '0;
        end else begin
          idle_count[c] <= idle_count[c] + 4'd1;
        end
        idle_step[c] <= ~(|holding[c]) & ~hold_round[c] & ~idle_step[c] & (idle_count[c] == 4'd14);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        eligible_current[c][b] = head_current[b][c];
        eligible_next[c][b] = head_next[b][c];
        more_current[c][b] = head_current[b][c] & ~head_last[b][c];
        more_next[c][b] = head_next[b][c] & ~head_last[b][c];
        holding[c][b] = head_valid[b][c];
        mid_by_class[c][b] = mid[b][c];
      end
      advance[c] = ~(|eligible_current[c]) & ~(|mid_by_class[c]) & ((|holding[c]) | idle_step[c]) & ~hold_round[c] &
                   ~lagging[c] & ~pick_lagging[c];
      class_ready[c] = (advance[c] ? (|eligible_next[c]) : (|eligible_current[c])) & ~block[c];
      request_current[c] = (|more_current[c]) ? more_current[c] : eligible_current[c];
      request_next[c] = (|more_next[c]) ? more_next[c] : eligible_next[c];
    end
  end

  // bank pick of every class in parallel, round robin from the last pick.
  // banks with more words in the round go first, so that a bank with many
  // queues drains its candidates while the one-word banks are kept for its gaps
  logic [7:0][NUM_BANKS-1:0] above_bank;
  logic [7:0][NUM_BANKS-1:0] bank_current;
  logic [7:0][NUM_BANKS-1:0] bank_next;
  logic [7:0][NUM_BANKS-1:0] bank_choice;

  for (genvar c = 0; c < 8; c++) begin : class_bank
    prq_arb_rotate #(
      .WIDTH (NUM_BANKS)
    ) current_pick (
      .request    (request_current[c]),
      .above_last (above_bank[c]),
      .grant      (bank_current[c])
    );

    prq_arb_rotate #(
      .WIDTH (NUM_BANKS)
    ) next_pick (
      .request    (request_next[c]),
      .above_last (above_bank[c]),
      .grant      (bank_next[c])
    );

    assign bank_choice[c] = advance[c] ? bank_next[c] : bank_current[c];
  end

  // round of the credit that each class would pop, selected like its bank, so
  // a word taken back can give its round back to the class
  logic [7:0][2:0] round_choice;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      round_choice[c] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        round_choice[c] = round_choice[c] | ({3{bank_choice[c][b]}} & head_round[b][c]);
      end
    end
  end

  // ets class pick: classes with a positive deficit first, else the lowest
  // refill level that makes one positive, each level rotating from the last
  logic [5:0][7:0]        positive;
  logic [LEVELS-1:0][7:0] level_request;
  logic [LEVELS-1:0][7:0] level_grant;
  logic [LEVELS-1:0]      level_any;
  logic [7:0]             above_class;

  always_comb begin
    for (int l = 0; l < LEVELS - 1; l++) begin
      level_request[l] = class_ready & positive[l];
    end
    level_request[LEVELS-1] = class_ready;
    for (int l = 0; l < LEVELS; l++) begin
      level_any[l] = |level_request[l];
    end
  end

  for (genvar l = 0; l < LEVELS; l++) begin : level
    prq_arb_rotate #(
      .WIDTH (8)
    ) class_pick (
      .request    (level_request[l]),
      .above_last (above_class),
      .grant      (level_grant[l])
    );
  end

  logic [7:0]           class_choice;
  logic [2:0]           refill_level;
  logic                 refill;
  logic                 pick_next;
  logic [NUM_BANKS-1:0] bank_pick;
  logic [2:0]           round_pick;
  logic [7:0][NUM_BANKS-1:0] pop_by_class;

  always_comb begin
    class_choice = level_grant[LEVELS-1];
    refill_level = 3'(LEVELS - 1);
    for (int l = LEVELS - 2; l >= 0; l--) begin
      if (level_any[l]) begin
        class_choice = level_grant[l];
        refill_level = 3'(l);
      end
    end
    pick_next = (|class_ready) & pick_room;
    refill = pick_next & ~level_any[0];
  end

  // the pick room is applied to the chosen bank, not to the ready classes, so
  // that the room of a frame still in p0 can join late in the cycle
  always_comb begin
    bank_pick = '0;
    round_pick = '0;
    for (int c = 0; c < 8; c++) begin
      pop_by_class[c] = {NUM_BANKS{class_choice[c] & pick_room}} & bank_choice[c];
      for (int b = 0; b < NUM_BANKS; b++) begin
        pop[b][c] = pop_by_class[c][b];
      end
      bank_pick = bank_pick | pop_by_class[c];
      round_pick = round_pick | ({3{class_choice[c]}} & round_choice[c]);
    end
  end

  // round, mid flags and pointers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      round_current <= '0;
      mid <= '0;
      above_bank <= '0;
      above_class <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (round_back[c]) begin
          round_current[c] <= back_round;
        end else begin
          round_current[c] <= round_current[c] + 3'(advance[c]);
        end
        // a bank with queues left holds no credit between its last word of
        // one round and its first of the next, so it stays mid from the
        // advance until a credit of it is in
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (flush_grant[c]) begin
            mid[b][c] <= 1'b0;
          end else if (pop[b][c]) begin
            mid[b][c] <= ~head_last[b][c];
          end else begin
            mid[b][c] <= queues_listed[b][c] & ~head_valid[b][c] & (mid[b][c] | advance[c]);
          end
        end
        if (class_choice[c] && pick_room) begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            above_bank[c][b] <= |(bank_choice[c] & ((NUM_BANKS'(1) << b) - NUM_BANKS'(1)));
          end
        end
      end
      if (pick_next) begin
        for (int c = 0; c < 8; c++) begin
          above_class[c] <= |(class_choice & ((8'd1 << c) - 8'd1));
        end
      end
    end
  end

  // a word taken back reopens its round: the class round steps back to the
  // oldest round of the words that come back, or a list returned to that round
  // would catch up to the class at its next word and lose the rounds between
  logic [2:0] back_class;
  logic [2:0] back_behind;
  logic       back_reopens;

  assign back_class = back_data[WORD_CLASS_LSB +: WORD_CLASS_WIDTH];
  assign back_behind = round_current[back_class] - back_round;
  assign back_reopens = back_valid & (back_behind != 3'd0) & (back_behind <= 3'd3);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      round_back[c] = back_reopens & (back_class == 3'(c));
    end
  end

  // pick register, broadcast to the banks
  logic [NUM_BANKS-1:0] pick_select;
  logic [2:0]           pick_round;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pick_valid <= 1'b0;
      pick_bank <= '0;
      pick_class <= '0;
      pick_select <= '0;
      pick_round <= '0;
    end else begin
      pick_valid <= pick_next;
      pick_bank <= bank_index(bank_pick);
      pick_class <= class_index(class_choice);
      pick_select <= bank_pick;
      pick_round <= round_pick;
    end
  end

  // a word in the pick register three rounds behind holds its class round
  // like one in the output stage
  logic pick_lags;

  assign pick_lags = pick_valid & (round_current[pick_class] - pick_round == 3'd3);

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      pick_lagging[c] = pick_lags & (pick_class == 3'(c));
    end
  end

  // return stage: the picked bank drives its word register
  logic                   return_valid;
  logic [NUM_BANKS-1:0]   return_select;
  logic [3:0]             return_bank;
  logic [2:0]             return_class;
  logic [2:0]             return_round;
  logic [WORD_WIDTH-1:0]  arrival_word;
  logic [2:0]             arrival_undo;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_valid <= 1'b0;
      return_select <= '0;
      return_bank <= '0;
      return_class <= '0;
      return_round <= '0;
    end else begin
      return_valid <= pick_valid;
      return_select <= pick_select;
      return_bank <= pick_bank;
      return_class <= pick_class;
      return_round <= pick_round;
    end
  end

  always_comb begin
    arrival_word = '0;
    arrival_undo = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      arrival_word = arrival_word | ({WORD_WIDTH{return_select[b]}} & word_data[b]);
      arrival_undo = arrival_undo | ({3{return_select[b]}} & word_undo[b]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (word_valid == return_select);
    end
  end

  // output stage
  logic [1:0] leave;
  logic [3:0] room;
  logic [7:0] flush_soon;
  logic [7:0] fifo_holding;

  prq_arb_output #(.NUM_BANKS(NUM_BANKS)) output_stage (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .arrival_valid (return_valid),
    .arrival_class (return_class),
    .arrival_bank  (return_bank),
    .arrival_word  (arrival_word),
    .arrival_undo  (arrival_undo),
    .arrival_round (return_round),
    .round_current (round_current),
    .block         (present_block),
    .takeback      (takeback),
    .flush_now     (flush_grant),
    .flush_soon    (flush_soon),
    .present       (present),
    .leave         (leave),
    .room          (room),
    .holding       (fifo_holding),
    .lagging       (lagging),
    .back_valid    (back_valid),
    .back_bank     (back_bank),
    .back_data     (back_data),
    .back_undo     (back_undo),
    .back_round    (back_round),
    .grant_valid   (grant_valid),
    .grant_ready   (grant_ready),
    .grant_data    (grant_data),
    .taken_valid   (taken_valid),
    .taken_bank    (taken_bank),
    .taken_class   (taken_class),
    .presented_valid (presented_valid),
    .presented_bank  (presented_bank),
    .presented_class (presented_class)
  );

  // words picked and not yet out of the output stage; a word leaving counts
  // one cycle late, which keeps grant_ready out of the loop
  logic [3:0] reserved;
  logic [3:0] reserved_next;

  assign reserved_next = reserved + 4'(pick_next) - 4'(leave);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // room for the next pick. a word picked now lands in the output stage three
  // edges on, and the words that take-back is sure to remove by then are free
  // places already. without them a take-back that emptied a full output stage
  // left the grant register idle while the pick pipeline refilled. the limits
  // for each room come from flops, and the room flags and this cycle's pick only
  // select among them, so stage A sees a flop
  logic [3:0] pending;
  logic [4:0] fits_idle;
  logic [4:0] fits_pick;
  logic       space_idle;
  logic       space_pick;

  assign pending = reserved - 4'(leave);

  always_comb begin
    for (int k = 0; k <= 4; k++) begin
      fits_idle[k] = pending < 4'(8 + k);
      fits_pick[k] = pending < 4'(7 + k);
    end
  end

  assign space_idle = fits_idle[0] | (|(fits_idle[4:1] & room));
  assign space_pick = fits_pick[0] | (|(fits_pick[4:1] & room));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      space <= 1'b1;
    end else if (pick_next) begin
      space <= space_pick;
    end else begin
      space <= space_idle;
    end
  end

  // ets deficits, charged one cycle after a word arrives and refunded one
  // cycle after it is taken back, to keep the word mux out of the deficit adders
  logic        charge_valid;
  logic [2:0]  charge_class;
  logic [12:0] charge_bytes;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= return_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    charge_class <= return_class;
    charge_bytes <= size_bytes(arrival_word[WORD_SIZE_LSB +: WORD_SIZE_WIDTH]);
  end

  prq_arb_ets ets (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .ets_weight   (ets_weight),
    .charge_valid (charge_valid),
    .charge_class (charge_class),
    .charge_bytes (charge_bytes),
    .refund_valid (back_valid),
    .refund_class (back_data[WORD_CLASS_LSB +: WORD_CLASS_WIDTH]),
    .refund_bytes (size_bytes(back_data[WORD_SIZE_LSB +: WORD_SIZE_WIDTH])),
    .refill       (refill),
    .refill_level (refill_level),
    .refill_class (class_ready),
    .positive     (positive)
  );

  // flush at the rise of xoff; a rise while the class is still taking back
  // words needs none, since the class has had no credit since its flush
  logic [7:0] rise;
  logic [7:0] flush_want;
  logic [7:0] flush_holding;
  logic [7:0] soon_want;
  logic [7:0] soon_holding;
  logic [7:0] back_end_want;
  logic [7:0] picked_class;
  logic [7:0] takeback_next;

  // classes with a word in the fifo are flushed first, lowest first, then the
  // rest. the pick room counts on the class flushed next having a word to give
  // back, and a frame that also names an empty lower class would otherwise
  // delay that word by a cycle
  assign rise = xoff & ~xoff_seen;
  assign flush_want = flush_pending | (rise & ~takeback);
  assign flush_holding = flush_want & fifo_holding;
  assign flush_grant = (|flush_holding) ? first_class(flush_holding) : first_class(flush_want);
  assign takeback_next = (takeback & ~back_end_grant) | flush_grant;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      picked_class[c] = pick_valid & (pick_class == 3'(c));
    end
  end

  // the class whose flush goes out at the next edge, for the pick room. a word
  // arriving now is in the fifo then, so the arriving word counts as holding
  assign soon_want = (flush_want & ~flush_grant) | (xoff_ahead & ~xoff & ~takeback_next);
  assign soon_holding = soon_want & present;
  assign flush_soon = (|soon_holding) ? first_class(soon_holding) : first_class(soon_want);

  assign back_end_want = takeback & ~present & ~picked_class;
  assign back_end_grant = first_class(back_end_want);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      xoff_seen <= '0;
      flush_pending <= '0;
      takeback <= '0;
      epoch <= '0;
      flush_valid <= 1'b0;
      flush_class <= '0;
      back_end_valid <= 1'b0;
      back_end_class <= '0;
    end else begin
      xoff_seen <= xoff;
      flush_pending <= flush_want & ~flush_grant;
      takeback <= takeback_next;
      epoch <= epoch ^ flush_grant;
      flush_valid <= |flush_grant;
      flush_class <= class_index(flush_grant);
      back_end_valid <= |back_end_grant;
      back_end_class <= class_index(back_end_grant);
    end
  end

  // a frame in p0 that pauses a class holding words in the fifo makes room
  // for a pick in this very cycle. when no other flush waits, a class of the
  // frame with a word in the fifo is flushed at the next edge but one, and one
  // of those words is granted or taken back by the time the word picked now
  // arrives. after a long stall the fifo is full, and without this pick the
  // grant register ran dry once the words ahead of the paused ones had gone
  logic [7:0] pause_fresh;
  logic       pause_room;

  assign pause_fresh = xoff_ahead & ~xoff;
  assign pause_room = (|(pause_fresh & fifo_holding & ~takeback)) & ~(|(flush_want & ~flush_grant)) &
                      fits_idle[1];
  assign pick_room = space | pause_room;

endmodule
