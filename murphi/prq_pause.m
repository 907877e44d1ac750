-- take-back, park and resume of one class in two banks, with rounds held by the arbiter

const
  BANKS: 2;
  QUEUES: 2;
  LAST_BANK_QUEUES: 1;
  CANDIDATES: 2;
  OUTPUT_DEPTH: 2;
  POSTED_MAX: 3;
  POSTS: 2;
  LONG_POSTS: 4;
  POST_ONCE: false;
  XOFFS: 1;
  PICK_DEPTH: 4;
  BACK_DEPTH: 5;
  KEPT_QUEUE: true;
  ROUND_STEP: true;
  RETURNED_DEFICIT: true;
  HELD_ASIDE: true;
  ROUND_END_BACK: true;
  KEPT_TAIL_FIRST: true;
  OLDER_ASIDE: true;
  BESIDE_STOPS_ASIDE: true;
  CLOSING_HOLD: true;
  REJOINED_WORDS: true;
  REFILLED_ASIDE: true;
  MOVED_ASIDE: true;
  MARKED_ORDER: true;
  PARKED_REFILL: true;
  FRESH_ROUND: true;
  LAG_HOLD: true;
  ASIDE_FOLLOWS: true;
  REFUNDS_LAST: true;
  ROUND_NOTE: true;
  NOTE_EXACT: true;
  POST_STARTS_LIST: true;
  LAST_WORDS_STAY: true;
  EMPTYING_WORDS_STAY: false;
  LATE_REMOVALS_STAY: false;
  TWO_AHEAD_STAY: false;
  CLOSING_WORDS_STAY: false;
  ROUND_MIN: -6;
  ROUND_MAX: 6;
  SERVE_LIMIT: 200;
  -- the words that the output stage and the grant register hold
  NOTE_PICKS: OUTPUT_DEPTH + 1;

type
  bank_t: 0..BANKS-1;
  queue_t: 0..QUEUES-1;
  bytes_t: 0..POSTED_MAX;
  deficit_t: 0..3;
  -- rounds relative to the arbiter's current round
  round_t: ROUND_MIN..ROUND_MAX;
  -- a queue has at most three words out, so four stints tell them apart
  stint_t: 0..3;
  mode_t: enum { RUN, PARK, DRAIN, PARKED, WALK };
  member_t: enum { IDLE, ACTIVE, PARKED_QUEUE };

  -- one byte a word and a quantum of one byte, so every word is one visit
  word_t: record
    bank: bank_t;
    queue: queue_t;
    offset: bytes_t;
    round: round_t;
    ended: boolean;
    removed: boolean;
    emptied: boolean;
    closed: boolean;
    stint: stint_t;
  end;

  list_t: record
    entry: array [0..QUEUES-1] of queue_t;
    count: 0..QUEUES;
  end;

  pick_kind_t: enum { PICK, FLUSH };
  back_kind_t: enum { BACK, BACK_END };
  back_t: record
    kind: back_kind_t;
    word: word_t;
  end;

  queue_state_t: record
    member: member_t;
    backlog: bytes_t;
    deficit: deficit_t;
    held: boolean;
    parked_word: word_t;
    -- pk word of a removed queue
    removed_deficit: deficit_t;
    -- reference: bytes in and out, and the round of the last granted visit
    posted: bytes_t;
    granted: bytes_t;
    stint: stint_t;
    served: round_t;
    served_ended: boolean;
  end;

  bank_state_t: record
    queue: array [queue_t] of queue_state_t;
    mode: mode_t;
    ends_due: 0..XOFFS;
    flush_remembered: boolean;
    epoch: boolean;
    active: list_t;
    parked: list_t;
    round: round_t;
    round_end: queue_t;
    seen: round_t;
    candidates: record entry: array [0..CANDIDATES-1] of word_t; count: 0..CANDIDATES; end;
    round_end_restored: boolean;
    -- round hold after the resume
    hold_first: boolean;
    hold_closed: boolean;
    kept_valid: boolean;
    kept_back: boolean;
    kept_walked: boolean;
    kept: queue_t;
    kept_tail: queue_t;
    aside_valid: boolean;
    aside_walked: boolean;
    aside_moved: boolean;
    aside_last: boolean;
    aside: queue_t;
    aside_tail: queue_t;
    -- with MARKED_ORDER: the mark of each queue whose word came back, the
    -- queue returned before it, the first and last such queue, and the
    -- walk's split at the first marked queue of the park order
    marked: array [queue_t] of boolean;
    prev: array [queue_t] of queue_t;
    ret_valid: boolean;
    ret_back: boolean;
    ret_first: queue_t;
    ret_last: queue_t;
    split_seen: boolean;
    split_listed: boolean;
    -- while the class parks, the queue of the last returned word and the
    -- queue after it
    last_return: queue_t;
    after_queue: queue_t;
    -- the list's own round against the seen one, noted at a post that
    -- started the list with no candidate left
    note_valid: boolean;
    note_offset: -4..4;
    note_picks: 0..NOTE_PICKS;
    note_words: 0..OUTPUT_DEPTH;
    -- walk head, tail and links, rebuilt into the active list at the last step
    walk_head: queue_t;
    walk_tail: queue_t;
    link: array [queue_t] of queue_t;
    drain_end: queue_t;
    picks: record entry: array [0..PICK_DEPTH-1] of pick_kind_t; count: 0..PICK_DEPTH; end;
    backs: record entry: array [0..BACK_DEPTH-1] of back_t; count: 0..BACK_DEPTH; end;
  end;

var
  bank: array [bank_t] of bank_state_t;

  xoff: boolean;
  posts_left: 0..POSTS;
  long_posts_left: 0..LONG_POSTS;
  xoffs_left: 0..XOFFS;

  arb_xoff: boolean;
  arb_epoch: boolean;
  credits: array [bank_t] of record
    entry: array [0..CANDIDATES-1] of record round: round_t; last: boolean; end;
    count: 0..CANDIDATES;
  end;
  mid: array [bank_t] of boolean;
  in_flight: array [bank_t] of 0..OUTPUT_DEPTH;
  doomed: array [bank_t] of 0..OUTPUT_DEPTH;
  ends_owed: 0..XOFFS;
  output: record
    entry: array [0..OUTPUT_DEPTH-1] of record word: word_t; taken_back: boolean; end;
    count: 0..OUTPUT_DEPTH;
  end;
  grant_valid: boolean;
  grant_word: word_t;


function queue_exists(b: bank_t; q: queue_t): boolean;
begin
  return b < BANKS - 1 | q < LAST_BANK_QUEUES;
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

procedure list_insert_after(var l: list_t; p: queue_t; q: queue_t);
var place: 0..QUEUES; found: boolean;
begin
  assert l.count < QUEUES "list overflow";
  found := false;
  place := 0;
  for i := 0 to QUEUES-1 do
    if i < l.count then
      if l.entry[i] = p then place := i + 1; found := true; end;
    end;
  end;
  assert found "insert behind a queue off the list";
  for i := 0 to QUEUES-2 do
    if QUEUES-1-i > place & QUEUES-1-i <= l.count then
      l.entry[QUEUES-1-i] := l.entry[QUEUES-2-i];
    end;
  end;
  l.entry[place] := q;
  l.count := l.count + 1;
end;

procedure list_rotate(var l: list_t);
var q: queue_t;
begin
  q := l.entry[0];
  list_pop(l);
  list_append(l, q);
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

