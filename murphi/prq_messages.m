-- list protocol between the arbiter and the banks, as messages

const
  BANKS: 2;
  CLASSES: 1;
  QUEUES: 2;
  LAST_BANK_QUEUES: 1;
  CANDIDATES: 2;
  OUTPUT_DEPTH: 2;
  SEGMENT: 2;
  QUANTUM: 2;
  DEFICIT_MAX: 7;
  POST_SHORT: 1;
  POST_LONG: 3;
  POSTED_MAX: 4;
  POSTS: 2;
  XOFFS: 2;
  PICK_DEPTH: 4;
  BACK_DEPTH: 4;
  ROUND_CATCH_UP: true;
  OWED_LAST: true;
  DRAIN_STOPS_AT_END: true;
  PROGRESS_LIMIT: 12;
  SERVE_LIMIT: 200;

type
  bank_t: 0..BANKS-1;
  class_t: 0..CLASSES-1;
  queue_t: 0..QUEUES-1;
  bytes_t: 0..POSTED_MAX;
  deficit_t: 0..DEFICIT_MAX;
  round_t: 0..7;
  mode_t: enum { RUN, PARK, DRAIN, PARKED, WALK };
  member_t: enum { IDLE, ACTIVE, PARKED_QUEUE };

  word_t: record
    bank: bank_t;
    queue: queue_t;
    bytes: 1..SEGMENT;
    offset: bytes_t;
  end;

  list_t: record
    entry: array [0..QUEUES-1] of queue_t;
    count: 0..QUEUES;
  end;

  candidate_fifo_t: record
    entry: array [0..CANDIDATES-1] of word_t;
    count: 0..CANDIDATES;
  end;

  pick_kind_t: enum { PICK, FLUSH };
  pick_t: record
    kind: pick_kind_t;
    class: class_t;
  end;

  back_kind_t: enum { BACK, BACK_END };
  back_t: record
    kind: back_kind_t;
    class: class_t;
    word: word_t;
  end;

  queue_state_t: record
    member: member_t;
    backlog: bytes_t;
    deficit: deficit_t;
    held: boolean;
    parked_word: word_t;
    posted: bytes_t;
    granted: bytes_t;
  end;

  class_state_t: record
    mode: mode_t;
    ends_due: 0..XOFFS;
    flush_remembered: boolean;
    active: list_t;
    parked: list_t;
    drain_end: queue_t;
    round: round_t;
    round_end: queue_t;
    owed: boolean;
    seen_round: round_t;
    candidates: candidate_fifo_t;
  end;

  bank_state_t: record
    queue: array [queue_t] of queue_state_t;
    class: array [class_t] of class_state_t;
    picks: record entry: array [0..PICK_DEPTH-1] of pick_t; count: 0..PICK_DEPTH; end;
    backs: record entry: array [0..BACK_DEPTH-1] of back_t; count: 0..BACK_DEPTH; end;
  end;

  credit_t: record
    round: round_t;
    last: boolean;
  end;

  output_entry_t: record
    word: word_t;
    taken_back: boolean;
  end;

var
  bank: array [bank_t] of bank_state_t;

  xoff: array [class_t] of boolean;
  posts_left: 0..POSTS;
  xoffs_left: 0..XOFFS;

  arb_xoff: array [class_t] of boolean;
  credits: array [bank_t] of array [class_t] of record
    entry: array [0..CANDIDATES-1] of credit_t;
    count: 0..CANDIDATES;
  end;
  mid: array [bank_t] of array [class_t] of boolean;
  in_flight: array [bank_t] of array [class_t] of 0..OUTPUT_DEPTH;
  doomed: array [bank_t] of array [class_t] of 0..OUTPUT_DEPTH;
  ends_owed: array [class_t] of 0..XOFFS;
  output: record
    entry: array [0..OUTPUT_DEPTH-1] of output_entry_t;
    count: 0..OUTPUT_DEPTH;
  end;


-- rounds are stored relative to the arbiter's current round, which is always 0

function class_of(q: queue_t): class_t;
begin
  return q % CLASSES;
end;

function quantum_of(q: queue_t): deficit_t;
begin
  return QUANTUM + (q / CLASSES) % 2;
end;

function min_of(a: bytes_t; b: bytes_t): bytes_t;
begin
  if a < b then return a; else return b; end;
end;

function eligible_round(r: round_t): boolean;
begin
  return r = 0 | r >= 5;
end;

function formable_round(r: round_t; seen: round_t): boolean;
begin
  return (r + 8 - seen) % 8 <= 2;
