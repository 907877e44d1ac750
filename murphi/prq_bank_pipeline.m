-- one bank, cycle by cycle: head engine, membership flops, QS and PK ports

const
  QUEUES: 3;
  CANDIDATES: 2;
  POOL: 2;
  SEGMENT: 2;
  QUANTUM: 2;
  DEFICIT_MAX: 7;
  POSTED_MAX: 3;
  POSTS: 3;
  XOFFS: 2;
  ENQUEUE_DEPTH: 2;
  REFUND_DEPTH: 3;
  APPEND_DEPTH: 3;
  BUFFER_DEPTH: 4;
  ENGINE_LINK_UPDATE: true;
  JOIN_LINK_IN_ENGINE: true;
  LINK_WITH_STATE: true;
  ENGINE_WAITS_FOR_WALK: true;
  BESIDE_DROPPED_AT_REMOVAL: true;
  BESIDE_DROPPED_AT_MOVED_HEAD: true;
  PROGRESS_LIMIT: 24;

type
  queue_t: 0..QUEUES-1;
  bytes_t: 0..POSTED_MAX;
  deficit_t: 0..DEFICIT_MAX;
  mode_t: enum { RUN, PARK, DRAIN, PARKED, WALK };
  member_t: enum { IDLE, ACTIVE, PARKED_QUEUE };
  engine_state_t: enum { EMPTY, LOADING, FETCHING, READY };
  other_op_t: enum { NO_OP, ROTATION, REMOVAL, JOIN };

  word_t: record
    queue: queue_t;
    bytes: 1..SEGMENT;
    left: bytes_t;
    offset: bytes_t;
  end;

  qs_word_t: record
    deficit: deficit_t;
    backlog: bytes_t;
    link: queue_t;
  end;

  pk_word_t: record
    word: word_t;
    link: queue_t;
  end;

  list_t: record
    entry: array [0..QUEUES-1] of queue_t;
    count: 0..QUEUES;
  end;

  pool_entry_t: record
    word: word_t;
    taken_back: boolean;
  end;

var
  -- memories as seen through the write buffer and the same-cycle bypass
  qs: array [queue_t] of qs_word_t;
  pk: array [queue_t] of pk_word_t;
  buffer_count: 0..BUFFER_DEPTH;

  member: array [queue_t] of member_t;
  held: array [queue_t] of boolean;

  -- list pointers
  active_valid: boolean;
  head: queue_t;
  tail: queue_t;
  park_valid: boolean;
  park_head: queue_t;
  park_tail: queue_t;

  -- class state
  mode: mode_t;
  ends_due: 0..XOFFS;
  flush_remembered: boolean;
  xoff_seen: boolean;

  -- head engine
  engine: record
    state: engine_state_t;
    index: queue_t;
    deficit: deficit_t;
    backlog: bytes_t;
    link: queue_t;
    adds: bytes_t;
    refund_bytes: 0..DEFICIT_MAX;
  end;
  candidates: record
    entry: array [0..CANDIDATES-1] of word_t;
    count: 0..CANDIDATES;
  end;

  -- QS read in flight: who issued it, for which queue, and the data it returns
  qs_read: record
    valid: boolean;
    owner: enum { LOAD, ENQUEUE, REFUND, DRAIN_READ };
    index: queue_t;
    data: qs_word_t;
    bytes: bytes_t;
    word: word_t;
  end;
  pk_read: record
    valid: boolean;
    owner: enum { FETCH, WALK_READ };
    index: queue_t;
    data: pk_word_t;
  end;

  -- enqueue buffer (E1 to E2)
  posts: record
    entry: array [0..ENQUEUE_DEPTH-1] of record queue: queue_t; bytes: 1..POSTED_MAX; end;
    count: 0..ENQUEUE_DEPTH;
  end;

  -- refunds waiting for a port
  refunds: record
    entry: array [0..REFUND_DEPTH-1] of word_t;
    count: 0..REFUND_DEPTH;
  end;

  -- park-list appends waiting for the PK write port (membership already PARKED)
  appends: record
    entry: array [0..APPEND_DEPTH-1] of queue_t;
    count: 0..APPEND_DEPTH;
  end;

  -- walk step beside the main op, in its second stage
  beside: record
    valid: boolean;
    index: queue_t;
    link: queue_t;
  end;
  drain_end: queue_t;

  -- second-stage op of another class, and the membership of one of its queues
  other_op: other_op_t;
  other_member: member_t;
  other_listed: boolean;

  -- taken-back word waiting for the PK write port
  park_word_valid: boolean;
  park_word: word_t;

  -- abstract arbiter and output stage
  xoff: boolean;
  arb_xoff: boolean;
  flush_due: boolean;
  pool: record
    entry: array [0..POOL-1] of pool_entry_t;
    count: 0..POOL;
  end;
  presented_valid: boolean;
  presented: word_t;
  ends_owed: 0..XOFFS;
  posts_left: 0..POSTS;
  xoffs_left: 0..XOFFS;
  finishing: boolean;
  cycles_without_grant: 0..PROGRESS_LIMIT;

  -- reference
  offered: array [queue_t] of bytes_t;
  posted: array [queue_t] of bytes_t;
  granted: array [queue_t] of bytes_t;
  ghost_active: list_t;
  ghost_park: list_t;