-- rounds

function picked_words_out(b: bank_t): boolean;
begin
  return in_flight[b] > 0 |
    (exists i: 0..BACK_DEPTH-1 do i < bank[b].backs.count & bank[b].backs.entry[i].kind = BACK end) |
    (exists i: 0..OUTPUT_DEPTH-1 do i < output.count & output.entry[i].word.bank = b end);
end;

function words_out(b: bank_t): boolean;
begin
  return bank[b].candidates.count > 0 |
    (exists i: 0..BACK_DEPTH-1 do i < bank[b].backs.count & bank[b].backs.entry[i].kind = BACK end) |
    (exists i: 0..OUTPUT_DEPTH-1 do i < output.count & output.entry[i].word.bank = b end);
end;

function round_advance(r: round_t; seen: round_t): round_t;
begin
  if r + 1 < seen then return seen; else return r + 1; end;
end;

function shifted(r: round_t; k: -3..3): round_t;
begin
  assert r + k >= ROUND_MIN & r + k <= ROUND_MAX "round out of the modelled range";
  return r + k;
end;

-- the arbiter's round moves by -k: every stored round moves by k
procedure shift_rounds(k: -3..3);
begin
  for b: bank_t do
    alias bs: bank[b] do
      bs.seen := shifted(bs.seen, k);
      -- the round of an empty class is set again at its next join, unless a
      -- word that is out comes back and starts the list at that round
      if bs.active.count = 0 & bs.parked.count = 0 & !words_out(b) then
        bs.round := bs.seen;
      else
        bs.round := shifted(bs.round, k);
      end;
      for i := 0 to CANDIDATES-1 do
        if i < bs.candidates.count then
          bs.candidates.entry[i].round := shifted(bs.candidates.entry[i].round, k);
        end;
      end;
      for i := 0 to BACK_DEPTH-1 do
        if i < bs.backs.count then
          if bs.backs.entry[i].kind = BACK then
            bs.backs.entry[i].word.round := shifted(bs.backs.entry[i].word.round, k);
          end;
        end;
      end;
      for q: queue_t do
        if !isundefined(bs.queue[q].served) then
          bs.queue[q].served := shifted(bs.queue[q].served, k);
        end;
      end;
    end;
    for i := 0 to CANDIDATES-1 do
      if i < credits[b].count then
        credits[b].entry[i].round := shifted(credits[b].entry[i].round, k);
      end;
    end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output.count then
      output.entry[i].word.round := shifted(output.entry[i].word.round, k);
    end;
  end;
  if grant_valid then
    grant_word.round := shifted(grant_word.round, k);
  end;
end;

-- bank side

procedure send_credit(b: bank_t; r: round_t; last: boolean);
begin
  if bank[b].epoch = arb_epoch then
    assert credits[b].count < CANDIDATES "credit store overflow";
    credits[b].entry[credits[b].count].round := r;
    credits[b].entry[credits[b].count].last := last;
    credits[b].count := credits[b].count + 1;
  end;
end;

-- a list that starts with the class empty in the bank takes the broadcast round,
-- unless its words are still candidates or a returned word starts it. the
-- returned words left the list at its round, and their undo steps it back
procedure start_stint(b: bank_t; q: queue_t; returned: boolean);
begin
  alias bs: bank[b] do
    bs.queue[q].stint := (bs.queue[q].stint + 1) % 4;
    undefine bs.queue[q].served;
    undefine bs.queue[q].served_ended;
    if bs.active.count = 0 & bs.parked.count = 0 then
      bs.round_end := q;
      if bs.candidates.count = 0 & !(FRESH_ROUND & returned) then
        bs.round := bs.seen;
      end;
    end;
  end;
end;

function list_next(l: list_t; q: queue_t): queue_t;
begin
  for i := 0 to QUEUES-1 do
    if i < l.count then
      if l.entry[i] = q then
        if i + 1 < l.count then return l.entry[i+1]; else return l.entry[0]; end;
      end;
    end;
  end;
  error "queue off the list";
end;

-- posts join the park list in a paused class, returned words the active list,
-- either at its tail or behind the queue of the last returned word
procedure join_list(b: bank_t; q: queue_t; returned: boolean; behind: boolean);
begin
  alias bs: bank[b] do
    start_stint(b, q, returned);
    if behind then
      -- the RTL links the joining queue to the queue noted after the last
      -- returned word's, which drops any queue that came between the two
      list_insert_after(bs.active, bs.last_return, q);
      assert list_next(bs.active, q) = bs.after_queue "a rejoin cut queues out of the list";
      bs.last_return := q;
      bs.queue[q].member := ACTIVE;
    elsif bs.mode = RUN | returned then
      list_append(bs.active, q);
      bs.queue[q].member := ACTIVE;
    else
      list_append(bs.parked, q);
      bs.queue[q].member := PARKED_QUEUE;
    end;
  end;
end;

-- the returns of a pause come oldest first. the first returned word whose
-- queue is on its list, or that starts the active list, sets the kept queue.
-- a queue that rejoins before that is held aside, and one that rejoins after
-- it goes in behind the queue of the last returned word. a later word of a
-- queue that rejoined does not set the kept queue. the removing word of a
-- queue on a list shows a refill by a post, and the queue is held aside, at
-- the active tail with REFILLED_ASIDE and anywhere with MOVED_ASIDE too
procedure place(b: bank_t; q: queue_t; taken_back: boolean; idle: boolean; removed: boolean;
                var behind: boolean);
var at_tail: boolean; rejoined: boolean;
begin
  alias bs: bank[b] do
    behind := false;
    -- the first returned word of a queue marks it, in the order of the
    -- returns, wherever the queue stands
    if MARKED_ORDER then
      if !bs.marked[q] then
        bs.marked[q] := true;
        if bs.ret_valid then
          bs.prev[q] := bs.ret_last;
        else
          bs.ret_valid := true;
          bs.ret_first := q;
          bs.ret_back := taken_back;
        end;
        bs.ret_last := q;
      end;
    else
    at_tail := bs.active.count > 0 & bs.active.entry[bs.active.count - 1] = q;
    rejoined := REJOINED_WORDS & bs.aside_valid & (q = bs.aside | bs.aside_last & at_tail);
    if HELD_ASIDE & idle & bs.active.count > 0 & (!OLDER_ASIDE | !bs.kept_valid) then
      if !bs.aside_valid then
        bs.aside_valid := true;
        bs.aside := q;
      end;
      bs.aside_last := true;
    elsif idle & bs.active.count > 0 & bs.kept_valid then
      -- a post on the park list may have parked the last returned word's
      -- queue, whose link is then not current, so the queue takes the tail
      behind := ASIDE_FOLLOWS & bs.parked.count = 0;
    else
      if REFILLED_ASIDE & !idle & removed & (at_tail | MOVED_ASIDE) & bs.active.count > 0 & !bs.aside_valid &
         (!bs.kept_valid | bs.kept = q) then
        bs.aside_valid := true;
        bs.aside := q;
        bs.aside_moved := !at_tail;
        bs.aside_last := at_tail;
        bs.kept_valid := false;
        bs.kept_back := false;
        undefine bs.kept;
      elsif !bs.kept_valid & !rejoined then
        bs.kept_valid := true;
        bs.kept_back := taken_back;
        bs.kept := q;
      end;
      bs.last_return := q;
      if idle & bs.active.count = 0 then
        bs.after_queue := q;
      elsif idle then
        bs.after_queue := bs.active.entry[0];
      elsif bs.queue[q].member = ACTIVE then
        bs.after_queue := list_next(bs.active, q);
      else
        undefine bs.after_queue;
      end;
    end;
    end;
  end;