end;

function eligible(b: bank_t; c: class_t): boolean;
begin
  return credits[b][c].count > 0 & eligible_round(credits[b][c].entry[0].round);
end;

function flush_pending(b: bank_t): boolean;
begin
  for i := 0 to PICK_DEPTH-1 do
    if i < bank[b].picks.count & bank[b].picks.entry[i].kind = FLUSH then
      return true;
    end;
  end;
  return false;
end;

function class_flush_pending(b: bank_t; c: class_t): boolean;
begin
  return exists i: 0..PICK_DEPTH-1 do
    i < bank[b].picks.count & bank[b].picks.entry[i].kind = FLUSH & bank[b].picks.entry[i].class = c end;
end;

function output_load(): 0..(BANKS * CLASSES + 1) * OUTPUT_DEPTH;
var n: 0..(BANKS * CLASSES + 1) * OUTPUT_DEPTH;
begin
  n := output.count;
  for b: bank_t do
    for c: class_t do
      n := n + in_flight[b][c];
    end;
  end;
  return n;
end;

-- lists

procedure list_append(var l: list_t; q: queue_t);
begin
  assert l.count < QUEUES "list overflow";
  l.entry[l.count] := q;
  l.count := l.count + 1;
end;

procedure list_pop(var l: list_t);
begin
  for i := 0 to QUEUES-2 do
    if i + 1 < l.count then
      l.entry[i] := l.entry[i+1];
    end;
  end;
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

function list_holds(l: list_t; q: queue_t): 0..QUEUES;
var n: 0..QUEUES;
begin
  n := 0;
  for i := 0 to QUEUES-1 do
    if i < l.count then
      if l.entry[i] = q then n := n + 1; end;
    end;
  end;
  return n;
end;

-- bank side

procedure send_credit(b: bank_t; c: class_t; r: round_t; last: boolean);
begin
  -- the credit store takes a credit of the current epoch only. a bank is an
  -- epoch behind exactly while its flush is on the way, so the epoch bits are
  -- not kept
  if !class_flush_pending(b, c) then
    assert credits[b][c].count < CANDIDATES "credit store overflow";
    credits[b][c].entry[credits[b][c].count].round := r;
    credits[b][c].entry[credits[b][c].count].last := last;
    credits[b][c].count := credits[b][c].count + 1;
  end;
end;

procedure join_list(b: bank_t; q: queue_t);
var c: class_t;
begin
  c := class_of(q);
  alias cs: bank[b].class[c] do
    if cs.mode = RUN then
      if cs.active.count = 0 then
        cs.round := cs.seen_round;
        cs.round_end := q;
        cs.owed := false;
      end;
      list_append(cs.active, q);
      bank[b].queue[q].member := ACTIVE;
    else
      list_append(cs.parked, q);
      bank[b].queue[q].member := PARKED_QUEUE;
    end;
  end;
end;

procedure refund(b: bank_t; w: word_t);
begin
  alias qs: bank[b].queue[w.queue] do
    assert bank[b].class[class_of(w.queue)].mode != RUN "refund to a serving class";
    if qs.member = IDLE then
      qs.backlog := w.bytes;
      qs.deficit := quantum_of(w.queue);
      join_list(b, w.queue);
    else
      qs.backlog := qs.backlog + w.bytes;
      if qs.deficit + w.bytes > DEFICIT_MAX then
        qs.deficit := DEFICIT_MAX;
      else
        qs.deficit := qs.deficit + w.bytes;
      end;
    end;
  end;
end;

-- the last word of a round, or an owed round end paid by the next word
procedure close_round(b: bank_t; c: class_t; paid: boolean; ended_round_end: boolean);
begin
  alias cs: bank[b].class[c] do
    if cs.active.count = 0 then
      undefine cs.round;
      undefine cs.round_end;
      undefine cs.owed;
    else
      cs.round := (cs.round + 1) % 8;
      if ended_round_end then
        cs.round_end := cs.active.entry[cs.active.count - 1];
      end;
      cs.owed := paid & ended_round_end;
    end;
  end;
end;

-- ends the head's visit if its next segment is not covered; returns whether it did
function end_visit(b: bank_t; c: class_t): boolean;
var q: queue_t;
begin
  alias cs: bank[b].class[c] do
    q := cs.active.entry[0];
    alias qs: bank[b].queue[q] do
      if qs.backlog = 0 & !qs.held then
        list_pop(cs.active);
        qs.member := IDLE;
        undefine qs.deficit;
        return true;
      elsif qs.held | qs.deficit >= min_of(qs.backlog, SEGMENT) then
        return false;
      else
        assert qs.deficit + quantum_of(q) <= DEFICIT_MAX "deficit overflow at rotation";
        qs.deficit := qs.deficit + quantum_of(q);
        list_pop(cs.active);
        list_append(cs.active, q);
        return true;
      end;
    end;
  end;