function quantum_of(q: queue_t): deficit_t;
begin
  return QUANTUM + q % 2;
end;

function min_of(a: bytes_t; b: bytes_t): bytes_t;
begin
  if a < b then return a; else return b; end;
end;

function saturate(a: 0..2 * DEFICIT_MAX): deficit_t;
begin
  if a > DEFICIT_MAX then return DEFICIT_MAX; else return a; end;
end;

function serving(): boolean;
begin
  return mode = RUN | (!ENGINE_WAITS_FOR_WALK & mode = WALK);
end;

function engine_holds(q: queue_t): boolean;
begin
  return engine.state != EMPTY & engine.index = q;
end;

-- walk step beside the drain, issued from the flops
function beside_wanted(): boolean;
begin
  if !(park_valid & active_valid & engine.state = EMPTY & !park_word_valid &
       !(pk_read.valid & pk_read.owner = WALK_READ) & buffer_count <= BUFFER_DEPTH - 2) then
    return false;
  end;
  return park_head != park_tail;
end;

function beside_issues(): boolean;
begin
  return mode = DRAIN & !xoff_seen & ends_due = 0 & !flush_due & beside_wanted();
end;

-- reference lists

procedure ghost_append(var l: list_t; q: queue_t);
begin
  assert l.count < QUEUES "reference list overflow";
  l.entry[l.count] := q;
  l.count := l.count + 1;
end;

procedure ghost_remove(var l: list_t; q: queue_t);
var found: boolean;
begin
  found := false;
  for i := 0 to QUEUES-1 do
    if i < l.count then
      if l.entry[i] = q then found := true; end;
      if found & i + 1 < l.count then
        l.entry[i] := l.entry[i+1];
      end;
    end;
  end;
  assert found "queue missing from its reference list";
  l.count := l.count - 1;
  undefine l.entry[l.count];
end;

procedure ghost_rotate(var l: list_t);
var q: queue_t;
begin
  q := l.entry[0];
  ghost_remove(l, q);
  ghost_append(l, q);
end;

function ghost_next(l: list_t; q: queue_t): queue_t;
begin
  for i := 0 to QUEUES-1 do
    if i < l.count then
      if l.entry[i] = q then
        if i + 1 < l.count then return l.entry[i+1]; else return l.entry[0]; end;
      end;
    end;
  end;
  error "queue missing from its reference list";
end;

-- memory writes

procedure buffer_write();
begin
  assert buffer_count < BUFFER_DEPTH "write buffer overflow";
  buffer_count := buffer_count + 1;
end;

procedure write_state(q: queue_t; d: deficit_t; b: bytes_t);
begin
  assert !engine_holds(q) "QS state write to a queue held in the engine";
  buffer_write();
  qs[q].deficit := d;
  qs[q].backlog := b;
end;

procedure write_link(q: queue_t; l: queue_t);
begin
  buffer_write();
  qs[q].link := l;
  if ENGINE_LINK_UPDATE & engine_holds(q) then
    engine.link := l;
  end;
end;

-- an engine's head written back to QS, its link in the same masked write
procedure write_back(q: queue_t; d: deficit_t; b: bytes_t; l: queue_t);
begin
  write_state(q, d, b);
  if LINK_WITH_STATE then
    qs[q].link := l;
  end;
end;

procedure request_append(q: queue_t);
begin
  assert appends.count < APPEND_DEPTH "append queue overflow";
  appends.entry[appends.count] := q;
  appends.count := appends.count + 1;
  member[q] := PARKED_QUEUE;
  ghost_append(ghost_park, q);