end;

-- undo what forming the word did beyond its byte
procedure undo(b: bank_t; w: word_t; joined: boolean; fresh_list: boolean);
begin
  alias bs: bank[b] do
    alias qs: bs.queue[w.queue] do
      if w.ended & (RETURNED_DEFICIT | !joined) then
        if qs.deficit > 0 then qs.deficit := qs.deficit - 1; end;
      end;
    end;
    if w.closed & (FRESH_ROUND | !fresh_list) then
      bs.round := shifted(bs.round, -1);
      if ROUND_END_BACK & !bs.round_end_restored then
        bs.round_end := w.queue;
        bs.round_end_restored := true;
      end;
    end;
  end;
end;

-- a returned word to an IDLE queue joins with the deficit that the removal
-- left in PK. the RTL adds a refund's byte to the deficit in QS instead, which
-- is the one from the start of the visit. with one-byte visits and one pause
-- the two sums are equal, so the model uses PK for both
function joining_deficit(b: bank_t; q: queue_t; refunded: boolean): deficit_t;
begin
  if !RETURNED_DEFICIT then
    return 1;
  elsif refunded then
    return bank[b].queue[q].removed_deficit + 1;
  else
    return bank[b].queue[q].removed_deficit;
  end;
end;

procedure refund(b: bank_t; w: word_t; taken_back: boolean);
var fresh_list: boolean; behind: boolean;
begin
  alias bs: bank[b] do
    alias qs: bs.queue[w.queue] do
      assert bs.mode != RUN "refund to a serving class";
      if qs.member = IDLE then
        fresh_list := bs.active.count = 0 & bs.parked.count = 0 & bs.candidates.count = 0;
        place(b, w.queue, taken_back, true, w.removed, behind);
        qs.backlog := 1;
        qs.deficit := joining_deficit(b, w.queue, true);
        undefine qs.removed_deficit;
        join_list(b, w.queue, true, behind);
        undo(b, w, true, fresh_list);
      else
        place(b, w.queue, taken_back, false, w.removed, behind);
        assert qs.backlog < POSTED_MAX & qs.deficit < 3 "refund overflow";
        qs.backlog := qs.backlog + 1;
        qs.deficit := qs.deficit + 1;
        undo(b, w, false, false);
      end;
    end;
  end;
end;

-- a taken-back word whose queue is IDLE and that is the first returned word
-- after a post that noted the list's round gives the list its own round back
procedure keep_word(b: bank_t; w: word_t; taken_back: boolean);
var fresh_list: boolean; behind: boolean;
begin
  alias bs: bank[b] do
    alias qs: bs.queue[w.queue] do
      if bs.mode != PARK then error "taken-back word outside park"; end;
      if qs.held then
        refund(b, w, true);
      elsif qs.member = IDLE then
        fresh_list := bs.active.count = 0 & bs.parked.count = 0 & bs.candidates.count = 0;
        place(b, w.queue, taken_back, true, w.removed, behind);
        qs.held := true;
        qs.parked_word := w;
        qs.backlog := 0;
        qs.deficit := joining_deficit(b, w.queue, false);
        undefine qs.removed_deficit;
        join_list(b, w.queue, true, behind);
        if bs.note_valid then
          bs.round := bs.round + bs.note_offset;
        end;
        undo(b, w, true, fresh_list);
      else
        place(b, w.queue, taken_back, false, w.removed, behind);
        qs.held := true;
        qs.parked_word := w;
        undo(b, w, false, false);
      end;
    end;
  end;
end;

procedure park_word(b: bank_t; w: word_t);
begin
  keep_word(b, w, true);
end;

procedure drop_note(b: bank_t);
begin
  bank[b].note_valid := false;
  undefine bank[b].note_offset;
  undefine bank[b].note_picks;
  undefine bank[b].note_words;
end;

function flush_pending(b: bank_t): boolean;
begin
  return exists i: 0..PICK_DEPTH-1 do
    i < bank[b].picks.count & bank[b].picks.entry[i] = FLUSH end;
end;

function removes_head(b: bank_t): boolean;
begin
  alias qs: bank[b].queue[bank[b].active.entry[0]] do
    return qs.held & qs.backlog = 0 | !qs.held & qs.backlog = 1;
  end;
end;

-- words of a bank that are out, oldest first
function out_word(b: bank_t; i: 0..BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES-1; var w: word_t): boolean;
var n: 0..BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES;
begin
  n := 0;
  for j := 0 to BACK_DEPTH-1 do
    if j < bank[b].backs.count & bank[b].backs.entry[j].kind = BACK then
      if n = i then w := bank[b].backs.entry[j].word; return true; end;
      n := n + 1;
    end;
  end;
  for j := 0 to OUTPUT_DEPTH-1 do
    if j < output.count & output.entry[j].word.bank = b then
      if n = i then w := output.entry[j].word; return true; end;
      n := n + 1;
    end;
  end;
  for j := 0 to CANDIDATES-1 do
    if j < bank[b].candidates.count then
      if n = i then w := bank[b].candidates.entry[j]; return true; end;
      n := n + 1;
    end;
  end;
  return false;
end;

-- words of how many other queues of the bank, up to two, are out ahead of the
-- i-th out word, or of a word formed now
function others_ahead(b: bank_t; q: queue_t; i: 0..BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES): 0..2;
var w: word_t; first: queue_t; n: 0..2;
begin
  n := 0;
  undefine first;
  for j := 0 to BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES-1 do
    if j < i then
      if out_word(b, j, w) then
        if w.queue != q then
          if n = 0 then
            first := w.queue;
            n := 1;
          elsif w.queue != first then
            return 2;
          end;
        end;
      end;
    end;
  end;
  return n;
end;

function closing_words_out(b: bank_t): 0..BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES;
var w: word_t; n: 0..BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES;
begin
  n := 0;
  for i := 0 to BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES-1 do
    if out_word(b, i, w) then
      if w.closed then n := n + 1; end;
    end;
  end;
  return n;
end;

function can_form(b: bank_t): boolean;
begin
  return bank[b].mode = RUN & bank[b].active.count > 0 &
    bank[b].candidates.count < CANDIDATES & bank[b].round <= 2 &
    (!flush_pending(b) | !removes_head(b) |
     !LAST_WORDS_STAY & (!EMPTYING_WORDS_STAY | bank[b].active.count > 1) &
     (!LATE_REMOVALS_STAY | others_ahead(b, bank[b].active.entry[0], BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES) = 0) &
     (!TWO_AHEAD_STAY | others_ahead(b, bank[b].active.entry[0], BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES) < 2)) &
    (!flush_pending(b) | !CLOSING_WORDS_STAY | bank[b].active.entry[0] != bank[b].round_end |
     closing_words_out(b) = 0);
end;