end;

procedure push_back(b: bank_t; m: back_t);
begin
  assert bank[b].backs.count < BACK_DEPTH "back channel overflow";
  bank[b].backs.entry[bank[b].backs.count] := m;
  bank[b].backs.count := bank[b].backs.count + 1;
end;

procedure push_pick(b: bank_t; m: pick_t);
begin
  assert bank[b].picks.count < PICK_DEPTH "pick channel overflow";
  bank[b].picks.entry[bank[b].picks.count] := m;
  bank[b].picks.count := bank[b].picks.count + 1;
end;

-- output stage

-- the return register feeds the output stage; words of a flushed class go back
procedure word_returns(b: bank_t; w: word_t);
var c: class_t;
begin
  c := class_of(w.queue);
  if in_flight[b][c] = 0 then error "word with no pick"; end;
  in_flight[b][c] := in_flight[b][c] - 1;
  assert output.count < OUTPUT_DEPTH "output fifo overflow";
  output.entry[output.count].word := w;
  if doomed[b][c] > 0 then
    doomed[b][c] := doomed[b][c] - 1;
    output.entry[output.count].taken_back := true;
  else
    if arb_xoff[c] then error "word of a paused class after the flush"; end;
    output.entry[output.count].taken_back := false;
  end;
  output.count := output.count + 1;
end;

procedure output_remove(i: 0..OUTPUT_DEPTH-1);
begin
  for j := 0 to OUTPUT_DEPTH-2 do
    if j >= i & j + 1 < output.count then
      output.entry[j] := output.entry[j+1];
    end;
  end;
  output.count := output.count - 1;
  undefine output.entry[output.count];
end;

procedure shift_rounds(c: class_t);
begin
  for b: bank_t do
    alias cs: bank[b].class[c] do
      cs.seen_round := (cs.seen_round + 7) % 8;
      if !isundefined(cs.round) then
        cs.round := (cs.round + 7) % 8;
      end;
    end;
    for i := 0 to CANDIDATES-1 do
      if i < credits[b][c].count then
        credits[b][c].entry[i].round := (credits[b][c].entry[i].round + 7) % 8;
      end;
    end;
  end;
end;

startstate
begin
  for b: bank_t do
    for q: queue_t do
      alias qs: bank[b].queue[q] do
        undefine qs;
        qs.member := IDLE;
        qs.backlog := 0;
        qs.held := false;
        qs.posted := 0;
        qs.granted := 0;
      end;
    end;
    for c: class_t do
      alias cs: bank[b].class[c] do
        undefine cs;
        cs.mode := RUN;
        cs.ends_due := 0;
        cs.flush_remembered := false;
        cs.active.count := 0;
        cs.parked.count := 0;
        cs.seen_round := 0;
        cs.candidates.count := 0;
      end;
      undefine credits[b][c];
      credits[b][c].count := 0;
      mid[b][c] := false;
      in_flight[b][c] := 0;
      doomed[b][c] := 0;
    end;
    undefine bank[b].picks;
    bank[b].picks.count := 0;
    undefine bank[b].backs;
    bank[b].backs.count := 0;
  end;
  for c: class_t do
    xoff[c] := false;
    arb_xoff[c] := false;
    ends_owed[c] := 0;
  end;
  posts_left := POSTS;
  xoffs_left := XOFFS;
  undefine output;
  output.count := 0;
end;

-- every step is a guard and an action, so that the progress check can schedule them

-- the last bank has fewer queues, to keep the state count down
function can_post(b: bank_t; q: queue_t; n: bytes_t): boolean;
begin
  return posts_left > 0 & bank[b].queue[q].posted + n <= POSTED_MAX &
    (b < BANKS - 1 | q < LAST_BANK_QUEUES);
end;

procedure post(b: bank_t; q: queue_t; n: bytes_t);
begin
  posts_left := posts_left - 1;
  alias qs: bank[b].queue[q] do
    qs.posted := qs.posted + n;
    if qs.member = IDLE & !qs.held then
      qs.backlog := n;
      qs.deficit := quantum_of(q);
      join_list(b, q);
    else
      qs.backlog := qs.backlog + n;
    end;
  end;
end;

