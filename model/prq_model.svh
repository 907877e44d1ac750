class prq_model;

  prq_register_model registers;
  prq_pause_model pause;
  prq_queue_state queues [NUM_QUEUES];
  prq_dwrr_check dwrr;
  prq_ets_check ets;

  typedef struct packed {
    longint edge_number;
    int queue;
    longint total;
  } pending_post_t;

  pending_post_t pending [$];

  int hot_count [NUM_BANKS][NUM_CLASSES];

  // hot queues of each class in all banks, and the sum of their numbers, which names the queue when there is one
  int hot_queues [NUM_CLASSES];
  int hot_number_sum [NUM_CLASSES];
  int deep_count [NUM_CLASSES];
  longint blocked_until [NUM_CLASSES];

  // class rounds as the grant port shows them
  typedef enum int {ROUND_OUT, ROUND_OPEN, ROUND_UNSURE, ROUND_SERVED} round_status_t;
  longint round_number [NUM_CLASSES];
  longint latest_round [NUM_CLASSES];
  longint visit_round [NUM_QUEUES];
  bit visit_placed [NUM_QUEUES];
  bit visit_tentative [NUM_QUEUES];
  longint visit_deficit [NUM_QUEUES];
  longint visit_left [NUM_QUEUES];
  longint visit_quantum [NUM_QUEUES];
  round_status_t round_status [NUM_QUEUES];
  bit round_counted [NUM_QUEUES];
  int round_class [NUM_QUEUES];
  int open_count [NUM_BANKS][NUM_CLASSES];
  int unfinished_count [NUM_CLASSES];
  int placed_count [NUM_CLASSES];

  // set by a run that guarantees no word of the queue is formed when its backlog saturates
  bit exact_saturation;

  longint idle_cycles;
  longint window_idle_cycles;
  bit window_open;
  longint window_cycles;
  longint grants;
  longint bytes_granted;
  longint class_bytes [NUM_CLASSES];
  int unmask_floor;

  function new();
    registers = new();
    pause = new();
    dwrr = new();
    ets = new();
    foreach (queues[q])
      queues[q] = new(q);
    foreach (hot_count[b, c])
      hot_count[b][c] = 0;
    foreach (deep_count[c]) begin
      hot_queues[c] = 0;
      hot_number_sum[c] = 0;
      deep_count[c] = 0;
      blocked_until[c] = 0;
      class_bytes[c] = 0;
    end
    rounds_clear();
    exact_saturation = 0;
    idle_cycles = 0;
    window_idle_cycles = 0;
    window_open = 0;
    window_cycles = 0;
    grants = 0;
    bytes_granted = 0;
    unmask_floor = 0;
  endfunction

  // grantable-work bookkeeping of one queue
  function void refresh(int queue);
    prq_queue_state state = queues[queue];
    longint settled_outstanding = state.settled - state.granted;
    bit hot = settled_outstanding > 0 && !state.inexact;
    bit deep = settled_outstanding >= DEEP_MARGIN && !state.inexact;
    if (hot != state.hot) begin
      if (hot) begin
        hot_count[state.bank][state.joined_class]++;
        hot_queues[state.joined_class]++;
        hot_number_sum[state.joined_class] += queue;
      end else begin
        hot_count[state.bank][state.joined_class]--;
        hot_queues[state.joined_class]--;
        hot_number_sum[state.joined_class] -= queue;
      end
      state.hot = hot;
    end
    if (deep != state.deep) begin
      if (deep)
        deep_count[state.joined_class]++;
      else
        deep_count[state.joined_class]--;
      state.deep = deep;
    end
    dwrr.set_backlogged(queue, deep && !state.quantum_uncertain && !state.class_uncertain);
    round_update(queue);
    round_advance(round_class[queue]);
  endfunction

  function void rounds_clear();
    foreach (round_number[c]) begin
      round_number[c] = 0;
      latest_round[c] = 0;
      unfinished_count[c] = 0;
      placed_count[c] = 0;
    end
    foreach (open_count[b, c])
      open_count[b][c] = 0;
    foreach (visit_placed[q]) begin
      visit_round[q] = 0;
      visit_placed[q] = 0;
      visit_tentative[q] = 0;
      visit_deficit[q] = 0;
      visit_left[q] = 0;
      visit_quantum[q] = 0;
      round_status[q] = ROUND_OUT;
      round_counted[q] = 0;
      round_class[q] = 0;
    end
  endfunction

  // A visit that may still give one more segment holds the round but does not count, because that segment is the
  // rest of the backlog and the posts it took in at its forming are not seen
  function round_status_t round_status_of(int queue);
    prq_queue_state state = queues[queue];
    longint backlog = state.posted - state.granted;
    longint most = backlog < SEGMENT_LIMIT ? backlog : SEGMENT_LIMIT;
    longint least = visit_left[queue] < SEGMENT_LIMIT ? visit_left[queue] : SEGMENT_LIMIT;
    if (backlog <= 0 || state.inexact || !visit_placed[queue] || state.class_uncertain || state.quantum_uncertain)
      return ROUND_OUT;
    if (visit_round[queue] < round_number[state.joined_class])
      return ROUND_OPEN;
    if (visit_round[queue] > round_number[state.joined_class])
      return ROUND_SERVED;
    if (visit_deficit[queue] >= most)
      return ROUND_OPEN;
    if (visit_deficit[queue] < least)
      return ROUND_SERVED;
    return ROUND_UNSURE;
  endfunction

  function void round_update(int queue);
    round_status_t status = round_status_of(queue);
    int bank = queues[queue].bank;
    int old_class = round_class[queue];
    bit counted = status == ROUND_OPEN && queues[queue].hot && !visit_tentative[queue];
    if (round_counted[queue])
      open_count[bank][old_class]--;
    if (round_status[queue] == ROUND_OPEN || round_status[queue] == ROUND_UNSURE)
      unfinished_count[old_class]--;
    if (round_status[queue] != ROUND_OUT)
      placed_count[old_class]--;
    round_class[queue] = queues[queue].joined_class;
    if (counted)
      open_count[bank][round_class[queue]]++;
    if (status == ROUND_OPEN || status == ROUND_UNSURE)
      unfinished_count[round_class[queue]]++;
    if (status != ROUND_OUT)
      placed_count[round_class[queue]]++;
    round_status[queue] = status;
    round_counted[queue] = counted;
  endfunction

  // the round ends when the last visit of it is over, and every placed queue is then open again
  function void round_advance(int class_number);
    while (unfinished_count[class_number] == 0 && placed_count[class_number] > 0) begin
      round_number[class_number]++;
      for (int q = 0; q < NUM_QUEUES; q++)
        if (round_status[q] != ROUND_OUT && round_class[q] == class_number)
          round_update(q);
    end
  endfunction

  // A visit starts at the queue's first grant after it joins, or when its deficit does not cover the segment. The
  // grant port gives a class's rounds in order, so a visit lies in the queue's next round or in the latest round
  // begun, whichever is later. A queue's first visit may lie in a later round than that, so the queue does not count
  // until a visit of it follows without that correction
  function void round_grant(int queue, int bytes, longint left);
    int class_number = queues[queue].joined_class;
    bit visit_start;
    longint deficit;
    if (queues[queue].class_uncertain || queues[queue].quantum_uncertain)
      return;
    visit_start = !visit_placed[queue] || bytes > visit_deficit[queue];
    deficit = visit_deficit[queue];
    if (visit_start && visit_placed[queue])
      deficit += visit_quantum[queue];
    deficit -= bytes;
    if (visit_start) begin
      longint next = visit_placed[queue] ? visit_round[queue] + 1 : latest_round[class_number];
      if (!visit_placed[queue])
        visit_tentative[queue] = 1;
      else if (next >= latest_round[class_number])
        visit_tentative[queue] = 0;
      if (next < latest_round[class_number])
        next = latest_round[class_number];
      visit_round[queue] = next;
      visit_placed[queue] = 1;
      if (next > latest_round[class_number])
        latest_round[class_number] = next;
    end
    visit_deficit[queue] = deficit;
    visit_left[queue] = left;
    if (left == 0)
      visit_restart(queue);
    round_update(queue);
    round_advance(class_number);
  endfunction

  // a word formed with no backlog left takes its queue off the list, and a later post joins it afresh
  function void visit_restart(int queue);
    visit_placed[queue] = 0;
    visit_quantum[queue] = registers.quantum_bytes(queue);
    visit_deficit[queue] = visit_quantum[queue];
  endfunction

  function bit class_eligible(int class_number, longint edge_number);
    return !pause.paused(class_number) && edge_number >= blocked_until[class_number];
  endfunction

  function bit bank_grantable(int bank, longint edge_number);
    for (int c = 0; c < NUM_CLASSES; c++)
      if (class_eligible(c, edge_number) && open_count[bank][c] > 0)
        return 1;
    return 0;
  endfunction

  function int grantable_banks(longint edge_number);
    int banks = 0;
    bit [7:0] eligible;
    for (int c = 0; c < NUM_CLASSES; c++)
      eligible[c] = class_eligible(c, edge_number);
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (eligible[c] && open_count[b][c] > 0) begin
          banks++;
          break;
        end
      end
    end
    return banks;
  endfunction

  function void post(longint edge_number, logic [63:0] word);
    int queue = word[10:0];
    longint bytes = word[33:11];
    prq_queue_state state;
    longint total;
    if (queue >= NUM_QUEUES) begin
      registers.bad_queue = STICKY_SET;
      return;
    end
    if (bytes == 0)
      return;
    state = queues[queue];
    if (!registers.configured[queue])
      prq_report::error("bench_post_unconfigured", $sformatf("queue %0d posted before its QUEUE_CONFIG write", queue));
    if (state.idle()) begin
      state.joined_class = registers.class_of(queue);
      state.class_uncertain = 0;
      state.quantum_uncertain = 0;
      dwrr.track(queue, state.joined_class, registers.quantum_bytes(queue));
      visit_restart(queue);
    end
    total = state.posted + bytes;
    if (total - state.granted > BACKLOG_LIMIT) begin
      if (exact_saturation && !state.inexact) begin
        total = state.granted + BACKLOG_LIMIT;
        registers.saturated = STICKY_SET;
      end else begin
        state.inexact = 1;
        if (registers.saturated != STICKY_SET)
          registers.saturated = STICKY_UNKNOWN;
      end
    end
    state.add_post(edge_number, total);
    pending.push_back('{edge_number, queue, total});
    round_update(queue);
    round_advance(round_class[queue]);
  endfunction

  // a word that rose on the grant port at edge e
  function void present(longint edge_number, logic [47:0] word);
    int queue = word[10:0];
    int class_number = word[13:11];
    int bytes = word[26:14];
    longint left = word[47:27];
    prq_queue_state state;
    if (queue >= NUM_QUEUES) begin
      prq_report::error("grant_queue", $sformatf("grant names queue %0d", queue));
      return;
    end
    state = queues[queue];
    pause.word_presented(edge_number, class_number);
    if (class_number != state.joined_class && !(state.class_uncertain && class_number == state.other_class))
      prq_report::error("grant_class", $sformatf("queue %0d granted as class %0d, it joined as class %0d",
                                                 queue, class_number, state.joined_class));
    if (bytes == 0 || bytes > SEGMENT_LIMIT)
      prq_report::error("segment_size", $sformatf("queue %0d segment of %0d bytes", queue, bytes));
    if (bytes < SEGMENT_LIMIT && left != 0)
      prq_report::error("short_segment_left", $sformatf("queue %0d segment of %0d bytes with left %0d", queue, bytes, left));
    if (state.granted + bytes > state.posted && !state.inexact) begin
      prq_report::error("granted_beyond_posted", $sformatf("queue %0d offered %0d bytes with %0d posted and %0d granted",
                                                           queue, bytes, state.posted, state.granted));
      return;
    end
    if (!state.inexact && bytes > 0 && bytes <= SEGMENT_LIMIT)
      state.check_left(edge_number, bytes, left);
  endfunction

  // the presented word taken at edge e
  function void take(longint edge_number, logic [47:0] word);
    int queue = word[10:0];
    int bytes = word[26:14];
    prq_queue_state state;
    if (queue >= NUM_QUEUES)
      return;
    state = queues[queue];
    state.granted += bytes;
    grants++;
    bytes_granted += bytes;
    class_bytes[word[13:11]] += bytes;
    dwrr.grant(queue, bytes);
    ets.grant(word[13:11], bytes, registers);
    round_grant(queue, bytes, word[47:27]);
    refresh(queue);
    if (state.idle()) begin
      state.class_uncertain = 0;
      state.quantum_uncertain = 0;
    end
  endfunction

  function void pause_edge(longint edge_number, bit frame, bit [7:0] named, bit [127:0] times, bit tick);
    pause.edge_update(edge_number, frame, named, times, tick, registers.pause_enable);
    if (pause.went_off != 0 || pause.went_on != 0) begin
      int parked [NUM_BANKS];
      bit any_on = 0;
      foreach (parked[b])
        parked[b] = 0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (pause.went_off[c])
          blocked_until[c] = NEVER;
        if (pause.went_on[c]) begin
          blocked_until[c] = edge_number + UNMASK_LIMIT;
          any_on = 1;
        end
      end
      if (any_on) begin
        for (int q = 0; q < NUM_QUEUES; q++)
          if (!queues[q].idle() && pause.went_on[queues[q].joined_class])
            parked[queues[q].bank]++;
        unmask_floor = 0;
        foreach (parked[b])
          if (parked[b] > unmask_floor)
            unmask_floor = parked[b];
      end
    end
  endfunction

  // posts old enough become grantable work
  function void settle(longint edge_number);
    while (pending.size() > 0 && pending[0].edge_number <= edge_number - GRANTABLE_SETTLE_CYCLES) begin
      pending_post_t entry = pending.pop_front();
      prq_queue_state state = queues[entry.queue];
      if (entry.total > state.settled)
        state.settled = entry.total;
      refresh(entry.queue);
    end
  endfunction

  // a cycle after edge k: idle accounting and the grantable marks of the share check
  function void cycle_end(longint edge_number, bit ready, bit presented);
    if (window_open)
      window_cycles++;
    if (ready && !presented && grantable_banks(edge_number) >= 2) begin
      idle_cycles++;
      if (window_open)
        window_idle_cycles++;
      prq_report::error("grant_idle", $sformatf("no word presented with grant_ready high and work grantable in %0d banks",
                                                grantable_banks(edge_number)));
    end
    for (int c = 0; c < NUM_CLASSES; c++)
      if (!class_eligible(c, edge_number) || deep_count[c] == 0)
        ets.not_grantable(c);
    ets.cycle(one_segment_supply());
  endfunction

  // classes whose grantable words all come from one queue with one segment a visit, which supply at most one word
  // in two cycles. A quantum of one segment gives one segment every visit
  function bit [NUM_CLASSES-1:0] one_segment_supply();
    bit [NUM_CLASSES-1:0] classes = '0;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (hot_queues[c] == 1 && registers.quantum_bytes(hot_number_sum[c]) <= SEGMENT_LIMIT)
        classes[c] = 1;
    return classes;
  endfunction

  // the state left by a core reset, at its last edge
  function void core_reset(longint edge_number);
    pending.delete();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      queues[q].clear(edge_number);
      queues[q].settled = 0;
    end
    foreach (hot_count[b, c])
      hot_count[b][c] = 0;
    foreach (deep_count[c]) begin
      hot_queues[c] = 0;
      hot_number_sum[c] = 0;
      deep_count[c] = 0;
    end
    dwrr.clear_all();
    rounds_clear();
    pause.clear(edge_number, registers.pause_enable);
    for (int c = 0; c < NUM_CLASSES; c++)
      blocked_until[c] = pause.paused(c) ? NEVER : edge_number;
  endfunction

  function void ring_reset();
    registers.ring_reset();
  endfunction

  // a QUEUE_CONFIG write that the unit acknowledged
  function void config_written(int queue, bit [15:0] data);
    prq_queue_state state = queues[queue];
    bit [15:0] old_config = registers.queue_config[queue];
    registers.write(queue, data);
    if (!state.idle()) begin
      if (old_config[10:8] != data[10:8]) begin
        state.class_uncertain = 1;
        state.other_class = data[10:8];
      end
      if (old_config[7:0] != data[7:0])
        state.quantum_uncertain = 1;
      refresh(queue);
    end
  endfunction

  // a write the unit acknowledged on the ring
  function void register_written(int address, bit [15:0] data);
    if (address < NUM_QUEUES)
      config_written(address, data);
    else if (prq_register_model::known_address(address))
      registers.write(address, data);
  endfunction

  function void check_register(int address, bit [15:0] value);
    bit [15:0] mask = prq_register_model::field_mask(address);
    bit [15:0] expected = registers.expected(address) & mask;
    if ((value & mask) != expected)
      prq_report::error("register_readback", $sformatf("register %h reads %h, expected %h", address, value & mask, expected));
  endfunction

  // STATUS read at a moment when nothing parks or resumes
  function void check_status(bit [15:0] value, string where);
    if (value[10:0] != parked_expected())
      prq_report::error("status_parked", $sformatf("%s: STATUS shows %0d parked queues, expected %0d", where,
                                                   value[10:0], parked_expected()));
    if (value[STATUS_RESUME_BUSY])
      prq_report::error("status_resume_busy", $sformatf("%s: resume busy with nothing to resume", where));
    if (value[STATUS_INIT_BUSY])
      prq_report::error("status_init_busy", $sformatf("%s: init busy outside the initialization", where));
    if (!prq_register_model::sticky_matches(registers.saturated, value[STATUS_SATURATED]))
      prq_report::error("status_saturated", $sformatf("%s: saturated reads %b", where, value[STATUS_SATURATED]));
    if (!prq_register_model::sticky_matches(registers.bad_queue, value[STATUS_BAD_QUEUE]))
      prq_report::error("status_bad_queue", $sformatf("%s: bad_queue reads %b", where, value[STATUS_BAD_QUEUE]));
  endfunction

  function void check_xoff(bit [15:0] value, longint first_edge, longint last_edge, string where);
    if (!pause.xoff_seen(value[7:0], first_edge, last_edge))
      prq_report::error("xoff_register", $sformatf("%s: XOFF reads %h, the classes paused were %h", where, value[7:0],
                                                   pause.xoff()));
  endfunction

  function void check_unmask(bit [15:0] value, int floor, string where);
    if (value > UNMASK_LIMIT)
      prq_report::error("unmask_time", $sformatf("%s: UNMASK_TIME %0d cycles", where, value));
    if (value < floor)
      prq_report::error("unmask_time", $sformatf("%s: UNMASK_TIME %0d cycles, but a bank held %0d parked queues",
                                                 where, value, floor));
  endfunction

  function longint outstanding_total();
    longint total = 0;
    foreach (queues[q])
      if (!queues[q].inexact)
        total += queues[q].outstanding();
    return total;
  endfunction

  // queues that hold work in paused classes, as STATUS counts them once parking has settled
  function int parked_expected();
    int count = 0;
    foreach (queues[q])
      if (!queues[q].idle() && pause.paused(queues[q].joined_class))
        count++;
    return count;
  endfunction

  function bit any_inexact();
    foreach (queues[q])
      if (queues[q].inexact)
        return 1;
    return 0;
  endfunction

  function void check_drained();
    int reported = 0;
    foreach (queues[q]) begin
      prq_queue_state state = queues[q];
      if (state.inexact)
        prq_report::error("bench_inexact_left", $sformatf("queue %0d saturated inexactly and was not cleared", q));
      else if (state.posted != state.granted) begin
        if (reported < 8)
          prq_report::error("bytes_not_granted", $sformatf("queue %0d (bank %0d, class %0d): %0d bytes posted, %0d granted",
                                                          q, state.bank, state.joined_class, state.posted, state.granted));
        reported++;
      end
    end
  endfunction

endclass