procedure form(b: bank_t);
var q: queue_t; w: word_t;
begin
  alias bs: bank[b] do
    q := bs.active.entry[0];
    alias qs: bs.queue[q] do
      if qs.held then
        w := qs.parked_word;
        qs.held := false;
        undefine qs.parked_word;
      else
        assert qs.deficit > 0 & qs.backlog > 0 "head with nothing to form";
        w.bank := b;
        w.queue := q;
        w.offset := qs.posted - qs.backlog;
        qs.deficit := qs.deficit - 1;
        qs.backlog := qs.backlog - 1;
      end;
      w.stint := qs.stint;
      w.round := bs.round;
      w.ended := qs.deficit = 0 | qs.backlog = 0;
      w.removed := qs.backlog = 0;
      w.emptied := w.removed & bs.active.count = 1;
      w.closed := w.ended & q = bs.round_end;
      if w.ended then
        if qs.backlog = 0 then
          list_pop(bs.active);
          qs.member := IDLE;
          qs.removed_deficit := qs.deficit + 1;
          undefine qs.deficit;
        else
          qs.deficit := qs.deficit + 1;
          list_rotate(bs.active);
        end;
      end;
    end;
    bs.candidates.entry[bs.candidates.count] := w;
    bs.candidates.count := bs.candidates.count + 1;
    send_credit(b, w.round, w.closed);

    -- first word after a pause that took back a listed queue's word
    bs.hold_closed := bs.hold_first & w.closed;
    bs.hold_first := false;
    if w.closed then
      bs.round := round_advance(bs.round, bs.seen);
      if bs.active.count > 0 then
        bs.round_end := bs.active.entry[bs.active.count - 1];
      end;
    end;
  end;
end;

-- park, drain and walk

-- a class in DRAIN and XON walks its parked queues back beside the drain, and
-- the drain stops at the tail that the list had when that began
function chasing(b: bank_t): boolean;
begin
  return bank[b].mode = DRAIN & !xoff & bank[b].ends_due = 0;
end;

procedure note_chase(b: bank_t);
begin
  alias bs: bank[b] do
    if !chasing(b) | bs.active.count = 0 then
      undefine bs.drain_end;
    elsif isundefined(bs.drain_end) then
      bs.drain_end := bs.active.entry[bs.active.count - 1];
    end;
  end;
end;

procedure clear_kept(b: bank_t);
begin
  alias bs: bank[b] do
    bs.kept_valid := false;
    bs.kept_back := false;
    bs.kept_walked := false;
    undefine bs.kept;
    undefine bs.kept_tail;
    bs.aside_valid := false;
    bs.aside_walked := false;
    bs.aside_moved := false;
    bs.aside_last := false;
    undefine bs.aside;
    undefine bs.aside_tail;
    undefine bs.last_return;
    undefine bs.after_queue;
    for q: queue_t do bs.marked[q] := false; end;
    undefine bs.prev;
    bs.ret_valid := false;
    bs.ret_back := false;
    undefine bs.ret_first;
    undefine bs.ret_last;
    bs.split_seen := false;
    bs.split_listed := false;
  end;
end;

procedure walk_done(b: bank_t);
begin
  alias bs: bank[b] do
    if bs.flush_remembered then
      bs.flush_remembered := false;
      if bs.ends_due > 0 then bs.mode := PARK; else bs.mode := DRAIN; end;
    else
      bs.mode := RUN;
    end;
  end;
end;

-- the op that empties a list also changes the mode, so no state waits
-- between them
procedure settle(b: bank_t);
begin
  for i := 1 to 4 do
    alias bs: bank[b] do
      if bs.mode = DRAIN & bs.active.count = 0 then
        if xoff then bs.mode := PARKED; else bs.mode := WALK; end;
      elsif bs.mode = WALK & bs.parked.count = 0 then
        walk_done(b);
      end;
    end;
  end;
  note_chase(b);
end;

procedure drain_step(b: bank_t);
var q: queue_t;
begin
  alias bs: bank[b] do
    q := bs.active.entry[0];
    list_pop(bs.active);
    list_append(bs.parked, q);
    bs.queue[q].member := PARKED_QUEUE;
    if !isundefined(bs.drain_end) & bs.active.count > 0 then
      if q = bs.drain_end then bs.mode := WALK; end;
    end;
  end;
  settle(b);
end;

-- a step beside the drain leaves the last parked queue to the walk. with a
-- queue held aside it stops ahead of the kept queue and the first queue held
-- aside, whose steps need the walk's link choice. it notes the active tail at
-- the kept queue whether that tail is a walked queue or the drain's end. a
-- moved queue may stand on the park list with no stop marked, so a class
-- with one walks by walk steps alone
function can_walk_beside(b: bank_t): boolean;
var q: queue_t;
begin
  if !(chasing(b) & bank[b].parked.count >= 2 & bank[b].active.count > 0) then
    return false;
  end;
  q := bank[b].parked.entry[0];
  if MARKED_ORDER then
    return !bank[b].marked[q];
  end;
  return !(BESIDE_STOPS_ASIDE & bank[b].aside_valid &
           (q = bank[b].aside | KEPT_QUEUE & bank[b].kept_valid & q = bank[b].kept)) &
         !bank[b].aside_moved;
end;

procedure walk_beside(b: bank_t);
var q: queue_t;
var first: boolean;
begin
  alias bs: bank[b] do
    q := bs.parked.entry[0];
    list_pop(bs.parked);
    first := isundefined(bs.walk_head);
    if first then
      bs.walk_head := q;
    else
      bs.link[bs.walk_tail] := q;
    end;
    -- a kept queue walked back first starts the walked run, and notes no tail
    if KEPT_QUEUE & bs.kept_valid & q = bs.kept & !(KEPT_TAIL_FIRST & first) then
      bs.kept_walked := true;
      bs.kept_tail := bs.active.entry[bs.active.count - 1];
    end;
    bs.walk_tail := q;
    list_append(bs.active, q);
    bs.queue[q].member := ACTIVE;
  end;
end;

-- the walk threads the queues held aside in ahead of the kept queue by the
-- links it writes: the queue before the kept queue links to the first queue
-- held aside, the queue before that one to the walk's head, and the closing
-- link to the kept queue
procedure walk_step_kept(b: bank_t);
var q: queue_t; last_step: boolean; aside_meet: boolean; kept_meet: boolean; moved_meet: boolean;
    moved_walked: boolean; listed: boolean; head: queue_t; tail: queue_t; n: 0..QUEUES;