-- the grant register is left out: a word is granted as it leaves the output
-- stage, which only shortens the stall that a full register would add
procedure grant(i: 0..OUTPUT_DEPTH-1);
begin
  alias w: output.entry[i].word do
    alias qs: bank[w.bank].queue[w.queue] do
      assert w.offset = qs.granted "segment granted out of order";
      assert qs.granted + w.bytes <= qs.posted "more granted than posted";
      qs.granted := qs.granted + w.bytes;
    end;
  end;
  output_remove(i);
end;

-- head engine

function head_of(b: bank_t; c: class_t): queue_t;
begin
  return bank[b].class[c].active.entry[0];
end;

function can_form(b: bank_t; c: class_t): boolean;
begin
  return bank[b].class[c].mode = RUN & bank[b].class[c].active.count > 0 &
    bank[b].class[c].candidates.count < CANDIDATES &
    formable_round(bank[b].class[c].round, bank[b].class[c].seen_round) &
    (bank[b].queue[head_of(b, c)].held |
     bank[b].queue[head_of(b, c)].deficit >= min_of(bank[b].queue[head_of(b, c)].backlog, SEGMENT));
end;

procedure form(b: bank_t; c: class_t);
var q: queue_t; w: word_t; ended: boolean; last: boolean; r: round_t;
    paid: boolean; ended_round_end: boolean;
begin
  alias cs: bank[b].class[c] do
    q := cs.active.entry[0];
    alias qs: bank[b].queue[q] do
      if qs.held then
        w := qs.parked_word;
        qs.held := false;
        undefine qs.parked_word;
      else
        w.bank := b;
        w.queue := q;
        w.bytes := min_of(qs.backlog, SEGMENT);
        w.offset := qs.posted - qs.backlog;
        qs.deficit := qs.deficit - w.bytes;
        qs.backlog := qs.backlog - w.bytes;
      end;
    end;
    cs.candidates.entry[cs.candidates.count] := w;
    cs.candidates.count := cs.candidates.count + 1;
    r := cs.round;
    paid := OWED_LAST & cs.owed;
    ended_round_end := q = cs.round_end;
    ended := end_visit(b, c);
    ended_round_end := ended & ended_round_end;
    last := paid | ended_round_end | cs.active.count = 0;
    send_credit(b, c, r, last);
    if last then
      close_round(b, c, paid, ended_round_end);
    end;
  end;
end;

-- a post to the head queue between two of its words can leave its next segment uncovered
function can_end_visit(b: bank_t; c: class_t): boolean;
begin
  return bank[b].class[c].mode = RUN & bank[b].class[c].active.count > 0 &
    !bank[b].queue[head_of(b, c)].held &
    bank[b].queue[head_of(b, c)].deficit < min_of(bank[b].queue[head_of(b, c)].backlog, SEGMENT);
end;

procedure end_visit_without_word(b: bank_t; c: class_t);
var q: queue_t; ended: boolean;
begin
  alias cs: bank[b].class[c] do
    q := cs.active.entry[0];
    ended := end_visit(b, c);
    assert ended "visit should end";
    if q = cs.round_end then
      cs.round_end := cs.active.entry[cs.active.count - 1];
      if OWED_LAST then
        assert !cs.owed "two round ends owed";
        cs.owed := true;
      else
        cs.round := (cs.round + 1) % 8;
      end;
    end;
  end;
end;

-- a list's round never stays behind the broadcast round, or a 3-bit tag aliases
procedure see_round(b: bank_t; c: class_t);
begin
  alias cs: bank[b].class[c] do
    cs.seen_round := 0;
    if !isundefined(cs.round) then
      if ROUND_CATCH_UP & cs.round >= 5 then
        cs.round := 0;
      end;
    end;
  end;
end;

-- park, drain and walk

-- a class in DRAIN and XON walks its parked queues back beside the drain, and
-- the drain stops at the tail that the list had when that began
function chasing(b: bank_t; c: class_t): boolean;
begin
  return bank[b].class[c].mode = DRAIN & !xoff[c] & bank[b].class[c].ends_due = 0;
end;

procedure note_chase(b: bank_t; c: class_t);
begin
  alias cs: bank[b].class[c] do
    if !chasing(b, c) | cs.active.count = 0 then
      undefine cs.drain_end;
    elsif isundefined(cs.drain_end) then
      cs.drain_end := cs.active.entry[cs.active.count - 1];
    end;
  end;
end;

procedure note_chases(c: class_t);
begin
  for b: bank_t do note_chase(b, c); end;
end;