end;

-- the joining queue's state and link go in one masked write
procedure join_idle(q: queue_t; b: bytes_t);
begin
  if mode = RUN then
    write_state(q, quantum_of(q), b);
    buffer_count := buffer_count - 1;
    if active_valid then
      write_link(q, head);
      -- a tail that the engine holds as its head takes the link in the engine's copy alone
      if JOIN_LINK_IN_ENGINE & engine_holds(tail) & engine.state != LOADING then
        engine.link := q;
        buffer_count := buffer_count - 1;
      else
        write_link(tail, q);
      end;
      tail := q;
    else
      write_link(q, q);
      active_valid := true;
      head := q;
      tail := q;
    end;
    member[q] := ACTIVE;
    ghost_append(ghost_active, q);
  else
    write_state(q, quantum_of(q), b);
    request_append(q);
  end;
end;

procedure engine_add(bytes: bytes_t; refund_bytes: 0..DEFICIT_MAX);
begin
  if engine.state = LOADING then
    engine.adds := engine.adds + bytes;
    engine.refund_bytes := saturate(engine.refund_bytes + refund_bytes);
  else
    engine.backlog := engine.backlog + bytes;
    engine.deficit := saturate(engine.deficit + refund_bytes);
  end;
end;

procedure release_engine();
begin
  undefine engine;
  engine.state := EMPTY;
end;

procedure push_candidate(w: word_t);
begin
  assert candidates.count < CANDIDATES "candidate fifo overflow";
  candidates.entry[candidates.count] := w;
  candidates.count := candidates.count + 1;
end;

-- end of the engine's visit after a word; the next state includes this cycle's adds
procedure visit_end_check();
var q: queue_t; d: deficit_t; b: bytes_t; l: queue_t;
begin
  q := engine.index;
  if engine.backlog = 0 & !held[q] then
    assert engine.link = ghost_next(ghost_active, q) "removal follows a stale link";
    if engine.link = q then
      active_valid := false;
      undefine head;
      undefine tail;
    else
      write_link(tail, engine.link);
      head := engine.link;
    end;
    ghost_remove(ghost_active, q);
    member[q] := IDLE;
    undefine qs[q];
    release_engine();
  elsif !held[q] & engine.deficit < min_of(engine.backlog, SEGMENT) then
    assert engine.link = ghost_next(ghost_active, q) "rotation follows a stale link";
    assert engine.deficit + quantum_of(q) <= DEFICIT_MAX "deficit overflow at rotation";
    d := engine.deficit + quantum_of(q);
    b := engine.backlog;
    l := engine.link;
    tail := q;
    head := engine.link;
    ghost_rotate(ghost_active);
    release_engine();
    write_back(q, d, b, l);
  end;
end;

startstate
begin
  undefine qs;
  undefine pk;
  buffer_count := 0;
  for q: queue_t do
    member[q] := IDLE;
    held[q] := false;
    offered[q] := 0;
    posted[q] := 0;
    granted[q] := 0;
  end;
  active_valid := false;
  undefine head;
  undefine tail;
  park_valid := false;
  undefine park_head;
  undefine park_tail;
  mode := RUN;
  ends_due := 0;
  flush_remembered := false;
  xoff_seen := false;
  release_engine();
  undefine candidates;
  candidates.count := 0;
  undefine qs_read;
  qs_read.valid := false;
  undefine pk_read;
  pk_read.valid := false;
  undefine posts;
  posts.count := 0;
  undefine refunds;
  refunds.count := 0;
  undefine appends;
  appends.count := 0;
  undefine beside;
  beside.valid := false;
  undefine drain_end;
  other_op := NO_OP;
  other_member := ACTIVE;
  other_listed := true;
  park_word_valid := false;
  undefine park_word;
  xoff := false;
  arb_xoff := false;
  flush_due := false;
  undefine pool;
  pool.count := 0;
  presented_valid := false;
  undefine presented;
  ends_owed := 0;
  posts_left := POSTS;
  xoffs_left := XOFFS;
  finishing := false;
  cycles_without_grant := 0;
  undefine ghost_active;
  ghost_active.count := 0;
  undefine ghost_park;
  ghost_park.count := 0;
end;