begin
  alias bs: bank[b] do
    q := bs.parked.entry[0];
    last_step := bs.parked.count = 1;
    list_pop(bs.parked);
    -- a moved queue held aside is skipped where the walk meets it and linked
    -- ahead of the kept queue, so it does not start the walked run
    moved_walked := bs.aside_moved & bs.aside_walked & bs.kept_valid;
    listed := bs.active.count > (moved_walked ? 1 : 0);
    moved_meet := bs.aside_valid & bs.aside_moved & bs.kept_valid & q = bs.aside & !last_step;
    aside_meet := bs.aside_valid & q = bs.aside & listed & !moved_meet;
    kept_meet := KEPT_QUEUE & bs.kept_valid & q = bs.kept & listed & (!bs.aside_walked | bs.aside_moved) &
                 !aside_meet;

    if moved_meet then
      bs.link[q] := bs.kept;
    elsif listed then
      if kept_meet & bs.aside_valid then
        bs.link[bs.walk_tail] := bs.aside;
      elsif aside_meet & bs.kept_walked then
        bs.link[bs.walk_tail] := bs.walk_head;
      else
        bs.link[bs.walk_tail] := q;
      end;
    else
      bs.walk_head := q;
    end;
    list_append(bs.active, q);
    bs.queue[q].member := ACTIVE;

    if last_step then
      if moved_walked then
        bs.link[q] := (bs.kept_walked | kept_meet) ? bs.walk_head : bs.aside;
      elsif (bs.aside_walked | aside_meet) & bs.kept_walked then
        bs.link[q] := bs.kept;
      else
        bs.link[q] := bs.walk_head;
      end;
      if moved_walked then
        head := bs.aside;
        if bs.kept_walked then
          tail := bs.kept_tail;
        elsif kept_meet then
          tail := bs.walk_tail;
        else
          tail := q;
        end;
      elsif bs.aside_walked | aside_meet then
        head := bs.aside;
        if bs.kept_walked then
          tail := bs.kept_tail;
        elsif aside_meet then
          tail := bs.walk_tail;
        else
          tail := bs.aside_tail;
        end;
      elsif bs.kept_walked then
        head := bs.kept;
        tail := bs.kept_tail;
      elsif kept_meet then
        head := q;
        tail := bs.walk_tail;
      else
        head := bs.walk_head;
        tail := q;
      end;

      -- the list the engine will follow: from the head along the links, every
      -- walked queue once, and the tail linked to the head
      n := bs.active.count;
      undefine bs.active;
      bs.active.count := 0;
      bs.active.entry[0] := head;
      bs.active.count := 1;
      while bs.active.count < n do
        if bs.link[bs.active.entry[bs.active.count - 1]] = head then
          error "the walk left a queue off the circle";
        end;
        bs.active.entry[bs.active.count] := bs.link[bs.active.entry[bs.active.count - 1]];
        bs.active.count := bs.active.count + 1;
      end;
      assert bs.active.entry[n - 1] = tail & bs.link[tail] = head "the walk left the circle open";
      for i := 0 to QUEUES-1 do
        if i < n then
          assert list_holds(bs.active, bs.active.entry[i]) = 1 "the walk linked a queue twice";
        end;
      end;

      bs.hold_first := bs.kept_back;
      clear_kept(b);
      undefine bs.walk_head;
      undefine bs.walk_tail;
      undefine bs.link;
      settle(b);
    else
      if kept_meet then
        bs.kept_walked := true;
        bs.kept_tail := bs.walk_tail;
      elsif aside_meet then
        bs.aside_walked := true;
        bs.aside_tail := bs.walk_tail;
      elsif moved_meet then
        bs.aside_walked := true;
      end;
      if !moved_meet then
        bs.walk_tail := q;
      end;
    end;
  end;
end;

-- with MARKED_ORDER each marked queue is linked behind the queue returned
-- before it. the unmarked queues walked after the first marked one follow
-- the last marked queue, and those walked before it close the circle, which
-- is entered at the first marked queue
procedure walk_step_marked(b: bank_t);
var q: queue_t; last_step: boolean; listed: boolean; head: queue_t; tail: queue_t; n: 0..QUEUES;
begin
  alias bs: bank[b] do
    q := bs.parked.entry[0];
    last_step := bs.parked.count = 1;
    list_pop(bs.parked);
    listed := !isundefined(bs.walk_head);
    if bs.marked[q] then
      if q != bs.ret_first then
        bs.link[bs.prev[q]] := q;
      end;
      if !bs.split_seen then
        if listed then
          bs.link[bs.walk_tail] := bs.ret_first;
        end;
        bs.split_seen := true;
        bs.split_listed := listed;
      end;
      bs.marked[q] := false;
    elsif bs.split_seen then
      bs.link[bs.ret_last] := q;
      bs.ret_last := q;
    else
      if listed then
        bs.link[bs.walk_tail] := q;
      else
        bs.walk_head := q;
      end;
      bs.walk_tail := q;
    end;
    list_append(bs.active, q);
    bs.queue[q].member := ACTIVE;

    if last_step then
      if bs.ret_valid then
        head := bs.ret_first;
        bs.link[bs.ret_last] := bs.split_listed ? bs.walk_head : bs.ret_first;
        tail := bs.split_listed ? bs.walk_tail : bs.ret_last;
      else
        bs.link[q] := bs.walk_head;
        head := bs.walk_head;
        tail := q;
      end;

      n := bs.active.count;
      undefine bs.active;
      bs.active.count := 0;
      bs.active.entry[0] := head;
      bs.active.count := 1;
      while bs.active.count < n do
        if bs.link[bs.active.entry[bs.active.count - 1]] = head then
          error "the walk left a queue off the circle";
        end;
        bs.active.entry[bs.active.count] := bs.link[bs.active.entry[bs.active.count - 1]];
        bs.active.count := bs.active.count + 1;
      end;
      assert bs.active.entry[n - 1] = tail & bs.link[tail] = head "the walk left the circle open";
      for i := 0 to QUEUES-1 do
        if i < n then
          assert list_holds(bs.active, bs.active.entry[i]) = 1 "the walk linked a queue twice";
        end;
      end;

      bs.hold_first := bs.ret_back;
      clear_kept(b);
      undefine bs.walk_head;
      undefine bs.walk_tail;
      undefine bs.link;
      settle(b);
    end;
  end;
end;

procedure walk_step(b: bank_t);
begin
  if MARKED_ORDER then
    walk_step_marked(b);
  else
    walk_step_kept(b);
  end;
end;

-- the park ends once the back end has come and the candidates are refunded
procedure park_done(b: bank_t);
begin
  alias bs: bank[b] do
    bs.mode := DRAIN;
    undefine bs.last_return;
    undefine bs.after_queue;
    settle(b);
  end;
end;

procedure pop_candidate(b: bank_t; var w: word_t);
begin
  alias bs: bank[b] do
    w := bs.candidates.entry[0];
    for i := 0 to CANDIDATES-2 do
      if i + 1 < bs.candidates.count then bs.candidates.entry[i] := bs.candidates.entry[i+1]; end;
    end;
    bs.candidates.count := bs.candidates.count - 1;
    undefine bs.candidates.entry[bs.candidates.count];
  end;
end;

-- the candidates are younger than every word in flight, so they are refunded
-- one at a time, oldest first, after the back end
function can_refund(b: bank_t): boolean;
begin
  return REFUNDS_LAST & bank[b].mode = PARK & bank[b].ends_due = 0 & bank[b].backs.count = 0 &
    bank[b].candidates.count > 0;
end;

procedure refund_candidate(b: bank_t);
var w: word_t;
begin
  pop_candidate(b, w);
  -- the first returned word of a queue refilled since it is kept as its
  -- parked word, which a refund would merge with the refill
  if MARKED_ORDER & PARKED_REFILL & w.removed & bank[b].queue[w.queue].member != IDLE &
     !bank[b].queue[w.queue].held & !bank[b].marked[w.queue] then
    keep_word(b, w, false);
  else
    refund(b, w, false);
  end;
  drop_note(b);
  if bank[b].candidates.count = 0 then park_done(b); end;
end;