procedure drain_done(b: bank_t; c: class_t);
begin
  alias cs: bank[b].class[c] do
    undefine cs.round;
    undefine cs.round_end;
    undefine cs.owed;
    if xoff[c] then
      cs.mode := PARKED;
    else
      cs.mode := WALK;
    end;
  end;
end;

procedure walk_done(b: bank_t; c: class_t);
begin
  alias cs: bank[b].class[c] do
    if cs.flush_remembered then
      cs.flush_remembered := false;
      if cs.ends_due > 0 then
        cs.mode := PARK;
      else
        cs.mode := DRAIN;
      end;
    else
      cs.mode := RUN;
    end;
  end;
end;

-- the step that empties a list also changes the mode, as the last drain or
-- walk op does, so no state waits between them
procedure settle(b: bank_t; c: class_t);
begin
  for i := 1 to 4 do
    alias cs: bank[b].class[c] do
      if cs.mode = DRAIN & cs.active.count = 0 then
        drain_done(b, c);
      elsif cs.mode = WALK & cs.parked.count = 0 then
        walk_done(b, c);
      end;
    end;
  end;
  note_chase(b, c);
end;

function can_drain_step(b: bank_t; c: class_t): boolean;
begin
  return bank[b].class[c].mode = DRAIN & bank[b].class[c].active.count > 0;
end;

procedure drain_step(b: bank_t; c: class_t);
var q: queue_t;
begin
  alias cs: bank[b].class[c] do
    q := cs.active.entry[0];
    list_pop(cs.active);
    list_append(cs.parked, q);
    bank[b].queue[q].member := PARKED_QUEUE;
    if DRAIN_STOPS_AT_END & !isundefined(cs.drain_end) & cs.active.count > 0 then
      if q = cs.drain_end then
        cs.mode := WALK;
      end;
    end;
  end;
  settle(b, c);
end;

-- the last parked queue is left to the walk, which closes the circle
function can_walk_beside(b: bank_t; c: class_t): boolean;
begin
  return chasing(b, c) & bank[b].class[c].parked.count >= 2 & bank[b].class[c].active.count > 0;
end;

procedure walk_beside(b: bank_t; c: class_t);
var q: queue_t;
begin
  alias cs: bank[b].class[c] do
    q := cs.parked.entry[0];
    list_pop(cs.parked);
    list_append(cs.active, q);
    bank[b].queue[q].member := ACTIVE;
  end;
end;

function can_walk_step(b: bank_t; c: class_t): boolean;
begin
  return bank[b].class[c].mode = WALK & bank[b].class[c].parked.count > 0;
end;

procedure walk_step(b: bank_t; c: class_t);
var q: queue_t;
begin
  alias cs: bank[b].class[c] do
    q := cs.parked.entry[0];
    list_pop(cs.parked);
    if cs.active.count = 0 then
      cs.round := cs.seen_round;
      cs.round_end := q;
      cs.owed := false;
    end;
    list_append(cs.active, q);
    bank[b].queue[q].member := ACTIVE;
  end;
  settle(b, c);
end;

procedure resume_seen(b: bank_t; c: class_t);
begin
  bank[b].class[c].mode := WALK;
  settle(b, c);
end;

-- bank receives picks and flushes

procedure receive_pick(b: bank_t);
var m: pick_t;
begin
  m := bank[b].picks.entry[0];
  for i := 0 to PICK_DEPTH-2 do
    if i + 1 < bank[b].picks.count then
      bank[b].picks.entry[i] := bank[b].picks.entry[i+1];
    end;
  end;
  bank[b].picks.count := bank[b].picks.count - 1;
  undefine bank[b].picks.entry[bank[b].picks.count];

  alias cs: bank[b].class[m.class] do
    if m.kind = PICK then
      if cs.mode != RUN then error "pick for a class that is not serving"; end;
      if cs.candidates.count = 0 then error "pick with no candidate"; end;
      word_returns(b, cs.candidates.entry[0]);
      for i := 0 to CANDIDATES-2 do
        if i + 1 < cs.candidates.count then
          cs.candidates.entry[i] := cs.candidates.entry[i+1];
        end;
      end;
      cs.candidates.count := cs.candidates.count - 1;
      undefine cs.candidates.entry[cs.candidates.count];
    else
      switch cs.mode
      case RUN:
        cs.mode := PARK;
        for i := 0 to CANDIDATES-1 do
          if i < cs.candidates.count then
            refund(b, cs.candidates.entry[i]);
          end;
        end;
        undefine cs.candidates;
        cs.candidates.count := 0;
        cs.ends_due := 1;
      case PARK, DRAIN, PARKED:
        assert cs.candidates.count = 0 "candidates while parking";
        cs.mode := PARK;
        cs.ends_due := cs.ends_due + 1;
        undefine cs.drain_end;
      case WALK:
        cs.flush_remembered := true;
        cs.ends_due := cs.ends_due + 1;
      end;
    end;
  end;
