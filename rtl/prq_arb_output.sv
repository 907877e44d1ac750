module prq_arb_output
  import prq_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   arrival_valid,
  input  logic [2:0]             arrival_class,
  input  logic [3:0]             arrival_bank,
  input  logic [WORD_WIDTH-1:0]  arrival_word,
  input  logic [2:0]             arrival_undo,
  input  logic [2:0]             arrival_round,
  input  logic [7:0][2:0]        round_current,

  input  logic [7:0]             block,
  input  logic [7:0]             takeback,
  input  logic [7:0]             flush_now,
  input  logic [7:0]             flush_soon,
  output logic [7:0]             present,
  output logic [1:0]             leave,
  output logic [3:0]             room,
  output logic [7:0]             holding,
  output logic [7:0]             lagging,

  output logic                   back_valid,
  output logic [3:0]             back_bank,
  output logic [WORD_WIDTH-1:0]  back_data,
  output logic [2:0]             back_undo,
  output logic [2:0]             back_round,

  output logic                   grant_valid,
  input  logic                   grant_ready,
  output logic [GRANT_WIDTH-1:0] grant_data,
  output logic                   taken_valid,
  output logic [3:0]             taken_bank,
  output logic [2:0]             taken_class,
  output logic                   presented_valid,
  output logic [3:0]             presented_bank,
  output logic [2:0]             presented_class
);

  typedef struct packed {
    logic [3:0]             bank;
    logic [2:0]             round;
    logic [2:0]             undo;
    logic [WORD_WIDTH-1:0]  word;
  } slot_t;

  function automatic logic [OUTPUT_DEPTH-1:0] first_one(input logic [OUTPUT_DEPTH-1:0] request);
    logic [OUTPUT_DEPTH-1:0] result;
    logic                    seen;
    seen = 1'b0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      result[i] = request[i] & ~seen;
      seen = seen | request[i];
    end
    return result;
  endfunction

  slot_t [OUTPUT_DEPTH-1:0]      entry;
  logic  [OUTPUT_DEPTH-1:0]      valid;
  logic  [OUTPUT_DEPTH-1:0][2:0] entry_class;
  slot_t                         arrival;

  assign arrival.bank = arrival_bank;
  assign arrival.round = arrival_round;
  assign arrival.undo = arrival_undo;
  assign arrival.word = arrival_word;

  always_comb begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      entry_class[i] = entry[i].word[WORD_CLASS_LSB +: WORD_CLASS_WIDTH];
    end
  end

  // presentable words and words to take back; the arriving word is the
  // youngest, and its class comes from the pick pipeline
  logic [OUTPUT_DEPTH-1:0] presentable;
  logic [OUTPUT_DEPTH-1:0] returnable;
  logic                    arrival_presentable;
  logic                    arrival_returnable;

  always_comb begin
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      presentable[i] = valid[i] & ~block[entry_class[i]];
      returnable[i] = valid[i] & takeback[entry_class[i]];
    end
  end

  assign arrival_presentable = arrival_valid & ~block[arrival_class];
  assign arrival_returnable = arrival_valid & takeback[arrival_class];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      present[c] = arrival_valid & (arrival_class == 3'(c));
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        present[c] = present[c] | (valid[i] & (entry_class[i] == 3'(c)));
      end
    end
  end

  // words sure to leave in the next four edges whatever grant_ready does, as
  // flags of at least 1 to 4. take-back runs at one word an edge while any word
  // is returnable, so the words of a class taking back now cover four edges,
  // those of the class flushed now three (one may still be granted at the flush
  // edge), and those of the class flushed next two. the words of each class are
  // counted from flops, and the class states select among the counts last
  logic [7:0][3:0] class_count;
  logic [7:0][3:0] class_room;

  // classes with a word in the fifo itself, not arriving
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      holding[c] = 1'b0;
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        holding[c] = holding[c] | (valid[i] & (entry_class[i] == 3'(c)));
      end
    end
  end

  // classes with a word three rounds behind their round, in the fifo or
  // arriving. a take-back steps the class back three rounds at most, so the
  // class keeps its round until such a word has left
  logic [OUTPUT_DEPTH-1:0] entry_lags;
  logic                    arrival_lags;

  logic [7:0][2:0] lag_round;

  // the round three behind each class, formed once per class
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      lag_round[c] = round_current[c] - 3'd3;
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      entry_lags[i] = valid[i] & (entry[i].round == lag_round[entry_class[i]]);
    end
    arrival_lags = arrival_valid & (arrival_round == lag_round[arrival_class]);
    for (int c = 0; c < 8; c++) begin
      lagging[c] = arrival_lags & (arrival_class == 3'(c));
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        lagging[c] = lagging[c] | (entry_lags[i] & (entry_class[i] == 3'(c)));
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      class_count[c] = 4'(arrival_valid & (arrival_class == 3'(c)));
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        class_count[c] = class_count[c] + 4'(valid[i] & (entry_class[i] == 3'(c)));
      end
      class_room[c][0] = (class_count[c] != '0) & (takeback[c] | flush_now[c] | flush_soon[c]);
      class_room[c][1] = (class_count[c] >= 4'd2) & (takeback[c] | flush_now[c] | flush_soon[c]);
      class_room[c][2] = (class_count[c] >= 4'd3) & (takeback[c] | flush_now[c]);
      class_room[c][3] = (class_count[c] >= 4'd4) & takeback[c];
    end
  end

  always_comb begin
    room = '0;
    for (int c = 0; c < 8; c++) begin
      room = room | class_room[c];
    end
  end

  // the grant register takes the oldest presentable word whenever it is free,
  // and one word a cycle is taken back regardless of grant_ready
  logic                    grant_free;
  logic                    grant_held;
  logic                    grant_load;
  logic                    grant_from_fifo;
  logic                    grant_from_arrival;
  logic [OUTPUT_DEPTH-1:0] grant_first;
  logic                    back_take;
  logic                    back_from_fifo;
  logic                    back_from_arrival;
  logic [OUTPUT_DEPTH-1:0] back_pick;
  logic                    arrival_kept;

  assign grant_free = ~grant_held | grant_ready;
  assign grant_from_fifo = |presentable;
  assign grant_from_arrival = ~grant_from_fifo & arrival_presentable;
  assign grant_load = grant_free & (grant_from_fifo | arrival_presentable);
  assign grant_first = first_one(presentable);
  assign back_from_fifo = |returnable;
  assign back_from_arrival = ~back_from_fifo & arrival_returnable;
  assign back_take = back_from_fifo | arrival_returnable;
  assign back_pick = first_one(returnable);
  assign arrival_kept = arrival_valid & ~(grant_free & grant_from_arrival) & ~back_from_arrival;

  slot_t grant_slot;
  slot_t back_slot;

  always_comb begin
    grant_slot = '0;
    back_slot = '0;
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      grant_slot = grant_slot | ({$bits(slot_t){grant_first[i]}} & entry[i]);
      back_slot = back_slot | ({$bits(slot_t){back_pick[i]}} & entry[i]);
    end
    if (grant_from_arrival) begin
      grant_slot = arrival;
    end
    if (back_from_arrival) begin
      back_slot = arrival;
    end
  end

  // compaction of the fifo: the word taken back leaves first, then the word
  // the grant register takes, and the arriving word takes the first free
  // entry. each entry takes the entry zero, one or two places above it in one
  // select, and grant_ready steers only the choice of select
  slot_t [OUTPUT_DEPTH+1:0] source;
  logic  [OUTPUT_DEPTH+1:0] source_valid;
  logic  [OUTPUT_DEPTH:0]   source_grant;
  logic  [OUTPUT_DEPTH:0]   after_back;
  logic  [OUTPUT_DEPTH-1:0] held_grant;
  logic  [OUTPUT_DEPTH-1:0] after_grant;
  logic  [OUTPUT_DEPTH-1:0] shift_none;
  logic  [OUTPUT_DEPTH-1:0] shift_one;
  logic  [OUTPUT_DEPTH-1:0] shift_two;
  slot_t [OUTPUT_DEPTH-1:0] kept;
  logic  [OUTPUT_DEPTH-1:0] kept_valid;
  logic  [OUTPUT_DEPTH-1:0] kept_below;
  slot_t [OUTPUT_DEPTH-1:0] entry_next;
  logic  [OUTPUT_DEPTH-1:0] valid_next;

  always_comb begin
    logic seen_back;
    logic seen_grant;
    logic granted;
    source = '0;
    source_valid = '0;
    source_grant = '0;
    source[OUTPUT_DEPTH-1:0] = entry;
    source_valid[OUTPUT_DEPTH-1:0] = valid;
    source_grant[OUTPUT_DEPTH-1:0] = grant_first;
    seen_back = 1'b0;
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      seen_back = seen_back | back_pick[k];
      after_back[k] = seen_back;
      held_grant[k] = after_back[k] ? source_grant[k+1] : source_grant[k];
    end
    after_back[OUTPUT_DEPTH] = seen_back;
    seen_grant = 1'b0;
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      seen_grant = seen_grant | held_grant[k];
      after_grant[k] = seen_grant;
      granted = grant_free & after_grant[k];
      shift_none[k] = ~granted & ~after_back[k];
      shift_one[k] = granted ? ~after_back[k+1] : after_back[k];
      shift_two[k] = granted & after_back[k+1];
      kept[k] = ({$bits(slot_t){shift_none[k]}} & source[k]) |
                ({$bits(slot_t){shift_one[k]}} & source[k+1]) |
                ({$bits(slot_t){shift_two[k]}} & source[k+2]);
      kept_valid[k] = (shift_none[k] & source_valid[k]) | (shift_one[k] & source_valid[k+1]) |
                      (shift_two[k] & source_valid[k+2]);
    end
  end

  assign kept_below = {kept_valid[OUTPUT_DEPTH-2:0], 1'b1};

  always_comb begin
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      entry_next[k] = kept_valid[k] ? kept[k] : arrival;
      valid_next[k] = kept_valid[k] | (arrival_kept & kept_below[k]);
    end
  end

  logic fifo_enable;
  logic fifo_clock;

  assign fifo_enable = arrival_valid | back_from_fifo | (grant_free & grant_from_fifo);

  prq_clock_gate fifo_gate (
    .clock       (core_clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clock (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    entry <= entry_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  // the pick limit leaves room for every word in flight
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(arrival_kept && (&kept_valid)));
    end
  end

  // grant register
  logic grant_clock;

  prq_clock_gate grant_gate (
    .clock       (core_clk),
    .enable      (grant_load),
    .test_enable (scan_en),
    .gated_clock (grant_clock)
  );

  logic [3:0] grant_bank;

  always_ff @(posedge grant_clock) begin
    grant_data <= grant_word(grant_slot.word, grant_slot.bank, NUM_BANKS);
    grant_bank <= grant_slot.bank;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant_held <= 1'b0;
    end else begin
      grant_held <= grant_load | (grant_held & ~grant_ready);
    end
  end

  // the register clears only at the edge after the reset acts, so the reset term keeps a word from being taken
  // in the reset's first cycle
  assign grant_valid = grant_held & ~core_reset;

  // bank and class of each word taken, one cycle later
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= grant_held & grant_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    taken_bank <= grant_bank;
    taken_class <= grant_data[GRANT_CLASS_LSB +: GRANT_CLASS_WIDTH];
  end

  // bank and class of each word loaded into the grant register, one cycle
  // later, read from the register itself
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      presented_valid <= 1'b0;
    end else begin
      presented_valid <= grant_load;
    end
  end

  assign presented_bank = grant_bank;
  assign presented_class = grant_data[GRANT_CLASS_LSB +: GRANT_CLASS_WIDTH];

  // take-back register
  logic back_clock;

  prq_clock_gate back_gate (
    .clock       (core_clk),
    .enable      (back_take),
    .test_enable (scan_en),
    .gated_clock (back_clock)
  );

  always_ff @(posedge back_clock) begin
    back_bank <= back_slot.bank;
    back_round <= back_slot.round;
    back_undo <= back_slot.undo;
    back_data <= back_slot.word;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      back_valid <= 1'b0;
      leave <= '0;
    end else begin
      back_valid <= back_take;
      leave <= 2'(grant_load) + 2'(back_take);
    end
  end

endmodule