procedure receive_pick(b: bank_t);
var m: pick_kind_t; w: word_t;
begin
  alias bs: bank[b] do
    m := bs.picks.entry[0];
    for i := 0 to PICK_DEPTH-2 do
      if i + 1 < bs.picks.count then bs.picks.entry[i] := bs.picks.entry[i+1]; end;
    end;
    bs.picks.count := bs.picks.count - 1;
    undefine bs.picks.entry[bs.picks.count];

    if m = PICK then
      if bs.mode != RUN then error "pick for a class that is not serving"; end;
      if bs.candidates.count = 0 then error "pick with no candidate"; end;
      pop_candidate(b, w);

      -- return register to the output stage
      if in_flight[b] = 0 then error "word with no pick"; end;
      in_flight[b] := in_flight[b] - 1;
      assert output.count < OUTPUT_DEPTH "output stage overrun";
      output.entry[output.count].word := w;
      if doomed[b] > 0 then
        doomed[b] := doomed[b] - 1;
        output.entry[output.count].taken_back := true;
      else
        if arb_xoff then error "word of a paused class after the flush"; end;
        output.entry[output.count].taken_back := false;
      end;
      output.count := output.count + 1;
    else
      bs.epoch := !bs.epoch;
      switch bs.mode
      case RUN:
        bs.mode := PARK;
        bs.ends_due := 1;
        bs.round_end_restored := false;
        bs.hold_first := false;
        bs.hold_closed := false;
        clear_kept(b);
        -- the first form refunded the candidates at the flush, ahead of the
        -- older taken-back words
        if !REFUNDS_LAST then
          while bs.candidates.count > 0 do
            pop_candidate(b, w);
            refund(b, w, false);
            drop_note(b);
          end;
        end;
      case PARK, DRAIN, PARKED:
        bs.mode := PARK;
        bs.ends_due := bs.ends_due + 1;
      case WALK:
        bs.flush_remembered := true;
        bs.ends_due := bs.ends_due + 1;
      end;
    end;
  end;
end;

-- every bank sees a flush before the first word of it comes back
function flush_pending_any(): boolean;
begin
  return exists b: bank_t do flush_pending(b) end;
end;

procedure receive_back(b: bank_t);
var m: back_t;
begin
  alias bs: bank[b] do
    m := bs.backs.entry[0];
    for i := 0 to BACK_DEPTH-2 do
      if i + 1 < bs.backs.count then bs.backs.entry[i] := bs.backs.entry[i+1]; end;
    end;
    bs.backs.count := bs.backs.count - 1;
    undefine bs.backs.entry[bs.backs.count];

    if m.kind = BACK then
      park_word(b, m.word);
      drop_note(b);
    elsif bs.mode = PARK | (bs.mode = WALK & bs.flush_remembered) then
      if bs.ends_due = 0 then error "back end not expected"; end;
      bs.ends_due := bs.ends_due - 1;
      if bs.ends_due = 0 & bs.mode = PARK & bs.candidates.count = 0 then
        park_done(b);
      end;
    else
      error "back end outside park";
    end;
  end;
end;

-- arbiter

procedure push_pick(b: bank_t; m: pick_kind_t);
begin
  assert bank[b].picks.count < PICK_DEPTH "pick channel overflow";
  bank[b].picks.entry[bank[b].picks.count] := m;
  bank[b].picks.count := bank[b].picks.count + 1;
end;

procedure push_back(b: bank_t; m: back_t);
begin
  assert bank[b].backs.count < BACK_DEPTH "back channel overflow";
  bank[b].backs.entry[bank[b].backs.count] := m;
  bank[b].backs.count := bank[b].backs.count + 1;
end;

function eligible(b: bank_t): boolean;
begin
  return credits[b].count > 0 & credits[b].entry[0].round <= 0;
end;

function output_load(): 0..(BANKS + 1) * OUTPUT_DEPTH;
var n: 0..(BANKS + 1) * OUTPUT_DEPTH;
begin
  n := output.count;
  for b: bank_t do n := n + in_flight[b]; end;
  return n;
end;

function can_pick(b: bank_t): boolean;
begin
  return !arb_xoff & eligible(b) & output_load() < OUTPUT_DEPTH;
end;

procedure pick(b: bank_t);
begin
  mid[b] := !credits[b].entry[0].last;
  for i := 0 to CANDIDATES-2 do
    if i + 1 < credits[b].count then credits[b].entry[i] := credits[b].entry[i+1]; end;
  end;
  credits[b].count := credits[b].count - 1;
  undefine credits[b].entry[credits[b].count];
  in_flight[b] := in_flight[b] + 1;
  push_pick(b, PICK);

  -- the first form drops the note after as many picks as the output stage
  -- and the grant register hold
  for c: bank_t do
    if !NOTE_EXACT & bank[c].note_valid & bank[c].mode = RUN then
      if bank[c].note_picks + 1 = NOTE_PICKS then
        drop_note(c);
      else
        bank[c].note_picks := bank[c].note_picks + 1;
      end;
    end;
  end;
end;

function holding(): boolean;
begin
  return exists b: bank_t do credits[b].count > 0 end;
end;

-- a bank forms the words of the current round before the class advances,
-- except when its next word is a parked word that waits for its fetch. that
-- can happen after a resume whose first word closed the round, and there the
-- bank may lag one round unless it holds the class round
function bank_settled(b: bank_t): boolean;
begin
  alias bs: bank[b] do
    if bs.hold_closed & bs.active.count > 0 & bs.round <= 2 then
      return !CLOSING_HOLD & (bs.round > 0 | bs.round = 0 & bs.queue[bs.active.entry[0]].held);
    else
      return bs.active.count = 0 | bs.round > 0;
    end;
  end;
end;

-- the class round moves while nothing holds it: no pause, flush or take-back,
-- every bank serving, up to date and settled, and no bank mid or eligible. an
-- idle class steps only with the output stage empty, as if every stall were
-- short. nor does it move while a word in the output stage is three rounds
-- behind, since a take-back steps the round back by three at most
function can_advance(): boolean;
begin
  return !arb_xoff & ends_owed = 0 &
    (!LAG_HOLD | forall i: 0..OUTPUT_DEPTH-1 do i >= output.count | output.entry[i].word.round > -3 end) &
    (holding() | output_load() = 0 & !grant_valid) &
    forall b: bank_t do
      bank[b].mode = RUN & bank[b].seen = 0 & bank[b].picks.count = 0 &
      !eligible(b) & !mid[b] & bank_settled(b)
    end;
end;

procedure see_pause();
begin
  arb_xoff := true;
  arb_epoch := !arb_epoch;
  for b: bank_t do
    undefine credits[b];
    credits[b].count := 0;
    mid[b] := false;
    doomed[b] := in_flight[b];
    push_pick(b, FLUSH);
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output.count then
      output.entry[i].taken_back := true;
    end;
  end;
  ends_owed := ends_owed + 1;
end;

function can_send_back_end(): boolean;
begin
  return ends_owed > 0 & (forall b: bank_t do doomed[b] = 0 end) &
    (forall i: 0..OUTPUT_DEPTH-1 do i >= output.count | !output.entry[i].taken_back end);
end;

procedure send_back_end();
var m: back_t;
begin
  undefine m;
  m.kind := BACK_END;
  for b: bank_t do push_back(b, m); end;
  ends_owed := ends_owed - 1;
end;

function oldest(i: 0..OUTPUT_DEPTH-1; taken_back: boolean): boolean;
begin
  return i < output.count & output.entry[i].taken_back = taken_back &
    forall j: 0..OUTPUT_DEPTH-1 do j >= i | output.entry[j].taken_back != taken_back end;
end;

