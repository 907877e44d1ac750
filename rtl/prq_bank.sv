module prq_bank
  import prq_pkg::*;
#(
  parameter int         NUM_BANKS = 8,
  parameter logic [3:0] BANK = 4'd0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic            scan_en,

  // enqueue broadcast and credit
  input  logic            enqueue_valid,
  input  logic [3:0]      enqueue_bank,
  input  logic [6:0]      enqueue_index,
  input  logic [22:0]     enqueue_bytes,
  output logic            enqueue_credit,

  // queue config access
  input  logic            config_valid,
  input  logic            config_write,
  input  logic [3:0]      config_bank,
  input  logic [6:0]      config_index,
  input  logic [7:0]      config_quantum,
  input  logic [2:0]      config_class,
  output logic            config_done,
  output logic [7:0]      config_read_quantum,
  output logic [2:0]      config_read_class,

  // status
  output logic [7:0]      parked_count,
  output logic [7:0]      resume_busy,
  output logic [7:0]      round_hold,
  output logic [7:0]      queues_listed,
  output logic            init_busy,
  output logic            saturated_event,

  // credits and returned words
  output logic            credit_valid,
  output logic [2:0]      credit_class,
  output logic [2:0]      credit_round,
  output logic            credit_last,
  output logic            credit_epoch,
  output logic            word_valid,
  output logic [WORD_WIDTH-1:0] word_data,
  output logic [2:0]      word_undo,

  // picks, flushes and take-backs
  input  logic            pick_valid,
  input  logic [3:0]      pick_bank,
  input  logic [2:0]      pick_class,
  input  logic            flush_valid,
  input  logic [2:0]      flush_class,
  input  logic [7:0][2:0] round_current,
  input  logic            back_valid,
  input  logic [3:0]      back_bank,
  input  logic [WORD_WIDTH-1:0] back_data,
  input  logic [2:0]      back_undo,
  input  logic            back_end_valid,
  input  logic [2:0]      back_end_class,
  input  logic            taken_valid,
  input  logic [3:0]      taken_bank,
  input  logic [2:0]      taken_class,
  input  logic            presented_valid,
  input  logic [3:0]      presented_bank,
  input  logic [2:0]      presented_class,
  input  logic [7:0]      xoff
);

  localparam int CLASSES = 8;
  localparam int CANDIDATES = 4;
  localparam int BACK_DEPTH = 8;
  localparam int WRITE_DEPTH = 4;

  // a removed queue's PK word, while it holds no parked word: the deficit that the removal left, the class of
  // the list it left, the stamp of its last word and whether its visit formed a word. the record's upper bits
  // ride in the link bits of the PK write registers and land in spare bits from 30 up, and the stamp's top
  // twelve bits ride above the mark and land from bit 45 up
  localparam int PK_DEFICIT_LSB = 0;
  localparam int RECORD_LSB = 16;
  localparam int STAMP_WIDTH = 21;
  localparam int STAMP_LOW_WIDTH = 9;
  localparam int STAMP_HIGH_WIDTH = STAMP_WIDTH - STAMP_LOW_WIDTH;
  localparam int RECORD_WIDTH = STAMP_LOW_WIDTH + 4;
  localparam int RECORD_HIGH_WIDTH = RECORD_WIDTH - 6;
  localparam int PK_RECORD_HIGH_LSB = 30;
  localparam logic [63:0] PK_RECORD_MASK = ((64'd1 << RECORD_HIGH_WIDTH) - 64'd1) << PK_RECORD_HIGH_LSB;
  localparam logic [63:0] PK_RECORD_VALID_MASK = 64'd1 << (PK_RECORD_HIGH_LSB + RECORD_HIGH_WIDTH - 1);
  // the mark of a queue whose word came back in this pause, and the queue
  // before it in the order of the returns, written with the size field
  localparam int PK_MARK_BIT = 37;
  localparam int PK_PREV_LSB = 38;
  localparam logic [63:0] PK_MARK_MASK = 64'd1 << PK_MARK_BIT;
  localparam logic [63:0] PK_PREV_MASK = 64'h7f << PK_PREV_LSB;
  localparam int PK_STAMP_HIGH_LSB = 45;
  localparam int DATA_STAMP_HIGH_LSB = 37;
  localparam logic [63:0] PK_STAMP_HIGH_MASK = ((64'd1 << STAMP_HIGH_WIDTH) - 64'd1) << PK_STAMP_HIGH_LSB;

  // what forming a word did beyond its bytes, undone when the word comes back
  localparam int UNDO_CLOSED = 0;
  localparam int UNDO_OWED = 1;
  localparam int UNDO_ENDED = 2;

  // qs write groups
  localparam logic [2:0] GROUP_CONFIG = 3'b001;
  localparam logic [2:0] GROUP_STATE = 3'b010;
  localparam logic [2:0] GROUP_LINK = 3'b100;

  typedef enum logic {
    MEMBER_IDLE = 1'b0,
    MEMBER_LISTED = 1'b1
  } member_t;

  typedef enum logic [2:0] {
    MODE_RUN = 3'd0,
    MODE_PARK = 3'd1,
    MODE_DRAIN = 3'd2,
    MODE_PARKED = 3'd3,
    MODE_WALK = 3'd4
  } mode_t;

  typedef struct packed {
    logic [15:0] deficit;
    logic [28:0] backlog;
    logic [2:0]  round;
    logic [7:0]  quantum;
    logic [6:0]  link;
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [6:0]  first_parked;
    logic [6:0]  last_parked;
    logic [6:0]  last_of_round;
  } record_t;

  typedef enum logic [3:0] {
    OP_NONE = 4'd0,
    OP_ENQUEUE = 4'd1,
    OP_BACK = 4'd2,
    OP_REFUND = 4'd3,
    OP_END = 4'd4,
    OP_LOAD = 4'd5,
    OP_FETCH = 4'd6,
    OP_RELEASE = 4'd7,
    OP_DRAIN = 4'd8,
    OP_WALK = 4'd9,
    OP_CONFIG_READ = 4'd10,
    OP_CONFIG_WRITE = 4'd11,
    OP_PEEK = 4'd12,
    OP_SCRUB = 4'd13
  } op_t;

  function automatic logic [9:0] quantum_units(input logic [7:0] quantum);
    return {2'b00, (quantum < 8'd64) ? 8'd64 : quantum};
  endfunction

  function automatic logic [15:0] quantum_bytes(input logic [7:0] quantum);
    return {quantum_units(quantum), 6'b000000};
  endfunction

  // sums with a quantum, whose bytes have their low six bits zero, on the upper ten bits alone
  function automatic logic [15:0] quantum_add(input logic [15:0] deficit, input logic [9:0] units);
    logic [10:0] sum;
    sum = {1'b0, deficit[15:6]} + {1'b0, units};
    return sum[10] ? 16'hffff : {sum[9:0], deficit[5:0]};
  endfunction

  function automatic logic [15:0] quantum_less(input logic [15:0] deficit, input logic [9:0] units);
    return {deficit[15:6] - units, deficit[5:0]};
  endfunction

  function automatic logic [29:0] backlog_add(input logic [28:0] backlog, input logic [22:0] amount);
    logic [29:0] sum;
    sum = {1'b0, backlog} + {7'd0, amount};
    return sum[29] ? {1'b1, BACKLOG_MAX} : sum;
  endfunction

  // the deficit covers the next segment, min(backlog, 4096)
  function automatic logic covers(input logic [15:0] deficit, input logic [28:0] backlog);
    logic result;
    if (backlog == '0) begin
      result = 1'b0;
    end else if (backlog[28:12] != '0) begin
      result = deficit[15:12] != '0;
    end else begin
      result = deficit >= {4'd0, backlog[11:0]};
    end
    return result;
  endfunction

  // after one covered segment the visit is over: backlog gone or next segment not covered
  function automatic logic ends_after(input logic [15:0] deficit, input logic [28:0] backlog);
    logic result;
    if (backlog <= 29'd4096) begin
      result = 1'b1;
    end else if (backlog[28:13] != '0) begin
      result = deficit[15:13] == '0;
    end else begin
      result = deficit < backlog[15:0];
    end
    return result;
  endfunction

  // rounds 3 or 4 ahead of the centre's are out of the window
  function automatic logic round_open(input logic [2:0] list_round, input logic [2:0] current);
    logic [2:0] distance;
    distance = list_round - current;
    return distance != 3'd3 && distance != 3'd4;
  endfunction

  // a list that fell behind the centre catches up to it
  function automatic logic [2:0] round_advance(input logic [2:0] list_round, input logic [2:0] current);
    logic [2:0] following;
    logic [2:0] distance;
    following = list_round + 3'd1;
    distance = following - current;
    return (distance >= 3'd5) ? current : following;
  endfunction

  function automatic logic [63:0] group_mask(input logic [2:0] groups);
    logic [63:0] mask;
    mask = '0;
    if (groups[0]) begin
      mask = mask | QS_CONFIG_MASK;
    end
    if (groups[1]) begin
      mask = mask | QS_STATE_MASK;
    end
    if (groups[2]) begin
      mask = mask | QS_LINK_MASK;
    end
    return mask;
  endfunction

  function automatic logic service_op(input op_t kind);
    return (kind == OP_BACK) | (kind == OP_REFUND) | (kind == OP_RELEASE) | (kind == OP_DRAIN) | (kind == OP_WALK);
  endfunction

  function automatic logic [62:0] state_word(input logic [15:0] deficit, input logic [28:0] backlog, input logic [6:0] link);
    logic [62:0] word;
    word = '0;
    word[QS_DEFICIT_LSB +: QS_DEFICIT_WIDTH] = deficit;
    word[QS_BACKLOG_LSB +: QS_BACKLOG_WIDTH] = backlog;
    word[QS_LINK_LSB +: QS_LINK_WIDTH] = link;
    return word;
  endfunction

  // input registers
  logic            flush_seen;
  logic [2:0]      flush_seen_class;
  logic            back_seen;
  logic            taken_seen;
  logic [2:0]      taken_seen_class;
  logic            presented_seen;
  logic [2:0]      presented_seen_class;
  logic [WORD_WIDTH-1:0] back_seen_data;
  logic [2:0]      back_seen_undo;
  logic            back_end_seen;
  logic [2:0]      back_end_seen_class;
  logic [7:0][2:0] round_seen;
  logic [7:0]      paused;
  logic            config_seen;
  logic            config_seen_write;
  logic [6:0]      config_seen_index;
  logic [7:0]      config_seen_quantum;
  logic [2:0]      config_seen_class;

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_seen <= 1'b0;
      back_seen <= 1'b0;
      taken_seen <= 1'b0;
      presented_seen <= 1'b0;
      back_end_seen <= 1'b0;
      config_seen <= 1'b0;
      paused <= '0;
    end else begin
      flush_seen <= flush_valid;
      back_seen <= back_valid & (back_bank == BANK);
      taken_seen <= taken_valid & (taken_bank == BANK);
      presented_seen <= presented_valid & (presented_bank == BANK);
      back_end_seen <= back_end_valid;
      config_seen <= config_valid & (config_bank == BANK);
      paused <= xoff;
    end
  end

  always_ff @(posedge clock) begin
    flush_seen_class <= flush_class;
    back_seen_data <= back_data;
    taken_seen_class <= taken_class;
    presented_seen_class <= presented_class;
    back_seen_undo <= back_undo;
    back_end_seen_class <= back_end_class;
    round_seen <= round_current;
    config_seen_write <= config_write;
    config_seen_index <= config_index;
    config_seen_quantum <= config_quantum;
    config_seen_class <= config_class;
  end

  // enqueue buffer, oldest post in entry 0. a post leaves from the head when
  // its ENQUEUE op is in the second stage, or from any entry when the second
  // stage loads its queue as a head (pickup below), so one leaves a cycle at
  // most. the late first-stage choice only moves the head the first stage sees,
  // which keeps it off the buffer's shift selects and clock gates
  localparam int POSTS = 4;

  logic                  enqueue_push;
  logic                  enqueue_pop;
  logic [29:0]           enqueue_head;
  logic [2:0]            enqueue_count;
  logic [POSTS-1:0]      post_valid;
  logic                  post_leaving;
  logic [POSTS-1:0]      post_leave;
  logic [POSTS-1:0]      post_shift;
  logic [POSTS-1:0]      post_kept;
  logic [POSTS-1:0]      post_load;
  logic [POSTS-1:0]      post_clock;
  logic [29:0]           post_entry [POSTS];

  logic                  pickup;
  logic [POSTS-1:0]      pickup_match;
  logic [POSTS-1:0]      pickup_slot;
  logic [22:0]           pickup_bytes;

  assign enqueue_push = enqueue_valid & (enqueue_bank == BANK);
  assign enqueue_head = post_leaving ? post_entry[1] : post_entry[0];
  assign post_leave = pickup ? pickup_slot : {{(POSTS-1){1'b0}}, post_leaving};

  always_comb begin
    for (int i = 0; i < POSTS; i++) begin
      post_shift[i] = |(post_leave & POSTS'((2 << i) - 1));
      post_kept[i] = post_shift[i] ? ((i < POSTS - 1) ? post_valid[(i + 1) % POSTS] : 1'b0) : post_valid[i];
    end
    post_load = enqueue_push ? ({post_kept[POSTS-2:0], 1'b1} & ~post_kept) : '0;
    enqueue_count = '0;
    for (int i = 0; i < POSTS; i++) begin
      enqueue_count = enqueue_count + 3'(post_valid[i]);
    end
    enqueue_count = enqueue_count - 3'(post_leaving);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      post_valid <= '0;
    end else begin
      post_valid <= post_kept | post_load;
    end
  end

  for (genvar i = 0; i < POSTS; i++) begin : posts
    logic [29:0] data;

    prq_clock_gate gate (
      .clock       (clock),
      .enable      (post_load[i] | post_shift[i]),
      .test_enable (scan_en),
      .gated_clock (post_clock[i])
    );

    if (i < POSTS - 1) begin : moves
      always_ff @(posedge post_clock[i]) begin
        data <= post_load[i] ? {enqueue_index, enqueue_bytes} : post_entry[i+1];
      end
    end else begin : last
      always_ff @(posedge post_clock[i]) begin
        data <= {enqueue_index, enqueue_bytes};
      end
    end

    assign post_entry[i] = data;
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(enqueue_push && post_kept == '1)) else $error("enqueue buffer overflow");
      assert (!(enqueue_pop && (pickup || enqueue_count == '0))) else $error("enqueue buffer underflow");
    end
  end

  // taken-back words: undo bits, index, class, bytes, left
  logic        back_pop;
  logic [34:0] back_head;
  logic [3:0]  back_count;
  logic [34:0] back_entry;

  assign back_entry = {back_seen_undo,
                       back_seen_data[WORD_INDEX_LSB +: WORD_INDEX_WIDTH],
                       back_seen_data[WORD_CLASS_LSB +: WORD_CLASS_WIDTH],
                       back_seen_data[WORD_SIZE_LSB +: WORD_SIZE_WIDTH]};

  prq_bank_fifo #(.WIDTH(35), .DEPTH(BACK_DEPTH)) back_buffer (
    .clock     (clock),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (back_seen),
    .push_data (back_entry),
    .pop       (back_pop),
    .head_data (back_head),
    .count     (back_count)
  );

  // candidate words: fetched parked word, undo bits, index, size
  logic [7:0]        candidate_push;
  logic [32:0]       candidate_entry;
  logic [12:0]       candidate_bytes;
  logic [20:0]       candidate_left;
  logic [7:0]        candidate_pop;
  logic [7:0][32:0]  candidate_head;
  logic [7:0][2:0]   candidate_count;
  logic [7:0]        pick_pop;
  logic [7:0]        refund_pop;

  for (genvar c = 0; c < CLASSES; c++) begin : candidates
    prq_bank_fifo #(.WIDTH(33), .DEPTH(CANDIDATES)) fifo (
      .clock     (clock),
      .reset     (reset),
      .scan_en   (scan_en),
      .push      (candidate_push[c]),
      .push_data (candidate_entry),
      .pop       (candidate_pop[c]),
      .head_data (candidate_head[c]),
      .count     (candidate_count[c])
    );
  end

  assign candidate_pop = pick_pop | refund_pop;

  // head engines
  logic [7:0]       engine_valid;
  logic [15:0]      engine_deficit [8];
  logic [28:0]      engine_backlog [8];
  logic [7:0]       engine_quantum [8];
  logic [6:0]       engine_link [8];
  logic [7:0]       engine_held;
  logic [7:0]       engine_ending;
  logic [7:0]       engine_closing;
  logic [7:0]       engine_emptied;
  logic [7:0]       engine_open;
  logic [7:0]       engine_moved;

  // lists, rounds and modes
  logic [7:0]       active_valid;
  logic [6:0]       active_head [8];
  logic [6:0]       active_tail [8];
  logic [7:0]       park_valid;
  logic [6:0]       park_head [8];
  logic [6:0]       park_tail [8];
  logic [2:0]       list_round [8];
  logic [6:0]       round_end [8];
  logic [7:0]       owe_last;
  mode_t [7:0]      mode;
  logic [7:0]       epoch;
  logic [7:0][2:0]  ends_owed;
  logic [7:0]       flush_remembered;

  // a closing word that came back in this pause has set round_end back to its
  // queue; younger closing words leave it there
  logic [7:0]       round_end_restored;
  logic             round_end_back;

  // the queues whose words came back in this pause, first and last in the
  // order of their oldest words. each one's pk word holds a mark and the queue
  // before it in that order, and the walk links them in that order
  logic [7:0]       returns_valid;
  logic [7:0]       returns_back;
  logic [6:0]       returns_first [8];
  logic [6:0]       returns_last [8];
  logic [7:0]       split_seen;
  logic [7:0]       split_listed;
  logic             returned_word;
  logic             return_first;
  logic             refund_parks;
  logic [1:0]       refill_standing;
  logic             refill_live;
  logic             walk_marked;
  logic             walk_split;
  logic             walk_after;
  logic [7:0]       engine_marked;
  logic             release_rotates;

  // a post that starts a list emptied by words still out takes the seen
  // round. the list's own round is noted as its distance from the seen one,
  // with the number of the class's words out at the post that can still come
  // back, and the first returned word of the class adds the distance back
  // while that number is not zero, because only those words left the list
  // before the post
  logic             note_valid;
  logic [2:0]       note_class;
  logic [2:0]       note_offset;
  logic [3:0]       note_words;
  logic             note_fresh;
  logic             note_arm;
  logic [2:0]       note_arm_offset;
  logic [7:0]       note_ready;
  logic [4:0]       note_live;
  logic [4:0]       note_left;
  logic [1:0]       note_leaving;
  logic             note_apply;

  // the bank's word in the grant register, from the notice of its
  // presentation until the notice that it was taken
  logic             standing;
  logic [2:0]       standing_class;

  // words out of each class, and words of it granted, modulo 2^21. the grant port takes a class's words in the
  // order of their forming, and a word taken back or refunded is never granted, so the last word of a removed
  // queue is out until the granted count reaches its stamp, the granted count plus the words out at the removal.
  // a word that stands presented while younger ones are taken back therefore stays out. an idle queue whose
  // record is live and names another class than QS is pending, marked by the held bit of its membership. a post
  // to it first reads its record with a PEEK, whose result waits in the peek registers for the post's join
  logic [7:0][4:0]  out_count;
  logic [7:0][1:0]  departed;
  logic [7:0]       granted;
  logic [7:0][STAMP_WIDTH-1:0] granted_count;
  logic [RECORD_WIDTH-1:0] record;
  logic [2:0]       record_class;
  logic [STAMP_WIDTH-1:0] record_stamp;
  logic             record_valid;
  logic [2:0]       stamp_class;
  logic [STAMP_WIDTH-1:0] stamp_granted;
  logic [4:0]       stamp_out;
  logic [STAMP_WIDTH-1:0] stamp_last;
  logic [4:0]       stamp_near;
  logic             stamp_borrow;
  logic             stamp_close;
  logic             record_live;
  logic             record_spent;
  logic             peek_valid;
  logic             peek_fresh;
  logic [6:0]       peek_index;
  logic             peek_live;
  logic [2:0]       peek_class;
  logic             peek_set;
  logic             peek_set_live;
  logic [2:0]       peek_set_class;
  logic [6:0]       peek_set_index;
  logic             peek_busy;
  logic             peek_now;
  logic [7:0]       pending_count;
  logic             pending_set;
  logic             pending_clear;
  logic             pending_join;
  logic             removal_pending;

  // a resume that meets the drain of its class walks the drained queues back
  // beside the main op while the drain goes on, one step behind it
  logic [7:0]       chase;
  logic [6:0]       drain_end [8];
  logic [7:0]       walked;
  logic [7:0]       unwalk;
  logic             unwalk_start;
  logic [7:0]       beside_want;
  logic             beside_any;
  logic [2:0]       beside_choice;
  logic             beside_address;
  logic             beside_issue;
  logic             beside_valid;
  logic [2:0]       beside_class;
  logic [6:0]       beside_index;
  logic             beside_room;
  logic             beside_fits;
  logic [7:0]       beside_stopped;
  logic             beside_follow;
  logic             beside_onward;
  logic             beside_commit;
  logic [6:0]       beside_next;
  logic             pk_wanted;

  // membership
  logic member_state;

  // second pipeline stage of the port scheduler
  logic        s2_valid;
  op_t         s2_kind;
  logic [2:0]  s2_class;
  logic [6:0]  s2_index;
  logic [22:0] s2_bytes;
  logic [21:0] s2_size;
  logic [2:0]  s2_undo;
  logic        s2_fetched;

  // srams
  logic        qs_read_enable;
  logic [6:0]  qs_read_address;
  logic [63:0] qs_read_data;
  logic        qs_write_enable;
  logic [6:0]  qs_write_address;
  logic [63:0] qs_write_data;
  logic [63:0] qs_write_mask;
  logic        pk_read_enable;
  logic [6:0]  pk_read_address;
  logic [63:0] pk_read_data;
  logic        pk_write_enable;
  logic [6:0]  pk_write_address;
  logic [63:0] pk_write_data;
  logic [63:0] pk_write_mask;

  prq_sram_2p queue_state (
    .clock         (clock),
    .read_enable   (qs_read_enable),
    .read_address  (qs_read_address),
    .read_data     (qs_read_data),
    .write_enable  (qs_write_enable),
    .write_address (qs_write_address),
    .write_data    (qs_write_data),
    .write_mask    (qs_write_mask)
  );

  prq_sram_2p park (
    .clock         (clock),
    .read_enable   (pk_read_enable),
    .read_address  (pk_read_address),
    .read_data     (pk_read_data),
    .write_enable  (pk_write_enable),
    .write_address (pk_write_address),
    .write_data    (pk_write_data),
    .write_mask    (pk_write_mask)
  );

  // qs write buffer
  logic        push_first;
  logic [6:0]  push_first_address;
  logic [2:0]  push_first_groups;
  logic [62:0] push_first_data;
  logic        push_second;
  logic [6:0]  push_second_address;
  logic [6:0]  push_second_link;
  logic        buffer_write;
  logic [6:0]  buffer_write_address;
  logic [2:0]  buffer_write_groups;
  logic [62:0] buffer_write_data;
  // the spare bit is never read
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] qs_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  buffer_count;

  prq_bank_write_buffer #(.DEPTH(WRITE_DEPTH)) write_buffer (
    .clock          (clock),
    .reset          (reset),
    .scan_en        (scan_en),
    .first_valid    (push_first),
    .first_address  (push_first_address),
    .first_groups   (push_first_groups),
    .first_data     (push_first_data),
    .second_valid   (push_second),
    .second_address (push_second_address),
    .second_link    (push_second_link),
    .write_valid    (buffer_write),
    .write_address  (buffer_write_address),
    .write_groups   (buffer_write_groups),
    .write_data     (buffer_write_data),
    .read_address   (s2_index),
    .read_data      (qs_read_data),
    .forward_data   (qs_data),
    .count          (buffer_count)
  );

  // qs initialization after reset, dynamic fields only
  logic       init_active;
  logic [6:0] init_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      init_active <= init_address != 7'd127;
    end
  end

  assign qs_write_enable = init_active | buffer_write;
  assign qs_write_address = init_active ? init_address : buffer_write_address;
  assign qs_write_data = init_active ? '0 : {1'b0, buffer_write_data};
  assign qs_write_mask = init_active ? (QS_STATE_MASK | QS_LINK_MASK) : group_mask(buffer_write_groups);

  // pk writes are registered, then written; a read sees the pending write and the one written at its edge
  logic        pk_request;
  logic [6:0]  pk_request_address;
  logic        pk_request_link;
  logic        pk_request_clear;
  logic [48:0] pk_request_data;
  logic        pk_pending;
  logic [6:0]  pk_pending_address;
  logic        pk_pending_link;
  logic        pk_pending_clear;
  logic [48:0] pk_pending_data;
  logic        pk_written;
  logic [6:0]  pk_written_address;
  logic        pk_written_link;
  logic        pk_written_clear;
  logic [48:0] pk_written_data;
  // a parked word is fetched for its size only
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] pk_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clock) begin
    if (reset) begin
      pk_pending <= 1'b0;
      pk_written <= 1'b0;
    end else begin
      pk_pending <= pk_request;
      pk_written <= pk_pending;
    end
  end

  always_ff @(posedge clock) begin
    pk_pending_address <= pk_request_address;
    pk_pending_link <= pk_request_link;
    pk_pending_clear <= pk_request_clear;
    pk_pending_data <= pk_request_data;
    pk_written_address <= pk_pending_address;
    pk_written_link <= pk_pending_link;
    pk_written_clear <= pk_pending_clear;
    pk_written_data <= pk_pending_data;
  end

  // a size write carries the record's high bits in the link bits of its
  // data, and the mark, the queue before it and the stamp's top bits above
  // them. a scrub writes the record's valid bit alone, as zero. the
  // initialization after reset clears every removal record and mark, since
  // PK is not reset
  assign pk_write_enable = pk_pending | init_active;
  assign pk_write_address = init_active ? init_address : pk_pending_address;
  assign pk_write_data = {7'd0, pk_pending_data[DATA_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH], pk_pending_data[35:29],
                          pk_pending_data[36] & ~init_active,
                          pk_pending_data[28:22] & ~({7{init_active}} & 7'b1000000), 1'b0, pk_pending_data[28:0]};
  assign pk_write_mask = init_active ? (PK_RECORD_VALID_MASK | PK_MARK_MASK) :
                         pk_pending_link ? PK_LINK_MASK :
                         pk_pending_clear ? PK_RECORD_VALID_MASK :
                         (PK_SIZE_MASK | PK_RECORD_MASK | PK_MARK_MASK | PK_PREV_MASK | PK_STAMP_HIGH_MASK);

  logic [6:0] pk_forward_index;

  assign pk_forward_index = beside_valid ? beside_index : s2_index;

  always_comb begin
    pk_data = pk_read_data;
    if (pk_written && pk_written_address == pk_forward_index) begin
      if (pk_written_link) begin
        pk_data[PK_LINK_LSB +: PK_LINK_WIDTH] = pk_written_data[PK_LINK_LSB +: PK_LINK_WIDTH];
      end else if (pk_written_clear) begin
        pk_data[PK_RECORD_HIGH_LSB + RECORD_HIGH_WIDTH - 1] = 1'b0;
      end else begin
        pk_data[PK_SIZE_LSB +: PK_SIZE_WIDTH] = pk_written_data[PK_SIZE_LSB +: PK_SIZE_WIDTH];
        pk_data[PK_RECORD_HIGH_LSB +: RECORD_HIGH_WIDTH] = pk_written_data[PK_LINK_LSB +: RECORD_HIGH_WIDTH];
        pk_data[PK_MARK_BIT] = pk_written_data[36];
        pk_data[PK_PREV_LSB +: 7] = pk_written_data[35:29];
        pk_data[PK_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH] = pk_written_data[DATA_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH];
      end
    end
    if (pk_pending && pk_pending_address == pk_forward_index) begin
      if (pk_pending_link) begin
        pk_data[PK_LINK_LSB +: PK_LINK_WIDTH] = pk_pending_data[PK_LINK_LSB +: PK_LINK_WIDTH];
      end else if (pk_pending_clear) begin
        pk_data[PK_RECORD_HIGH_LSB + RECORD_HIGH_WIDTH - 1] = 1'b0;
      end else begin
        pk_data[PK_SIZE_LSB +: PK_SIZE_WIDTH] = pk_pending_data[PK_SIZE_LSB +: PK_SIZE_WIDTH];
        pk_data[PK_RECORD_HIGH_LSB +: RECORD_HIGH_WIDTH] = pk_pending_data[PK_LINK_LSB +: RECORD_HIGH_WIDTH];
        pk_data[PK_MARK_BIT] = pk_pending_data[36];
        pk_data[PK_PREV_LSB +: 7] = pk_pending_data[35:29];
        pk_data[PK_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH] = pk_pending_data[DATA_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH];
      end
    end
  end

  // fields of the forwarded qs word
  logic [7:0]  qs_quantum;
  logic [2:0]  qs_class;
  logic [15:0] qs_deficit;
  logic [28:0] qs_backlog;
  logic [6:0]  qs_link;
  logic [6:0]  pk_link;

  assign qs_quantum = qs_data[QS_QUANTUM_LSB +: QS_QUANTUM_WIDTH];
  assign qs_class = qs_data[QS_CLASS_LSB +: QS_CLASS_WIDTH];
  assign qs_deficit = qs_data[QS_DEFICIT_LSB +: QS_DEFICIT_WIDTH];
  assign qs_backlog = qs_data[QS_BACKLOG_LSB +: QS_BACKLOG_WIDTH];
  assign qs_link = qs_data[QS_LINK_LSB +: QS_LINK_WIDTH];
  assign pk_link = pk_data[PK_LINK_LSB +: PK_LINK_WIDTH];

  // engine conditions
  logic [7:0] flush_hit;
  logic [7:0] end_hit;
  logic [7:0] serving;
  logic [7:0] engine_covers;
  logic [7:0] engine_ends;
  logic [7:0] engine_alone;
  logic [7:0] engine_rotates_alone;
  logic [7:0] round_ok;
  logic [7:0] candidate_room;
  logic [7:0] list_spent;
  logic [2:0] post_round [8];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      flush_hit[c] = flush_seen & (flush_seen_class == 3'(c));
      end_hit[c] = back_end_seen & (back_end_seen_class == 3'(c));
      serving[c] = (mode[c] == MODE_RUN) & ~flush_hit[c];
      engine_covers[c] = covers(engine_deficit[c], engine_backlog[c]);
      engine_ends[c] = ends_after(engine_deficit[c], engine_backlog[c]);
      engine_alone[c] = active_head[c] == active_tail[c];
      engine_rotates_alone[c] = engine_alone[c] & engine_ends[c] & (engine_backlog[c] > 29'd4096);
      round_ok[c] = round_open(list_round[c], round_seen[c]);
      candidate_room[c] = candidate_count[c] != 3'(CANDIDATES);
      // a list whose one queue has no backlog left and no word in the fifo
      // only waits for the END that removes that queue, and a post to it joins
      // it as it would an empty list, at the broadcast round. the round that the
      // list kept falls behind while the idle class steps every 16 cycles, and
      // after four steps it is out of the window for up to 32 cycles
      list_spent[c] = serving[c] & engine_valid[c] & engine_alone[c] & engine_ending[c] & (engine_backlog[c] == '0) &
                      (candidate_count[c] == '0);
      post_round[c] = (list_spent[c] & s2_valid & (s2_kind == OP_ENQUEUE)) ? round_seen[c] : list_round[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      chase[c] = (mode[c] == MODE_DRAIN) & ~paused[c] & (ends_owed[c] == '0) & ~flush_hit[c];
      beside_want[c] = chase[c] & park_valid[c] & (park_head[c] != park_tail[c]) & active_valid[c] &
                       ~engine_valid[c] & ~beside_stopped[c];
    end
  end

  // the queue of the op in the second stage
  member_t    s2_member;
  logic       s2_held;
  logic [7:0] holder;
  logic       hold_any;
  logic [2:0] hold_class;
  logic       s2_queue_op;
  logic       s2_class_op;
  logic       s2_class_busy;
  logic       s2_end_idle;
  logic [7:0] s2_touch;
  logic [7:0] post_hit;
  logic       slot_reserved;
  logic       held_parking;

  assign s2_member = member_t'(member_state);
  assign s2_queue_op = s2_valid & ((s2_kind == OP_ENQUEUE) | (s2_kind == OP_BACK) | (s2_kind == OP_REFUND));
  assign s2_class_op = s2_valid & ((s2_kind == OP_END) | (s2_kind == OP_LOAD) | (s2_kind == OP_FETCH) |
                                   (s2_kind == OP_RELEASE) | (s2_kind == OP_DRAIN) | (s2_kind == OP_WALK));
  // a continued END that finds the visit still going changes nothing, so it
  // holds back neither formation nor the next op of its class
  assign s2_class_busy = s2_class_op &
                         ~((s2_kind == OP_END) & ~(engine_valid[s2_class] & engine_ending[s2_class]));
  assign s2_end_idle = s2_valid & (s2_kind == OP_END) & ~(engine_valid[s2_class] & engine_ending[s2_class]);
  assign slot_reserved = s2_valid & ((s2_kind == OP_LOAD) | (s2_kind == OP_FETCH) |
                                     ((s2_kind == OP_END) & engine_valid[s2_class] & engine_ending[s2_class]));

  always_comb begin
    hold_any = 1'b0;
    hold_class = '0;
    for (int c = 0; c < CLASSES; c++) begin
      holder[c] = engine_valid[c] & (active_head[c] == s2_index);
      if (holder[c]) begin
        hold_any = 1'b1;
        hold_class = 3'(c);
      end
      s2_touch[c] = s2_queue_op & (s2_kind != OP_ENQUEUE) & holder[c];
      post_hit[c] = s2_valid & (s2_kind == OP_ENQUEUE) & holder[c];
    end
  end

  assign held_parking = hold_any & (mode[hold_class] != MODE_RUN);

  // formation requests
  logic [7:0] form_ready;
  logic [7:0] form_request;
  logic [7:0] form_pick;
  logic [7:0] predict_request;
  logic [7:0] word_less_end;
  logic       form_hold;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      form_ready[c] = serving[c] & engine_valid[c] & ~engine_held[c] & ~engine_ending[c] & engine_covers[c] &
                      candidate_room[c] & round_ok[c];
      form_request[c] = form_ready[c] & ~s2_touch[c] & ~slot_reserved;
      predict_request[c] = form_pick[c] & engine_ends[c] & ~engine_rotates_alone[c];
      word_less_end[c] = (mode[c] == MODE_RUN) & engine_valid[c] & ~engine_held[c] & ~engine_ending[c] &
                         ~engine_covers[c] & ~(s2_class_op & (s2_class == 3'(c)));
    end
  end

  // an engine in the middle of a visit that a loaded head keeps from forming
  // gets the next cycle: no op that loads or fetches is issued now. one-segment
  // visits of another class load a head in every cycle, and without this the
  // engine formed nothing until they stopped
  assign form_hold = slot_reserved & (|form_ready);

  // the engine that forms a word this cycle, by round robin
  logic [2:0] form_pointer;

  always_comb begin
    form_pick = '0;
    if (!slot_reserved) begin
      for (int k = CLASSES - 1; k >= 0; k--) begin
        if (form_request[form_pointer + 3'(k)]) begin
          form_pick = '0;
          form_pick[form_pointer + 3'(k)] = 1'b1;
        end
      end
    end
  end

  // write buffer room for the next op, counted at its own pushes
  logic [1:0] s2_push_most;
  logic [3:0] buffer_after;
  logic [3:0] buffer_before_push;
  logic [3:0] buffer_base;
  logic [3:0] room_one_at;
  logic [3:0] room_two_at;
  logic       room_one;
  logic       room_two;

  always_comb begin
    s2_push_most = '0;
    if (s2_valid) begin
      case (s2_kind)
        OP_ENQUEUE, OP_BACK, OP_REFUND: begin
          if (hold_any) begin
            s2_push_most = 2'd0;
          end else if (s2_member != MEMBER_IDLE) begin
            s2_push_most = 2'd1;
          end else begin
            s2_push_most = 2'd2;
          end
        end
        OP_WALK: s2_push_most = 2'd2;
        OP_END: s2_push_most = s2_end_idle ? 2'd0 : 2'd1;
        OP_RELEASE, OP_CONFIG_WRITE: s2_push_most = 2'd1;
        default: s2_push_most = 2'd0;
      endcase
    end
  end

  // the room for each push count of the second stage comes from flops, and
  // the late push count only selects it. an op that pushes two writes is a
  // post or returned word that joins a list, or a walk step, and no step
  // beside the drain commits next to one, so that count leaves the step out
  always_comb begin
    buffer_base = 4'(buffer_count) - ((buffer_count != '0) ? 4'd1 : 4'd0);
    for (int p = 0; p < 3; p++) begin
      buffer_after = buffer_base + 4'(p) + ((p < 2) ? 4'(beside_valid & beside_room) : 4'd0);
      buffer_before_push = buffer_after - ((buffer_after != '0) ? 4'd1 : 4'd0);
      room_one_at[p] = buffer_before_push + 4'd1 <= 4'(WRITE_DEPTH);
      room_two_at[p] = buffer_before_push + 4'd2 <= 4'(WRITE_DEPTH);
    end
    room_one_at[3] = 1'b0;
    room_two_at[3] = 1'b0;
    room_one = room_one_at[s2_push_most];
    room_two = room_two_at[s2_push_most];
  end

  // ages of enqueue and register requests
  logic [1:0] enqueue_wait;
  logic [2:0] oldest_wait;
  logic       oldest_aged;
  logic [3:0] config_wait;
  logic       config_served;
  logic       config_request;
  logic       enqueue_aged;
  logic       post_waiting;
  logic       config_aged;

  logic reserve;
  logic room_one_free;
  logic room_two_free;
  logic [1:0] service_wait;
  logic       service_pending;
  logic       service_aged;

  // the candidates are younger than every word in flight, so they are
  // refunded only once the class's last taken-back word has left the buffer.
  // the returns then commit in age order, which the kept queue and the
  // queues held aside are built on
  logic [7:0] refund_open;

  always_comb begin
    service_pending = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      refund_open[c] = (mode[c] == MODE_PARK) & (candidate_count[c] != '0) & (ends_owed[c] == '0) &
                       (back_count == '0);
      service_pending = service_pending | refund_open[c] | ((mode[c] == MODE_WALK) & park_valid[c]);
    end
  end

  assign service_aged = service_wait == 2'd2;

  // a post from its second cycle, a taken-back word, or a refund or walk step after two cycles, blocked on
  // room, stops every other pushing op. the post holds early so that the freed cycle goes to row 1 and the
  // post finds room once it ages. without the service term, visit ends at every word keep the buffer full
  // the buffer gives up one post a cycle, so a pickup holds back the ENQUEUE op
  assign post_waiting = (enqueue_count != '0) & ~pickup;
  assign reserve = (service_aged | post_waiting & (enqueue_wait != '0) | (back_count != '0)) & ~room_two;
  assign room_one_free = room_one & ~reserve;
  assign room_two_free = room_two & ~reserve;

  assign config_request = config_seen & ~config_served &
                          ~(s2_valid & ((s2_kind == OP_CONFIG_READ) | (s2_kind == OP_CONFIG_WRITE)));
  // the oldest post ages two cycles after the last post taken, and six cycles after the post ahead of it
  // even while younger posts are picked up. the longer age lets posts to busy queues wait for the loads
  // that pick them up, where an ENQUEUE op would take a visit end's cycle. only the six-cycle age stops
  // the pickups of younger posts, so that a post to an idle queue still gets its op
  assign oldest_aged = oldest_wait == 3'd6;
  assign enqueue_aged = (enqueue_wait == 2'd2) | oldest_aged;
  assign config_aged = config_wait[3];

  // record scrub. a SCRUB clears the record of a queue without a parked word once the granted count has reached
  // its stamp, so that the stamp is gone long before the count wraps back into its window. it takes a cycle that no other
  // op wants once the pointer has stood for 64 cycles, which keeps the PK reads of an idle bank few, and row
  // 2 once it has stood for 8,192. an aged SCRUB keeps the walk step off the PK read, so it always has its
  // read. only one is in flight, so the pointer moves one queue at a time
  logic [6:0]  scrub_index;
  logic [12:0] scrub_wait;
  logic        scrub_idle;
  logic        scrub_aged;
  logic        scrub_open;
  logic        scrub_done;

  assign scrub_idle = scrub_wait[12:6] != '0;
  assign scrub_aged = scrub_wait == '1;
  assign scrub_open = ~(s2_valid & (s2_kind == OP_SCRUB));
  assign scrub_done = s2_valid & (s2_kind == OP_SCRUB) & ~beside_valid;

  always_ff @(posedge clock) begin
    if (reset) begin
      scrub_index <= '0;
      scrub_wait <= '0;
    end else if (scrub_done) begin
      scrub_index <= scrub_index + 7'd1;
      scrub_wait <= '0;
    end else if (!scrub_aged) begin
      scrub_wait <= scrub_wait + 13'd1;
    end
  end

  // per-class wants
  op_t  [7:0] want_kind;
  logic [7:0] want;
  logic [7:0] end_waiting;
  logic       move_waiting;

  // a visit end that waits and loads a head, from flops
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      end_waiting[c] = serving[c] & engine_valid[c] & engine_ending[c] &
                       ~(engine_alone[c] & (engine_backlog[c] == '0)) & ~(s2_class_busy & (s2_class == 3'(c)));
    end
  end

  assign move_waiting = |(end_waiting & ~engine_alone);

  // the END predicted with a word gives way to the END of another class that
  // waits, so that a class whose engine forms on its own does not also take
  // the next load, and the classes form word by word in turn
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      want_kind[c] = OP_NONE;
      case (mode[c])
        MODE_RUN: begin
          // a class that the bank has seen paused forms only words that its
          // flush refunds, so its ops wait and the cycle goes to other classes
          if (flush_hit[c] || paused[c] || form_hold) begin
            want_kind[c] = OP_NONE;
          end else if (engine_valid[c] & engine_held[c] & candidate_room[c] & round_ok[c]) begin
            want_kind[c] = OP_FETCH;
          end else if (engine_valid[c] & engine_ending[c]) begin
            // the END of a lone queue that a post refilled rotates it in place,
            // and its word is formed a cycle later, so it waits while an END of
            // another class that loads a head waits
            want_kind[c] = (room_one && !(engine_alone[c] && move_waiting)) ? OP_END : OP_NONE;
          end else if (predict_request[c]) begin
            want_kind[c] = (room_one && (end_waiting & ~(8'd1 << c)) == '0) ? OP_END : OP_NONE;
          end else if (active_valid[c] & ~engine_valid[c]) begin
            want_kind[c] = OP_LOAD;
          end
        end
        MODE_PARK: begin
          if (refund_open[c] && room_two_free) begin
            want_kind[c] = OP_REFUND;
          end
        end
        MODE_DRAIN: begin
          if (engine_valid[c]) begin
            want_kind[c] = room_one_free ? OP_RELEASE : OP_NONE;
          end else if (active_valid[c]) begin
            want_kind[c] = OP_DRAIN;
          end
        end
        MODE_WALK: begin
          if (park_valid[c] && room_two_free) begin
            want_kind[c] = OP_WALK;
          end
        end
        default: want_kind[c] = OP_NONE;
      endcase
      if (s2_class_busy && s2_class == 3'(c)) begin
        want_kind[c] = OP_NONE;
      end
      want[c] = want_kind[c] != OP_NONE;
    end
  end

  // engine loads in the second stage
  logic       load_valid;
  logic [2:0] load_class;
  logic [6:0] load_link;
  logic       load_form;

  always_comb begin
    load_valid = 1'b0;
    load_class = s2_class;
    load_link = qs_link;
    if (s2_valid && s2_kind == OP_END && engine_valid[s2_class] && engine_ending[s2_class] &&
        !engine_alone[s2_class] && s2_index == engine_link[s2_class]) begin
      load_valid = 1'b1;
      if (engine_backlog[s2_class] == '0 && active_tail[s2_class] == s2_index) begin
        load_link = s2_index;
      end
    end
    if (s2_valid && s2_kind == OP_LOAD && active_valid[s2_class] && !engine_valid[s2_class] &&
        s2_index == active_head[s2_class]) begin
      load_valid = 1'b1;
    end
    load_form = load_valid & serving[load_class] & ~s2_held & candidate_room[load_class] & round_ok[load_class];
  end

  // a post to the queue that the second stage loads as a head goes into the
  // engine with the load and needs no op; the oldest such post goes first.
  // a post six cycles old waits only for a cycle without a pickup, so
  // meanwhile a load picks up no younger post
  always_comb begin
    pickup_slot = '0;
    pickup_bytes = '0;
    for (int i = POSTS - 1; i >= 0; i--) begin
      pickup_match[i] = post_valid[i] & (post_entry[i][29:23] == s2_index) & ~(post_leaving && i == 0) &
                        ~(oldest_aged && i != 0);
      if (pickup_match[i]) begin
        pickup_slot = '0;
        pickup_slot[i] = 1'b1;
        pickup_bytes = post_entry[i][22:0];
      end
    end
  end

  assign pickup = load_valid & (|pickup_match);
  assign post_leaving = s2_valid & (s2_kind == OP_ENQUEUE);

  // continuation of a drain or walk in the cycle after its step
  logic drain_step_valid;
  logic walk_step_valid;
  logic drain_continues;
  logic walk_continues;
  logic load_waiting;

  // a list that a join started in a class in RUN has no word until its LOAD,
  // and its class round waits for that word in every bank. another class's
  // drain or walk steps, one a queue, held the LOAD back until they had moved
  // the whole list, so the step that would follow gives way to it
  always_comb begin
    load_waiting = 1'b0;
    for (int c = 0; c < CLASSES; c++) begin
      load_waiting = load_waiting | (want_kind[c] == OP_LOAD);
    end
  end

  assign drain_step_valid = s2_valid & (s2_kind == OP_DRAIN) & (mode[s2_class] == MODE_DRAIN) &
                            active_valid[s2_class] & ~engine_valid[s2_class] & (s2_index == active_head[s2_class]);
  assign walk_step_valid = s2_valid & (s2_kind == OP_WALK) & (mode[s2_class] == MODE_WALK) &
                           park_valid[s2_class] & (s2_index == park_head[s2_class]);
  assign drain_continues = drain_step_valid & (s2_index != active_tail[s2_class]) &
                           ~(chase[s2_class] & (s2_index == drain_end[s2_class])) & ~load_waiting;
  assign walk_continues = walk_step_valid & (s2_index != park_tail[s2_class]) & room_two_free & ~load_waiting;
  // a drain that an xoff sent past the drain's end takes the queues walked back beside it next
  assign unwalk_start = drain_step_valid & walked[s2_class] & ~chase[s2_class] &
                        (s2_index == drain_end[s2_class]) & (s2_index != active_tail[s2_class]);
  // a marked queue is linked behind the queue before it in the order of the
  // returns. the first marked queue splits the park order, and the unmarked
  // queues after it follow the last marked one
  assign walk_marked = walk_step_valid & pk_data[PK_MARK_BIT];
  assign walk_split = walk_marked & ~split_seen[s2_class];
  assign walk_after = walk_step_valid & ~pk_data[PK_MARK_BIT] & split_seen[s2_class];

  // a head loaded with its first word may end its visit with it; its END is issued now and dropped if not
  logic [2:0] class_end_choice;
  logic       class_end_any;
  logic       end_continues;
  logic       end_wanted;
  logic       end_urgent;
  logic       last_was_end;
  logic       last_was_urgent;
  logic       class_load_any;
  logic [7:0] end_loads;
  logic       s2_end_empty;

  // take-back, refunds, drain and walk share the cycles between visit ends
  // with aged posts and register requests, turn about, so that neither a post
  // stream nor register traffic can hold back a park or a walk
  logic       last_other_service;
  logic       service_any;
  logic       service_turn;
  logic       class_service_any;
  logic [2:0] class_service_choice;
  logic       row_any;
  logic [2:0] row_choice;

  assign service_any = ((back_count != '0) & room_two) | drain_continues | walk_continues | class_service_any;
  assign service_turn = service_any & ~last_other_service;

  // a continued END gives way to the END of another class, or a class whose visits end at every word keeps the
  // END row and starves the other classes of the bank. passing over it once in a row formed the words of two
  // such classes in pairs, and a pause of one of them left a lone bank two cycles without a grant. an END that
  // removes the last queue of its list loads no head and forms nothing, so the continued END keeps the cycle
  assign end_continues = load_valid & load_form & room_one & ~class_load_any & ~form_hold;
  assign end_wanted = end_continues | class_load_any;
  // an END that loaded no head formed nothing and does not count as the last
  // visit end, but row 1 still never wins two cycles in a row
  assign s2_end_empty = s2_valid & (s2_kind == OP_END) & ~load_valid;
  assign end_urgent = end_wanted & ~(last_was_end & ~s2_end_empty) & ~last_was_urgent;

  // first stage: one op a cycle
  logic        s1_valid;
  op_t         s1_kind;
  logic [2:0]  s1_class;
  logic [6:0]  s1_index;
  logic [22:0] s1_bytes;
  logic [21:0] s1_size;
  logic [2:0]  s1_undo;
  logic        s1_fetched;
  logic [2:0]  class_pointer;
  logic [2:0]  class_choice;
  logic        class_any;

  always_comb begin
    class_any = 1'b0;
    class_choice = class_pointer;
    class_end_any = 1'b0;
    class_end_choice = class_pointer;
    class_service_any = 1'b0;
    class_service_choice = class_pointer;
    // a queue alone on its list loads no head at its END once its backlog is
    // gone, and a predicted END of such a queue always follows its last word
    for (int k = 0; k < CLASSES; k++) begin
      end_loads[k] = (want_kind[k] == OP_END) & ~(engine_alone[k] & (~engine_ending[k] | (engine_backlog[k] == '0)));
    end
    class_load_any = |end_loads;
    for (int k = CLASSES - 1; k >= 0; k--) begin
      if (want[class_pointer + 3'(k)] && want_kind[class_pointer + 3'(k)] != OP_END) begin
        class_any = 1'b1;
        class_choice = class_pointer + 3'(k);
      end
      if (service_op(want_kind[class_pointer + 3'(k)])) begin
        class_service_any = 1'b1;
        class_service_choice = class_pointer + 3'(k);
      end
      if (end_loads[class_pointer + 3'(k)] || (want_kind[class_pointer + 3'(k)] == OP_END && !class_load_any)) begin
        class_end_any = 1'b1;
        class_end_choice = class_pointer + 3'(k);
      end
    end
  end

  assign row_any = service_turn ? class_service_any : class_any;
  assign row_choice = service_turn ? class_service_choice : class_choice;

  // which row of the first stage is taken, in its order, so that the pops and
  // the class pointer follow the row and not the chosen op's kind and class
  logic take_end_load_urgent;
  logic take_end_urgent;
  logic take_post;
  logic take_back;
  logic take_drain;
  logic take_walk;
  logic take_config;
  logic take_row;
  logic take_end_load;
  logic take_class_end;
  logic take_empty_end;
  logic take_scrub;

  always_comb begin
    logic open;
    open = ~init_active;
    take_end_load_urgent = open & end_urgent & end_continues;
    take_end_urgent = open & end_urgent & ~end_continues;
    open = open & ~end_urgent;
    take_post = 1'b0;
    take_config = 1'b0;
    take_scrub = 1'b0;
    if (config_request && config_aged && (!config_seen_write || room_one) && !service_turn) begin
      take_config = open;
      open = 1'b0;
    end
    if (scrub_aged && scrub_open && !service_turn) begin
      take_scrub = open;
      open = 1'b0;
    end
    if (post_waiting && enqueue_aged && room_two && !service_turn) begin
      take_post = open;
      open = 1'b0;
    end
    take_back = open & (back_count != '0) & room_two;
    open = open & ~((back_count != '0) & room_two);
    take_drain = open & drain_continues;
    open = open & ~drain_continues;
    take_walk = open & walk_continues;
    open = open & ~walk_continues;
    take_row = open & row_any;
    open = open & ~row_any;
    take_end_load = open & end_continues & ~reserve;
    open = open & ~(end_continues & ~reserve);
    take_class_end = open & class_load_any & ~reserve;
    open = open & ~(class_load_any & ~reserve);
    if (post_waiting && room_two_free) begin
      take_post = take_post | open;
      open = 1'b0;
    end
    // an END that loads no head forms nothing, so it comes after the posts
    take_empty_end = open & class_end_any & ~reserve;
    open = open & ~(class_end_any & ~reserve);
    if (config_request && (!config_seen_write || room_one_free)) begin
      take_config = take_config | open;
      open = 1'b0;
    end
    if (scrub_idle && scrub_open) begin
      take_scrub = take_scrub | open;
    end
  end

  always_comb begin
    s1_valid = 1'b0;
    s1_kind = OP_NONE;
    s1_class = '0;
    s1_index = '0;
    s1_bytes = '0;
    s1_size = '0;
    s1_undo = '0;
    s1_fetched = 1'b0;
    if (init_active) begin
      s1_valid = 1'b0;
    end else if (end_urgent && end_continues) begin
      s1_valid = 1'b1;
      s1_kind = OP_END;
      s1_class = load_class;
      s1_index = load_link;
    end else if (end_urgent) begin
      s1_valid = 1'b1;
      s1_kind = OP_END;
      s1_class = class_end_choice;
      s1_index = engine_link[class_end_choice];
    end else if (config_request && config_aged && (!config_seen_write || room_one) && !service_turn) begin
      s1_valid = 1'b1;
      s1_kind = config_seen_write ? OP_CONFIG_WRITE : OP_CONFIG_READ;
      s1_index = config_seen_index;
      s1_bytes = {12'd0, config_seen_class, config_seen_quantum};
    end else if (scrub_aged && scrub_open && !service_turn) begin
      s1_valid = 1'b1;
      s1_kind = OP_SCRUB;
      s1_index = scrub_index;
    end else if (post_waiting && enqueue_aged && room_two && !service_turn) begin
      s1_valid = 1'b1;
      s1_kind = peek_now ? OP_PEEK : OP_ENQUEUE;
      s1_index = enqueue_head[29:23];
      s1_bytes = enqueue_head[22:0];
    end else if (back_count != '0 && room_two) begin
      s1_valid = 1'b1;
      s1_kind = OP_BACK;
      s1_index = back_head[31:25];
      s1_class = back_head[24:22];
      s1_bytes = {10'd0, size_bytes(back_head[21:0])};
      s1_size = back_head[21:0];
      s1_undo = back_head[34:32];
    end else if (drain_continues) begin
      s1_valid = 1'b1;
      s1_kind = OP_DRAIN;
      s1_class = s2_class;
      s1_index = qs_link;
    end else if (walk_continues) begin
      s1_valid = 1'b1;
      s1_kind = OP_WALK;
      s1_class = s2_class;
      s1_index = pk_link;
    end else if (row_any) begin
      s1_valid = 1'b1;
      s1_kind = want_kind[row_choice];
      s1_class = row_choice;
      case (want_kind[row_choice])
        OP_REFUND: begin
          s1_index = candidate_head[row_choice][28:22];
          s1_bytes = {10'd0, size_bytes(candidate_head[row_choice][21:0])};
          s1_size = candidate_head[row_choice][21:0];
          s1_undo = candidate_head[row_choice][31:29];
          s1_fetched = candidate_head[row_choice][32];
        end
        OP_WALK: s1_index = park_head[row_choice];
        default: s1_index = active_head[row_choice];
      endcase
    end else if (end_continues && !reserve) begin
      s1_valid = 1'b1;
      s1_kind = OP_END;
      s1_class = load_class;
      s1_index = load_link;
    end else if (class_load_any && !reserve) begin
      s1_valid = 1'b1;
      s1_kind = OP_END;
      s1_class = class_end_choice;
      s1_index = engine_link[class_end_choice];
    end else if (post_waiting && room_two_free) begin
      s1_valid = 1'b1;
      s1_kind = peek_now ? OP_PEEK : OP_ENQUEUE;
      s1_index = enqueue_head[29:23];
      s1_bytes = enqueue_head[22:0];
    end else if (class_end_any && !reserve) begin
      s1_valid = 1'b1;
      s1_kind = OP_END;
      s1_class = class_end_choice;
      s1_index = engine_link[class_end_choice];
    end else if (config_request && (!config_seen_write || room_one_free)) begin
      s1_valid = 1'b1;
      s1_kind = config_seen_write ? OP_CONFIG_WRITE : OP_CONFIG_READ;
      s1_index = config_seen_index;
      s1_bytes = {12'd0, config_seen_class, config_seen_quantum};
    end else if (scrub_idle && scrub_open) begin
      s1_valid = 1'b1;
      s1_kind = OP_SCRUB;
      s1_index = scrub_index;
    end
  end

  assign enqueue_pop = take_post & ~peek_now;

  // the peek registers are rewritten at the next edge for another queue by a PEEK, a register write or the
  // removal of a moved head
  assign peek_busy = s2_valid & ((((s2_kind == OP_PEEK) | (s2_kind == OP_CONFIG_WRITE)) &
                                  (s2_index != enqueue_head[29:23])) |
                                 ((s2_kind == OP_END) & engine_moved[s2_class]));
  // the first stage cannot read the membership, so every post is peeked while the bank has a pending queue
  assign peek_now = (pending_count != '0) & ~(peek_fresh & (peek_index == enqueue_head[29:23]) & ~peek_busy) &
                    ~(s2_valid & (s2_kind == OP_PEEK) & (s2_index == enqueue_head[29:23]) & ~beside_valid);
  assign back_pop = take_back;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      refund_pop[c] = take_row & (row_choice == 3'(c)) & (want_kind[c] == OP_REFUND);
    end
  end

  // the read enables come from the rows taken, and from the class's want on the row of class ops
  logic [7:0] want_reads_qs;
  logic [7:0] want_reads_pk;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      want_reads_qs[c] = (want_kind[c] == OP_REFUND) | (want_kind[c] == OP_LOAD) | (want_kind[c] == OP_DRAIN);
      want_reads_pk[c] = (want_kind[c] == OP_FETCH) | (want_kind[c] == OP_WALK) | (want_kind[c] == OP_REFUND);
    end
  end

  assign qs_read_enable = take_end_load_urgent | take_end_urgent | take_end_load | take_class_end | take_empty_end |
                          take_post | take_back | take_drain | (take_config & ~config_seen_write) |
                          (take_row & want_reads_qs[row_choice]);
  assign qs_read_address = s1_index;
  // walk step beside the main op: pk read at the park head and the tail's
  // link on the buffer's second push, with no qs read. its pk read is chosen
  // ahead of the first stage: it waits while any op that reads pk could be
  // chosen, and for room that no op of this or the next cycle can take, so
  // neither the walk loop nor the room count sees the first stage's choice.
  // a step that commits is followed at once from the park link it read
  always_comb begin
    pk_wanted = (s2_valid & (s2_kind == OP_WALK)) | (back_count != '0) | (config_request & config_seen_write) |
                scrub_aged;
    beside_any = 1'b0;
    beside_choice = '0;
    for (int c = CLASSES - 1; c >= 0; c--) begin
      pk_wanted = pk_wanted | (engine_valid[c] & engine_held[c]) | ((mode[c] == MODE_WALK) & park_valid[c]) |
                  refund_open[c];
      if (beside_want[c]) begin
        beside_any = 1'b1;
        beside_choice = 3'(c);
      end
    end
  end

  assign beside_address = (beside_any | beside_onward) & ~pk_wanted & ~init_active &
                          (buffer_count <= 3'(WRITE_DEPTH - 2));
  assign beside_issue = beside_address;
  assign beside_next = beside_onward ? pk_link : park_head[beside_choice];

  assign pk_read_enable = take_post | take_back | take_walk | (take_config & config_seen_write) |
                          (take_row & want_reads_pk[row_choice]) | take_scrub | beside_address;
  assign pk_read_address = beside_address ? beside_next : s1_index;

  always_ff @(posedge clock) begin
    if (reset) begin
      beside_valid <= 1'b0;
    end else begin
      beside_valid <= beside_issue;
    end
  end

  always_ff @(posedge clock) begin
    beside_class <= beside_onward ? beside_class : beside_choice;
    beside_index <= beside_next;
  end

  // the step commits beside a second-stage op that pushes one write at most and
  // leaves the step's list ends alone: a post that joins no list, a drain step
  // short of the active tail, a visit end, load or release of another class, a
  // register read or none. it is dropped when the park head has moved under it.
  // the room count and the next step take the op's kind from flops and leave
  // the join and tail checks to the commit, so neither waits for the
  // membership read
  assign beside_room = ~s2_valid | (s2_kind == OP_CONFIG_READ) | (s2_kind == OP_ENQUEUE) | (s2_kind == OP_DRAIN) |
                       (s2_kind == OP_SCRUB) |
                       (((s2_kind == OP_END) | (s2_kind == OP_LOAD) | (s2_kind == OP_RELEASE)) &
                        (s2_class != beside_class));
  assign beside_follow = beside_valid & beside_room & chase[beside_class] & active_valid[beside_class] &
                         ~engine_valid[beside_class] &
                         (beside_index == park_head[beside_class]) &
                         (beside_index != park_tail[beside_class]) &
                         ~(s2_class_op & (s2_kind != OP_DRAIN) & (s2_class == beside_class));
  assign beside_fits = ~(s2_valid & (s2_kind == OP_ENQUEUE) & ~hold_any & (s2_member == MEMBER_IDLE)) &
                       ~(s2_valid & (s2_kind == OP_DRAIN) & (s2_index == active_tail[beside_class]));
  assign beside_commit = beside_follow & beside_fits & ~pk_data[PK_MARK_BIT];
  // a marked queue needs the walk op's links, so the steps beside the drain
  // end at the first one
  assign beside_onward = beside_follow & ~pk_data[PK_MARK_BIT] & ~beside_stopped[beside_class];

  always_ff @(posedge clock) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_kind <= OP_NONE;
      class_pointer <= '0;
      last_was_end <= 1'b0;
      last_was_urgent <= 1'b0;
      last_other_service <= 1'b0;
      enqueue_wait <= '0;
      oldest_wait <= '0;
      service_wait <= '0;
      config_wait <= '0;
      config_served <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_kind <= s1_kind;
      if (take_row) begin
        class_pointer <= row_choice + 3'd1;
      end else if (take_end_urgent || take_class_end || take_empty_end ||
                   ((take_end_load_urgent || take_end_load) && class_end_any && load_class == class_end_choice)) begin
        class_pointer <= class_end_choice + 3'd1;
      end
      last_was_end <= s1_valid & (s1_kind == OP_END);
      last_was_urgent <= s1_valid & end_urgent;
      if (s1_valid && s1_kind != OP_END && s1_kind != OP_SCRUB) begin
        last_other_service <= service_op(s1_kind);
      end
      if (enqueue_pop || pickup || enqueue_count == '0) begin
        enqueue_wait <= '0;
      end else if (enqueue_wait != 2'd2) begin
        enqueue_wait <= enqueue_wait + 2'd1;
      end
      if (enqueue_pop || pickup && pickup_slot[0] || enqueue_count == '0) begin
        oldest_wait <= '0;
      end else if (!oldest_aged) begin
        oldest_wait <= oldest_wait + 3'd1;
      end
      if (!service_pending || (s2_valid && service_op(s2_kind))) begin
        service_wait <= '0;
      end else if (!service_aged) begin
        service_wait <= service_wait + 2'd1;
      end
      if (!config_request) begin
        config_wait <= '0;
      end else if (!config_aged) begin
        config_wait <= config_wait + 4'd1;
      end
      if (!config_seen) begin
        config_served <= 1'b0;
      end else if (s1_valid && (s1_kind == OP_CONFIG_READ || s1_kind == OP_CONFIG_WRITE)) begin
        config_served <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    s2_class <= s1_class;
    s2_index <= s1_index;
    s2_bytes <= s1_bytes;
    s2_size <= s1_size;
    s2_undo <= s1_undo;
    s2_fetched <= s1_fetched;
  end

  // formation: a loaded head, or the engine picked above
  logic [2:0]  form_class;
  logic        form_engine;
  logic        form_try;
  logic [15:0] form_deficit;
  logic [28:0] form_backlog;
  logic [7:0]  form_quantum;
  logic        form_covers;
  logic        form_ends;
  logic [12:0] form_bytes;
  logic [15:0] form_deficit_after;
  logic [28:0] form_backlog_after;
  logic [28:0] form_backlog_posted;
  logic [20:0] form_left;
  logic [28:0] post_sum;
  logic [28:0] backlog_in [8];
  logic [29:0] pickup_sum;
  logic [28:0] load_backlog;
  logic [15:0] load_deficit;

  // a post to a head that forms in the same cycle: the word is cut from the
  // backlog as it was, and the register takes the post as well
  assign post_sum = 29'(backlog_add(engine_backlog[hold_class], s2_bytes));

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      backlog_in[k] = post_hit[k] ? post_sum : engine_backlog[k];
    end
  end

  // a post picked up with a load is likewise left out of the loaded head's
  // first word and added to its register
  assign pickup_sum = backlog_add(qs_backlog, pickup_bytes);
  assign load_backlog = pickup ? pickup_sum[28:0] : qs_backlog;
  assign load_deficit = qs_deficit[15] ? '0 : qs_deficit;

  always_comb begin
    form_engine = |form_pick;
    form_class = '0;
    for (int k = 0; k < CLASSES; k++) begin
      if (form_pick[k]) begin
        form_class = 3'(k);
      end
    end
    if (load_form) begin
      form_class = load_class;
    end
    form_try = load_form | form_engine;
    form_deficit = load_form ? load_deficit : engine_deficit[form_class];
    form_backlog = load_form ? qs_backlog : engine_backlog[form_class];
    form_quantum = load_form ? qs_quantum : engine_quantum[form_class];
    form_covers = covers(form_deficit, form_backlog);
    form_ends = ends_after(form_deficit, form_backlog);
    form_bytes = (form_backlog[28:12] != '0) ? 13'd4096 : {1'b0, form_backlog[11:0]};
    form_deficit_after = form_deficit - {3'd0, form_bytes};
    form_backlog_after = form_backlog - {16'd0, form_bytes};
    form_backlog_posted = (load_form ? load_backlog : backlog_in[form_class]) - {16'd0, form_bytes};
    form_left = (form_backlog_after[28:21] != '0) ? LEFT_MAX : form_backlog_after[20:0];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      form_pointer <= '0;
    end else if (form_engine && !load_form) begin
      form_pointer <= form_class + 3'd1;
    end
  end

  // second stage commit, formation and class modes
  logic [7:0]       engine_valid_next;
  logic [7:0]       engine_held_next;
  logic [7:0]       engine_ending_next;
  logic [7:0]       engine_closing_next;
  logic [7:0]       engine_emptied_next;
  logic [7:0]       engine_open_next;
  logic [7:0]       engine_moved_next;
  logic [7:0]       active_valid_next;
  logic [7:0]       park_valid_next;
  logic [7:0]       owe_last_next;
  mode_t [7:0]      mode_next;
  logic [7:0]       epoch_next;
  logic [7:0][2:0]  ends_owed_next;
  logic [7:0]       flush_remembered_next;

  logic             member_write;
  logic             beside_clash;
  logic [6:0]       member_write_index;
  member_t          member_write_state;
  logic             member_write_held;
  logic             parked_up;
  logic             parked_down;
  logic             saturated;
  logic             config_done_next;
  logic             candidate_valid;
  logic [2:0]       candidate_class;
  logic [2:0]       candidate_round;
  logic             candidate_last;

  // the second stage changes the record of one class, formation that of one class
  logic             s2_write;
  logic [2:0]       s2_target;
  record_t          s2_current;
  record_t          s2_record;
  logic             form_write;
  logic [15:0]      form_deficit_new;
  logic [28:0]      form_backlog_new;
  logic [2:0]       form_round_new;

  logic [2:0]       resident_class;
  logic [2:0]       owner_class;
  logic             returning;

  assign returning = s2_valid & ((s2_kind == OP_BACK) | (s2_kind == OP_REFUND));

  // a queue's words out are all of the class of the list that it is on or last left, so a returned word takes
  // its own class. a post to a pending queue takes the class that its PEEK found live. a live result in the
  // peek registers is always of an idle queue, since every membership write to their queue clears them
  assign record = {pk_data[PK_RECORD_HIGH_LSB +: RECORD_HIGH_WIDTH], pk_data[RECORD_LSB +: 6]};
  assign record_class = record[2:0];
  assign record_stamp = {pk_data[PK_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH], record[3 +: STAMP_LOW_WIDTH]};
  assign record_valid = record[RECORD_WIDTH-1];
  assign stamp_class = (s2_kind == OP_END) ? s2_class : record_class;
  // the counts are selected by AND and OR of a decoded class, which synthesis would otherwise build as a shifter
  always_comb begin
    stamp_granted = '0;
    stamp_out = '0;
    for (int k = 0; k < CLASSES; k++) begin
      stamp_granted = stamp_granted | (granted_count[k] & {STAMP_WIDTH{stamp_class == 3'(k)}});
      stamp_out = stamp_out | (out_count[k] & {5{stamp_class == 3'(k)}});
    end
  end
  assign stamp_last = stamp_granted + STAMP_WIDTH'(stamp_out);
  // the record tests need only the low five bits of the stamp less the count and whether the rest is zero. the
  // rest is zero exactly when each of its bits of stamp ^ count equals the borrow from the bit below (~stamp &
  // count, and the low bits' borrow at the bottom), so no 21-bit borrow chain is built
  assign {stamp_borrow, stamp_near} = {1'b0, record_stamp[4:0]} - {1'b0, stamp_granted[4:0]};
  assign stamp_close = (record_stamp[STAMP_WIDTH-1:5] ^ stamp_granted[STAMP_WIDTH-1:5]) ==
                       {~record_stamp[STAMP_WIDTH-2:5] & stamp_granted[STAMP_WIDTH-2:5], stamp_borrow};
  assign record_live = record_valid & stamp_close & (stamp_near != '0) & (stamp_near <= stamp_out);
  // the granted count has reached the stamp: no class has more than 31 words out, so a stamp that is still ahead
  // is at most 31 ahead
  assign record_spent = ~stamp_close | (stamp_near == '0);
  assign pending_join = peek_valid & (peek_index == s2_index) & peek_live;
  assign resident_class = pending_join ? peek_class : qs_class;
  assign owner_class = (hold_any | pending_join) ? (hold_class | (pending_join ? peek_class : 3'd0)) : qs_class;
  assign s2_target = (s2_valid & ((s2_kind == OP_ENQUEUE) | (s2_kind == OP_CONFIG_WRITE))) ? owner_class : s2_class;

  always_comb begin
    s2_current.deficit = engine_deficit[s2_target];
    s2_current.backlog = engine_backlog[s2_target];
    s2_current.round = post_round[s2_target];
    s2_current.quantum = engine_quantum[s2_target];
    s2_current.link = engine_link[s2_target];
    s2_current.head = active_head[s2_target];
    s2_current.tail = active_tail[s2_target];
    s2_current.first_parked = park_head[s2_target];
    s2_current.last_parked = park_tail[s2_target];
    s2_current.last_of_round = round_end[s2_target];
  end

  always_comb begin
    logic              delta;
    logic              rewrite;
    logic              joining;
    logic              join_park;
    logic              join_held;
    logic [28:0]       join_backlog;
    logic [15:0]       join_deficit;
    logic              refund;
    logic [22:0]       amount;
    logic [15:0]       credit;
    logic [15:0]       deposit;
    logic [16:0]       deposit_sum;
    logic [10:0]       held_difference;
    logic              park_word;
    logic              undo_quantum;
    logic              undo_round;
    logic [15:0]       held_quantum;
    logic [15:0]       resident_quantum;
    logic [15:0]       resident_deficit;
    logic [29:0]       backlog_sum;
    logic [2:0]        c;
    logic [2:0]        d;
    logic [6:0]        head;
    logic [6:0]        next_head;
    logic [6:0]        tail;
    logic              is_round_end;
    logic [15:0]       rotated;
    logic [15:0]       rotated_kept;
    logic              refilled;
    logic              open_end;
    logic              word_end;
    logic [2:0]        round_base;
    logic [6:0]        round_end_base;
    logic              alone_after;
    logic              split_listed_now;

    engine_valid_next = engine_valid;
    engine_held_next = engine_held;
    engine_ending_next = engine_ending;
    engine_closing_next = engine_closing;
    engine_emptied_next = engine_emptied;
    engine_open_next = engine_open;
    engine_moved_next = engine_moved;
    active_valid_next = active_valid;
    park_valid_next = park_valid;
    owe_last_next = owe_last;
    mode_next = mode;
    epoch_next = epoch;
    ends_owed_next = ends_owed;
    flush_remembered_next = flush_remembered;

    s2_record = s2_current;
    s2_write = 1'b0;
    form_write = 1'b0;
    form_deficit_new = form_deficit_after;
    form_backlog_new = form_backlog_posted;
    form_round_new = '0;

    member_write = 1'b0;
    member_write_index = s2_index;
    member_write_state = s2_member;
    member_write_held = s2_held;
    peek_set = 1'b0;
    peek_set_index = s2_index;
    peek_set_live = record_live;
    peek_set_class = record_class;
    removal_pending = 1'b0;
    parked_up = 1'b0;
    parked_down = 1'b0;
    saturated = 1'b0;
    config_done_next = 1'b0;

    push_first = 1'b0;
    push_first_address = s2_index;
    push_first_groups = GROUP_STATE;
    push_first_data = '0;
    push_second = 1'b0;
    push_second_address = s2_index;
    push_second_link = '0;

    pk_request = 1'b0;
    pk_request_address = s2_index;
    pk_request_data = '0;
    pk_request_link = 1'b1;
    pk_request_clear = 1'b0;

    candidate_push = '0;
    candidate_entry = '0;
    candidate_bytes = '0;
    candidate_left = '0;
    candidate_valid = 1'b0;
    candidate_class = '0;
    candidate_round = '0;
    candidate_last = 1'b0;

    delta = 1'b0;
    rewrite = 1'b0;
    joining = 1'b0;
    join_park = 1'b0;
    join_held = 1'b0;
    join_backlog = '0;
    refund = 1'b0;
    amount = s2_bytes;
    credit = '0;
    deposit = '0;
    park_word = 1'b0;
    undo_quantum = 1'b0;
    undo_round = 1'b0;
    held_quantum = quantum_bytes(s2_current.quantum);
    resident_quantum = quantum_bytes(qs_quantum);
    resident_deficit = (s2_member == MEMBER_IDLE) ? pk_data[PK_DEFICIT_LSB +: QS_DEFICIT_WIDTH] : qs_deficit;
    backlog_sum = '0;
    c = s2_class;
    d = returning ? s2_class : resident_class;
    head = s2_current.head;
    next_head = s2_current.link;
    tail = s2_current.tail;
    is_round_end = 1'b0;
    rotated = '0;
    rotated_kept = '0;
    refilled = 1'b0;
    open_end = 1'b0;
    word_end = 1'b0;
    round_base = '0;
    round_end_base = '0;
    alone_after = 1'b0;
    split_listed_now = 1'b0;

    // posts, refunds and taken-back words
    if (s2_valid) begin
      case (s2_kind)
        OP_ENQUEUE: begin
          if (hold_any) begin
            delta = 1'b1;
          end else if (s2_member != MEMBER_IDLE) begin
            rewrite = 1'b1;
          end else begin
            joining = 1'b1;
            join_backlog = {6'd0, s2_bytes};
            join_park = mode[resident_class] != MODE_RUN;
          end
        end
        OP_BACK, OP_REFUND: begin
          amount = {10'd0, s2_bytes[12:0]};
          // a fetched parked word was never charged, so its bytes go back to the backlog alone
          credit = s2_fetched ? '0 : amount[15:0];
          if ((s2_kind == OP_BACK || refund_parks) && !s2_held && qs_class == s2_class) begin
            park_word = 1'b1;
            if (s2_member == MEMBER_IDLE) begin
              joining = 1'b1;
              join_held = 1'b1;
            end
          end else begin
            refund = 1'b1;
            if (hold_any) begin
              delta = 1'b1;
            end else if (s2_member != MEMBER_IDLE) begin
              rewrite = 1'b1;
            end else begin
              joining = 1'b1;
              join_backlog = {16'd0, s2_bytes[12:0]};
            end
          end
        end
        default: begin
        end
      endcase
    end

    // a word that comes back also undoes its forming beyond the bytes: the
    // quantum its visit end added, unless that end is still pending, and the
    // round it closed or the owed end it paid
    if (s2_valid && (s2_kind == OP_BACK || s2_kind == OP_REFUND)) begin
      if (s2_undo[UNDO_ENDED]) begin
        if (hold_any && engine_ending[hold_class]) begin
          engine_ending_next[hold_class] = 1'b0;
          engine_closing_next[hold_class] = 1'b0;
        end else begin
          undo_quantum = 1'b1;
        end
      end
      undo_round = s2_undo[UNDO_CLOSED] | s2_undo[UNDO_OWED];
    end

    // the first returned word of a refilled queue takes the join's quantum
    // out and puts back what the emptying visit left
    deposit = (refund ? credit : '0) +
              (refill_live ? quantum_less(pk_data[PK_DEFICIT_LSB +: QS_DEFICIT_WIDTH],
                                        hold_any ? held_quantum[15:6] : resident_quantum[15:6])
                           : '0);
    // an engine's sum is used only while the engine holds the queue, and the
    // QS sum only while none does, so one adder serves both
    deposit_sum = {1'b0, hold_any ? s2_current.deficit : resident_deficit} + {1'b0, deposit};

    // a parking engine sums its returns modulo 2^16, because the candidates
    // come back oldest first and a quantum taken back ahead of the younger
    // words' bytes would otherwise stop at zero and leave the queue credit;
    // the sum is whole again when the last word is back
    if (delta) begin
      backlog_sum = backlog_add(s2_current.backlog, amount);
      s2_record.backlog = backlog_sum[28:0];
      s2_write = 1'b1;
      saturated = backlog_sum[29];
      if (refund) begin
        s2_record.deficit = (held_parking || !deposit_sum[16]) ? deposit_sum[15:0] : 16'hffff;
      end
    end else if (hold_any && refill_live) begin
      s2_record.deficit = deposit_sum[15:0];
      s2_write = 1'b1;
    end

    // one subtraction serves the modulo sum of a parking engine and the
    // floor at zero of a running one
    held_difference = {1'b0, s2_record.deficit[15:6]} - {1'b0, held_quantum[15:6]};
    if (hold_any && undo_quantum) begin
      if (held_parking || (!held_difference[10] && (held_difference[9:0] != '0 || s2_record.deficit[5:0] != '0))) begin
        s2_record.deficit = {held_difference[9:0], s2_record.deficit[5:0]};
      end else begin
        s2_record.deficit = '0;
      end
      s2_write = 1'b1;
    end

    // a queue whose state is in QS sums its returns modulo 2^16 as well, one
    // read-modify-write a word, for the same reason. a load takes a sum that
    // is still negative as zero
    if (refund || refill_live) begin
      resident_deficit = deposit_sum[15:0];
    end
    if (undo_quantum) begin
      resident_deficit = quantum_less(resident_deficit, resident_quantum[15:6]);
    end

    if (rewrite) begin
      backlog_sum = backlog_add(qs_backlog, amount);
      saturated = backlog_sum[29];
      push_first = 1'b1;
      push_first_groups = GROUP_STATE;
      push_first_data = state_word(resident_deficit, backlog_sum[28:0], '0);
    end

    if (park_word && !hold_any && !joining && (undo_quantum || refill_live)) begin
      push_first = 1'b1;
      push_first_groups = GROUP_STATE;
      push_first_data = state_word(resident_deficit, qs_backlog, '0);
    end

    // the queue was round_end when its word closed the round, and a removal
    // since may have moved round_end to its predecessor
    round_end_back = undo_round & s2_undo[UNDO_CLOSED] & ~round_end_restored[s2_class];
    if (note_apply) begin
      s2_record.round = s2_current.round + note_offset - 3'(undo_round);
      s2_write = 1'b1;
    end else if (undo_round) begin
      s2_record.round = s2_current.round - 3'd1;
      s2_write = 1'b1;
    end
    if (undo_round) begin
      if (s2_undo[UNDO_OWED]) begin
        owe_last_next[s2_class] = 1'b1;
      end
      if (round_end_back) begin
        s2_record.last_of_round = s2_index;
      end
    end

    if (park_word) begin
      pk_request = 1'b1;
      pk_request_address = s2_index;
      pk_request_link = 1'b0;
      pk_request_data[PK_SIZE_LSB +: PK_SIZE_WIDTH] = s2_size;
      member_write = 1'b1;
      member_write_held = 1'b1;
      if (hold_any) begin
        engine_held_next[hold_class] = 1'b1;
      end
    end

    // the first returned word of a queue marks it, with the queue of the
    // class's last such word before it
    if (return_first) begin
      pk_request = 1'b1;
      pk_request_address = s2_index;
      pk_request_link = 1'b0;
      pk_request_data[36] = 1'b1;
      pk_request_data[35:29] = returns_last[s2_class];
    end

    // a join rewrites the whole dynamic state of the queue. a returned word
    // reopens the visit from the state that the removal wrote, as if its
    // queue had stayed on the list
    join_deficit = (s2_kind == OP_ENQUEUE) ? resident_quantum : resident_deficit;
    if (joining) begin
      member_write = 1'b1;
      member_write_held = join_held;
      push_first = 1'b1;
      push_first_address = s2_index;
      s2_write = 1'b1;
      member_write_state = MEMBER_LISTED;
      if (join_park) begin
        parked_up = 1'b1;
        push_first_groups = GROUP_STATE;
        push_first_data = state_word(join_deficit, join_backlog, '0);
        if (park_valid[d]) begin
          pk_request = 1'b1;
          pk_request_address = s2_current.last_parked;
          pk_request_link = 1'b1;
          pk_request_data[PK_LINK_LSB +: PK_LINK_WIDTH] = s2_index;
        end else begin
          s2_record.first_parked = s2_index;
          park_valid_next[d] = 1'b1;
          if (!active_valid[d]) begin
            s2_record.last_of_round = s2_index;
            if (candidate_count[d] == '0) begin
              s2_record.round = round_seen[d];
              owe_last_next[d] = 1'b0;
            end
          end
        end
        s2_record.last_parked = s2_index;
      end else begin
        push_first_groups = GROUP_STATE | GROUP_LINK;
        if (active_valid[d]) begin
          push_first_data = state_word(join_deficit, join_backlog, s2_current.head);
          // a tail that the engine holds as its head takes the link in the engine's copy, which goes to QS with
          // its state when the engine writes it back
          if (engine_valid[d] && s2_current.head == s2_current.tail) begin
            s2_record.link = s2_index;
          end else begin
            push_second = 1'b1;
            push_second_address = s2_current.tail;
            push_second_link = s2_index;
          end
        end else begin
          push_first_data = state_word(join_deficit, join_backlog, s2_index);
          s2_record.head = s2_index;
          active_valid_next[d] = 1'b1;
          // a list whose last queue left with words still in the fifo keeps
          // its round, since those words hold the rounds up to it. so does a
          // list that a returned word starts: the round is the one its words
          // left, and their undo steps it back
          if (!park_valid[d]) begin
            s2_record.last_of_round = s2_index;
            if (candidate_count[d] == '0 && !returned_word) begin
              s2_record.round = round_seen[d];
              owe_last_next[d] = 1'b0;
            end
          end
        end
        s2_record.tail = s2_index;
      end
    end

    // class ops
    if (s2_valid) begin
      case (s2_kind)
        OP_END: begin
          if (engine_valid[c] && engine_ending[c]) begin
            is_round_end = head == s2_current.last_of_round;
            if (is_round_end && !engine_closing[c]) begin
              owe_last_next[c] = 1'b1;
            end
            engine_ending_next[c] = 1'b0;
            engine_closing_next[c] = 1'b0;
            // a queue that its last word emptied has left its list, and a post
            // since then brings it back with its quantum alone
            refilled = engine_emptied[c] & (s2_current.backlog != '0);
            // a post that left the next segment uncovered ended the visit
            // after a word that did not end it, so no word carries this
            // visit end. a record with no deficit takes the quantum out again
            // at the first return of that word
            open_end = engine_open[c] & (s2_current.backlog != '0);
            engine_open_next[c] = 1'b0;
            rotated_kept = quantum_add(s2_current.deficit, held_quantum[15:6]);
            rotated = refilled ? held_quantum : rotated_kept;
            // the word that emptied the queue can still come back, so the
            // deficit that a rotation would leave goes into the unused PK
            // word, where the QS write port has no room for it. a refilled
            // head's rotation charges the refill from the quantum alone, and
            // keeps the same record for a pause that takes that word back
            pk_request = (s2_current.backlog == '0) | refilled | open_end;
            pk_request_address = head;
            pk_request_link = 1'b0;
            pk_request_data[PK_DEFICIT_LSB +: QS_DEFICIT_WIDTH] = open_end ? '0 : rotated_kept;
            pk_request_data[RECORD_LSB +: RECORD_WIDTH] = {(engine_emptied[c] | open_end) & (stamp_out != '0),
                                                           stamp_last[STAMP_LOW_WIDTH-1:0], c};
            pk_request_data[DATA_STAMP_HIGH_LSB +: STAMP_HIGH_WIDTH] = stamp_last[STAMP_WIDTH-1:STAMP_LOW_WIDTH];
            if (s2_current.backlog == '0) begin
              // a moved head whose last word is out leaves pending, and its result waits for its next post
              removal_pending = engine_moved[c] & engine_emptied[c] & (stamp_out != '0);
              member_write = 1'b1;
              member_write_index = head;
              member_write_state = MEMBER_IDLE;
              member_write_held = removal_pending;
              peek_set = engine_moved[c];
              peek_set_index = head;
              peek_set_live = removal_pending;
              peek_set_class = c;
              if (head == tail) begin
                active_valid_next[c] = 1'b0;
                engine_valid_next[c] = 1'b0;
              end else begin
                // the last queue left is loaded with its link to itself, and QS takes that link at its write-back
                push_first = ~(load_valid & (next_head == tail));
                push_first_address = tail;
                push_first_groups = GROUP_LINK;
                push_first_data = state_word('0, '0, next_head);
                s2_record.head = next_head;
                s2_write = 1'b1;
                if (is_round_end) begin
                  s2_record.last_of_round = tail;
                end
                if (!load_valid) begin
                  engine_valid_next[c] = 1'b0;
                end
              end
            end else begin
              s2_write = 1'b1;
              if (head == tail) begin
                s2_record.deficit = rotated;
              end else begin
                push_first = 1'b1;
                push_first_address = head;
                push_first_groups = GROUP_STATE | GROUP_LINK;
                push_first_data = state_word(rotated, s2_current.backlog, s2_current.link);
                s2_record.head = next_head;
                s2_record.tail = head;
                if (!load_valid) begin
                  engine_valid_next[c] = 1'b0;
                end
              end
            end
          end
        end
        OP_FETCH: begin
          if (engine_valid[c] && engine_held[c] && s2_index == head && serving[c]) begin
            member_write = 1'b1;
            member_write_index = head;
            member_write_held = 1'b0;
            engine_held_next[c] = 1'b0;
            word_end = ~engine_covers[c];
            engine_ending_next[c] = word_end;
            engine_emptied_next[c] = engine_backlog[c] == '0;
            engine_open_next[c] = ~word_end;
            is_round_end = head == s2_current.last_of_round;
            candidate_push[c] = 1'b1;
            candidate_entry = {1'b1, word_end, owe_last[c], ~owe_last[c] & is_round_end & word_end, head,
                               pk_data[PK_SIZE_LSB +: PK_SIZE_WIDTH]};
            candidate_valid = 1'b1;
            candidate_class = c;
            candidate_round = s2_current.round;
            candidate_last = owe_last[c] | (is_round_end & word_end);
            if (owe_last[c]) begin
              owe_last_next[c] = 1'b0;
              s2_record.round = round_advance(s2_current.round, round_seen[c]);
              s2_write = 1'b1;
            end else if (is_round_end && word_end) begin
              s2_record.round = round_advance(s2_current.round, round_seen[c]);
              s2_write = 1'b1;
              engine_closing_next[c] = 1'b1;
            end
          end
        end
        OP_RELEASE: begin
          if (engine_valid[c]) begin
            push_first = 1'b1;
            push_first_address = head;
            push_first_groups = GROUP_STATE | GROUP_LINK;
            push_first_data = state_word(s2_current.deficit[15] ? '0 : s2_current.deficit, s2_current.backlog,
                                         s2_current.link);
            engine_valid_next[c] = 1'b0;
            // the word that closed the round was granted and its visit end is
            // still to come; that end closes the round again after the resume
            if (engine_closing[c]) begin
              s2_record.round = s2_current.round - 3'd1;
              s2_write = 1'b1;
              engine_closing_next[c] = 1'b0;
            end
            // a marked head is parked last, so that the steps beside the
            // drain do not stop at the first queue they meet
            if (release_rotates) begin
              s2_record.head = s2_current.link;
              s2_record.tail = head;
              s2_write = 1'b1;
            end
          end
        end
        OP_DRAIN: begin
          if (drain_step_valid) begin
            parked_up = 1'b1;
            s2_write = 1'b1;
            // a queue walked back beside the drain still links to the queue
            // parked after it, so it goes back ahead of the park head with
            // no write to the park list
            if (park_valid[c] && !unwalk[c]) begin
              pk_request = 1'b1;
              pk_request_address = s2_current.last_parked;
              pk_request_link = 1'b1;
              pk_request_data[PK_LINK_LSB +: PK_LINK_WIDTH] = s2_index;
              s2_record.last_parked = s2_index;
            end else if (!park_valid[c]) begin
              s2_record.first_parked = s2_index;
              park_valid_next[c] = 1'b1;
              s2_record.last_parked = s2_index;
            end
            if (unwalk_start) begin
              s2_record.first_parked = qs_link;
            end
            if (s2_index == tail) begin
              active_valid_next[c] = 1'b0;
              mode_next[c] = MODE_PARKED;
            end else begin
              s2_record.head = qs_link;
              // the queues behind the drain's end are back on the list, and
              // the walk returns the rest
              if (chase[c] && s2_index == drain_end[c]) begin
                mode_next[c] = MODE_WALK;
              end
            end
          end
        end
        OP_WALK: begin
          if (walk_step_valid) begin
            parked_down = 1'b1;
            s2_write = 1'b1;
            // a marked queue goes behind the queue before it in the order of
            // the returns and keeps its parked word. the unmarked queues walked
            // after the first marked one follow the last marked queue, and
            // those walked before it close the circle
            split_listed_now = split_listed[c] | (walk_split & active_valid[c]);
            if (walk_marked) begin
              pk_request = 1'b1;
              pk_request_address = s2_index;
              pk_request_link = 1'b0;
              pk_request_data[PK_SIZE_LSB +: PK_SIZE_WIDTH] = pk_data[PK_SIZE_LSB +: PK_SIZE_WIDTH];
              if (s2_index != returns_first[c]) begin
                push_first = 1'b1;
                push_first_address = pk_data[PK_PREV_LSB +: 7];
                push_first_groups = GROUP_LINK;
                push_first_data = state_word('0, '0, s2_index);
                if (walk_split && active_valid[c]) begin
                  push_second = 1'b1;
                  push_second_address = tail;
                  push_second_link = returns_first[c];
                end
              end else if (walk_split && active_valid[c]) begin
                push_first = 1'b1;
                push_first_address = tail;
                push_first_groups = GROUP_LINK;
                push_first_data = state_word('0, '0, s2_index);
              end
            end else if (walk_after) begin
              // after the split the unmarked queues follow the last marked
              // one, whose register then follows them
              push_first = 1'b1;
              push_first_address = returns_last[c];
              push_first_groups = GROUP_LINK;
              push_first_data = state_word('0, '0, s2_index);
            end else begin
              if (active_valid[c]) begin
                push_first = 1'b1;
                push_first_address = tail;
                push_first_groups = GROUP_LINK;
                push_first_data = state_word('0, '0, s2_index);
              end else begin
                s2_record.head = s2_index;
                active_valid_next[c] = 1'b1;
              end
              s2_record.tail = s2_index;
            end
            if (s2_index == s2_current.last_parked) begin
              // the closing link makes the list circular again
              park_valid_next[c] = 1'b0;
              push_second = 1'b1;
              if (returns_valid[c]) begin
                push_second_address = walk_after ? s2_index : returns_last[c];
                push_second_link = split_listed_now ? head : returns_first[c];
                s2_record.tail = split_listed_now ? tail : walk_after ? s2_index : returns_last[c];
                s2_record.head = returns_first[c];
                active_valid_next[c] = 1'b1;
              end else begin
                push_second_address = s2_index;
                push_second_link = active_valid[c] ? head : s2_index;
              end
              if (!(flush_remembered[c] | flush_hit[c])) begin
                mode_next[c] = MODE_RUN;
              end else if (paused[c]) begin
                mode_next[c] = MODE_PARK;
                flush_remembered_next[c] = 1'b0;
              end
            end else begin
              s2_record.first_parked = pk_link;
            end
          end
        end
        OP_CONFIG_READ: begin
          config_done_next = 1'b1;
        end
        OP_CONFIG_WRITE: begin
          config_done_next = 1'b1;
          push_first = 1'b1;
          push_first_groups = GROUP_CONFIG;
          push_first_data[QS_QUANTUM_LSB +: QS_QUANTUM_WIDTH] = s2_bytes[7:0];
          push_first_data[QS_CLASS_LSB +: QS_CLASS_WIDTH] = s2_bytes[10:8];
          if (hold_any) begin
            s2_record.quantum = s2_bytes[7:0];
            s2_write = 1'b1;
            engine_moved_next[hold_class] = s2_bytes[10:8] != hold_class;
          end else if (s2_member == MEMBER_IDLE) begin
            // an idle queue is pending while its record is live and names another class
            member_write = 1'b1;
            member_write_held = record_live & (record_class != s2_bytes[10:8]);
            peek_set = 1'b1;
            peek_set_live = member_write_held;
          end
        end
        OP_PEEK: begin
          // a step beside the drain took the PK read, so the post reads again
          peek_set = ~beside_valid;
          peek_set_live = record_live & (s2_member == MEMBER_IDLE) & s2_held;
        end
        OP_SCRUB: begin
          if (!beside_valid && (s2_member == MEMBER_IDLE || !s2_held) && record_valid && record_spent) begin
            pk_request = 1'b1;
            pk_request_link = 1'b0;
            pk_request_clear = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end

    // load a new head
    if (load_valid) begin
      engine_valid_next[load_class] = 1'b1;
      s2_record.deficit = load_deficit;
      s2_record.backlog = load_backlog;
      s2_record.quantum = qs_quantum;
      s2_record.link = load_link;
      s2_write = 1'b1;
      engine_held_next[load_class] = s2_held;
      engine_ending_next[load_class] = ~s2_held & ~covers(load_deficit, qs_backlog);
      engine_closing_next[load_class] = 1'b0;
      engine_emptied_next[load_class] = 1'b0;
      engine_open_next[load_class] = 1'b0;
      engine_moved_next[load_class] = qs_class != load_class;
      saturated = saturated | (pickup & pickup_sum[29]);
    end

    // form a word, from the loaded head or from the engine's registers
    if (form_try && form_covers) begin
      head = load_form ? s2_index : active_head[form_class];
      round_base = load_form ? s2_record.round : list_round[form_class];
      round_end_base = load_form ? s2_record.last_of_round : round_end[form_class];
      alone_after = load_form ? (s2_record.head == s2_record.tail) : engine_alone[form_class];
      form_write = 1'b1;
      candidate_push[form_class] = 1'b1;
      engine_open_next[form_class] = ~form_ends;
      is_round_end = head == round_end_base;
      candidate_bytes = form_bytes;
      candidate_left = form_left;
      candidate_entry = {1'b0, form_ends, owe_last_next[form_class],
                         ~owe_last_next[form_class] & is_round_end & form_ends, head,
                         pack_size(candidate_bytes, candidate_left)};
      candidate_valid = 1'b1;
      candidate_class = form_class;
      candidate_round = round_base;
      candidate_last = owe_last_next[form_class] | (is_round_end & form_ends);
      form_round_new = round_base;
      if (owe_last_next[form_class]) begin
        owe_last_next[form_class] = 1'b0;
        form_round_new = round_advance(round_base, round_seen[form_class]);
      end else if (is_round_end && form_ends) begin
        form_round_new = round_advance(round_base, round_seen[form_class]);
        engine_closing_next[form_class] = 1'b1;
      end
      if (form_ends && form_backlog_after != '0 && alone_after) begin
        // alone on its list: rotate in place, no port needed
        form_deficit_new = quantum_add(form_deficit_after, quantum_units(form_quantum));
        if (!engine_closing_next[form_class]) begin
          owe_last_next[form_class] = 1'b1;
        end
        engine_closing_next[form_class] = 1'b0;
        engine_ending_next[form_class] = 1'b0;
      end else begin
        engine_ending_next[form_class] = form_ends;
        engine_emptied_next[form_class] = form_backlog_after == '0;
      end
    end

    // a post can leave the next segment uncovered: end the visit without a word
    for (int k = 0; k < CLASSES; k++) begin
      if (word_less_end[k]) begin
        engine_ending_next[k] = 1'b1;
      end
    end

    // walk step beside the main op, which pushes no second write then
    beside_clash = beside_commit & push_second;
    if (beside_commit) begin
      push_second = 1'b1;
      push_second_address = active_tail[beside_class];
      push_second_link = beside_index;
    end

    // class modes
    for (int k = 0; k < CLASSES; k++) begin
      if (flush_hit[k]) begin
        epoch_next[k] = ~epoch[k];
      end
      ends_owed_next[k] = ends_owed[k] + 3'(flush_hit[k]) - 3'(end_hit[k]);
      case (mode[k])
        MODE_RUN: begin
          if (flush_hit[k]) begin
            mode_next[k] = MODE_PARK;
          end
        end
        MODE_PARK: begin
          if (ends_owed[k] == '0 && !flush_hit[k] && candidate_count[k] == '0 && back_count == '0 && !back_seen &&
              !(s2_valid && (s2_kind == OP_BACK || (s2_kind == OP_REFUND && s2_class == 3'(k))))) begin
            mode_next[k] = MODE_DRAIN;
          end
        end
        MODE_DRAIN: begin
          if (!active_valid[k] && !engine_valid[k] && !(s2_class_op && s2_class == 3'(k))) begin
            mode_next[k] = MODE_PARKED;
          end
        end
        MODE_PARKED: begin
          if (active_valid[k]) begin
            mode_next[k] = MODE_DRAIN;
          end else if (!paused[k] && ends_owed[k] == '0 && !flush_hit[k]) begin
            // a post may join the park list in this very cycle
            mode_next[k] = park_valid_next[k] ? MODE_WALK : MODE_RUN;
          end
        end
        MODE_WALK: begin
          if (flush_hit[k] && mode_next[k] == MODE_WALK) begin
            flush_remembered_next[k] = 1'b1;
          end
          // a flush met in the walk found no word of this bank, since the
          // engine is idle here. once the class is xon again the walk is not
          // undone: the bank waits for the owed back end and runs, where a
          // park and a second walk of the whole list broke the unmask bound
          if (!park_valid_next[k] && !(s2_class_op && s2_class == 3'(k))) begin
            if (!(flush_remembered[k] | flush_hit[k])) begin
              mode_next[k] = MODE_RUN;
            end else if (paused[k]) begin
              mode_next[k] = MODE_PARK;
              flush_remembered_next[k] = 1'b0;
            end else if (ends_owed_next[k] == '0) begin
              mode_next[k] = MODE_RUN;
              flush_remembered_next[k] = 1'b0;
            end
          end
        end
        default: mode_next[k] = MODE_RUN;
      endcase
    end
  end

  // state registers
  always_ff @(posedge clock) begin
    if (reset) begin
      engine_valid <= '0;
      engine_held <= '0;
      engine_ending <= '0;
      engine_closing <= '0;
      active_valid <= '0;
      park_valid <= '0;
      owe_last <= '0;
      mode <= {CLASSES{MODE_RUN}};
      epoch <= '0;
      ends_owed <= '0;
      flush_remembered <= '0;
    end else begin
      engine_valid <= engine_valid_next;
      engine_held <= engine_held_next;
      engine_ending <= engine_ending_next;
      engine_closing <= engine_closing_next;
      active_valid <= active_valid_next;
      park_valid <= park_valid_next;
      owe_last <= owe_last_next;
      mode <= mode_next;
      epoch <= epoch_next;
      ends_owed <= ends_owed_next;
      flush_remembered <= flush_remembered_next;
    end
  end

  // read only while the visit's END is pending, so it needs no reset
  always_ff @(posedge clock) begin
    engine_emptied <= engine_emptied_next;
    engine_open <= engine_open_next;
    engine_moved <= engine_moved_next;
  end

  // words out of each class: formed, and not yet granted, taken back or refunded

  always_comb begin
    for (int k = 0; k < CLASSES; k++) begin
      logic returned_here;
      granted[k] = taken_seen & (taken_seen_class == 3'(k));
      returned_here = returning & (s2_class == 3'(k));
      departed[k] = 2'(granted[k]) + 2'(returned_here);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      out_count <= '0;
      granted_count <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        out_count[k] <= out_count[k] + 5'(candidate_push[k]) - 5'(departed[k]);
        granted_count[k] <= granted_count[k] + STAMP_WIDTH'(granted[k]);
      end
    end
  end

  // a membership write that marks or clears an idle queue changes the pending count
  assign pending_set = member_write & (member_write_state == MEMBER_IDLE) & member_write_held &
                       ~((member_write_index == s2_index) & (s2_member == MEMBER_IDLE) & s2_held);
  assign pending_clear = member_write & ~((member_write_state == MEMBER_IDLE) & member_write_held) &
                         (member_write_index == s2_index) & (s2_member == MEMBER_IDLE) & s2_held;

  always_ff @(posedge clock) begin
    if (reset) begin
      pending_count <= '0;
    end else begin
      pending_count <= pending_count + 8'(pending_set) - 8'(pending_clear);
    end
  end

  // a result that a PEEK found serves the post that follows it. one that a register write or a removal left
  // serves only a post already past the first stage, which read the membership before the mark
  always_ff @(posedge clock) begin
    if (reset) begin
      peek_valid <= 1'b0;
      peek_fresh <= 1'b0;
    end else if (peek_set) begin
      peek_valid <= 1'b1;
      peek_fresh <= s2_kind == OP_PEEK;
    end else if (member_write && member_write_index == peek_index) begin
      peek_valid <= 1'b0;
      peek_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (peek_set) begin
      peek_index <= peek_set_index;
      peek_live <= peek_set_live;
      peek_class <= peek_set_class;
    end
  end

  // a result that a register write or removal left serves only the post in the second stage at the next edge
  logic peek_recent;

  always_ff @(posedge clock) begin
    if (reset) begin
      peek_recent <= 1'b0;
    end else begin
      peek_recent <= peek_set & (s2_kind != OP_PEEK);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(s2_valid && s2_kind == OP_ENQUEUE && !hold_any && s2_member == MEMBER_IDLE && s2_held &&
                !(peek_valid && peek_index == s2_index && (peek_fresh || peek_recent))))
        else $error("post to a pending queue without its peek");
      for (int k = 0; k < CLASSES; k++) begin
        assert (out_count[k] + 5'(candidate_push[k]) >= 5'(departed[k])) else $error("words out underflow");
      end
      assert (!(note_fresh && note_valid && note_live >= 5'd16)) else $error("round note overflow");
      assert (!(taken_seen && !standing)) else $error("word taken that was not presented");
    end
  end

  // the words formed after the oldest one that came back rotated the list
  // past their queues, and the returns give back their bytes and rounds but
  // not the rotation. every queue whose word comes back is therefore marked by
  // its first returned word, in the order of the returns, and the walk enters
  // the list at the first of them and links them in that order. a queue that
  // left its list, or that a post refilled since its last word, is placed the
  // same way as one that stayed
  assign returned_word = returning;
  assign return_first = returned_word & ~pk_data[PK_MARK_BIT];
  // a queue on a list whose removal record is live was refilled after its
  // emptying word, and that word is among the returns unless it stands
  // presented. the refill joined at the quantum, and the first returned word
  // puts back what the removal left instead
  assign refill_standing = 2'(standing & (standing_class == s2_class)) +
                           2'(presented_seen & (presented_seen_class == s2_class));
  assign refill_live = return_first & (s2_member != MEMBER_IDLE) & record_valid &
                       (record_class == s2_class) & stamp_close & ~stamp_near[4] &
                       (stamp_near[3:0] > 4'(refill_standing));

  // a candidate is kept as the parked word when it is a fetched parked word,
  // which was never charged, the first word of a refilled queue, whose refund
  // would merge the refill into the emptying word's segment, or the first word
  // of an idle queue. a refill whose own words emptied the queue again leaves
  // it idle, and parking its first word there gives the segments and deficit
  // of a taken-back word, as the same word of an emptied queue would get
  assign refund_parks = (s2_kind == OP_REFUND) & return_first &
                        (s2_fetched | (s2_member == MEMBER_IDLE) |
                         ((s2_member != MEMBER_IDLE) & (s2_size[21] | refill_live)));

  always_ff @(posedge clock) begin
    if (reset) begin
      round_end_restored <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (flush_hit[k] && mode[k] == MODE_RUN) begin
          round_end_restored[k] <= 1'b0;
        end else if (round_end_back && s2_class == 3'(k)) begin
          round_end_restored[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      returns_valid <= '0;
      returns_back <= '0;
      split_seen <= '0;
      split_listed <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if ((flush_hit[k] && mode[k] == MODE_RUN) ||
            (walk_step_valid && s2_class == 3'(k) && s2_index == park_tail[k])) begin
          returns_valid[k] <= 1'b0;
          returns_back[k] <= 1'b0;
          split_seen[k] <= 1'b0;
          split_listed[k] <= 1'b0;
        end else begin
          if (return_first && s2_class == 3'(k) && !returns_valid[k]) begin
            returns_valid[k] <= 1'b1;
            returns_back[k] <= s2_kind == OP_BACK;
          end
          if (walk_split && s2_class == 3'(k)) begin
            split_seen[k] <= 1'b1;
            split_listed[k] <= active_valid[k];
          end
        end
      end
    end
  end

  assign release_rotates = s2_valid & (s2_kind == OP_RELEASE) & engine_valid[s2_class] & engine_marked[s2_class] &
                           (active_head[s2_class] != active_tail[s2_class]);

  always_ff @(posedge clock) begin
    if (reset) begin
      engine_marked <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (!engine_valid[k] || (flush_hit[k] && mode[k] == MODE_RUN)) begin
          engine_marked[k] <= 1'b0;
        end else if (return_first && hold_any && hold_class == 3'(k)) begin
          engine_marked[k] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < CLASSES; k++) begin
      if (return_first && s2_class == 3'(k)) begin
        if (!returns_valid[k]) begin
          returns_first[k] <= s2_index;
        end
        returns_last[k] <= s2_index;
      end else if (walk_after && s2_class == 3'(k)) begin
        returns_last[k] <= s2_index;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      standing <= 1'b0;
    end else if (presented_seen) begin
      standing <= 1'b1;
    end else if (taken_seen) begin
      standing <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (presented_seen) begin
      standing_class <= presented_seen_class;
    end
  end

  // with no candidate left, the words out are picked words, and those not yet
  // presented or returned are the ones a pause can still take back. the count
  // is taken in the cycle after the post from the noted class, which keeps the
  // count's select off the post's class
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      note_ready[c] = out_count[c] > 5'(standing & (standing_class == 3'(c))) +
                                     5'(presented_seen & (presented_seen_class == 3'(c)));
    end
  end

  assign note_live = out_count[note_class] - 5'(standing & (standing_class == note_class));
  assign note_left = note_fresh ? note_live : 5'(note_words);
  assign note_arm_offset = list_round[s2_target] - round_seen[s2_target];
  assign note_arm = s2_valid & (s2_kind == OP_ENQUEUE) & (note_arm_offset != '0) & (candidate_count[s2_target] == '0) &
                    note_ready[s2_target] &
                    (list_spent[s2_target] |
                     (~hold_any & (s2_member == MEMBER_IDLE) & ~active_valid[s2_target] & ~park_valid[s2_target]));
  assign note_apply = note_valid & returned_word & (s2_class == note_class) & (s2_kind == OP_BACK) & ~hold_any &
                      (s2_member == MEMBER_IDLE) & ~returns_valid[s2_class];
  assign note_leaving = 2'(presented_seen & (presented_seen_class == note_class)) +
                        2'(returning & (s2_class == note_class));

  always_ff @(posedge clock) begin
    if (reset) begin
      note_valid <= 1'b0;
    end else if (note_arm) begin
      note_valid <= 1'b1;
    end else if ((returned_word && s2_class == note_class) || note_left <= 5'(note_leaving)) begin
      note_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      note_fresh <= 1'b0;
    end else begin
      note_fresh <= note_arm;
    end
  end

  always_ff @(posedge clock) begin
    if (note_arm) begin
      note_class <= s2_target;
      note_offset <= note_arm_offset;
    end
    if (note_valid) begin
      note_words <= 4'(note_left - 5'(note_leaving));
    end
  end

  // the drain stops at the tail it had when the walk beside it began. an xoff
  // stops the walk, and the drain then runs on through the walked queues and
  // puts them back ahead of the park head, so the park order is as before the
  // walk and the queues held aside stay the last ones the next walk meets
  always_ff @(posedge clock) begin
    for (int k = 0; k < CLASSES; k++) begin
      if (release_rotates && s2_class == 3'(k)) begin
        drain_end[k] <= active_head[k];
      end else if (!chase[k] && !walked[k]) begin
        drain_end[k] <= active_tail[k];
      end
    end
  end

  // the steps beside the drain stop for the rest of the drain after a step
  // that read a marked link, or when the drain parks a marked queue first, and
  // while the drain takes the walked queues back
  always_ff @(posedge clock) begin
    if (reset) begin
      walked <= '0;
      unwalk <= '0;
      beside_stopped <= '0;
    end else begin
      for (int k = 0; k < CLASSES; k++) begin
        if (mode[k] != MODE_DRAIN) begin
          walked[k] <= 1'b0;
          unwalk[k] <= 1'b0;
          beside_stopped[k] <= 1'b0;
        end else begin
          if (beside_commit && beside_class == 3'(k)) begin
            walked[k] <= 1'b1;
          end
          if (unwalk_start && s2_class == 3'(k)) begin
            unwalk[k] <= 1'b1;
          end
          if ((beside_follow && beside_class == 3'(k) && pk_data[PK_MARK_BIT]) ||
              (unwalk_start && s2_class == 3'(k))) begin
            beside_stopped[k] <= 1'b1;
          end
        end
      end
    end
  end

  // class records, three clock gates per class: the fields formation writes,
  // the list ends that a walk step beside the main op also writes, and the rest
  for (genvar k = 0; k < CLASSES; k++) begin : classes
    logic        form_here;
    logic        s2_here;
    logic        beside_here;
    logic        counts_clock;
    logic        ends_clock;
    logic        lists_clock;
    logic [15:0] deficit;
    logic [28:0] backlog;
    logic [2:0]  round;
    logic [7:0]  quantum;
    logic [6:0]  link;
    logic [6:0]  head;
    logic [6:0]  tail;
    logic [6:0]  first_parked;
    logic [6:0]  last_parked;
    logic [6:0]  last_of_round;

    assign form_here = form_write & (form_class == 3'(k));
    assign s2_here = s2_write & (s2_target == 3'(k));
    assign beside_here = beside_commit & (beside_class == 3'(k));

    prq_clock_gate counts_gate (
      .clock       (clock),
      .enable      (form_here | s2_here),
      .test_enable (scan_en),
      .gated_clock (counts_clock)
    );

    prq_clock_gate ends_gate (
      .clock       (clock),
      .enable      (s2_here | beside_here),
      .test_enable (scan_en),
      .gated_clock (ends_clock)
    );

    prq_clock_gate lists_gate (
      .clock       (clock),
      .enable      (s2_here),
      .test_enable (scan_en),
      .gated_clock (lists_clock)
    );

    always_ff @(posedge counts_clock) begin
      deficit <= form_here ? form_deficit_new : s2_record.deficit;
      backlog <= form_here ? form_backlog_new : s2_record.backlog;
      round <= form_here ? form_round_new : s2_record.round;
    end

    always_ff @(posedge ends_clock) begin
      tail <= beside_here ? beside_index : s2_record.tail;
      first_parked <= beside_here ? pk_link : s2_record.first_parked;
    end

    always_ff @(posedge lists_clock) begin
      quantum <= s2_record.quantum;
      link <= s2_record.link;
      head <= s2_record.head;
      last_parked <= s2_record.last_parked;
      last_of_round <= s2_record.last_of_round;
    end

    assign engine_deficit[k] = deficit;
    assign engine_backlog[k] = backlog;
    assign engine_quantum[k] = quantum;
    assign engine_link[k] = link;
    assign active_head[k] = head;
    assign active_tail[k] = tail;
    assign park_head[k] = first_parked;
    assign park_tail[k] = last_parked;
    assign list_round[k] = round;
    assign round_end[k] = last_of_round;
  end

  // membership, one write a cycle
  prq_bank_membership membership (
    .clock        (clock),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (member_write),
    .write_index  (member_write_index),
    .write_listed (member_write_state),
    .write_held   (member_write_held),
    .read_index   (s2_index),
    .read_listed  (member_state),
    .read_held    (s2_held)
  );

  // picks
  logic        pick_mine;
  logic [31:0] picked;

  assign pick_mine = pick_valid & (pick_bank == BANK);
  assign picked = candidate_head[pick_class][31:0];

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      pick_pop[c] = pick_mine & (pick_class == 3'(c));
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pick_mine;
    end
  end

  logic word_clock;

  prq_clock_gate word_gate (
    .clock       (clock),
    .enable      (pick_mine),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_data[WORD_INDEX_LSB +: WORD_INDEX_WIDTH] <= picked[28:22];
    word_data[WORD_CLASS_LSB +: WORD_CLASS_WIDTH] <= pick_class;
    word_data[WORD_SIZE_LSB +: WORD_SIZE_WIDTH] <= picked[21:0];
    word_undo <= picked[31:29];
  end

  // credits, raised at the edge that forms the word
  always_ff @(posedge clock) begin
    if (reset) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clock) begin
    credit_class <= candidate_class;
    credit_round <= candidate_round;
    credit_last <= candidate_last;
    credit_epoch <= epoch[candidate_class];
  end

  // a resumed list has its first word still to form; the centre keeps the
  // class round until its credit is in, or the list would lose that round.
  // after a pause that took words back, a first word that closes the round
  // keeps the hold up to the next word, which can wait on the fetch of
  // another parked word
  logic [7:0] first_pending;
  logic [7:0] first_taken_back;
  logic [7:0] first_closed;
  logic [7:0] settling;

  always_ff @(posedge clock) begin
    if (reset) begin
      first_pending <= '0;
      first_taken_back <= '0;
      first_closed <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        if (mode_next[c] != MODE_RUN ||
            (candidate_push[c] && !(candidate_last && first_taken_back[c] && !first_closed[c]))) begin
          first_pending[c] <= 1'b0;
        end else if (mode[c] != MODE_RUN) begin
          first_pending[c] <= 1'b1;
        end
        if (mode[c] != MODE_RUN) begin
          first_taken_back[c] <= returns_back[c];
          first_closed[c] <= 1'b0;
        end else if (candidate_push[c] && candidate_last && first_taken_back[c]) begin
          first_closed[c] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      settling[c] = first_pending[c] & (mode[c] == MODE_RUN) & ~paused[c] & active_valid[c] & round_ok[c] &
                    ((candidate_count[c] == '0) | first_closed[c]);
    end
  end

  // status and responses
  logic [7:0] xon_busy;
  logic [7:0] listing;

  // a class with no queue on its lists or in its engine and no word out has
  // nothing to resume, whichever mode it is still passing through. a word
  // presented at the grant port is never taken back, so it does not count
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      xon_busy[c] = ~paused[c] & (mode[c] != MODE_RUN) &
                    (active_valid[c] | park_valid[c] | engine_valid[c] | note_ready[c]);
      listing[c] = (mode[c] == MODE_RUN) & active_valid[c] & round_ok[c];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      enqueue_credit <= 1'b0;
      config_done <= 1'b0;
      parked_count <= '0;
      resume_busy <= '0;
      round_hold <= '0;
      init_busy <= 1'b1;
      saturated_event <= 1'b0;
    end else begin
      enqueue_credit <= enqueue_pop | pickup;
      config_done <= config_done_next;
      parked_count <= parked_count + 8'(parked_up) - 8'(parked_down) - 8'(beside_commit);
      resume_busy <= xon_busy;
      round_hold <= settling;
      init_busy <= init_active;
      saturated_event <= saturated;
    end
  end

  // the flags follow the reset state of the lists, so they need no reset
  always_ff @(posedge clock) begin
    queues_listed <= listing;
  end

  always_ff @(posedge clock) begin
    if (s2_valid && s2_kind == OP_CONFIG_READ) begin
      config_read_quantum <= qs_quantum;
      config_read_class <= qs_class;
    end
  end

  // protocol checks
  always_ff @(posedge clock) begin
    if (!reset) begin
      assert (!(pick_mine && candidate_count[pick_class] == '0)) else $error("pick with no candidate");
      assert (!((|candidate_push) && candidate_left != '0 && candidate_bytes != 13'd4096)) else
        $error("short word with backlog left");
      assert (!(pick_mine && refund_pop[pick_class])) else $error("pick of a class being refunded");
      for (int c = 0; c < CLASSES; c++) begin
        assert (!(end_hit[c] && ends_owed[c] == '0 && !flush_hit[c])) else $error("back end not expected");
      end
      assert (!(beside_commit && s2_write && s2_target == beside_class &&
                ((s2_record.tail != s2_current.tail) || (s2_record.first_parked != s2_current.first_parked))))
        else $error("two writes of one list end");
      assert (!beside_clash) else $error("walk step beside a write it cannot share");
      assert (enqueue_pop == (s1_valid && s1_kind == OP_ENQUEUE)) else $error("post pop off its row");
      assert (back_pop == (s1_valid && s1_kind == OP_BACK)) else $error("take-back pop off its row");
      assert (take_row == (s1_valid && row_any && s1_class == row_choice && s1_kind == want_kind[row_choice]))
        else $error("row taken off its op");
      assert ((take_end_urgent || take_class_end || take_empty_end ||
               ((take_end_load_urgent || take_end_load) && class_end_any && load_class == class_end_choice)) ==
              (s1_valid && class_end_any && s1_kind == OP_END && s1_class == class_end_choice))
        else $error("visit end taken off its op");
      assert (qs_read_enable == (s1_valid && ((s1_kind == OP_ENQUEUE) || (s1_kind == OP_PEEK) || (s1_kind == OP_BACK) ||
                                              (s1_kind == OP_REFUND) || (s1_kind == OP_END) ||
                                              (s1_kind == OP_LOAD) || (s1_kind == OP_DRAIN) ||
                                              (s1_kind == OP_CONFIG_READ))))
        else $error("qs read enable off its op");
      assert (pk_read_enable == ((s1_valid && ((s1_kind == OP_ENQUEUE) || (s1_kind == OP_PEEK) || (s1_kind == OP_FETCH) ||
                                               (s1_kind == OP_WALK) || (s1_kind == OP_BACK) || (s1_kind == OP_REFUND) ||
                                               (s1_kind == OP_CONFIG_WRITE) || (s1_kind == OP_SCRUB))) || beside_address))
        else $error("pk read enable off its op");
      for (int c = 0; c < CLASSES; c++) begin
        assert (refund_pop[c] == (s1_valid && s1_kind == OP_REFUND && s1_class == 3'(c))) else $error("refund pop off its row");
      end
      assert (!(beside_address && s1_valid && ((s1_kind == OP_FETCH) || (s1_kind == OP_WALK) || (s1_kind == OP_BACK) ||
                                              (s1_kind == OP_REFUND) || (s1_kind == OP_CONFIG_WRITE))))
        else $error("walk step beside an op that reads pk");
    end
  end

endmodule