end;

-- a flush and a take-back can reach the bank in one cycle; the flush goes first
function can_receive_back(b: bank_t): boolean;
begin
  return bank[b].backs.count > 0 & !flush_pending(b);
end;

procedure receive_back(b: bank_t);
var m: back_t;
begin
  m := bank[b].backs.entry[0];
  for i := 0 to BACK_DEPTH-2 do
    if i + 1 < bank[b].backs.count then
      bank[b].backs.entry[i] := bank[b].backs.entry[i+1];
    end;
  end;
  bank[b].backs.count := bank[b].backs.count - 1;
  undefine bank[b].backs.entry[bank[b].backs.count];

  alias cs: bank[b].class[m.class] do
    if m.kind = BACK then
      if cs.mode != PARK then error "taken-back word outside park"; end;
      alias qs: bank[b].queue[m.word.queue] do
        if qs.held then
          refund(b, m.word);
        else
          qs.held := true;
          qs.parked_word := m.word;
          if qs.member = IDLE then
            qs.backlog := 0;
            qs.deficit := quantum_of(m.word.queue);
            join_list(b, m.word.queue);
          end;
        end;
      end;
    else
      if cs.mode = PARK | (cs.mode = WALK & cs.flush_remembered) then
        if cs.ends_due = 0 then error "back end not expected"; end;
        cs.ends_due := cs.ends_due - 1;
        if cs.ends_due = 0 & cs.mode = PARK then
          cs.mode := DRAIN;
          settle(b, m.class);
        end;
      else
        error "back end outside park";
      end;
    end;
  end;
end;

-- arbiter

-- the bank handles a flush within two cycles, before an XOFF-XON-XOFF can toggle the epoch back
function can_flush(c: class_t): boolean;
begin
  return forall b: bank_t do !flush_pending(b) end;
end;

procedure see_pause(c: class_t);
var m: pick_t;
begin
  m.kind := FLUSH;
  m.class := c;
  arb_xoff[c] := true;
  for b: bank_t do
    undefine credits[b][c];
    credits[b][c].count := 0;
    mid[b][c] := false;
    doomed[b][c] := in_flight[b][c];
    push_pick(b, m);
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output.count then
      if class_of(output.entry[i].word.queue) = c then
        output.entry[i].taken_back := true;
      end;
    end;
  end;
  ends_owed[c] := ends_owed[c] + 1;
end;

function can_advance_round(c: class_t): boolean;
begin
  return forall b: bank_t do
    !eligible(b, c) & !mid[b][c] &
    bank[b].class[c].seen_round = 0
  end;
end;

procedure advance_round(c: class_t);
begin
  for b: bank_t do
    mid[b][c] := false;
  end;
  shift_rounds(c);
end;

function can_send_back_end(c: class_t): boolean;
begin
  return ends_owed[c] > 0 &
    (forall b: bank_t do doomed[b][c] = 0 end) &
    (forall i: 0..OUTPUT_DEPTH-1 do
       i >= output.count | !output.entry[i].taken_back |
       class_of(output.entry[i].word.queue) != c end);
end;

procedure send_back_end(c: class_t);
var m: back_t;
begin
  undefine m;
  m.kind := BACK_END;
  m.class := c;
  for b: bank_t do
    push_back(b, m);
  end;
  ends_owed[c] := ends_owed[c] - 1;
end;

function can_pick(b: bank_t; c: class_t): boolean;
begin
  return !arb_xoff[c] & eligible(b, c) & output_load() < OUTPUT_DEPTH;
end;

procedure pick(b: bank_t; c: class_t);
var m: pick_t;
begin
  m.kind := PICK;
  m.class := c;
  mid[b][c] := !credits[b][c].entry[0].last;
  for i := 0 to CANDIDATES-2 do
    if i + 1 < credits[b][c].count then
      credits[b][c].entry[i] := credits[b][c].entry[i+1];
    end;
  end;
  credits[b][c].count := credits[b][c].count - 1;
  undefine credits[b][c].entry[credits[b][c].count];
  in_flight[b][c] := in_flight[b][c] + 1;
  push_pick(b, m);
end;