procedure output_remove(i: 0..OUTPUT_DEPTH-1);
begin
  for j := 0 to OUTPUT_DEPTH-2 do
    if j >= i & j + 1 < output.count then output.entry[j] := output.entry[j+1]; end;
  end;
  output.count := output.count - 1;
  undefine output.entry[output.count];
end;

procedure load_grant(i: 0..OUTPUT_DEPTH-1);
begin
  grant_valid := true;
  grant_word := output.entry[i].word;
  output_remove(i);
  alias bs: bank[grant_word.bank] do
    if NOTE_EXACT & bs.note_valid then
      if bs.note_words = 1 then
        drop_note(grant_word.bank);
      else
        bs.note_words := bs.note_words - 1;
      end;
    end;
  end;
end;

-- a word taken back reopens its round: the class round steps back to it, and
-- the banks see the step before the word reaches its bank
procedure take_back(i: 0..OUTPUT_DEPTH-1);
var m: back_t;
begin
  m.kind := BACK;
  m.word := output.entry[i].word;
  output_remove(i);
  push_back(m.word.bank, m);
  if ROUND_STEP & m.word.round < 0 then
    assert m.word.round >= -3 "taken-back word more than three rounds behind";
    shift_rounds(-m.word.round);
    for b: bank_t do bank[b].seen := 0; end;
  end;
end;

-- every granted visit of a queue that stays on its lists is in the round after
-- its last one: no visit twice in a round, none skipped. a stint starts when the
-- queue joins a list, so words formed before the join are not compared
procedure take_grant();
begin
  alias w: grant_word do
    alias qs: bank[w.bank].queue[w.queue] do
      assert w.offset = qs.granted "word granted out of order";
      assert qs.granted < qs.posted "more granted than posted";
      qs.granted := qs.granted + 1;
      if w.stint = qs.stint then
        if isundefined(qs.served) then
          qs.served := w.round;
        elsif qs.served_ended then
          assert w.round != qs.served "a queue served twice in one round";
          assert w.round = qs.served + 1 "a backlogged queue skipped a round";
        else
          assert w.round = qs.served "a visit split across rounds";
        end;
        qs.served := w.round;
        qs.served_ended := w.ended;
      end;
      if qs.granted = qs.posted then
        undefine qs.served;
        undefine qs.served_ended;
        undefine qs.removed_deficit;
      end;
    end;
  end;
  grant_valid := false;
  undefine grant_word;
end;

procedure post(b: bank_t; q: queue_t; n: 1..POSTED_MAX);
begin
  posts_left := posts_left - 1;
  alias qs: bank[b].queue[q] do
    qs.posted := qs.posted + n;
    if qs.member = IDLE then
      -- a post that starts the list with no candidate left takes the seen
      -- round, which is wrong if the words that emptied the list come back.
      -- the note is taken only while picked words of the bank are out, and
      -- it counts those that are not yet in the grant register. the first
      -- form counted picks and also noted the distance that an idle step of
      -- the class leaves, and a word formed after the post gave it back
      alias bs: bank[b] do
        if ROUND_NOTE & (!NOTE_EXACT | picked_words_out(b)) &
           bs.active.count = 0 & bs.parked.count = 0 & bs.candidates.count = 0 & bs.round != bs.seen then
          bs.note_valid := true;
          bs.note_offset := bs.round - bs.seen;
          if NOTE_EXACT then
            bs.note_words := in_flight[b];
            for i := 0 to OUTPUT_DEPTH-1 do
              if i < output.count & output.entry[i].word.bank = b then
                bs.note_words := bs.note_words + 1;
              end;
            end;
          else
            bs.note_picks := 0;
          end;
        end;
      end;
      qs.backlog := n;
      qs.deficit := 1;
      undefine qs.removed_deficit;
      join_list(b, q, false, false);
    else
      qs.backlog := qs.backlog + n;
    end;
  end;
end;

startstate
begin
  for b: bank_t do
    alias bs: bank[b] do
      undefine bs;
      for q: queue_t do
        bs.queue[q].member := IDLE;
        bs.queue[q].backlog := 0;
        bs.queue[q].held := false;
        bs.queue[q].posted := 0;
        bs.queue[q].granted := 0;
        bs.queue[q].stint := 0;
      end;
      bs.mode := RUN;
      bs.ends_due := 0;
      bs.flush_remembered := false;
      bs.epoch := false;
      bs.active.count := 0;
      bs.parked.count := 0;
      bs.round := 0;
      bs.seen := 0;
      bs.candidates.count := 0;
      bs.round_end_restored := false;
      bs.hold_first := false;
      bs.hold_closed := false;
      clear_kept(b);
      bs.note_valid := false;
      bs.picks.count := 0;
      bs.backs.count := 0;
    end;
    undefine credits[b];
    credits[b].count := 0;
    mid[b] := false;
    in_flight[b] := 0;
    doomed[b] := 0;
  end;
  xoff := false;
  arb_xoff := false;
  arb_epoch := false;
  ends_owed := 0;
  posts_left := POSTS;
  long_posts_left := LONG_POSTS;
  xoffs_left := XOFFS;
  undefine output;
  output.count := 0;
  grant_valid := false;
  undefine grant_word;
end;

-- a word that took its queue off the list comes back to a queue that has left
-- it. with LAST_WORDS_STAY a pause waits while such a word is out, and a bank
-- forms none between a pause and its flush. EMPTYING_WORDS_STAY does the same
-- only for a word that took the last queue of the bank off the list, and
-- LATE_REMOVALS_STAY for a word formed after a word of another queue that is
-- still out, and TWO_AHEAD_STAY after words of two other queues. CLOSING_WORDS_STAY
-- keeps a pause from coming while a bank has two closing words out. without
-- POST_STARTS_LIST a post does not join an empty list while picked words of
-- its bank are out
function stays(w: word_t): boolean;
begin
  return LAST_WORDS_STAY & w.removed | EMPTYING_WORDS_STAY & w.emptied;
end;

function late_removal_out(others: 1..2): boolean;
var w: word_t;
begin
  for b: bank_t do
    for i := 0 to BACK_DEPTH+OUTPUT_DEPTH+CANDIDATES-1 do
      if out_word(b, i, w) then
        if w.removed & others_ahead(b, w.queue, i) >= others then return true; end;
      end;
    end;
  end;
  return false;
end;

function last_word_out(): boolean;
begin
  return LATE_REMOVALS_STAY & late_removal_out(1) | TWO_AHEAD_STAY & late_removal_out(2) |
    CLOSING_WORDS_STAY & (exists b: bank_t do closing_words_out(b) > 1 end) |
    exists b: bank_t do
      (exists i: 0..CANDIDATES-1 do
         i < bank[b].candidates.count & stays(bank[b].candidates.entry[i]) end) |
      (exists i: 0..BACK_DEPTH-1 do
         i < bank[b].backs.count & bank[b].backs.entry[i].kind = BACK &
         stays(bank[b].backs.entry[i].word) end)
    end |
    exists i: 0..OUTPUT_DEPTH-1 do i < output.count & stays(output.entry[i].word) end;
end;

-- rules

function can_post(b: bank_t; q: queue_t; n: 1..POSTED_MAX): boolean;
begin
  return posts_left > 0 & queue_exists(b, q) & bank[b].queue[q].posted + n <= POSTED_MAX &
         (!POST_ONCE | bank[b].queue[q].posted = 0) &
         (POST_STARTS_LIST | bank[b].queue[q].member != IDLE | bank[b].active.count > 0 |
          bank[b].parked.count > 0 | !picked_words_out(b));