-- one clock cycle with the given inputs
procedure cycle(post_queue: queue_t; post_bytes: 0..POSTED_MAX;
                pick: boolean; take_back: boolean; grant: boolean; toggle: boolean;
                other: other_op_t);
var
  qs_port: boolean;
  pk_read_port: boolean;
  pk_write_port: boolean;
  q: queue_t;
  w: word_t;
  d: qs_word_t;
  n: bytes_t;
  flush: boolean;
  back_end: boolean;
  chase: boolean;
  fits: boolean;
  commit: boolean;
  issue: boolean;
  issue_index: queue_t;
  tail_seen: queue_t;
  other_write: boolean;
  other_value: member_t;
  pushes: 0..3;
begin
  qs_port := false;
  pk_read_port := false;
  pk_write_port := false;
  flush := flush_due;
  flush_due := false;
  undefine tail_seen;
  undefine issue_index;
  if active_valid then tail_seen := tail; end;

  -- walk step beside the drain, committed and issued from the flops
  chase := mode = DRAIN & !xoff_seen & ends_due = 0 & !flush;
  fits := !qs_read.valid & !pk_read.valid & !park_word_valid &
          (other_op = NO_OP | other_op = ROTATION |
           (other_op = REMOVAL & !BESIDE_DROPPED_AT_REMOVAL));
  commit := beside.valid & fits & chase & active_valid & engine.state = EMPTY & park_valid &
            (beside.index = park_head | !BESIDE_DROPPED_AT_MOVED_HEAD) & beside.index != park_tail;
  issue := chase & beside_wanted();
  if issue then
    issue_index := park_head;
    pk_read_port := true;
  end;

  -- second stage of the other class's op. its pushes count against the
  -- two a cycle but not against the buffer depth, since the model has no room
  -- stalls for its own ops
  other_write := false;
  pushes := 0;
  switch other_op
  case ROTATION:
    pushes := 1;
  case REMOVAL:
    pushes := 1;
    pk_write_port := true;
    other_listed := false;
    other_write := true;
    other_value := IDLE;
  case JOIN:
    pushes := 2;
    other_listed := true;
    other_write := true;
    other_value := ACTIVE;
  end;

  -- the step takes the membership write port and the buffer's second push
  if commit then
    q := beside.index;
    assert pushes < 2 "three pushes into the write buffer in one cycle";
    assert beside.link = ghost_next(ghost_park, q) "walk beside the drain follows a stale park link";
    ghost_remove(ghost_park, q);
    park_head := beside.link;
    undefine pk[q].link;
    write_link(tail, q);
    tail := q;
    member[q] := ACTIVE;
    ghost_append(ghost_active, q);
  elsif other_write then
    other_member := other_value;
  end;

  -- an op of another class takes this cycle's main op slot
  if other != NO_OP then
    qs_port := true;
    pk_read_port := true;
  end;

  -- output stage: the grant register, and one take-back or back end a cycle
  if grant then
    w := presented;
    assert w.offset = granted[w.queue] "segment granted out of order";
    granted[w.queue] := granted[w.queue] + w.bytes;
    presented_valid := false;
    undefine presented;
  end;
  back_end := false;
  if take_back |
     (!presented_valid & !arb_xoff & pool.count > 0 & !pool.entry[0].taken_back) then
    if take_back then
      park_word_valid := true;
      park_word := pool.entry[0].word;
    else
      presented_valid := true;
      presented := pool.entry[0].word;
    end;
    for i := 0 to POOL-2 do
      if i + 1 < pool.count then pool.entry[i] := pool.entry[i+1]; end;
    end;
    pool.count := pool.count - 1;
    undefine pool.entry[pool.count];
  elsif ends_owed > 0 & (pool.count = 0 | !pool.entry[0].taken_back) then
    back_end := true;
    ends_owed := ends_owed - 1;
  end;

  -- pick: the bank pops the candidate and returns it
  if pick then
    pool.entry[pool.count].word := candidates.entry[0];
    pool.entry[pool.count].taken_back := false;
    pool.count := pool.count + 1;
    for i := 0 to CANDIDATES-2 do
      if i + 1 < candidates.count then candidates.entry[i] := candidates.entry[i+1]; end;
    end;
    candidates.count := candidates.count - 1;
    undefine candidates.entry[candidates.count];
  end;

  -- flush: refund the unpicked candidates
  if flush then
    switch mode
    case RUN:
      for i := 0 to CANDIDATES-1 do
        if i < candidates.count then
          assert refunds.count < REFUND_DEPTH "refund queue overflow";
          refunds.entry[refunds.count] := candidates.entry[i];
          refunds.count := refunds.count + 1;
        end;
      end;
      undefine candidates;
      candidates.count := 0;
      mode := PARK;
      ends_due := 1;
    case PARK, DRAIN, PARKED:
      mode := PARK;
      ends_due := ends_due + 1;
    case WALK:
      flush_remembered := true;
      ends_due := ends_due + 1;
    end;
  end;

  if back_end then
    if mode = PARK | (mode = WALK & flush_remembered) then
      assert ends_due > 0 "back end not expected";
      ends_due := ends_due - 1;
    else
      error "back end outside park";
    end;
  end;

  -- returning QS read
  if qs_read.valid then
    q := qs_read.index;
    d := qs_read.data;
    switch qs_read.owner
    case LOAD:
      engine.deficit := saturate(d.deficit + engine.refund_bytes);
      engine.backlog := d.backlog + engine.adds;
      engine.link := d.link;
      engine.adds := 0;
      engine.refund_bytes := 0;
      engine.state := READY;
    case ENQUEUE:
      n := qs_read.bytes;
      posted[q] := posted[q] + n;
      if engine_holds(q) then
        engine_add(n, 0);
      elsif member[q] = IDLE then
        join_idle(q, n);
      else
        write_state(q, d.deficit, d.backlog + n);
      end;
    case REFUND:
      w := qs_read.word;
      if engine_holds(q) then
        engine_add(w.bytes, w.bytes);
      elsif member[q] = IDLE then
        join_idle(q, w.bytes);
      else
        write_state(q, saturate(d.deficit + w.bytes), d.backlog + w.bytes);
      end;
    case DRAIN_READ:
      assert q = tail | d.link = ghost_next(ghost_active, q) "drain follows a stale link";
      ghost_remove(ghost_active, q);
      if q = tail then
        active_valid := false;
        undefine head;
        undefine tail;
      else
        head := d.link;
        if chase & !isundefined(drain_end) & q = drain_end then
          mode := WALK;
        end;
      end;
      request_append(q);
    end;
    undefine qs_read;
    qs_read.valid := false;
  end;

  -- returning PK read
  if pk_read.valid then
    q := pk_read.index;
    switch pk_read.owner
    case FETCH:
      engine.state := READY;
      if serving() then
        push_candidate(pk_read.data.word);
        held[q] := false;
        undefine pk[q].word;
        visit_end_check();
      end;
    case WALK_READ:
      if q != park_tail then
        assert pk_read.data.link = ghost_next(ghost_park, q) "walk follows a stale park link";
      end;
      ghost_remove(ghost_park, q);
      if q = park_tail then
        park_valid := false;
        undefine park_head;
        undefine park_tail;
      else
        park_head := pk_read.data.link;
      end;
      undefine pk[q].link;
      if active_valid then
        write_link(tail, q);
        tail := q;
      else
        active_valid := true;
        head := q;
        tail := q;
      end;
      member[q] := ACTIVE;
      ghost_append(ghost_active, q);
    end;
    undefine pk_read;
    pk_read.valid := false;
  end;

  -- head engine
  if serving() & engine.state = READY & candidates.count < CANDIDATES then
    q := engine.index;
    if held[q] then
      if !pk_read_port then
        pk_read_port := true;
        pk_read.valid := true;
        pk_read.owner := FETCH;
        pk_read.index := q;
        engine.state := FETCHING;
      end;
    elsif engine.backlog > 0 & engine.deficit >= min_of(engine.backlog, SEGMENT) then
      w.queue := q;
      w.bytes := min_of(engine.backlog, SEGMENT);
      w.left := engine.backlog - w.bytes;
      w.offset := posted[q] - engine.backlog;
      assert w.bytes = SEGMENT | w.left = 0 "short segment with backlog left";
      engine.deficit := engine.deficit - w.bytes;
      engine.backlog := engine.backlog - w.bytes;
      push_candidate(w);
      visit_end_check();
    else
      visit_end_check();
    end;
  end;

  -- drain writes the engine's head back, then moves one head a cycle
  if mode = DRAIN & engine.state = READY then
    q := engine.index;
    d.deficit := engine.deficit;
    d.backlog := engine.backlog;
    d.link := engine.link;
    release_engine();
    write_back(q, d.deficit, d.backlog, d.link);
  end;
  if mode = DRAIN & engine.state = EMPTY & active_valid & !qs_port &
     !(qs_read.valid & qs_read.owner = DRAIN_READ) then
    qs_port := true;
    qs_read.valid := true;
    qs_read.owner := DRAIN_READ;
    qs_read.index := head;
  end;
  if mode = DRAIN & engine.state = EMPTY & !active_valid & !qs_read.valid then
    if xoff_seen then mode := PARKED; else mode := WALK; end;
  end;
  if mode = PARKED & !xoff_seen then
    mode := WALK;
  end;

  -- walk: one park-list entry a cycle, after pending appends
  if mode = WALK & park_valid & !pk_read.valid & !pk_read_port &
     (park_head != park_tail | appends.count = 0) then
    pk_read_port := true;
    pk_read.valid := true;
    pk_read.owner := WALK_READ;
    pk_read.index := park_head;
  end;
  if mode = WALK & !park_valid & appends.count = 0 & !pk_read.valid then
    if active_valid then
      write_link(tail, head);
    end;
    if flush_remembered then
      flush_remembered := false;
      if ends_due > 0 then mode := PARK; else mode := DRAIN; end;
    else
      mode := RUN;
    end;
  end;

  -- PARK waits for the last back end
  if mode = PARK & ends_due = 0 & refunds.count = 0 & !park_word_valid &
     !(qs_read.valid & qs_read.owner = REFUND) then
    mode := DRAIN;
  end;

  -- engine load
  if serving() & engine.state = EMPTY & active_valid & !qs_port then
    qs_port := true;
    engine.state := LOADING;
    engine.index := head;
    engine.adds := 0;
    engine.refund_bytes := 0;
    qs_read.valid := true;
    qs_read.owner := LOAD;
    qs_read.index := head;
  end;

  -- refunds
  if refunds.count > 0 then
    w := refunds.entry[0];
    if engine_holds(w.queue) | member[w.queue] = IDLE | !qs_port then
      if engine_holds(w.queue) then
        engine_add(w.bytes, w.bytes);
      elsif member[w.queue] = IDLE then
        join_idle(w.queue, w.bytes);
      else
        qs_port := true;
        qs_read.valid := true;
        qs_read.owner := REFUND;
        qs_read.index := w.queue;
        qs_read.word := w;
      end;
      for i := 0 to REFUND_DEPTH-2 do
        if i + 1 < refunds.count then refunds.entry[i] := refunds.entry[i+1]; end;
      end;
      refunds.count := refunds.count - 1;
      undefine refunds.entry[refunds.count];
    end;
  end;

  -- enqueue E2
  if posts.count > 0 & !qs_port then
    qs_port := true;
    qs_read.valid := true;
    qs_read.owner := ENQUEUE;
    qs_read.index := posts.entry[0].queue;
    qs_read.bytes := posts.entry[0].bytes;
    for i := 0 to ENQUEUE_DEPTH-2 do
      if i + 1 < posts.count then posts.entry[i] := posts.entry[i+1]; end;
    end;
    posts.count := posts.count - 1;
    undefine posts.entry[posts.count];
  end;

  -- PK write port: park-list append first, then a taken-back word
  if appends.count > 0 then
    q := appends.entry[0];
    pk_write_port := true;
    if park_valid then
      pk[park_tail].link := q;
      park_tail := q;
    else
      park_valid := true;
      park_head := q;
      park_tail := q;
    end;
    for i := 0 to APPEND_DEPTH-2 do
      if i + 1 < appends.count then appends.entry[i] := appends.entry[i+1]; end;
    end;
    appends.count := appends.count - 1;
    undefine appends.entry[appends.count];
  end;
  if park_word_valid & !pk_write_port then
    w := park_word;
    if mode != PARK then error "taken-back word outside park"; end;
    if held[w.queue] then
      assert refunds.count < REFUND_DEPTH "refund queue overflow";
      refunds.entry[refunds.count] := w;
      refunds.count := refunds.count + 1;
    else
      pk_write_port := true;
      pk[w.queue].word := w;
      held[w.queue] := true;
      if member[w.queue] = IDLE then
        write_state(w.queue, quantum_of(w.queue), 0);
        request_append(w.queue);
      end;
    end;
    park_word_valid := false;
    undefine park_word;
  end;

  -- QS read data is captured after every write of this cycle
  if qs_read.valid then
    if qs_read.owner = LOAD | qs_read.owner = DRAIN_READ |
       member[qs_read.index] != IDLE then
      qs_read.data := qs[qs_read.index];
    end;
  end;
  if pk_read.valid then
    pk_read.data := pk[pk_read.index];
  end;
  if issue then
    beside.valid := true;
    beside.index := issue_index;
    if isundefined(pk[issue_index].link) then
      undefine beside.link;
    else
      beside.link := pk[issue_index].link;
    end;
  else
    undefine beside;
    beside.valid := false;
  end;
  other_op := other;

  -- the drain's end follows the active tail until the walk beside it starts
  if !chase then
    if !isundefined(tail_seen) then
      drain_end := tail_seen;
    else
      undefine drain_end;
    end;
  end;
  if mode != DRAIN then
    undefine drain_end;
  end;

  -- write buffer retires one entry a cycle
  if buffer_count > 0 then
    buffer_count := buffer_count - 1;
  end;

  -- inputs for the next cycle
  if post_bytes > 0 then
    posts_left := posts_left - 1;
    offered[post_queue] := offered[post_queue] + post_bytes;
    posts.entry[posts.count].queue := post_queue;
    posts.entry[posts.count].bytes := post_bytes;
    posts.count := posts.count + 1;
  end;
  if toggle then
    xoff := !xoff;
    if xoff then xoffs_left := xoffs_left - 1; end;
  end;
  xoff_seen := xoff;
  if xoff & !arb_xoff then
    flush_due := true;
    ends_owed := ends_owed + 1;
    for i := 0 to POOL-1 do
      if i < pool.count then pool.entry[i].taken_back := true; end;
    end;
  end;
  arb_xoff := xoff;