function oldest(i: 0..OUTPUT_DEPTH-1; taken_back: boolean): boolean;
begin
  return i < output.count & output.entry[i].taken_back = taken_back &
    forall j: 0..OUTPUT_DEPTH-1 do j >= i | output.entry[j].taken_back != taken_back end;
end;

procedure take_back(i: 0..OUTPUT_DEPTH-1);
var m: back_t;
begin
  m.kind := BACK;
  m.word := output.entry[i].word;
  m.class := class_of(m.word.queue);
  push_back(m.word.bank, m);
  output_remove(i);
end;

-- rules

-- a post is half a segment or a segment and a half
ruleset b: bank_t; q: queue_t; long: boolean do
  rule "post" can_post(b, q, long ? POST_LONG : POST_SHORT) ==>
  begin
    post(b, q, long ? POST_LONG : POST_SHORT);
  end;
end;

ruleset c: class_t do
  rule "pause" xoffs_left > 0 & !xoff[c] & can_flush(c) ==>
  begin
    xoff[c] := true;
    xoffs_left := xoffs_left - 1;
    see_pause(c);
    note_chases(c);
  end;
  rule "resume" xoff[c] ==>
  begin
    xoff[c] := false;
    arb_xoff[c] := false;
    note_chases(c);
  end;
  rule "round advances" can_advance_round(c) ==> begin advance_round(c); end;
  rule "back end sent" can_send_back_end(c) ==> begin send_back_end(c); end;
end;

ruleset i: 0..OUTPUT_DEPTH-1 do
  rule "word granted" oldest(i, false) ==> begin grant(i); end;
  rule "word taken back" oldest(i, true) ==> begin take_back(i); end;
end;

ruleset b: bank_t do
  rule "pick or flush arrives" bank[b].picks.count > 0 ==> begin receive_pick(b); end;
  rule "take-back arrives" can_receive_back(b) ==> begin receive_back(b); end;
end;

ruleset b: bank_t; c: class_t do
  rule "form" can_form(b, c) ==> begin form(b, c); end;
  rule "end visit without a word" can_end_visit(b, c) ==> begin end_visit_without_word(b, c); end;
  rule "see current round" bank[b].class[c].seen_round != 0 ==> begin see_round(b, c); end;
  rule "drain step" can_drain_step(b, c) ==> begin drain_step(b, c); end;
  rule "walk step beside the drain" can_walk_beside(b, c) ==> begin walk_beside(b, c); end;
  rule "resume seen" bank[b].class[c].mode = PARKED & !xoff[c] ==> begin resume_seen(b, c); end;
  rule "walk step" can_walk_step(b, c) ==> begin walk_step(b, c); end;
  rule "pick" can_pick(b, c) ==> begin pick(b, c); end;
end;

-- progress: from any state after the last post, stop pausing and run one fixed
-- schedule until every posted byte is granted; the whole run is one transition

function all_granted(): boolean;
begin
  return forall b: bank_t do forall q: queue_t do
    bank[b].queue[q].granted = bank[b].queue[q].posted
  end end;
end;

-- one step of the schedule; rounds move only when nothing else can
procedure serve_step(var moved: boolean; var round_moved: boolean);
begin
  moved := false;
  round_moved := false;
  for c: class_t do
    if !moved & xoff[c] then
      xoff[c] := false;
      arb_xoff[c] := false;
      note_chases(c);
      moved := true;
    end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if !moved & oldest(i, false) then grant(i); moved := true; end;
    if !moved & oldest(i, true) then take_back(i); moved := true; end;
  end;
  for c: class_t do
    if !moved & can_send_back_end(c) then send_back_end(c); moved := true; end;
  end;
  for b: bank_t do
    if !moved & can_receive_back(b) then receive_back(b); moved := true; end;
    if !moved & bank[b].picks.count > 0 then receive_pick(b); moved := true; end;
  end;
  for b: bank_t do
    for c: class_t do
      if !moved & can_walk_beside(b, c) then walk_beside(b, c); moved := true; end;
      if !moved & can_drain_step(b, c) then drain_step(b, c); moved := true; end;
      if !moved & bank[b].class[c].mode = PARKED & !xoff[c] then resume_seen(b, c); moved := true; end;
      if !moved & can_walk_step(b, c) then walk_step(b, c); moved := true; end;
      if !moved & can_form(b, c) then form(b, c); moved := true; end;
      if !moved & can_end_visit(b, c) then end_visit_without_word(b, c); moved := true; end;
      if !moved & can_pick(b, c) then pick(b, c); moved := true; end;
    end;
  end;
  for b: bank_t do
    for c: class_t do
      if !moved & bank[b].class[c].seen_round != 0 then
        see_round(b, c);
        moved := true;
        round_moved := true;
      end;
    end;
  end;
  for c: class_t do
    if !moved & can_advance_round(c) then
      advance_round(c);
      moved := true;
      round_moved := true;
    end;
  end;