end;

-- a post is one word or three
ruleset b: bank_t; q: queue_t; long: boolean do
  rule "post" can_post(b, q, long ? 3 : 1) & (!long | LONG_POSTS >= POSTS | long_posts_left > 0) ==>
  begin
    if long & LONG_POSTS < POSTS then long_posts_left := long_posts_left - 1; end;
    post(b, q, long ? 3 : 1);
  end;
end;

rule "pause" xoffs_left > 0 & !xoff & (forall b: bank_t do !flush_pending(b) end) &
  !last_word_out() ==>
begin
  xoff := true;
  xoffs_left := xoffs_left - 1;
  see_pause();
  for b: bank_t do note_chase(b); end;
end;

rule "resume" xoff ==>
begin
  xoff := false;
  arb_xoff := false;
  for b: bank_t do note_chase(b); end;
end;

rule "round advances" can_advance() ==> begin shift_rounds(-1); end;
rule "back end sent" can_send_back_end() ==> begin send_back_end(); end;
rule "grant taken" grant_valid ==> begin take_grant(); end;

ruleset i: 0..OUTPUT_DEPTH-1 do
  rule "grant register loads" !grant_valid & oldest(i, false) ==> begin load_grant(i); end;
  rule "word taken back" oldest(i, true) & !flush_pending_any() ==> begin take_back(i); end;
end;

ruleset b: bank_t do
  rule "pick or flush arrives" bank[b].picks.count > 0 ==> begin receive_pick(b); end;
  rule "take-back arrives" bank[b].backs.count > 0 & !flush_pending(b) ==> begin receive_back(b); end;
  rule "candidate refunded" can_refund(b) ==> begin refund_candidate(b); end;
  rule "form" can_form(b) ==> begin form(b); end;
  rule "see current round" bank[b].seen != 0 ==> begin bank[b].seen := 0; end;
  rule "drain step" bank[b].mode = DRAIN & bank[b].active.count > 0 ==> begin drain_step(b); end;
  rule "walk step beside the drain" can_walk_beside(b) ==> begin walk_beside(b); end;
  rule "resume seen" bank[b].mode = PARKED & !xoff ==> begin bank[b].mode := WALK; settle(b); end;
  rule "walk step" bank[b].mode = WALK & bank[b].parked.count > 0 ==> begin walk_step(b); end;
  rule "pick" can_pick(b) ==> begin pick(b); end;
end;

-- progress: after the last post, resume and serve everything by one fixed
-- schedule, as one transition

function all_granted(): boolean;
begin
  return forall b: bank_t do forall q: queue_t do
    bank[b].queue[q].granted = bank[b].queue[q].posted
  end end;
end;

procedure serve_step(var moved: boolean);
begin
  moved := false;
  if xoff then
    xoff := false;
    arb_xoff := false;
    for b: bank_t do note_chase(b); end;
    moved := true;
  end;
  if !moved & grant_valid then take_grant(); moved := true; end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if !moved & !grant_valid & oldest(i, false) then load_grant(i); moved := true; end;
    if !moved & oldest(i, true) & !flush_pending_any() then take_back(i); moved := true; end;
  end;
  if !moved & can_send_back_end() then send_back_end(); moved := true; end;
  for b: bank_t do
    alias bs: bank[b] do
      if !moved & bs.backs.count > 0 & !flush_pending(b) then receive_back(b); moved := true; end;
      if !moved & bs.picks.count > 0 then receive_pick(b); moved := true; end;
      if !moved & can_refund(b) then refund_candidate(b); moved := true; end;
      if !moved & bs.seen != 0 then bs.seen := 0; moved := true; end;
      if !moved & can_walk_beside(b) then walk_beside(b); moved := true; end;
      if !moved & bs.mode = DRAIN & bs.active.count > 0 then drain_step(b); moved := true; end;
      if !moved & bs.mode = PARKED then bs.mode := WALK; settle(b); moved := true; end;
      if !moved & bs.mode = WALK & bs.parked.count > 0 then walk_step(b); moved := true; end;
      if !moved & can_form(b) then form(b); moved := true; end;
      if !moved & can_pick(b) then pick(b); moved := true; end;
    end;
  end;
  if !moved & can_advance() then shift_rounds(-1); moved := true; end;
end;

rule "stop traffic and serve everything"
  posts_left = 0 & !all_granted()
==>
var moved: boolean; steps: 0..SERVE_LIMIT;
begin
  steps := 0;
  while !all_granted() do
    serve_step(moved);
    if !moved then error "stuck with work pending"; end;
    if steps = SERVE_LIMIT then error "work not served within the step limit"; end;
    steps := steps + 1;
  end;
end;

-- ownership

invariant "queue on at most one list, membership matches"
  forall b: bank_t do forall q: queue_t do
    (list_holds(bank[b].active, q) + list_holds(bank[b].parked, q) <= 1) &
    (bank[b].queue[q].member = ACTIVE) = (list_holds(bank[b].active, q) = 1) &
    (bank[b].queue[q].member = PARKED_QUEUE) = (list_holds(bank[b].parked, q) = 1) &
    (bank[b].queue[q].member != IDLE) = (bank[b].queue[q].backlog > 0 | bank[b].queue[q].held)
  end end;

-- a queue comes out of a pause with the credit it had: one quantum, counting
-- its parked word, since every visit is one word and there is one pause
invariant "a listed queue holds one quantum"
  forall b: bank_t do forall q: queue_t do
    bank[b].queue[q].member = IDLE |
    bank[b].queue[q].deficit + (bank[b].queue[q].held ? 1 : 0) = 1
  end end;

-- data

function bytes_out(b: bank_t; q: queue_t): 0..4 * POSTED_MAX;
var n: 0..4 * POSTED_MAX;
begin
  n := bank[b].queue[q].backlog;
  if bank[b].queue[q].held then n := n + 1; end;
  for i := 0 to CANDIDATES-1 do
    if i < bank[b].candidates.count then
      if bank[b].candidates.entry[i].queue = q then n := n + 1; end;
    end;
  end;
  for i := 0 to BACK_DEPTH-1 do
    if i < bank[b].backs.count then
      if bank[b].backs.entry[i].kind = BACK & bank[b].backs.entry[i].word.queue = q then n := n + 1; end;
    end;
  end;
  for i := 0 to OUTPUT_DEPTH-1 do
    if i < output.count then
      if output.entry[i].word.bank = b & output.entry[i].word.queue = q then n := n + 1; end;
    end;
  end;
  if grant_valid then
    if grant_word.bank = b & grant_word.queue = q then n := n + 1; end;
  end;
  return n;
end;

invariant "bytes conserved"
  forall b: bank_t do forall q: queue_t do
    bank[b].queue[q].posted = bank[b].queue[q].granted + bytes_out(b, q)
  end end;

-- 3-bit round tags compare exactly inside these distances; a parked list may
-- leave them while its words come back
invariant "round tags in window"
  forall b: bank_t do
    (bank[b].mode != RUN | bank[b].active.count = 0 & bank[b].candidates.count = 0 |
     bank[b].round >= -3 & bank[b].round <= 4) &
    (forall i: 0..CANDIDATES-1 do
       i >= credits[b].count | (credits[b].entry[i].round >= -3 & credits[b].entry[i].round <= 2)
     end)
  end;