end;

function other_allowed(other: other_op_t): boolean;
begin
  switch other
  case NO_OP:
    return true;
  case ROTATION, REMOVAL:
    return other_listed;
  case JOIN:
    return !other_listed;
  end;
end;

function inputs_allowed(post_queue: queue_t; post_bytes: 0..POSTED_MAX;
                        pick: boolean; take_back: boolean; grant: boolean; toggle: boolean): boolean;
begin
  return
    (post_bytes = 0 | (posts_left > 0 & posts.count < ENQUEUE_DEPTH &
                       offered[post_queue] + post_bytes <= POSTED_MAX)) &
    (post_bytes > 0 | post_queue = 0) &
    (!pick | (serving() & !arb_xoff & candidates.count > 0 & pool.count < POOL)) &
    (!take_back | (pool.count > 0 & pool.entry[0].taken_back & !park_word_valid &
                   refunds.count < REFUND_DEPTH)) &
    (!grant | presented_valid) &
    (!toggle | xoff | xoffs_left > 0);
end;

function all_granted(): boolean;
begin
  return posts.count = 0 & !(qs_read.valid & qs_read.owner = ENQUEUE) &
         forall q: queue_t do granted[q] = offered[q] end;
end;

ruleset post_queue: queue_t; post_bytes: 0..POSTED_MAX;
        pick: boolean; take_back: boolean; grant: boolean; toggle: boolean do
  rule "cycle"
    !finishing & inputs_allowed(post_queue, post_bytes, pick, take_back, grant, toggle)
  ==>
  begin
    cycle(post_queue, post_bytes, pick, take_back, grant, toggle, NO_OP);
  end;