end;

rule "stop traffic and serve everything"
  posts_left = 0 & !all_granted()
==>
var moved: boolean; round_moved: boolean; round_steps: 0..PROGRESS_LIMIT; steps: 0..SERVE_LIMIT;
begin
  round_steps := 0;
  steps := 0;
  while !all_granted() do
    serve_step(moved, round_moved);
    if !moved then error "stuck with work pending"; end;
    if round_moved then
      if round_steps = PROGRESS_LIMIT then error "rounds advance forever with work pending"; end;
      round_steps := round_steps + 1;
    else
      round_steps := 0;
    end;
    if steps = SERVE_LIMIT then error "work not served within the step limit"; end;
    steps := steps + 1;
  end;
end;

-- ownership

invariant "queue on at most one list, membership matches"
  forall b: bank_t do forall q: queue_t do
    (list_holds(bank[b].class[class_of(q)].active, q) +
     list_holds(bank[b].class[class_of(q)].parked, q) <= 1) &
    (bank[b].queue[q].member = ACTIVE) = (list_holds(bank[b].class[class_of(q)].active, q) = 1) &
    (bank[b].queue[q].member = PARKED_QUEUE) = (list_holds(bank[b].class[class_of(q)].parked, q) = 1) &
    (forall c: class_t do
       c = class_of(q) |
       (list_holds(bank[b].class[c].active, q) = 0 & list_holds(bank[b].class[c].parked, q) = 0)
     end)
  end end;

invariant "a queue with work is on a list"
  forall b: bank_t do forall q: queue_t do
    (bank[b].queue[q].member != IDLE) = (bank[b].queue[q].backlog > 0 | bank[b].queue[q].held)
  end end;

invariant "class modes"
  forall b: bank_t do forall c: class_t do
    (bank[b].class[c].mode = RUN ->
       bank[b].class[c].parked.count = 0 & bank[b].class[c].ends_due = 0 &
       !bank[b].class[c].flush_remembered) &
    (bank[b].class[c].mode != RUN -> bank[b].class[c].candidates.count = 0) &
    (bank[b].class[c].mode = PARKED -> bank[b].class[c].active.count = 0)
  end end;

-- data

function bytes_out(b: bank_t; q: queue_t): 0..16 * POSTED_MAX;
var n: 0..16 * POSTED_MAX;
begin
  n := bank[b].queue[q].backlog;
  if bank[b].queue[q].held then
    n := n + bank[b].queue[q].parked_word.bytes;
  end;
  for c: class_t do
    for i := 0 to CANDIDATES-1 do
      if i < bank[b].class[c].candidates.count then
        if bank[b].class[c].candidates.entry[i].queue = q then
          n := n + bank[b].class[c].candidates.entry[i].bytes;
        end;
      end;
    end;
  end;
  for i := 0 to BACK_DEPTH-1 do
    if i < bank[b].backs.count then
      if bank[b].backs.entry[i].kind = BACK & bank[b].backs.entry[i].word.queue = q then
        n := n + bank[b].backs.entry[i].word.bytes;
      end;
    end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output.count then
      if output.entry[i].word.bank = b & output.entry[i].word.queue = q then
        n := n + output.entry[i].word.bytes;
      end;
    end;
  end;
  return n;
end;

invariant "bytes conserved"
  forall b: bank_t do forall q: queue_t do
    bank[b].queue[q].posted = bank[b].queue[q].granted + bytes_out(b, q)
  end end;

-- rounds stay inside the window the 3-bit tags can tell apart

invariant "round tags in window"
  forall b: bank_t do forall c: class_t do
    (isundefined(bank[b].class[c].round) | bank[b].class[c].round != 4) &
    (forall i: 0..CANDIDATES-1 do
       i >= credits[b][c].count |
       (credits[b][c].entry[i].round != 3 & credits[b][c].entry[i].round != 4)
     end)
  end end;

invariant "the drain's end is on the active list while the walk runs beside it"
  forall b: bank_t do forall c: class_t do
    (chasing(b, c) & bank[b].class[c].active.count > 0) ->
      (!isundefined(bank[b].class[c].drain_end) &
       list_holds(bank[b].class[c].active, bank[b].class[c].drain_end) = 1)
  end end;