end;

-- an op of another class is issued only beside a walk step, where it decides
-- the step's commit; the class then neither picks nor takes words back
ruleset post_queue: queue_t; post_bytes: 0..POSTED_MAX;
        grant: boolean; toggle: boolean; other: other_op_t do
  rule "cycle with an op of another class"
    !finishing & other != NO_OP & beside_issues() & other_allowed(other) &
    inputs_allowed(post_queue, post_bytes, false, false, grant, toggle)
  ==>
  begin
    cycle(post_queue, post_bytes, false, false, grant, toggle, other);
  end;
end;

-- progress: from any state, stop posting and pausing, and serve everything
rule "stop traffic"
  !finishing
==>
begin
  finishing := true;
  cycles_without_grant := 0;
end;

rule "serve"
  finishing & !all_granted()
==>
var pick: boolean; take_back: boolean; grant: boolean;
begin
  pick := inputs_allowed(0, 0, true, false, false, false);
  take_back := inputs_allowed(0, 0, false, true, false, false);
  grant := presented_valid;
  cycle(0, 0, pick, take_back, grant, xoff, NO_OP);
  if grant then
    cycles_without_grant := 0;
  else
    assert cycles_without_grant < PROGRESS_LIMIT "no grant for too long with work pending";
    cycles_without_grant := cycles_without_grant + 1;
  end;
end;

rule "served"
  finishing & all_granted()
==>
begin
  finishing := false;
  cycles_without_grant := 0;
end;

-- ownership

invariant "membership matches the lists"
  forall q: queue_t do
    (member[q] = ACTIVE) = (exists i: 0..QUEUES-1 do i < ghost_active.count & ghost_active.entry[i] = q end) &
    (member[q] = PARKED_QUEUE) = (exists i: 0..QUEUES-1 do i < ghost_park.count & ghost_park.entry[i] = q end)
  end;

function link_of(q: queue_t): queue_t;
begin
  if engine_holds(q) & engine.state != LOADING then
    return engine.link;
  else
    return qs[q].link;
  end;
end;

function active_path_ok(): boolean;
var q: queue_t;
begin
  if !active_valid then
    return ghost_active.count = 0;
  end;
  if ghost_active.count = 0 then return false; end;
  if head != ghost_active.entry[0] | tail != ghost_active.entry[ghost_active.count-1] then
    return false;
  end;
  q := head;
  for i := 1 to QUEUES-1 do
    if i < ghost_active.count then
      if isundefined(qs[q].link) & !(engine_holds(q) & engine.state != LOADING) then
        return false;
      end;
      q := link_of(q);
      if q != ghost_active.entry[i] then return false; end;
    end;
  end;
  return true;
end;

function park_path_ok(): boolean;
var q: queue_t;
begin
  if !park_valid then
    return ghost_park.count = appends.count;
  end;
  if park_head != ghost_park.entry[0] then return false; end;
  q := park_head;
  for i := 1 to QUEUES-1 do
    if i < ghost_park.count - appends.count then
      if isundefined(pk[q].link) then return false; end;
      q := pk[q].link;
      if q != ghost_park.entry[i] then return false; end;
    end;
  end;
  return q = park_tail;
end;

invariant "active list links match the reference order"
  active_path_ok();

invariant "circular list closed outside the walk"
  mode = WALK | mode = DRAIN | !active_valid |
  ((isundefined(qs[tail].link) -> (engine_holds(tail) & engine.state != LOADING)) &
   link_of(tail) = head);

invariant "park list links match the reference order"
  park_path_ok();

-- data

function backlog_of(q: queue_t): bytes_t;
begin
  if engine_holds(q) then
    if engine.state = LOADING then
      return qs[q].backlog + engine.adds;
    else
      return engine.backlog;
    end;
  elsif member[q] = IDLE then
    return 0;
  else
    return qs[q].backlog;
  end;
end;

function bytes_out(q: queue_t): 0..8 * POSTED_MAX;
var n: 0..8 * POSTED_MAX;
begin
  n := backlog_of(q);
  if held[q] then n := n + pk[q].word.bytes; end;
  for i := 0 to CANDIDATES-1 do
    if i < candidates.count then
      if candidates.entry[i].queue = q then n := n + candidates.entry[i].bytes; end;
    end;
  end;
  for i := 0 to POOL-1 do
    if i < pool.count then
      if pool.entry[i].word.queue = q then n := n + pool.entry[i].word.bytes; end;
    end;
  end;
  for i := 0 to REFUND_DEPTH-1 do
    if i < refunds.count then
      if refunds.entry[i].queue = q then n := n + refunds.entry[i].bytes; end;
    end;
  end;
  if qs_read.valid & qs_read.owner = REFUND then
    if qs_read.index = q then n := n + qs_read.word.bytes; end;
  end;
  if park_word_valid then
    if park_word.queue = q then n := n + park_word.bytes; end;
  end;
  if presented_valid then
    if presented.queue = q then n := n + presented.bytes; end;
  end;
  return n;
end;

invariant "bytes conserved"
  forall q: queue_t do
    posted[q] = granted[q] + bytes_out(q)
  end;

invariant "a queue with work is on a list"
  forall q: queue_t do
    (member[q] = IDLE) -> (!held[q] & backlog_of(q) = 0)
  end;

invariant "membership of the other class's queue matches its list"
  (other_member = ACTIVE) = other_listed;
