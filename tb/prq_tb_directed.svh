  // resume of one class, judged by STATUS and UNMASK_TIME. resume_busy read high from a request that left more
  // than UNMASK_LIMIT cycles after the XON edge already breaks the bound, whatever UNMASK_TIME later shows.
  // With walk_met the XON lands on a walk of the same class, so some of its queues are already back on the active
  // list. The floor is then the parked count of the first STATUS read sent after the XON edge plus the cycles up to
  // that request. STATUS adds up all banks, so walk_met only suits a class that lives in one bank
  task automatic wait_resume(int class_number, string where, output int value, input bit walk_met = 0);
    logic [15:0] status;
    longint xon = model.pause.xon_edge[class_number];
    bit late = 0;
    int parked_after = -1;
    longint read_after = 0;
    value = -1;
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (parked_after < 0 && own_request_core_edge > xon) begin
        parked_after = status[10:0];
        read_after = own_request_core_edge - xon;
      end
      if (!status[STATUS_RESUME_BUSY])
        break;
      if (!late && own_request_core_edge > xon + UNMASK_LIMIT) begin
        fail("unmask_time", $sformatf("%s: resume still busy %0d cycles after the XON edge %0d", where,
                                      own_request_core_edge - xon, xon));
        late = 1;
      end
      if (core_edges > xon + 20 * UNMASK_LIMIT)
        return;
    end
    if (!walk_met) begin
      check_unmask(where, model.unmask_floor, value);
    end else begin
      check_unmask(where, 0, value);
      if (parked_after < 0)
        fail("unmask_time", $sformatf("%s: no STATUS read left after the XON edge %0d", where, xon));
      else if (parked_after > 0 && value < parked_after + read_after)
        fail("unmask_time", $sformatf("%s: UNMASK_TIME %0d cycles, but STATUS showed %0d parked queues %0d cycles after the XON edge",
                                      where, value, parked_after, read_after));
      $display("%s: STATUS %0d parked, %0d cycles after the XON edge", where, parked_after, read_after);
    end
    $display("%s: UNMASK_TIME %0d, resume_busy low by edge %0d (XON at %0d)", where, value, core_edges, xon);
  endtask

  // DWRR spread of a few queues, each counted as backlogged while it has bytes posted and not granted. This is the
  // bound across a pause as the Parking rule states it: a queue whose last word was taken back still has that word
  int spread_queues [$];
  longint spread_quantum [$];
  bit spread_on = 0;
  bit spread_valid = 0;
  longint spread_max [8][8];
  longint spread_min [8][8];
  real spread_worst = 0.0;
  real spread_worst_bound = 0.0;

  // bytes_i * Q_j - bytes_j * Q_i, so that the bound compares exactly
  function automatic longint spread_scaled(int i, int j);
    return model.queues[spread_queues[i]].granted * spread_quantum[j]
           - model.queues[spread_queues[j]].granted * spread_quantum[i];
  endfunction

  always @(core_step) begin
    bit all_backlogged;
    longint spread;
    longint width;
    real quanta;
    if (spread_on && core_judging && model != null) begin
      all_backlogged = 1;
      foreach (spread_queues[i])
        if (model.queues[spread_queues[i]].idle())
          all_backlogged = 0;
      if (!all_backlogged) begin
        spread_valid = 0;
      end else if (!spread_valid) begin
        spread_valid = 1;
        foreach (spread_queues[i])
          foreach (spread_queues[j]) begin
            spread_max[i][j] = spread_scaled(i, j);
            spread_min[i][j] = spread_max[i][j];
          end
      end else begin
        foreach (spread_queues[i])
          foreach (spread_queues[j]) begin
            spread = spread_scaled(i, j);
            if (spread > spread_max[i][j])
              spread_max[i][j] = spread;
            if (spread < spread_min[i][j])
              spread_min[i][j] = spread;
            width = spread_max[i][j] - spread_min[i][j];
            quanta = real'(width) / (real'(spread_quantum[i]) * real'(spread_quantum[j]));
            if (quanta > spread_worst || spread_worst_bound == 0.0) begin
              spread_worst = quanta;
              spread_worst_bound = dwrr_bound(spread_quantum[i], spread_quantum[j]);
            end
            if (i < j && width >= dwrr_bound_scaled(spread_quantum[i], spread_quantum[j]))
              fail("dwrr_pause_bound", $sformatf("queues %0d and %0d differ by %0.3f quanta over an interval in which both kept bytes not granted, bound %0.4f",
                                                 spread_queues[i], spread_queues[j], quanta,
                                                 dwrr_bound(spread_quantum[i], spread_quantum[j])));
          end
      end
    end
  end

  task automatic spread_watch(int queues [$]);
    spread_queues = queues;
    spread_quantum.delete();
    foreach (queues[i])
      spread_quantum.push_back(model.registers.quantum_bytes(queues[i]));
    spread_valid = 0;
    spread_on = 1;
  endtask

  // one list at one segment a visit: between two grants of a watched queue every other watched queue is granted
  // exactly once, across pauses too, because a pause leaves each queue at the place its last granted word left it
  int rotation_queues [$];
  int rotation_history [$];
  bit rotation_on = 0;
  int rotation_checked = 0;

  always @(core_step) begin
    int queue;
    bit watched;
    int last;
    int count;
    if (rotation_on && core_judging && previous_taken) begin
      queue = previous_data[10:0];
      watched = 0;
      foreach (rotation_queues[i])
        if (rotation_queues[i] == queue)
          watched = 1;
      if (watched) begin
        last = -1;
        for (int i = rotation_history.size() - 1; i >= 0; i--)
          if (rotation_history[i] == queue) begin
            last = i;
            break;
          end
        if (last >= 0) begin
          foreach (rotation_queues[i]) begin
            count = 0;
            if (rotation_queues[i] == queue)
              continue;
            for (int j = last + 1; j < rotation_history.size(); j++)
              if (rotation_history[j] == rotation_queues[i])
                count++;
            if (count != 1)
              fail("list_rotation", $sformatf("queue %0d granted %0d times between two grants of queue %0d (bank %0d, one segment a visit)",
                                              rotation_queues[i], count, queue, bank_of(queue)));
          end
          rotation_checked++;
        end
        rotation_history.push_back(queue);
        if (rotation_history.size() > 64)
          void'(rotation_history.pop_front());
      end
    end
  end

  task automatic rotation_watch(int queues [$]);
    rotation_queues = queues;
    rotation_history.delete();
    rotation_on = 1;
  endtask

  // bulk QUEUE_CONFIG writes to idle queues run with core_clk at 12.5 ns, or at +config_period_ns=, because at the
  // full rate their ring accesses take most of a run's simulation time. 1.25 keeps the full rate
  task automatic config_rate_begin();
    real period_ns = 12.5;
    string text;
    if ($value$plusargs("config_period_ns=%s", text))
      period_ns = text.atoreal();
    if (period_ns > full_period_ns * 1.01)
      set_core_period(period_ns);
  endtask

  task automatic config_rate_end();
    if (core_period_ns != full_period_ns)
      set_core_period(full_period_ns);
  endtask

  task automatic wait_until_edge(longint edge_number);
    while (core_edges < edge_number)
      core_wait(1);
  endtask

  // a frame that pauses a class with words in the output stage and a class with none, while class 0 can grant from
  // banks 1 and 2. Even trials hold class 1 words and pause empty class 5; odd trials the other way round, so that
  // the empty class is flushed first
  task automatic run_pause_mixed();
    int held [2];
    int others [2];
    watchdog_cycles = 60000;
    held[0] = queue_at(0, 0);
    held[1] = queue_at(0, 1);
    others[0] = queue_at(1, 0);
    others[1] = queue_at(2, 0);
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h22);
    config_queue(held[0], 64, 1);
    config_queue(held[1], 64, 5);
    foreach (others[i])
      config_queue(others[i], 64, 0);
    ready_mode = READY_HIGH;
    core_wait(100);

    for (int trial = 0; trial < 8; trial++) begin
      int queue = held[trial % 2];
      int watched [$];
      longint frame_edge;

      // the output stage fills with words of one bank-0 queue, then class 0 is posted behind them
      ready_mode = READY_LOW;
      post(queue, 64 * 1024);
      wait_posts_sent();
      core_wait(20 + trial);
      foreach (others[i])
        post(others[i], 64 * 1024);
      wait_posts_sent();
      core_wait(GRANTABLE_SETTLE_CYCLES + 6 + trial % 3);

      // grant_ready rises at the edge after the frame
      frame_edge = core_edges + 4;
      pause_frame(8'h22, 1000, frame_edge);
      wait_until_edge(frame_edge - 1);
      ready_mode = READY_HIGH;
      core_wait(60);
      pause_frame(8'h22, 0);
      wait_frames_sent();
      watched.push_back(queue);
      foreach (others[i])
        watched.push_back(others[i]);
      wait_queues_drained(watched, 4000, $sformatf("mixed pause %0d", trial));
      core_wait(50);
    end
    $display("FIGURE grant_idle_cycles %0d", model.idle_cycles);
    drain();
  endtask

  // every queue of bank 0 in class 3 and parked, then XON, XOFF and XON a few edges apart, so that the second pause
  // lands on the resume walk
  task automatic run_pause_flicker();
    int parked [$];
    int gaps [3] = '{4, 30, 90};
    int unmask;
    int worst = 0;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h08);
    config_rate_begin();
    for (int index = 0; index < 128; index++) begin
      config_queue(queue_at(0, index), 64, 3);
      parked.push_back(queue_at(0, index));
    end
    config_rate_end();
    ready_mode = READY_HIGH;

    foreach (gaps[trial]) begin
      longint xon_edge;
      pause_frame(8'h08, 65535);
      wait_frames_sent();
      core_wait(10);
      foreach (parked[i])
        post(parked[i], 4096);
      wait_posts_sent();
      core_wait(100);
      check_status_settled($sformatf("flicker %0d, all parked", trial));

      xon_edge = core_edges + 4;
      pause_frame(8'h08, 0, xon_edge);
      pause_frame(8'h08, 1000, xon_edge + gaps[trial]);
      pause_frame(8'h08, 0, xon_edge + gaps[trial] + 5);
      wait_frames_sent();
      wait_resume(3, $sformatf("flicker %0d, XOFF %0d edges after XON", trial, gaps[trial]), unmask, 1);
      if (unmask > worst)
        worst = unmask;
      wait_queues_drained(parked, 3000, $sformatf("flicker %0d", trial));
    end
    $display("FIGURE unmask_cycles %0d", worst);
    drain();
  endtask

  // a queue emptied by its last word, with that word taken back and the queue posted again during the pause
  task automatic run_emptied_return();
    int emptied = queue_at(0, 0);
    int partner = queue_at(0, 1);
    int remote = queue_at(1, 0);
    int single = queue_at(0, 2);
    int watched [$];
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h06);
    config_queue(emptied, 128, 1);
    config_queue(partner, 128, 1);
    config_queue(remote, 128, 1);
    post(emptied, 8192);
    post(partner, 8000000);
    post(remote, 8000000);
    wait_posts_sent();
    watched = '{emptied, partner, remote};
    spread_watch(watched);
    ready_mode = READY_HIGH;

    // the word with left 4,096 opens a two-segment visit whose second word empties the queue. It is held on the
    // grant port, so the second word is still inside the unit when the class pauses
    hold_left = 4096;
    hold_queue = emptied;
    for (int trial = 0; trial < 7; trial++) begin
      while (hold_queue >= 0 && core_edges < 20000)
        core_wait(1);
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(60);
      post(emptied, 16384);
      wait_posts_sent();
      core_wait(20);
      if (trial < 6)
        hold_queue = emptied;
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, $sformatf("emptied queue %0d", trial), unmask);
    end
    core_wait(400);
    spread_on = 0;

    // one segment a visit: the emptying word is refunded or taken back while a post to its queue lands a few
    // edges either side
    config_queue(single, 64, 2);
    config_queue(queue_at(0, 3), 64, 2);
    config_queue(queue_at(1, 1), 64, 2);
    post(queue_at(0, 3), 8000000);
    post(queue_at(1, 1), 8000000);
    post(single, 4096);
    wait_posts_sent();
    watched = '{single, queue_at(0, 3), queue_at(1, 1)};
    spread_watch(watched);
    for (int trial = 0; trial < 12; trial++) begin
      ready_mode = READY_LOW;
      core_wait(4 + trial % 5);
      pause_frame(8'h04, 65535);
      wait_frames_sent();
      core_wait(trial % 6);
      post(single, 8192);
      wait_posts_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(40);
      pause_frame(8'h04, 0);
      wait_frames_sent();
      wait_resume(2, $sformatf("refunded emptying word %0d", trial), unmask);
      while (model.queues[single].outstanding() > 4096 && core_edges < 30000)
        core_wait(1);
    end
    spread_on = 0;
    $display("FIGURE pause_spread_milli %0d", int'(spread_worst * 1000.0));
    drain();
  endtask

  // a one-segment queue that joins bank 0's list among four deep queues and empties just before a pause, at a
  // sweep of offsets, so that its word is the oldest taken back at some of them
  task automatic run_round_end_return();
    int deep [$];
    int lone = queue_at(0, 4);
    int remote = queue_at(1, 0);
    int unmask;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    for (int index = 0; index < 4; index++) begin
      config_queue(queue_at(0, index), 64, 1);
      traffic_add(queue_at(0, index), 160 * 1024, 32 * 1024, 64 * 1024);
      deep.push_back(queue_at(0, index));
    end
    config_queue(lone, 64, 1);
    config_queue(remote, 64, 1);
    traffic_add(remote, 160 * 1024, 32 * 1024, 64 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    core_wait(400);
    rotation_watch(deep);

    for (int trial = 0; trial < 36; trial++) begin
      post(lone, 4096);
      wait_posts_sent();
      core_wait(trial);
      ready_mode = READY_LOW;
      core_wait(trial % 3);
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(15);
      ready_mode = READY_HIGH;
      core_wait(40);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, $sformatf("lone queue %0d", trial), unmask);
      core_wait(40 + trial % 7);
    end
    rotation_on = 0;
    $display("FIGURE rotation_checks %0d", rotation_checked);
    $display("FIGURE dwrr_worst_spread_milli %0d", int'(model.dwrr.worst_spread() * 1000.0));
    drain();
  endtask

  // posts to one bank-0 queue at the full port rate while classes of the same bank pause and resume, then a full
  // class of another bank resumed during its drain
  task automatic run_post_storm();
    int busy [2];
    int second [2];
    int third [2];
    int crowd [$];
    int crowded = 3;
    int crowded_class = 5;
    int unmask;
    longint burst_start;
    longint burst_cycles;
    watchdog_cycles = 80000;
    for (int i = 0; i < 2; i++) begin
      busy[i] = queue_at(0, i);
      second[i] = queue_at(0, 2 + i);
      third[i] = queue_at(0, 4 + i);
    end
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h0c);
    foreach (busy[i]) begin
      config_queue(busy[i], 64, 1);
      post(busy[i], 8000000);
    end
    foreach (second[i])
      config_queue(second[i], 64, 2);
    foreach (third[i])
      config_queue(third[i], 64, 3);
    ready_mode = READY_HIGH;

    // a pause and resume of class 2 behind an unbroken stream of posts
    for (int i = 0; i < 2; i++) begin
      post(second[i], 256 * 1024);
      post(third[i], 256 * 1024);
    end
    for (int i = 0; i < 1500; i++)
      post(busy[0], 64);
    core_wait(200);
    pause_frame(8'h04, 65535);
    wait_frames_sent();
    core_wait(100);
    pause_frame(8'h04, 0);
    wait_frames_sent();
    wait_resume(2, "class 2 behind posts", unmask);
    wait_posts_sent(40000);

    // words of two classes of bank 0 in the output stage at two pauses 20 cycles apart, posts still streaming
    for (int i = 0; i < 2; i++) begin
      post(second[i], 256 * 1024);
      post(third[i], 256 * 1024);
    end
    for (int i = 0; i < 1500; i++)
      post(busy[0], 64);
    core_wait(200);
    ready_mode = READY_LOW;
    core_wait(12);
    pause_frame(8'h04, 65535);
    wait_frames_sent();
    ready_mode = READY_HIGH;
    core_wait(8);
    ready_mode = READY_LOW;
    core_wait(12);
    pause_frame(8'h08, 65535);
    wait_frames_sent();
    ready_mode = READY_HIGH;
    core_wait(200);
    pause_frame(8'h0c, 0);
    wait_frames_sent();
    wait_resume(2, "two classes behind posts", unmask);
    wait_posts_sent(40000);
    drain();

    // bank 3 full of class 5 queues, paused while granting and resumed during their drain, with visit ends of
    // class 1 at every word. resume_under_posts drains a full class in bank 0, so this drain takes another bank
    // and class
    reg_write(ADDRESS_PAUSE_ENABLE, 8'(1 << crowded_class));
    config_rate_begin();
    for (int index = 0; index < 128; index++)
      config_queue(queue_at(crowded, index), 64, index < 2 ? 1 : crowded_class);
    config_rate_end();
    burst_start = core_edges;
    for (int index = 0; index < 2; index++)
      post(queue_at(crowded, index), 1024 * 1024);
    for (int index = 2; index < 128; index++) begin
      post(queue_at(crowded, index), 32 * 1024);
      crowd.push_back(queue_at(crowded, index));
    end
    wait_posts_sent();

    // the posts all go to one bank, which takes at least one in every four cycles
    burst_cycles = core_edges - burst_start;
    $display("FIGURE post_storm_burst_cycles %0d", burst_cycles);
    if (burst_cycles > 4 * 128 + 8)
      fail("enqueue_rate", $sformatf("128 posts to bank %0d took %0d cycles", crowded, burst_cycles));
    core_wait(GRANTABLE_SETTLE_CYCLES);
    pause_frame(8'(1 << crowded_class), 65535);
    wait_frames_sent();
    core_wait(20);
    pause_frame(8'(1 << crowded_class), 0);
    wait_frames_sent();
    wait_resume(crowded_class, $sformatf("drain of 126 class-%0d queues in bank %0d", crowded_class, crowded), unmask);
    $display("FIGURE unmask_cycles %0d", unmask);
    wait_queues_drained(crowd, 6000, $sformatf("crowded bank %0d", crowded));
    drain();
  endtask

  // one segment a visit: between two grants of a watched queue, every other watched queue of the same bank and class
  // is granted exactly once, if it held bytes posted and not granted from ORDER_MARGIN cycles before the first of
  // the two grants on. The margin covers the words formed ahead of their grant
  localparam int ORDER_MARGIN = 64;

  bit order_on = 0;
  bit order_watched [NUM_QUEUES];
  int order_list [$];
  longint order_count [NUM_BANKS * NUM_CLASSES];
  longint order_last [NUM_QUEUES];
  longint order_before [NUM_QUEUES];
  longint order_last_edge [NUM_QUEUES];
  longint order_busy_since [NUM_QUEUES];
  int order_checked = 0;

  function automatic void order_clear();
    order_on = 0;
    order_checked = 0;
    order_list.delete();
    foreach (order_watched[q])
      order_watched[q] = 0;
    foreach (order_count[g])
      order_count[g] = 0;
  endfunction

  function automatic int order_group(int queue);
    return bank_of(queue) * NUM_CLASSES + model.queues[queue].joined_class;
  endfunction

  function automatic void order_watch(int queues [$]);
    int queue;
    order_clear();
    foreach (queues[i]) begin
      queue = queues[i];
      order_watched[queue] = 1;
      order_list.push_back(queue);
      order_last[queue] = -1;
      order_before[queue] = -1;
      order_last_edge[queue] = -1;
      order_busy_since[queue] = model.queues[queue].idle() ? NEVER : core_edges;
    end
    order_on = 1;
  endfunction

  function automatic void order_granted(int queue);
    int group = order_group(queue);
    longint number = ++order_count[group];
    longint since = order_last[queue];
    int other;
    int count;
    if (since >= 0 && order_last_edge[queue] >= order_busy_since[queue]) begin
      foreach (order_list[i]) begin
        other = order_list[i];
        if (other == queue || order_group(other) != group || model.queues[other].idle()
            || order_busy_since[other] > order_last_edge[queue] - ORDER_MARGIN)
          continue;
        count = int'(order_last[other] > since) + int'(order_before[other] > since);
        if (count != 1)
          fail("list_order", $sformatf("queue %0d granted %0s times between two grants of queue %0d (bank %0d, class %0d, one segment a visit)",
                                       other, count == 0 ? "no" : "two or more", queue, bank_of(queue),
                                       group % NUM_CLASSES));
      end
      order_checked++;
    end
    order_before[queue] = since;
    order_last[queue] = number;
    order_last_edge[queue] = core_edges;
    if (model.queues[queue].idle())
      order_busy_since[queue] = NEVER;
  endfunction

  always @(core_step) begin
    if (order_on && core_judging && model != null) begin
      if (previous_taken && order_watched[previous_data[10:0]])
        order_granted(previous_data[10:0]);
      if (enq_taken_last && enq_data[10:0] < NUM_QUEUES && order_watched[enq_data[10:0]]
          && order_busy_since[enq_data[10:0]] == NEVER)
        order_busy_since[enq_data[10:0]] = core_edges;
    end
  end

  // resume of the classes named, which all went XON at one edge, in several banks at once. A STATUS read that
  // still shows p parked queues r cycles after the XON edge sets the floor of UNMASK_TIME at r + ceil(p / NUM_BANKS),
  // since a bank returns one queue a cycle at most. With settled the park had finished before the XON, and the
  // floor is the busiest bank's count of the classes' queues instead
  task automatic wait_resume_banks(bit [7:0] classes, string where, output int value, input bit settled);
    logic [15:0] status;
    longint xon = 0;
    bit late = 0;
    int floor = 0;
    int reads = 0;
    value = -1;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (classes[c] && model.pause.xon_edge[c] > xon)
        xon = model.pause.xon_edge[c];
    forever begin
      reg_read(ADDRESS_STATUS, status);
      if (own_request_core_edge > xon && status[10:0] != 0) begin
        int bound = int'(own_request_core_edge - xon) + (int'(status[10:0]) + NUM_BANKS - 1) / NUM_BANKS;
        if (bound > floor)
          floor = bound;
      end
      reads++;
      if (!status[STATUS_RESUME_BUSY])
        break;
      if (!late && own_request_core_edge > xon + UNMASK_LIMIT) begin
        fail("unmask_time", $sformatf("%s: resume still busy %0d cycles after the XON edge %0d", where,
                                      own_request_core_edge - xon, xon));
        late = 1;
      end
      if (core_edges > xon + 20 * UNMASK_LIMIT)
        return;
    end
    check_unmask(where, settled ? model.unmask_floor : floor, value);
    $display("%s: UNMASK_TIME %0d, floor %0d, resume_busy low by edge %0d (XON at %0d, %0d STATUS reads)", where,
             value, settled ? model.unmask_floor : floor, core_edges, xon, reads);
  endtask

  // bank b parks class 2b mod 8 beside one-segment visits of an odd class, with 8 to 64 queues to park. Frames
  // pause the even classes a few edges apart and one frame resumes them all while the banks still park, at three
  // offsets. In the second phase the banks meet a second pause while they return queues beside the drain, and the
  // next resume returns every queue
  task automatic run_park_every_bank();
    int park_queues [NUM_BANKS] = '{64, 8, 32, 16, 12, 48, 24};
    int parked_class [NUM_BANKS];
    int busy_class [NUM_BANKS];
    int stagger [NUM_CLASSES] = '{0, 0, 6, 0, 12, 0, 18, 0};
    int xon_offsets [3] = '{24, 45, 80};
    int repark_offsets [2] = '{30, 50};
    int repark_gaps [2] = '{20, 40};
    int watched [$];
    int unmask;
    int worst = 0;
    watchdog_cycles = 80000;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      parked_class[bank] = (2 * bank) % NUM_CLASSES;
      busy_class[bank] = (2 * bank + 1 + 2 * (bank / 4)) % NUM_CLASSES;
    end
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h55);

    // queues 0 and 1 of each bank in the busy class, the next ones in the parked class
    config_rate_begin();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int index = 0; index < 2; index++)
        config_queue(queue_at(bank, index), 64, busy_class[bank]);
      for (int index = 2; index < 2 + park_queues[bank]; index++)
        config_queue(queue_at(bank, index), 64, parked_class[bank]);
    end
    config_rate_end();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int index = 0; index < 2; index++) begin
        traffic_add(queue_at(bank, index), 48 * 1024, 16 * 1024, 32 * 1024);
        watched.push_back(queue_at(bank, index));
      end
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    for (int index = 2; index < 2 + park_queues[0]; index++)
      for (int bank = 0; bank < NUM_BANKS; bank++)
        if (index < 2 + park_queues[bank]) begin
          post(queue_at(bank, index), (256 / park_queues[bank]) * SEGMENT_LIMIT);
          watched.push_back(queue_at(bank, index));
        end
    wait_posts_sent();
    core_wait(100);
    order_watch(watched);

    // pauses a few edges apart, one resume in the middle of the parks
    foreach (xon_offsets[trial]) begin
      longint start = core_edges + 4;
      for (int c = 0; c < NUM_CLASSES; c += 2)
        pause_frame(8'(1 << c), 65535, start + stagger[c]);
      pause_frame(8'h55, 0, start + xon_offsets[trial]);
      wait_frames_sent();
      wait_resume_banks(8'h55, $sformatf("resume %0d edges into the parks", xon_offsets[trial]), unmask, 0);
      if (unmask > worst)
        worst = unmask;
      core_wait(300);
    end

    // a second pause while the banks return queues beside the drain parks them all again
    foreach (repark_offsets[trial]) begin
      longint start = core_edges + 4;
      string where = $sformatf("second pause %0d edges after a resume at %0d", repark_gaps[trial],
                               repark_offsets[trial]);
      pause_frame(8'h55, 65535, start);
      pause_frame(8'h55, 0, start + repark_offsets[trial]);
      pause_frame(8'h55, 65535, start + repark_offsets[trial] + repark_gaps[trial]);
      wait_frames_sent();
      core_wait(600);
      check_status_settled(where);
      pause_frame(8'h55, 0);
      wait_frames_sent();
      wait_resume_banks(8'h55, where, unmask, 1);
      if (unmask > worst)
        worst = unmask;
      core_wait(300);
    end
    $display("FIGURE park_every_bank_unmask_cycles %0d", worst);
    $display("FIGURE order_checks %0d", order_checked);
    drain();
    order_on = 0;
  endtask

  // one segment a visit, with a reference queue that is alone on its bank's list of the class. Each round of the
  // class gives every listed queue one visit, and a bank's words of a round are picked only after every bank has
  // given its words of the round before. At each grant of the reference queue, the visits of a watched queue since
  // it joined less those of the reference since the watch began then take two neighbouring values at most, and a
  // third value means that the queue skipped a round or had two visits in one
  int round_reference = -1;
  int round_queues [$];
  longint round_reference_visits = 0;
  longint round_visits [NUM_QUEUES];
  bit round_sampled [NUM_QUEUES];
  longint round_low [NUM_QUEUES];
  longint round_high [NUM_QUEUES];
  int round_checked = 0;

  function automatic void round_watch(int reference, int queues [$]);
    round_reference = reference;
    round_queues = queues;
    round_reference_visits = 0;
    round_checked = 0;
    foreach (queues[i]) begin
      round_visits[queues[i]] = 0;
      round_sampled[queues[i]] = 0;
    end
  endfunction

  always @(core_step) begin
    int queue;
    int other;
    longint offset;
    if (round_reference >= 0 && core_judging && model != null && previous_taken) begin
      queue = previous_data[10:0];
      if (queue == round_reference) begin
        round_reference_visits++;
        foreach (round_queues[i]) begin
          other = round_queues[i];
          if (round_visits[other] == 0 || model.queues[other].idle())
            continue;
          offset = round_visits[other] - round_reference_visits;
          if (!round_sampled[other]) begin
            round_sampled[other] = 1;
            round_low[other] = offset;
            round_high[other] = offset;
          end
          if (offset < round_low[other])
            round_low[other] = offset;
          if (offset > round_high[other])
            round_high[other] = offset;
          if (round_high[other] - round_low[other] > 1) begin
            fail("class_round", $sformatf("queue %0d (bank %0d) had %0d to %0d visits more than queue %0d (bank %0d) at its grants, so it skipped a round or was served twice in one",
                                          other, bank_of(other), round_low[other], round_high[other],
                                          round_reference, bank_of(round_reference)));
            round_low[other] = offset;
            round_high[other] = offset;
          end
          round_checked++;
        end
      end else begin
        foreach (round_queues[i])
          if (round_queues[i] == queue) begin
            round_visits[queue]++;
            if (model.queues[queue].idle()) begin
              round_visits[queue] = 0;
              round_sampled[queue] = 0;
            end
          end
      end
    end
  end

  // grant_ready falls at the word of the queue with that left value, and the task returns at that edge
  task automatic hold_at(int queue, longint left, string where);
    hold_left = left;
    hold_queue = queue;
    while (hold_queue >= 0 && core_edges < watchdog_cycles)
      core_wait(1);
    if (hold_queue >= 0)
      fail("bench_sequence", $sformatf("%s: no word of queue %0d with left %0d", where, queue, left));
  endtask

  // the last_words_out trace of the pause model. A queue alone on bank 0's list of class 1 is held on the grant
  // port at a word with a few segments left, so that its older words wait in the output stage while its last word,
  // which takes the bank's last queue off the list, is still a candidate. The flush refunds that word first and the
  // older words come back after it. A queue of bank 1 is the reference of the rounds
  task automatic run_last_words_out();
    int lone = queue_at(0, 1);
    int remote = queue_at(1, 0);
    int lefts [8] = '{5, 4, 6, 3, 5, 4, 6, 7};
    int watched [$];
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(lone, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;
    post(remote, 8000000);
    wait_posts_sent();
    core_wait(60);
    watched = '{lone, remote};
    round_watch(remote, '{lone});

    // the hold is set before the queue can reach it, since the queue runs at every other grant
    hold_left = lefts[0] * SEGMENT_LIMIT;
    hold_queue = lone;
    post(lone, 16 * SEGMENT_LIMIT);
    wait_posts_sent();
    while (model.queues[lone].granted == 0)
      core_wait(1);
    spread_watch(watched);
    foreach (lefts[trial]) begin
      string where = $sformatf("last words out %0d, held at %0d segments left", trial, lefts[trial]);
      hold_at(lone, hold_left, where);
      core_wait(30);
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(80);

      // posted once the words are back, so that the queue keeps bytes through the resume
      post(lone, 12 * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(20);
      if (trial + 1 < $size(lefts)) begin
        hold_left = lefts[trial + 1] * SEGMENT_LIMIT;
        hold_queue = lone;
      end
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
    end
    core_wait(200);
    spread_on = 0;
    round_reference = -1;
    $display("FIGURE last_words_spread_milli %0d", int'(spread_worst * 1000.0));
    $display("FIGURE last_words_round_checks %0d", round_checked);
    drain();
  endtask

  // the late_removal_back trace. Bank 0 serves a deep queue and a queue of three segments, posted first so that it
  // is round_end, and a pause lands a few edges after the short queue's second word is presented, so that its last
  // word, which takes it off the list, is out behind a word of the deep queue. Both come back, and the walk must
  // not place the short queue ahead of the deep one
  task automatic run_late_removal_back();
    int deep = queue_at(0, 0);
    int short_queue = queue_at(0, 1);
    int remote = queue_at(1, 0);
    int delays [12] = '{0, 1, 2, 3, 4, 6, 0, 1, 2, 3, 4, 6};
    int watched [$];
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(deep, 64, 1);
    config_queue(short_queue, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;
    post(deep, 8000000);
    post(remote, 8000000);
    wait_posts_sent();
    core_wait(60);
    watched = '{deep, short_queue};
    order_watch(watched);
    round_watch(remote, watched);
    watched = '{deep, remote};
    spread_watch(watched);

    // the short queue is gone within a few grants, so the hold is set with its post
    foreach (delays[trial]) begin
      string where = $sformatf("late removal %0d, pause %0d edges after the hold", trial, delays[trial]);
      hold_left = SEGMENT_LIMIT;
      hold_queue = short_queue;
      post(short_queue, 3 * SEGMENT_LIMIT);
      wait_posts_sent();
      hold_at(short_queue, SEGMENT_LIMIT, where);
      pause_frame(8'h02, 65535, hold_edge + 1 + delays[trial]);
      wait_frames_sent();
      core_wait(trial < 6 ? 4 : 20);
      ready_mode = READY_HIGH;
      core_wait(60);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      wait_queues_drained('{short_queue}, 2000, where);
      core_wait(100);
    end
    spread_on = 0;
    round_reference = -1;
    order_on = 0;
    $display("FIGURE late_removal_order_checks %0d", order_checked);
    $display("FIGURE late_removal_round_checks %0d", round_checked);
    drain();
  endtask

  // the closing_words_back trace. Bank 0's list of class 1 starts empty at every trial with a queue of three
  // segments, which is round_end, and a deeper one behind it. The short queue's last word closes a round and takes
  // it off the list, so the deep queue's next word closes the round after. A pause a few edges after the short
  // queue's second word is presented can find the last word in the output stage and the deep queue's closing word
  // still a candidate, which the flush refunds before the older word comes back
  task automatic run_closing_words_back();
    int deep = queue_at(0, 0);
    int short_queue = queue_at(0, 1);
    int remote = queue_at(1, 0);
    int delays [8] = '{2, 3, 4, 5, 6, 7, 8, 10};
    int watched [$];
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(deep, 64, 1);
    config_queue(short_queue, 64, 1);
    config_queue(remote, 64, 1);
    post(remote, 8000000);
    wait_posts_sent();
    ready_mode = READY_HIGH;
    core_wait(100);
    watched = '{deep, short_queue};
    round_watch(remote, watched);

    foreach (delays[trial]) begin
      string where = $sformatf("closing words %0d, pause %0d edges after the hold", trial, delays[trial]);
      hold_left = SEGMENT_LIMIT;
      hold_queue = short_queue;
      post(short_queue, 3 * SEGMENT_LIMIT);
      post(deep, 12 * SEGMENT_LIMIT);
      wait_posts_sent();
      hold_at(short_queue, SEGMENT_LIMIT, where);
      pause_frame(8'h02, 65535, hold_edge + 1 + delays[trial]);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(60);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      wait_queues_drained(watched, 4000, where);
      core_wait(50);
    end
    round_reference = -1;
    $display("FIGURE closing_words_round_checks %0d", round_checked);
    drain();
  endtask

  // each bank alone in turn, with its class-1 queues kept deep by the traffic generator at two segments a visit or
  // a little more. Over that load the bank parks a class of its own and resumes it while the drain runs, takes a
  // burst of posts at one a cycle beside the walk, and serves QUEUE_CONFIG reads and writes of its own queues
  // against a longer stream of posts. The bank must take a post at least every fourth cycle and answer every access
  // within the ring bound, and it must give one grant in two cycles on average over the first LONE_WINDOW cycles
  // from the XON edge, which hold the walk beside the drain.
  //
  // With one-segment visits of class 1 the visit end of the parked class can wait behind them for good (case
  // take_back_rate). The open case lone_bank_mixed has them, judges the rate over the whole phase, and adds
  // two-segment visits of class 4 and joins of idle class-3 queues to the burst. It also leaves two to four
  // cycles without a grant
  localparam int LONE_BURST = 24;
  localparam int LONE_WINDOW = 32;
  localparam int LONE_STREAM = 160;

  task automatic run_lone_bank_load(bit mixed);
    int order [NUM_BANKS] = '{3, 1, 5, 2, 6, 4, 0};
    int parked_class [NUM_BANKS] = '{2, 5, 6, 7, 0, 3, 4};
    int worst_run = 0;
    int worst_unmask = 0;
    int worst_burst = 0;
    int xon_offset = 12;
    int xon_step = 3;
    watchdog_cycles = 90000;
    void'($value$plusargs("lone_xon_offset=%d", xon_offset));
    void'($value$plusargs("lone_xon_step=%d", xon_step));
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hfd);

    // read values differ from queue to queue, and quanta below 64 act as 64
    config_rate_begin();
    foreach (order[step]) begin
      int bank = order[step];
      for (int index = 0; index < 4; index++)
        config_queue(queue_at(bank, index), (mixed ? 40 : 128) + 6 * index + bank, 1);
      for (int index = 4; index < 6; index++)
        config_queue(queue_at(bank, index), 120 + index + bank, 4);
      for (int index = 8; index < 20; index++)
        config_queue(queue_at(bank, index), 64 - index, parked_class[step]);
      for (int index = 24; index < 24 + LONE_BURST / 2; index++)
        config_queue(queue_at(bank, index), index, 3);
    end
    config_rate_end();
    ready_mode = READY_HIGH;

    foreach (order[step]) begin
      int bank = order[step];
      int parked [$];
      int spare = queue_at(bank, 100 + step);
      int unmask;
      longint start;
      longint xon;
      longint burst_start;
      longint burst_cycles;
      string where = $sformatf("bank %0d alone", bank);

      traffic_clear();
      for (int index = 0; index < (mixed ? 6 : 4); index++)
        traffic_add(queue_at(bank, index), 160 * 1024, 32 * 1024, 64 * 1024);
      traffic_percent = 100;
      traffic_on = 1;
      for (int index = 8; index < 20; index++) begin
        post(queue_at(bank, index), (6 + index % 3) * SEGMENT_LIMIT);
        parked.push_back(queue_at(bank, index));
      end
      wait_posts_sent();
      core_wait(GRANTABLE_SETTLE_CYCLES + 40);

      // pause and resume of the parked class, the resume a few steps into its drain
      start = core_edges + 4;
      xon = start + xon_offset + xon_step * step;
      pause_frame(8'(1 << parked_class[step]), 65535, start);
      pause_frame(8'(1 << parked_class[step]), 0, xon);
      wait_until_edge(xon);
      probe_bank = bank;
      probe_start();

      // the burst runs beside the walk
      traffic_on = 0;
      burst_start = core_edges;
      for (int i = 0; i < LONE_BURST; i++) begin
        if (mixed && i % 2 == 0)
          post(queue_at(bank, 24 + i / 2), 64 + 97 * i);
        else
          post(queue_at(bank, i % (mixed ? 6 : 4)), 3000 + 50 * i);
      end
      if (!mixed) begin
        core_wait(LONE_WINDOW);
        probe_stop();
      end
      wait_posts_sent();
      burst_cycles = core_edges - burst_start;
      if (burst_cycles > worst_burst)
        worst_burst = int'(burst_cycles);
      if (burst_cycles > 4 * LONE_BURST + 8)
        fail("enqueue_rate", $sformatf("%s: %0d posts took %0d cycles", where, LONE_BURST, burst_cycles));
      traffic_on = 1;

      // register accesses of the bank's queues against a stream of posts to it, each one checked. The stream
      // alternates joins of idle class-3 queues, which push two writes, with posts to the busy queues, so that
      // posts wait in the bank and its write buffer fills while the accesses age
      for (int i = 0; i < LONE_STREAM; i++) begin
        if (i % 2 == 0)
          post(queue_at(bank, 24 + (i / 2) % (LONE_BURST / 2)), 64 + 37 * i);
        else
          post(queue_at(bank, i % 4), 500 + 11 * i);
      end
      reg_check(queue_at(bank, step % 4));
      config_queue(spare, $urandom_range(255), $urandom_range(NUM_CLASSES - 1));
      reg_check(queue_at(bank, 8 + step));
      reg_check(spare);
      config_queue(queue_at(bank, 24 + step), 24 + step, 3);
      reg_check(queue_at(bank, 24 + step));
      wait_posts_sent();
      wait_resume_banks(8'(1 << parked_class[step]), where, unmask, 0);
      if (unmask > worst_unmask)
        worst_unmask = unmask;
      if (mixed) begin
        config_queue(spare, $urandom_range(255), $urandom_range(NUM_CLASSES - 1));
        reg_check(queue_at(bank, 4 + step % 2));
        reg_check(spare);
        reg_check(queue_at(bank, 24 + step));
        wait_queues_drained(parked, 3000, where);
        probe_stop();
      end

      if (probe_idle_run_max > worst_run)
        worst_run = probe_idle_run_max;
      check_bank_rate(where);
      $display("%s: %0d grants in %0d cycles, %0d idle, burst of %0d posts in %0d cycles, UNMASK_TIME %0d", where,
               probe_grants, probe_cycles, probe_idle, LONE_BURST, burst_cycles, unmask);
      wait_queues_drained(parked, 3000, where);
      traffic_clear();
      drain();
    end
    $display("FIGURE lone_bank_idle_run %0d", worst_run);
    $display("FIGURE lone_bank_burst_cycles %0d", worst_burst);
    $display("FIGURE lone_bank_unmask_cycles %0d", worst_unmask);
  endtask

  // returned words of queues that empty around a pause, in every bank and in two classes of one bank at once.
  // Every bank keeps a deep class-0 queue busy and has a deep queue and two short queues in each of two paused
  // classes: classes 1 and 2 in banks 1 to 6, classes 2 and 3 in bank 0, whose only class-1 queue is the
  // reference of the class-1 rounds. The short queues get one to three segments before each pause, grant_ready
  // is low for a few cycles so that words wait in the output stage, and the resume lands on the drain, after it,
  // or is met by a second pause on the walk
  task automatic run_aside_every_bank();
    int reference = queue_at(0, 7);
    int shorts [$];
    int watched [$];
    int rounds [$];
    int delays [12] = '{0, 3, 6, 1, 9, 4, 12, 2, 7, 5, 15, 10};
    int resumes [4] = '{14, 30, 70, 160};
    int unmask;
    int worst = 0;
    watchdog_cycles = 90000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h0e);
    config_rate_begin();
    config_queue(reference, 64, 1);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int classes [2];
      classes[0] = (bank == 0) ? 3 : 1;
      classes[1] = 2;
      config_queue(queue_at(bank, 0), 64, 0);
      foreach (classes[k])
        for (int index = 1 + 3 * k; index < 4 + 3 * k; index++) begin
          config_queue(queue_at(bank, index), 64, classes[k]);
          watched.push_back(queue_at(bank, index));
          if (classes[k] == 1)
            rounds.push_back(queue_at(bank, index));
          if (index % 3 != 1)
            shorts.push_back(queue_at(bank, index));
        end
    end
    config_rate_end();
    traffic_add(reference, 48 * 1024, 16 * 1024, 32 * 1024);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      traffic_add(queue_at(bank, 0), 48 * 1024, 16 * 1024, 32 * 1024);
      traffic_add(queue_at(bank, 1), 48 * 1024, 16 * 1024, 32 * 1024);
      traffic_add(queue_at(bank, 4), 48 * 1024, 16 * 1024, 32 * 1024);
    end
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    core_wait(300);
    order_watch(watched);
    round_watch(reference, rounds);

    foreach (delays[trial]) begin
      longint start;
      int resume = resumes[trial % 4];
      string where = $sformatf("aside trial %0d, resume %0d edges after the pause", trial, resume);
      foreach (shorts[i])
        post(shorts[i], (1 + (trial + i) % 3) * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(delays[trial]);

      // odd trials pause class 2 three edges after the others
      ready_mode = READY_LOW;
      core_wait(2 + trial % 3);
      start = core_edges + 2;
      if (trial % 2) begin
        pause_frame(8'h0a, 65535, start);
        pause_frame(8'h04, 65535, start + 3);
      end else begin
        pause_frame(8'h0e, 65535, start);
      end
      wait_until_edge(start);
      ready_mode = READY_HIGH;
      pause_frame(8'h0e, 0, start + resume);
      if (trial % 4 == 3) begin
        pause_frame(8'h0e, 65535, start + resume + 12);
        pause_frame(8'h0e, 0, start + resume + 60);
      end
      wait_frames_sent();
      wait_resume_banks(8'h0e, where, unmask, 0);
      if (unmask > worst)
        worst = unmask;
      wait_queues_drained(shorts, 4000, where);
      core_wait(20);
    end
    $display("FIGURE aside_every_bank_unmask_cycles %0d", worst);
    $display("FIGURE aside_order_checks %0d", order_checked);
    $display("FIGURE aside_round_checks %0d", round_checked);
    drain();
    order_on = 0;
    round_reference = -1;
  endtask

  // a pause of one class of a bank that is alone, with one-segment visits of another class granting at the full
  // rate, judged by the floor of one grant in two cycles on average from the pause frame on. After the resume both
  // classes hold deep queues for more than one ETS window, so the share check judges them. In the second bank the
  // resumed class gets no grant while class 1 has words, since its visit end waits behind the END that follows
  // each loaded class-1 head
  task automatic run_take_back_rate();
    int banks [2] = '{0, 3};
    int worst_run = 0;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);
    foreach (banks[step]) begin
      int bank = banks[step];
      int parked [$];
      string where = $sformatf("take-back in bank %0d alone", bank);
      for (int index = 0; index < 4; index++)
        config_queue(queue_at(bank, index), 64, 1);
      for (int index = 8; index < 14; index++) begin
        config_queue(queue_at(bank, index), 64, 2);
        parked.push_back(queue_at(bank, index));
      end
      traffic_clear();
      for (int index = 0; index < 4; index++)
        traffic_add(queue_at(bank, index), 160 * 1024, 32 * 1024, 64 * 1024);
      traffic_percent = 100;
      traffic_on = 1;
      foreach (parked[i])
        post(parked[i], 40 * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(GRANTABLE_SETTLE_CYCLES + 40);
      probe_bank = bank;
      probe_start();
      pause_frame(8'h04, 65535);
      wait_frames_sent();
      core_wait(60);
      probe_stop();
      if (probe_idle_run_max > worst_run)
        worst_run = probe_idle_run_max;
      check_bank_rate(where);
      pause_frame(8'h04, 0);
      wait_frames_sent();
      core_wait(ETS_WINDOW + 1000);
      $display("%s: class 2 granted %0d bytes, class 1 %0d bytes", where, model.class_bytes[2],
               model.class_bytes[1]);
      traffic_clear();
      drain();
    end
    $display("FIGURE take_back_idle_run %0d", worst_run);
  endtask

  // fourth review: a stream of posts to bank 0 at the port's full rate while it resumes 126 queues of class 2,
  // the resume landing as the drain starts. The first trial posts to a class-1 queue that keeps granting, the
  // second to a queue of class 3, which stays parked, so that no visit end of the bank goes beside the walk
  task automatic run_resume_under_posts();
    int granting = queue_at(0, 0);
    int held = queue_at(0, 1);
    int offsets [2] = '{8, 16};
    int crowd [$];
    int unmask;
    int worst = 0;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h0c);
    config_queue(granting, 64, 1);
    config_queue(held, 64, 3);
    config_rate_begin();
    for (int index = 2; index < 128; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      crowd.push_back(queue_at(0, index));
    end
    config_rate_end();
    ready_mode = READY_HIGH;
    pause_frame(8'h08, 65535);
    wait_frames_sent();
    post(held, 4096);
    wait_posts_sent();

    foreach (offsets[trial]) begin
      int target = trial == 0 ? granting : held;
      string where = $sformatf("posts to the %s queue, XON %0d edges after XOFF", trial == 0 ? "class-1" : "class-3",
                               offsets[trial]);

      // grant_ready is held low while the class fills, so that every queue is still on the active list at the pause
      ready_mode = READY_LOW;
      foreach (crowd[i])
        post(crowd[i], 16 * 1024);
      wait_posts_sent();
      core_wait(200);
      ready_mode = READY_HIGH;
      core_wait(20);

      // the stream starts ahead of the pause so that the intake is full when the drain begins
      if (trial == 0)
        post(granting, 1024 * 1024);
      for (int i = 0; i < 300; i++)
        post(target, 64);
      core_wait(30);
      pause_frame(8'h04, 65535);
      wait_frames_sent();
      core_wait(offsets[trial] - 1);
      pause_frame(8'h04, 0);
      wait_frames_sent();
      wait_resume(2, where, unmask);
      if (unmask > worst)
        worst = unmask;
      wait_posts_sent(20000);
      wait_queues_drained(crowd, 8000, where);
      wait_queues_drained('{granting}, 8000, where);
    end
    $display("FIGURE resume_under_posts_unmask_cycles %0d", worst);
    drain();
  endtask

  // fourth review: a queue held aside in a class of 126 queues in bank 0. The emptied queue's second and last
  // word stands behind its first on the grant port when class 2 pauses, so it comes back and the queue is held
  // aside. The resume follows the pause closely, and two class-1 queues end a visit at every word meanwhile
  task automatic run_held_aside_walk();
    int emptied = queue_at(0, 2);
    int busy [2];
    int crowd [$];
    int offsets [2] = '{15, 40};
    int unmask;
    int worst = 0;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);
    for (int i = 0; i < 2; i++) begin
      busy[i] = queue_at(0, i);
      config_queue(busy[i], 64, 1);
    end
    config_queue(emptied, 128, 2);
    config_rate_begin();
    for (int index = 3; index < 128; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      crowd.push_back(queue_at(0, index));
    end
    config_rate_end();
    ready_mode = READY_LOW;
    foreach (crowd[i])
      post(crowd[i], 24 * 1024);
    wait_posts_sent();
    core_wait(200);
    ready_mode = READY_HIGH;
    core_wait(100);
    order_watch(crowd);

    foreach (offsets[trial]) begin
      string where = $sformatf("queue held aside, XON %0d edges after XOFF", offsets[trial]);
      longint start;
      hold_left = SEGMENT_LIMIT;
      hold_queue = emptied;
      post(emptied, 2 * SEGMENT_LIMIT);
      wait_posts_sent();
      hold_at(emptied, SEGMENT_LIMIT, where);
      start = core_edges + 2;
      foreach (busy[i])
        post(busy[i], 1024 * 1024);
      pause_frame(8'h04, 65535, start);
      pause_frame(8'h04, 0, start + offsets[trial]);
      core_wait(12);
      ready_mode = READY_HIGH;
      wait_frames_sent();
      wait_resume(2, where, unmask);
      if (unmask > worst)
        worst = unmask;
      wait_queues_drained('{emptied}, 6000, where);
      core_wait(100);
    end
    order_on = 0;
    $display("FIGURE held_aside_unmask_cycles %0d", worst);
    $display("FIGURE held_aside_order_checks %0d", order_checked);
    drain();
  endtask

  // fourth review: classes 2 and 3 of bank 0 resume at one edge, class 2 parked long before and class 3 paused
  // a few edges earlier and still draining. Two class-1 queues end a visit at every word
  task automatic run_two_class_resume();
    int busy [2];
    int parked [$];
    int draining [$];
    int offsets [2] = '{20, 45};
    int unmask;
    int worst = 0;
    int checks = 0;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h0c);
    for (int i = 0; i < 2; i++) begin
      busy[i] = queue_at(0, i);
      config_queue(busy[i], 64, 1);
    end
    config_rate_begin();
    for (int index = 2; index < 65; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      parked.push_back(queue_at(0, index));
    end
    for (int index = 65; index < 128; index++) begin
      config_queue(queue_at(0, index), 64, 3);
      draining.push_back(queue_at(0, index));
    end
    config_rate_end();

    foreach (offsets[trial]) begin
      string where = $sformatf("parked class 2 and draining class 3, XON %0d edges after XOFF", offsets[trial]);
      longint start;
      pause_frame(8'h04, 65535);
      wait_frames_sent();
      foreach (parked[i])
        post(parked[i], 16 * 1024);
      ready_mode = READY_LOW;
      foreach (draining[i])
        post(draining[i], 24 * 1024);
      wait_posts_sent();
      core_wait(200);
      ready_mode = READY_HIGH;

      // the words formed while grant_ready was low are out before the order watch starts
      core_wait(100);
      order_watch(draining);
      start = core_edges + 2;
      foreach (busy[i])
        post(busy[i], 1024 * 1024);
      pause_frame(8'h08, 65535, start);
      pause_frame(8'h0c, 0, start + offsets[trial]);
      wait_frames_sent();
      wait_resume(2, where, unmask);
      if (unmask > worst)
        worst = unmask;
      wait_queues_drained(parked, 6000, where);
      wait_queues_drained(draining, 6000, where);
      order_on = 0;
      checks += order_checked;
      core_wait(50);
    end
    $display("FIGURE two_class_unmask_cycles %0d", worst);
    $display("FIGURE two_class_order_checks %0d", checks);
    drain();
  endtask

  // grants of one bank and class in order, for the place at which a queue rejoins the circle
  bit join_log_on = 0;
  int join_log_bank = 0;
  int join_log_class = 0;
  int join_log [$];

  always @(core_step) begin
    if (join_log_on && core_judging && previous_taken && previous_data[13:11] == join_log_class
        && bank_of(previous_data[10:0]) == join_log_bank)
      join_log.push_back(previous_data[10:0]);
  end

  // fourth review: a post to an idle queue of class 2 while bank 0 drains the class. The interface specification
  // gives the park list's tail at the post, and the queues that the drain has not moved yet are not placed against
  // it, so the case reports the place and checks conservation and the DWRR bound only. At the first two trials the
  // resume follows the post during the drain, at the third it comes after the park, and the last trial posts
  // after the park has finished, for the place that a finished park gives
  task automatic run_post_during_drain();
    int busy [2];
    int crowd [$];
    int post_offsets [4] = '{12, 30, 30, 200};
    int xon_offsets [4] = '{16, 34, 300, 300};
    int unmask;
    int worst = 0;
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);
    for (int i = 0; i < 2; i++) begin
      busy[i] = queue_at(0, i);
      config_queue(busy[i], 64, 1);
    end
    for (int index = 2; index < 34; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      crowd.push_back(queue_at(0, index));
    end
    foreach (post_offsets[trial])
      config_queue(queue_at(0, 40 + trial), 64, 2);
    ready_mode = READY_HIGH;
    foreach (busy[i])
      post(busy[i], 4 * 1024 * 1024);
    foreach (crowd[i])
      post(crowd[i], 128 * 1024);
    wait_posts_sent();
    core_wait(200);
    join_log_bank = 0;
    join_log_class = 2;

    foreach (post_offsets[trial]) begin
      int joining = queue_at(0, 40 + trial);
      string where = $sformatf("post %0d edges after XOFF, XON after %0d", post_offsets[trial], xon_offsets[trial]);
      string order = "";
      int first_seen [int];
      int joined_at = -1;
      int watched [$];
      longint start = core_edges + 2;
      pause_frame(8'h04, 65535, start);
      pause_frame(8'h04, 0, start + xon_offsets[trial]);
      wait_until_edge(start + post_offsets[trial] - 1);
      post(joining, 16 * 1024);
      wait_posts_sent();
      join_log.delete();
      wait_until_edge(start + xon_offsets[trial]);
      join_log_on = 1;
      watched = '{joining, crowd[0], crowd[16]};
      spread_watch(watched);
      wait_resume(2, where, unmask);
      if (unmask > worst)
        worst = unmask;
      while (join_log.size() < 2 * (crowd.size() + 1) && core_edges < start + 6000)
        core_wait(1);
      join_log_on = 0;

      // the queues granted after the resume ahead of the joining queue's first grant
      foreach (join_log[i]) begin
        if (first_seen.exists(join_log[i]))
          continue;
        if (join_log[i] == joining)
          joined_at = first_seen.num();
        first_seen[join_log[i]] = i;
        order = {order, $sformatf(" %0d", join_log[i] / NUM_BANKS)};
      end
      if (joined_at < 0)
        fail("queue_stranded", $sformatf("%s: queue %0d not granted in %0d grants of its class", where, joining,
                                         join_log.size()));
      $display("%s: %0d queues granted ahead of the joining queue after the resume; first grants by index:%s", where,
               joined_at, order);
      $display("FIGURE post_during_drain_ahead_%0d %0d", trial, joined_at);
      wait_queues_drained('{joining}, 6000, where);
      spread_on = 0;
      core_wait(50);
    end
    $display("FIGURE post_during_drain_unmask_cycles %0d", worst);
    $display("FIGURE post_during_drain_spread_milli %0d", int'(spread_worst * 1000.0));
    drain();
  endtask

  // idle grant cycles with words of one class grantable in two banks: grant_ready high, no new word, every
  // watched queue backlogged and granted at least once since the watch was armed, so that each is back on its
  // active list
  bit idle_watch_on = 0;
  int idle_watch_class = 0;
  int idle_watch_queues [$];
  bit idle_watch_seen [int];
  longint idle_watch_cycles = 0;
  longint idle_watch_first = -1;
  longint idle_watch_last = -1;

  always @(core_step) begin
    bit armed;
    int banks;
    if (idle_watch_on && core_judging && model != null) begin
      if (previous_taken)
        foreach (idle_watch_queues[i])
          if (previous_data[10:0] == idle_watch_queues[i])
            idle_watch_seen[idle_watch_queues[i]] = 1;
      armed = idle_watch_seen.num() == idle_watch_queues.size();
      banks = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        if (model.open_count[b][idle_watch_class] > 0)
          banks++;
      if (armed && banks >= 2 && !model.pause.paused(idle_watch_class) && grant_ready && !previous_valid) begin
        idle_watch_cycles++;
        if (idle_watch_first < 0)
          idle_watch_first = core_edges;
        idle_watch_last = core_edges;
      end
    end
  end

  task automatic idle_watch_start(int class_number, int queues [$]);
    idle_watch_class = class_number;
    idle_watch_queues = queues;
    idle_watch_seen.delete();
    idle_watch_cycles = 0;
    idle_watch_first = -1;
    idle_watch_last = -1;
    idle_watch_on = 1;
  endtask

  // fourth review: classes 5 and 2 resume at one edge. Class 5 has one deep queue of one segment a visit in each
  // of banks 1 and 2, so its walks end at once and its rounds change at every other word, while class 2 walks 126
  // parked queues in bank 0 with no other traffic in that bank
  task automatic run_round_hold_banks();
    int remote [$];
    int crowd [$];
    int unmask;
    longint xon;
    string where = "class 2 walks in bank 0";
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h24);
    for (int bank = 1; bank < 3; bank++) begin
      remote.push_back(queue_at(bank, 0));
      config_queue(queue_at(bank, 0), 64, 5);
    end
    config_rate_begin();
    for (int index = 2; index < 128; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      crowd.push_back(queue_at(0, index));
    end
    config_rate_end();
    ready_mode = READY_HIGH;
    foreach (remote[i])
      post(remote[i], 512 * 1024);
    wait_posts_sent();
    core_wait(100);

    pause_frame(8'h24, 65535);
    wait_frames_sent();
    foreach (crowd[i])
      post(crowd[i], 8 * 1024);
    wait_posts_sent();
    core_wait(100);
    check_status_settled(where);
    xon = core_edges + 4;
    pause_frame(8'h24, 0, xon);
    wait_frames_sent();
    idle_watch_start(5, remote);
    wait_resume(2, where, unmask);
    core_wait(50);
    idle_watch_on = 0;
    $display("%s: UNMASK_TIME %0d, %0d idle grant cycles with class 5 grantable in banks 1 and 2, edges %0d to %0d (XON at %0d)",
             where, unmask, idle_watch_cycles, idle_watch_first, idle_watch_last, xon);
    if (idle_watch_cycles > 0)
      fail("grant_idle_resumed", $sformatf("%s: %0d idle grant cycles between edges %0d and %0d with class 5 back on its lists in banks 1 and 2",
                                           where, idle_watch_cycles, idle_watch_first, idle_watch_last));
    $display("FIGURE round_hold_idle_cycles %0d", idle_watch_cycles);
    $display("FIGURE round_hold_unmask_cycles %0d", unmask);
    drain();
  endtask

  // share of the crowd's class beside the busy class in one bank while both have grantable words there and
  // grant_ready is high. The worst share over SHARE_WINDOW cycles is a figure only, because the order of grants is
  // free inside 8,192 grants. The ETS rule is judged over every ETS_WINDOW grants of such a stretch in which each
  // class can supply its share
  localparam int SHARE_WINDOW = 400;

  // a round of 125 queues at one segment a visit is 125 grants of their class. At a third of the bank's grants and
  // one grant every two cycles that is 750 cycles, and the rest covers words formed ahead and the settle time
  localparam int CROWD_WAIT_LIMIT = 1000;

  bit share_on = 0;
  int share_bank = 0;
  int share_busy_class = 1;
  int share_crowd_class = 2;
  longint share_bytes [2][SHARE_WINDOW];
  longint share_sum [2];
  longint share_total [2];
  int share_run = 0;
  int share_skip = 0;
  int share_worst_milli = 1000;
  longint share_windows = 0;
  longint share_busy_cycles = 0;
  bit share_grant_side [ETS_WINDOW];
  int share_grant_bytes [ETS_WINDOW];
  longint share_grant_cycle [ETS_WINDOW];
  longint share_grant_supply [ETS_WINDOW][2];
  longint share_grant_sum [2];
  longint share_grants = 0;
  longint share_supply [2];
  longint share_rule_windows = 0;
  longint share_short_windows = 0;
  real share_worst_error = 0.0;
  int crowd_list [$];
  bit crowd_watched [NUM_QUEUES];
  longint crowd_since [NUM_QUEUES];
  bit crowd_reported [NUM_QUEUES];
  longint crowd_longest = 0;
  int crowd_longest_queue = -1;

  function automatic void share_clear();
    share_on = 0;
    share_run = 0;
    share_skip = 0;
    share_worst_milli = 1000;
    share_windows = 0;
    share_busy_cycles = 0;
    share_grants = 0;
    share_rule_windows = 0;
    share_short_windows = 0;
    share_worst_error = 0.0;
    foreach (share_sum[i]) begin
      share_sum[i] = 0;
      share_total[i] = 0;
      share_grant_sum[i] = 0;
      share_supply[i] = 0;
    end
    foreach (share_bytes[i, j])
      share_bytes[i][j] = 0;
    crowd_list.delete();
    foreach (crowd_watched[q]) begin
      crowd_watched[q] = 0;
      crowd_since[q] = NEVER;
      crowd_reported[q] = 0;
    end
    crowd_longest = 0;
    crowd_longest_queue = -1;
  endfunction

  // one ETS window of the stretch, whose oldest grant is in slot oldest
  function automatic void share_judge(int oldest);
    longint together = share_grant_sum[0] + share_grant_sum[1];
    real expected;
    real share;
    real error;
    longint span = share_busy_cycles - share_grant_cycle[oldest] + 1;
    longint supply [2];
    if (together == 0)
      return;
    expected = real'(model.registers.weight(share_crowd_class))
               / real'(model.registers.weight(share_busy_class) + model.registers.weight(share_crowd_class));
    foreach (supply[i]) begin
      longint limited = share_supply[i] - share_grant_supply[oldest][i];
      supply[i] = longint'(SEGMENT_LIMIT) * (span - limited + (limited + 1) / 2);
    end
    if (real'(supply[0]) < (1.0 - expected) * real'(together) || real'(supply[1]) < expected * real'(together)) begin
      share_short_windows++;
      return;
    end
    share = real'(share_grant_sum[1]) / real'(together);
    error = share > expected ? share - expected : expected - share;
    share_rule_windows++;
    if (error > share_worst_error)
      share_worst_error = error;
    if (error > ETS_TOLERANCE && share_skip == 0) begin
      fail("ets_short_share", $sformatf("class %0d got %0.4f of the bytes granted in bank %0d beside class %0d over the last %0d grants, both with words throughout, weights give %0.4f within %0.2f",
                                        share_crowd_class, share, share_bank, share_busy_class, ETS_WINDOW, expected,
                                        ETS_TOLERANCE));
      share_skip = ETS_WINDOW;
    end
  endfunction

  function automatic void share_watch(int crowd [$]);
    share_clear();
    crowd_list = crowd;
    foreach (crowd[i])
      crowd_watched[crowd[i]] = 1;
    share_on = 1;
  endfunction

  always @(core_step) begin
    int slot;
    int side;
    int bytes;
    int queue;
    bit busy;
    bit [NUM_CLASSES-1:0] one_segment;
    longint window_sum;
    longint wait_cycles;
    if (share_on && core_judging && model != null) begin
      busy = ready_mode == READY_HIGH
             && model.hot_count[share_bank][share_busy_class] > 0
             && model.hot_count[share_bank][share_crowd_class] > 0
             && model.class_eligible(share_busy_class, core_edges)
             && model.class_eligible(share_crowd_class, core_edges);

      // bytes of this edge into the window
      slot = int'(core_edges % SHARE_WINDOW);
      foreach (share_sum[i]) begin
        share_sum[i] -= share_bytes[i][slot];
        share_bytes[i][slot] = 0;
      end
      if (previous_taken && bank_of(previous_data[10:0]) == share_bank) begin
        side = -1;
        if (previous_data[13:11] == share_busy_class)
          side = 0;
        else if (previous_data[13:11] == share_crowd_class)
          side = 1;
        bytes = previous_data[26:14];
        if (side >= 0) begin
          share_bytes[side][slot] = bytes;
          share_sum[side] += bytes;
          if (busy)
            share_total[side] += bytes;
        end
      end

      // window judged once every cycle of it was busy
      share_run = busy ? share_run + 1 : 0;
      if (busy)
        share_busy_cycles++;
      if (share_skip > 0)
        share_skip--;
      if (share_run >= SHARE_WINDOW) begin
        window_sum = share_sum[0] + share_sum[1];
        share_windows++;
        if (window_sum > 0 && share_sum[1] * 1000 / window_sum < share_worst_milli)
          share_worst_milli = int'(share_sum[1] * 1000 / window_sum);
        if (window_sum == 0)
          share_worst_milli = 0;
      end

      // ETS windows of the stretch, in grants
      if (!busy) begin
        share_grants = 0;
        foreach (share_grant_sum[i])
          share_grant_sum[i] = 0;
      end else begin
        one_segment = model.one_segment_supply();
        if (one_segment[share_busy_class])
          share_supply[0]++;
        if (one_segment[share_crowd_class])
          share_supply[1]++;
      end
      if (busy && previous_taken) begin
        slot = int'(share_grants % ETS_WINDOW);
        if (share_grants >= ETS_WINDOW)
          share_grant_sum[share_grant_side[slot]] -= share_grant_bytes[slot];
        side = previous_data[13:11] == share_crowd_class;
        bytes = (previous_data[13:11] == share_busy_class || side) ? int'(previous_data[26:14]) : 0;
        share_grant_side[slot] = side;
        share_grant_bytes[slot] = bytes;
        share_grant_cycle[slot] = share_busy_cycles;
        share_grant_supply[slot] = share_supply;
        share_grant_sum[side] += bytes;
        share_grants++;
        if (share_grants >= ETS_WINDOW)
          share_judge(int'(share_grants % ETS_WINDOW));
      end

      // wait of each crowd queue since it had settled bytes or since its last grant
      if (previous_taken && crowd_watched[previous_data[10:0]]) begin
        queue = previous_data[10:0];
        crowd_since[queue] = model.queues[queue].hot ? core_edges : NEVER;
        crowd_reported[queue] = 0;
      end
      foreach (crowd_list[i]) begin
        queue = crowd_list[i];
        if (!model.queues[queue].hot) begin
          crowd_since[queue] = NEVER;
          continue;
        end
        if (crowd_since[queue] == NEVER)
          crowd_since[queue] = core_edges;
        wait_cycles = core_edges - crowd_since[queue];
        if (wait_cycles > crowd_longest) begin
          crowd_longest = wait_cycles;
          crowd_longest_queue = queue;
        end
        if (wait_cycles > CROWD_WAIT_LIMIT && !crowd_reported[queue]) begin
          fail("dwrr_wait", $sformatf("queue %0d (bank %0d, class %0d) has waited %0d cycles for a grant with bytes settled",
                                      queue, bank_of(queue), share_crowd_class, wait_cycles));
          crowd_reported[queue] = 1;
        end
      end
    end
  end

  // two queues of class 1 in bank 0 kept backlogged at one segment a visit, so that every class-1 word ends a visit,
  // beside 125 queues of class 2 in the same bank with 8 segments each, also one a visit. No other bank has work,
  // and the weights stay at their equal reset value
  task automatic run_one_bank_two_classes();
    int busy [2];
    int crowd [$];
    longint start;
    watchdog_cycles = 20000;
    config_rate_begin();
    for (int index = 0; index < 2; index++) begin
      busy[index] = queue_at(0, index);
      config_queue(busy[index], 64, 1);
    end
    for (int index = 2; index < 127; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      crowd.push_back(queue_at(0, index));
    end
    config_rate_end();
    ready_mode = READY_HIGH;

    // class 1 first, deep enough to stay backlogged while the crowd's posts hold the enqueue port
    foreach (busy[i])
      traffic_add(busy[i], 768 * 1024, 256 * 1024, 512 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    while ((model.queues[busy[0]].outstanding() < 512 * 1024 || model.queues[busy[1]].outstanding() < 512 * 1024)
           && core_edges < watchdog_cycles)
      core_wait(1);
    core_wait(100);

    share_watch(crowd);
    foreach (crowd[i])
      post(crowd[i], 32 * 1024);
    wait_posts_sent();

    // watched while the crowd has bytes, for 2,000 cycles at most
    start = core_edges;
    while (core_edges < start + 2000) begin
      bit pending = 0;
      foreach (crowd[i])
        if (!model.queues[crowd[i]].idle())
          pending = 1;
      if (!pending)
        break;
      core_wait(1);
    end
    share_on = 0;
    $display("one_bank_two_classes: %0d busy cycles, %0d windows of %0d cycles, class %0d %0d bytes, class %0d %0d bytes",
             share_busy_cycles, share_windows, SHARE_WINDOW, share_busy_class, share_total[0], share_crowd_class,
             share_total[1]);
    $display("one_bank_two_classes: longest wait %0d cycles (queue %0d)", crowd_longest, crowd_longest_queue);
    $display("one_bank_two_classes: %0d grants in the last stretch, %0d windows of %0d grants judged, %0d with a class short of supply, worst share error %0.4f",
             share_grants, share_rule_windows, ETS_WINDOW, share_short_windows, share_worst_error);
    $display("FIGURE one_bank_class2_share_milli %0d",
             share_total[0] + share_total[1] == 0 ? 0
               : int'(share_total[1] * 1000 / (share_total[0] + share_total[1])));
    $display("FIGURE one_bank_worst_window_share_milli %0d", share_windows == 0 ? -1 : share_worst_milli);
    $display("FIGURE one_bank_longest_wait_cycles %0d", crowd_longest);
    if (share_windows == 0)
      fail("bench_sequence", $sformatf("no window of %0d cycles with both classes busy in bank 0", SHARE_WINDOW));

    // class 1 stops, so that the crowd can leave without the watchdog
    traffic_clear();
    wait_queues_drained(crowd, 6000, "one bank, two classes");
    drain(8000);
  endtask

  // one list at one segment a visit in each bank in turn, and a short queue of two segments that joins it last.
  // grant_ready falls at the next word of the queue two places ahead of the short queue in the circle, once the
  // short queue's first word is granted, so the word of the queue right ahead of it and the short queue's last
  // word wait in the output stage when the class pauses. That word comes back first and is kept, and the short
  // queue, which its last word took off the list, rejoins behind it. After the resume it must be granted right
  // after that queue again. The indices start at 32, so that the queues' numbers in the bank use their upper bits
  localparam int SPLICE_FIRST = 32;
  localparam int SPLICE_QUEUES = 8;

  task automatic run_splice_every_bank();
    int watched [$];
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_rate_begin();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int index = SPLICE_FIRST; index < SPLICE_FIRST + SPLICE_QUEUES; index++) begin
        config_queue(queue_at(bank, index), 64, 1);
        watched.push_back(queue_at(bank, index));
      end
    config_rate_end();
    ready_mode = READY_HIGH;
    order_watch(watched);

    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      int short_queue = queue_at(bank, SPLICE_FIRST + SPLICE_QUEUES - 1);
      int granted [$];
      int ahead;
      longint deep_bytes = 3 * SPLICE_QUEUES * SEGMENT_LIMIT;
      string where = $sformatf("splice in bank %0d", bank);
      for (int index = SPLICE_FIRST; index < SPLICE_FIRST + SPLICE_QUEUES - 1; index++)
        post(queue_at(bank, index), deep_bytes);
      wait_posts_sent();
      core_wait(40);
      post(short_queue, 2 * SEGMENT_LIMIT);
      while (model.queues[short_queue].granted == 0 && core_edges < watchdog_cycles) begin
        core_wait(1);
        if (previous_taken)
          granted.push_back(previous_data[10:0]);
      end
      if (granted.size() < 3) begin
        fail("bench_sequence", $sformatf("%s: the short queue was granted before the list formed", where));
        continue;
      end
      ahead = granted[granted.size() - 3];
      hold_at(ahead, deep_bytes - model.queues[ahead].granted - SEGMENT_LIMIT, where);
      core_wait(20);
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(60);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      drain();
    end
    $display("FIGURE splice_order_checks %0d", order_checked);
    order_on = 0;
  endtask

  // ETS share in one bank between class 1, two queues of one segment a visit, and class 2, two queues of two
  // segments a visit (quantum 128 units), all kept backlogged with no other bank busy. Every segment is then 4,096
  // bytes, so a share of the bank's grants is a share of its bytes. The case runs in bank 6 because the other
  // share and rate cases of one bank use banks 0 and 3, and it costs the same in any bank
  localparam int LONG_BANK = 6;
  localparam int LONG_GRANTS = 10240;

  bit long_on = 0;
  bit long_judging = 0;
  int long_short_class = 1;
  int long_long_class = 2;
  int long_weight [2];
  int long_wait_limit = 0;
  int long_queues [$];
  bit long_side [ETS_WINDOW];
  int long_bytes [ETS_WINDOW];
  longint long_sum [2];
  longint long_total [2];
  longint long_grants = 0;
  longint long_start_edge = 0;
  longint long_windows = 0;
  longint long_failed_windows = 0;
  int long_skip = 0;
  real long_worst_error = 0.0;
  real long_worst_share = 0.0;
  longint long_last_grant [NUM_QUEUES];
  longint long_last_edge [NUM_QUEUES];
  bit long_wait_reported [NUM_QUEUES];
  longint long_wait_grants = 0;
  longint long_wait_cycles = 0;
  int long_wait_queue = -1;
  bit long_broken = 0;

  function automatic void long_clear();
    long_on = 0;
    long_judging = 0;
    long_queues.delete();
    foreach (long_sum[i]) begin
      long_sum[i] = 0;
      long_total[i] = 0;
    end
    foreach (long_bytes[i]) begin
      long_side[i] = 0;
      long_bytes[i] = 0;
    end
    long_grants = 0;
    long_start_edge = 0;
    long_windows = 0;
    long_failed_windows = 0;
    long_skip = 0;
    long_worst_error = 0.0;
    long_worst_share = 0.0;
    foreach (long_last_grant[q]) begin
      long_last_grant[q] = 0;
      long_last_edge[q] = 0;
      long_wait_reported[q] = 0;
    end
    long_wait_grants = 0;
    long_wait_cycles = 0;
    long_wait_queue = -1;
    long_broken = 0;
  endfunction

  function automatic real long_expected();
    return real'(long_weight[1]) / real'(long_weight[0] + long_weight[1]);
  endfunction

  // the interval opens once every watched queue has settled bytes, and a queue that runs dry in it is a fault of
  // the stimulus, since the rule needs both classes grantable throughout
  always @(core_step) begin
    bit all_hot;
    int queue;
    int side;
    int slot;
    real share;
    real error;
    if (long_on && core_judging && model != null) begin
      all_hot = 1;
      foreach (long_queues[i])
        if (!model.queues[long_queues[i]].hot)
          all_hot = 0;

      if (!long_judging && all_hot) begin
        long_judging = 1;
        long_start_edge = core_edges;
        foreach (long_queues[i]) begin
          long_last_grant[long_queues[i]] = long_grants;
          long_last_edge[long_queues[i]] = core_edges;
        end
      end else if (long_judging && !all_hot && !long_broken) begin
        fail("bench_sequence", $sformatf("one bank, long visits: a watched queue ran dry after %0d grants", long_grants));
        long_broken = 1;
      end

      if (long_judging && previous_taken && bank_of(previous_data[10:0]) == LONG_BANK) begin
        queue = previous_data[10:0];
        side = previous_data[13:11] == long_long_class;

        // sliding window of the bank's last ETS_WINDOW grants
        slot = int'(long_grants % ETS_WINDOW);
        if (long_grants >= ETS_WINDOW)
          long_sum[long_side[slot]] -= long_bytes[slot];
        long_side[slot] = side;
        long_bytes[slot] = previous_data[26:14];
        long_sum[side] += previous_data[26:14];
        long_total[side] += previous_data[26:14];
        long_grants++;
        long_last_grant[queue] = long_grants;
        long_last_edge[queue] = core_edges;
        if (long_skip > 0)
          long_skip--;

        if (long_grants >= ETS_WINDOW) begin
          share = real'(long_sum[1]) / real'(long_sum[0] + long_sum[1]);
          error = share - long_expected();
          if (error < 0.0)
            error = -error;
          long_windows++;
          if (long_windows == 1 || error > long_worst_error) begin
            long_worst_error = error;
            long_worst_share = share;
          end
          if (error > ETS_TOLERANCE) begin
            long_failed_windows++;
            if (long_skip == 0) begin
              fail("ets_bank_share", $sformatf("bank %0d: class %0d got %0.4f and class %0d %0.4f of the bytes of the last %0d grants, weights %0d and %0d give %0.4f for class %0d within %0.2f",
                                               LONG_BANK, long_short_class, 1.0 - share, long_long_class, share,
                                               ETS_WINDOW, long_weight[0], long_weight[1], long_expected(),
                                               long_long_class, ETS_TOLERANCE));
              long_skip = ETS_WINDOW;
            end
          end
        end

        // waits of the long-visit queues, in grants of the bank
        foreach (long_queues[i]) begin
          longint waited;
          queue = long_queues[i];
          if (model.registers.class_of(queue) != long_long_class)
            continue;
          waited = long_grants - long_last_grant[queue];
          if (waited > long_wait_grants) begin
            long_wait_grants = waited;
            long_wait_cycles = core_edges - long_last_edge[queue];
            long_wait_queue = queue;
          end
          if (waited > long_wait_limit && !long_wait_reported[queue]) begin
            fail("long_visit_wait", $sformatf("queue %0d (bank %0d, class %0d) has waited %0d grants of its bank, over the %0d that the ETS rule and the DWRR bound allow",
                                              queue, LONG_BANK, long_long_class, waited, long_wait_limit));
            long_wait_reported[queue] = 1;
          end
        end
      end
    end
  end

  task automatic run_one_bank_long_visits();
    int units = 128;
    int check_weight = -1;
    int short_queues [$];
    int long_visit_queues [$];
    int needed;
    longint quantum;
    string where = $sformatf("one bank, long visits (bank %0d)", LONG_BANK);
    watchdog_cycles = 40000;
    void'($value$plusargs("long_units=%d", units));
    void'($value$plusargs("long_check_weight=%d", check_weight));
    for (int index = 0; index < 2; index++) begin
      short_queues.push_back(queue_at(LONG_BANK, index));
      config_queue(short_queues[index], 64, long_short_class);
      long_visit_queues.push_back(queue_at(LONG_BANK, 2 + index));
      config_queue(long_visit_queues[index], units, long_long_class);
    end
    ready_mode = READY_HIGH;

    // weights of the check; +long_check_weight= changes class 2's in the check alone, and 0 acts as 1 as in the
    // register
    long_clear();
    long_weight[0] = model.registers.weight(long_short_class);
    long_weight[1] = check_weight < 0 ? model.registers.weight(long_long_class) : check_weight == 0 ? 1 : check_weight;

    // a long-visit queue waiting W grants leaves its class at most 8,192 - W grants of a window, plus the segments
    // that its list-mate can gain meanwhile, whose bytes stay below the DWRR bound times its quantum
    needed = int'($ceil((long_expected() - ETS_TOLERANCE) * ETS_WINDOW));
    if (needed < 0)
      needed = 0;
    quantum = model.registers.quantum_bytes(long_visit_queues[0]);
    long_wait_limit = ETS_WINDOW - needed + int'((dwrr_bound_scaled(quantum, quantum) / quantum - 1) / SEGMENT_LIMIT);

    traffic_clear();
    foreach (short_queues[i])
      traffic_add(short_queues[i], 192 * 1024, 64 * 1024, 128 * 1024);
    foreach (long_visit_queues[i])
      traffic_add(long_visit_queues[i], 192 * 1024, 64 * 1024, 128 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    long_queues = {short_queues, long_visit_queues};
    long_on = 1;

    while (long_grants < LONG_GRANTS && core_edges < watchdog_cycles - 8000)
      core_wait(1);
    long_on = 0;
    if (long_grants < LONG_GRANTS)
      fail("bench_sequence", $sformatf("%s: %0d of %0d grants judged", where, long_grants, LONG_GRANTS));

    $display("%s: %0d grants from edge %0d to %0d, class %0d %0d bytes, class %0d %0d bytes, weights %0d and %0d",
             where, long_grants, long_start_edge, core_edges, long_short_class, long_total[0], long_long_class,
             long_total[1], long_weight[0], long_weight[1]);
    $display("%s: %0d windows of %0d grants, %0d out of bounds, worst class-%0d share %0.4f against %0.4f",
             where, long_windows, ETS_WINDOW, long_failed_windows, long_long_class, long_worst_share,
             long_expected());
    $display("%s: longest wait %0d grants in %0d cycles (queue %0d), limit %0d grants", where, long_wait_grants,
             long_wait_cycles, long_wait_queue, long_wait_limit);
    $display("FIGURE long_visits_class2_share_milli %0d",
             long_total[0] + long_total[1] == 0 ? 0 : int'(long_total[1] * 1000 / (long_total[0] + long_total[1])));
    $display("FIGURE long_visits_worst_window_share_milli %0d",
             long_windows == 0 ? -1 : int'($floor(long_worst_share * 1000.0)));
    $display("FIGURE long_visits_longest_wait_grants %0d", long_wait_grants);
    $display("FIGURE long_visits_longest_wait_cycles %0d", long_wait_cycles);

    traffic_clear();
    wait_queues_drained(long_queues, 6000, where);
    drain(8000);
  endtask

  // the last_words_out trace of the pause model, as it stands with every limit on the pause lifted. A queue alone
  // in class 1 of bank 0 runs beside a deep queue of bank 1, one segment a visit, so the class round advances
  // between its words. grant_ready falls at its word with three or four segments left, and a pause follows by a
  // swept delay, so that the words up to the one with a segment left wait in the output stage while its last
  // word, which takes the bank's last queue off the list, is still a candidate. The flush refunds that word first
  // onto an empty list, and the older words come back after it. The queue is posted again while paused, so it
  // keeps bytes from its first post to the end, and a visit gained or lost at each pause adds up in the class_round
  // and DWRR checks against the bank-1 queue
  task automatic run_fresh_list_refund();
    int lone = queue_at(0, 1);
    int remote = queue_at(1, 0);
    int holds [12] = '{3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4};
    int delays [12] = '{0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 4, 5};
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(lone, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;
    post(remote, 8000000);
    wait_posts_sent();
    core_wait(60);
    fresh_list_arm(lone, holds[0], delays[0]);
    post(lone, (holds[0] + 5) * SEGMENT_LIMIT);
    wait_posts_sent();
    while (model.queues[lone].granted == 0 && core_edges < watchdog_cycles)
      core_wait(1);
    spread_watch('{lone, remote});
    round_watch(remote, '{lone});

    foreach (holds[trial]) begin
      string where = $sformatf("fresh list %0d, pause %0d edges after the word with %0d segments left", trial,
                               delays[trial], holds[trial]);
      while (trigger_queue >= 0 && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      core_wait(30);
      hold_queue = -1;

      // the next trial's bytes once the words are back, so that the queue never runs dry. Its hold is armed only
      // after the held word is taken, since that word may carry the same left value
      post(lone, ((trial + 1 < $size(holds)) ? holds[trial + 1] + 5 : 8) * SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      if (trial + 1 < $size(holds))
        fresh_list_arm(lone, holds[trial + 1], delays[trial + 1]);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
    end
    wait_queues_drained('{lone}, 4000, "fresh list");
    spread_on = 0;
    round_reference = -1;
    $display("FIGURE fresh_list_spread_milli %0d", int'(spread_worst * 1000.0));
    $display("FIGURE fresh_list_round_checks %0d", round_checked);
    drain();
  endtask

  task automatic fresh_list_arm(int queue, int segments, int delay);
    void'($value$plusargs("fresh_delay=%d", delay));
    hold_queue = queue;
    hold_left = segments * SEGMENT_LIMIT;
    trigger_queue = queue;
    trigger_left = hold_left;
    trigger_delay = delay;
    trigger_classes = 8'h02;
  endtask

  // the late_removal_three trace of the pause model. Queues 1, 0 and 2 of bank 0 are posted in that order while
  // class 1 is paused, so queue 1 is round_end when the resume walks them back, and queue 1 has three segments. A
  // pause follows the first word of queue 2 by a swept delay and grant_ready falls at the second word of queue 0,
  // so that queue 2's second word waits in the output stage while the last word of queue 1, which takes it off
  // the list and closes the round, and the next word of queue 0 are candidates. The flush refunds queue 1's word,
  // which rejoins at the active tail, and the taken-back word of queue 2 comes after it. After the resume queue 1
  // must be granted between the second and third words of queue 0. Queues 0 and 2 have six segments, so that at
  // the first delays the candidates take no other queue off the list. At the later delays, and in the last two
  // trials with the model's post of three segments, the last words of all three queues are out at once, which the
  // model's limits on the pause exclude
  task automatic run_late_removal_three();
    int round_end_queue = queue_at(0, 1);
    int first = queue_at(0, 0);
    int last = queue_at(0, 2);
    int watched [$];
    int delays [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 1, 0};
    int depths [14] = '{6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 3, 3};
    int unmask;
    watchdog_cycles = 12000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(round_end_queue, 64, 1);
    config_queue(first, 64, 1);
    config_queue(last, 64, 1);
    watched = '{round_end_queue, first, last};
    order_watch(watched);
    ready_mode = READY_HIGH;

    foreach (delays[trial]) begin
      int delay = delays[trial];
      int depth = depths[trial];
      string where;
      void'($value$plusargs("three_delay=%d", delay));
      void'($value$plusargs("three_depth=%d", depth));
      where = $sformatf("late removal of three %0d, %0d segments, pause %0d edges after the first word of queue %0d",
                        trial, depth, delay, last);

      // the posts join the park list in order, so the walk leaves the first of them as round_end
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(10);
      post(round_end_queue, 3 * SEGMENT_LIMIT);
      post(first, depth * SEGMENT_LIMIT);
      post(last, depth * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(ORDER_MARGIN + 16);
      hold_queue = first;
      hold_left = (depth - 2) * SEGMENT_LIMIT;
      trigger_queue = last;
      trigger_left = (depth - 1) * SEGMENT_LIMIT;
      trigger_delay = delay;
      trigger_classes = 8'h02;
      pause_frame(8'h02, 0);
      wait_frames_sent();
      while (trigger_queue >= 0 && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      core_wait(30);
      hold_queue = -1;
      ready_mode = READY_HIGH;
      core_wait(30);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      wait_queues_drained(watched, 4000, where);
      core_wait(20);
    end
    order_on = 0;
    $display("FIGURE late_removal_three_order_checks %0d", order_checked);
    drain();
  endtask

  // the left values of the first two words of each watched queue granted from an edge on. A word taken back
  // keeps the left of its forming, so after a pause with bytes posted meanwhile the values tell which of a
  // queue's words came back as its parked word and which were formed again
  int resumed_queues [$];
  longint resumed_from = NEVER;
  longint resumed_left [NUM_QUEUES][2];
  int resumed_count [NUM_QUEUES];

  function automatic void resumed_watch(int queues [$], longint from_edge);
    resumed_queues = queues;
    resumed_from = from_edge;
    foreach (queues[i]) begin
      resumed_count[queues[i]] = 0;
      resumed_left[queues[i]][0] = -1;
      resumed_left[queues[i]][1] = -1;
    end
  endfunction

  always @(core_step) begin
    int queue;
    if (resumed_from != NEVER && core_judging && model != null && previous_taken && core_edges >= resumed_from) begin
      queue = previous_data[10:0];
      foreach (resumed_queues[i])
        if (resumed_queues[i] == queue && resumed_count[queue] < 2) begin
          resumed_left[queue][resumed_count[queue]] = previous_data[47:27];
          resumed_count[queue]++;
        end
    end
  end

  // a post that follows a presented word of a queue by a fixed number of edges, armed ahead of the word
  int post_after_queue = -1;
  longint post_after_left = 0;
  int post_after_edges = 0;
  logic [63:0] post_after_word = '0;
  longint post_after_seen = -1;
  longint post_after_taken = -1;

  task automatic post_after(int queue, longint left, int edges, int post_queue, longint bytes);
    post_after_left = left;
    post_after_edges = edges;
    post_after_word = enqueue_word(post_queue, bytes, $urandom);
    post_after_seen = -1;
    post_after_taken = -1;
    post_after_queue = queue;
  endtask

  always @(core_step) begin
    if (post_after_queue >= 0 && core_judging && model != null) begin
      if (post_after_seen < 0 && grant_valid === 1'b1 && grant_data[10:0] == post_after_queue
          && grant_data[47:27] == post_after_left)
        post_after_seen = core_edges;
      if (post_after_seen >= 0 && core_edges >= post_after_seen + post_after_edges - 2) begin
        post_fifo.push_back(post_after_word);
        post_after_queue = -1;
      end
    end
    if (post_after_taken < 0 && post_after_seen >= 0 && enq_taken_last && enq_data == post_after_word)
      post_after_taken = core_edges + 1;
  end

  // the last_words_out trace of the pause model with posts free to start an emptied list. Queue A of bank 0 runs
  // alone in class 1 of its bank beside a deep queue of bank 1, one segment a visit, so the bank forms A's words
  // ahead of the class round. grant_ready falls at A's word with two segments left, which leaves the next word in
  // the output stage and lets the last, which takes A off the list, be picked behind it. Idle queue B of bank 0
  // is posted a swept number of edges after A's word with four segments left is presented, so that it reaches the
  // bank once the last word is picked and before the flush of a frame that follows the hold by a swept delay.
  // Both queues are posted again while paused, A with the bytes of the next trial, so A keeps bytes from its first
  // post to the end and a visit gained or lost at each pause adds up in the class_round and DWRR checks against
  // the bank-1 queue. A crossing queue, when given, is a queue of class 2 in the same bank, and its class is paused
  // eight edges ahead of class 1 and resumed with it
  bit [7:0] post_starts_classes = 8'h02;

  task automatic run_post_starts_list(int bank = 0, int crossing = -1);
    int lone = queue_at(bank, 1);
    int joining = queue_at(bank, 2);
    int remote = queue_at(bank == 1 ? 0 : 1, 0);
    string label = crossing >= 0 ? "note_other_class" : "post_starts_list";
    int offsets [16] = '{2, 3, 4, 5, 6, 7, 8, 9, 2, 3, 4, 5, 6, 7, 8, 9};
    int delays [16] = '{2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3, 3};
    int reached = 0;
    int unmask;
    watchdog_cycles = 60000;
    post_starts_classes = crossing >= 0 ? 8'h06 : 8'h02;
    reg_write(ADDRESS_PAUSE_ENABLE, post_starts_classes);
    config_queue(lone, 64, 1);
    config_queue(joining, 64, 1);
    config_queue(remote, 64, 1);
    if (crossing >= 0) begin
      reg_write(ADDRESS_ETS_WEIGHT + 1, 255);
      reg_write(ADDRESS_ETS_WEIGHT + 2, 1);
      config_queue(crossing, 64, 2);
      post(crossing, 4000000);
    end
    ready_mode = READY_HIGH;
    post(remote, 8000000);
    wait_posts_sent();
    core_wait(60);
    post_starts_arm(lone, joining, offsets[0], delays[0]);
    post(lone, 12 * SEGMENT_LIMIT);
    wait_posts_sent();
    while (model.queues[lone].granted == 0 && core_edges < watchdog_cycles)
      core_wait(1);
    round_watch(remote, '{lone, joining});
    spread_watch('{lone, remote});

    foreach (delays[trial]) begin
      string where = $sformatf("post starts list %0d, queue %0d posted %0d edges after a word of queue %0d, pause %0d edges after the hold",
                               trial, joining, offsets[trial], lone, delays[trial]);
      int errors_before = prq_report::errors;
      int errors;
      longint frame_edge;
      longint post_edge;
      while (trigger_queue >= 0 && core_edges < watchdog_cycles)
        core_wait(1);
      frame_edge = hold_edge + 1 + delays[trial];

      // the crossing class is paused eight edges late and class 1 eight edges after it, so that the crossing
      // queue's candidate comes back between the post and the first returned word of class 1
      if (crossing >= 0) begin
        frame_edge += 16;
        pause_frame(8'h02, 65535, frame_edge);
      end
      wait_frames_sent();
      core_wait(30);
      post_edge = post_after_taken;
      hold_queue = -1;
      post_after_queue = -1;
      post(lone, 8 * SEGMENT_LIMIT);
      post(joining, SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      if (trial + 1 < $size(delays))
        post_starts_arm(lone, joining, offsets[trial + 1], delays[trial + 1]);
      pause_frame(post_starts_classes, 0);
      wait_frames_sent();
      resumed_watch('{lone, joining}, core_edges);
      wait_resume(1, where, unmask);
      while ((resumed_count[lone] == 0 || resumed_count[joining] == 0) && core_edges < watchdog_cycles)
        core_wait(1);

      // A's word behind the held one came back as its parked word when A's first word after the resume carries
      // one segment left, and B's word was not picked before the flush when B's first word carries two
      errors = prq_report::errors - errors_before;
      $display("%s: post %0d edges before the frame, first words after the resume left %0d (queue %0d), %0d (queue %0d), %0d errors",
               where, frame_edge - post_edge, resumed_left[lone][0], lone, resumed_left[joining][0],
               joining, errors);
      if (resumed_left[lone][0] == SEGMENT_LIMIT && resumed_left[joining][0] == 2 * SEGMENT_LIMIT)
        reached++;
      resumed_from = NEVER;
    end
    wait_queues_drained('{lone, joining}, 4000, "post starts list");
    spread_on = 0;
    round_reference = -1;
    $display("FIGURE %s_returns_as_traced %0d", label, reached);
    $display("FIGURE %s_spread_milli %0d", label, int'(spread_worst * 1000.0));
    $display("FIGURE %s_round_checks %0d", label, round_checked);
    drain();
  endtask

  task automatic post_starts_arm(int queue, int joining, int edges, int delay);
    hold_queue = queue;
    hold_left = 2 * SEGMENT_LIMIT;
    trigger_queue = queue;
    trigger_left = hold_left;
    trigger_delay = post_starts_classes == 8'h02 ? delay : delay + 8;
    trigger_classes = post_starts_classes == 8'h02 ? 8'h02 : 8'h04;
    post_after(queue, 4 * SEGMENT_LIMIT, edges, joining, 2 * SEGMENT_LIMIT);
  endtask

  // the second trace of the pause model's last_words_out, with posts kept from starting an emptied list. Queues A
  // (index 1) and B (index 0) of bank 0 are posted while class 1 is paused, A first, so the walk returns A as
  // round_end and each of A's words closes a round. grant_ready falls at B's first word and a frame follows A's
  // first word by a swept delay, so that A's closing second word is picked and the bank forms A's last word, which
  // takes it off the list, between the frame and the flush. The flush refunds B's candidate and then A's last word,
  // and A's taken-back word comes back after them. Both are posted again while paused, and after the resume A must
  // be granted between any two grants of B
  task automatic run_aside_sets_kept();
    int round_end_queue = queue_at(0, 1);
    int other = queue_at(0, 0);
    int remote = queue_at(1, 0);
    int watched [$];
    int delays [18] = '{0, 1, 2, 3, 0, 1, 2, 3, 4, 5, 0, 1, 2, 3, 0, 1, 2, 3};
    int depths [18] = '{3, 3, 3, 3, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6, 6};
    bit remotes [18] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1};
    int reached = 0;
    int reached_failing = 0;
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(round_end_queue, 64, 1);
    config_queue(other, 64, 1);
    config_queue(remote, 64, 1);
    watched = '{round_end_queue, other};
    order_watch(watched);
    ready_mode = READY_HIGH;

    foreach (delays[trial]) begin
      int delay = delays[trial];
      int depth = depths[trial];
      string where = $sformatf("aside sets kept %0d, %0d segments, %0s, pause %0d edges after the first word of queue %0d",
                               trial, depth, remotes[trial] ? "bank 1 busy" : "bank 1 idle", delay, round_end_queue);
      int errors_before = prq_report::errors;
      int errors;

      // a deep queue of bank 1 puts older words of the class ahead of A's in the take-back, so that the bank's
      // refunds commit before A's taken-back word arrives
      if (remotes[trial] && model.queues[remote].idle())
        post(remote, 8000000);
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(10);
      post(round_end_queue, 3 * SEGMENT_LIMIT);
      post(other, depth * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(ORDER_MARGIN + 16);
      hold_queue = other;
      hold_left = (depth - 1) * SEGMENT_LIMIT;
      trigger_queue = round_end_queue;
      trigger_left = 2 * SEGMENT_LIMIT;
      trigger_delay = delay;
      trigger_classes = 8'h02;
      pause_frame(8'h02, 0);
      wait_frames_sent();
      while (trigger_queue >= 0 && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      core_wait(30);
      hold_queue = -1;
      post(round_end_queue, 4 * SEGMENT_LIMIT);
      post(other, 4 * SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(30);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      resumed_watch(watched, core_edges);
      wait_resume(1, where, unmask);
      wait_queues_drained(watched, 4000, where);

      // A's closing word was picked when it comes back as A's parked word, one segment left, and B's next word
      // was not when B's first word after the resume carries the bytes posted in the pause
      errors = prq_report::errors - errors_before;
      $display("%s: first words after the resume, queue %0d left %0d and %0d, queue %0d left %0d, %0d errors",
               where, round_end_queue, resumed_left[round_end_queue][0], resumed_left[round_end_queue][1], other,
               resumed_left[other][0], errors);
      if (resumed_left[round_end_queue][0] == SEGMENT_LIMIT
          && resumed_left[other][0] == (depth + 2) * SEGMENT_LIMIT) begin
        reached++;
        if (errors > 0)
          reached_failing++;
      end
      resumed_from = NEVER;
      core_wait(20);
    end
    order_on = 0;
    $display("FIGURE aside_sets_kept_returns_as_traced %0d", reached);
    $display("FIGURE aside_sets_kept_returns_as_traced_failing %0d", reached_failing);
    $display("FIGURE aside_sets_kept_order_checks %0d", order_checked);
    drain();
  endtask

  // the late_removal_three trace of the pause model as it now ends. Queues A, B and C of bank 0 (indices 1, 0 and
  // 2) are posted in that order while class 1 is paused, so the walk returns A as round_end. grant_ready falls at
  // A's second word and a frame follows B's first word by a swept delay, so that B's second word waits in the
  // output stage, C's second word is picked and A's last word, which takes A off the list and closes the round, is
  // a candidate. A's refund rejoins held aside to follow B, and C's older taken-back word comes after it. All three
  // are posted again while paused, and after the resume each must be granted once between two grants of another
  task automatic run_aside_follows_first();
    int round_end_queue = queue_at(0, 1);
    int first = queue_at(0, 0);
    int last = queue_at(0, 2);
    int watched [$];
    int delays [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7};
    int depths [16] = '{3, 3, 3, 3, 3, 3, 3, 3, 6, 6, 6, 6, 6, 6, 6, 6};
    int reached = 0;
    int reached_failing = 0;
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(round_end_queue, 64, 1);
    config_queue(first, 64, 1);
    config_queue(last, 64, 1);
    watched = '{round_end_queue, first, last};
    order_watch(watched);
    ready_mode = READY_HIGH;

    foreach (delays[trial]) begin
      int delay = delays[trial];
      int depth = depths[trial];
      string where = $sformatf("aside follows first %0d, %0d segments, pause %0d edges after the first word of queue %0d",
                               trial, depth, delay, first);
      int errors_before = prq_report::errors;
      int errors;
      pause_frame(8'h02, 65535);
      wait_frames_sent();
      core_wait(10);
      post(round_end_queue, 3 * SEGMENT_LIMIT);
      post(first, depth * SEGMENT_LIMIT);
      post(last, depth * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(ORDER_MARGIN + 16);
      hold_queue = round_end_queue;
      hold_left = SEGMENT_LIMIT;
      trigger_queue = first;
      trigger_left = (depth - 1) * SEGMENT_LIMIT;
      trigger_delay = delay;
      trigger_classes = 8'h02;
      pause_frame(8'h02, 0);
      wait_frames_sent();
      while (trigger_queue >= 0 && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      core_wait(30);
      hold_queue = -1;
      post(round_end_queue, 4 * SEGMENT_LIMIT);
      post(first, 4 * SEGMENT_LIMIT);
      post(last, 4 * SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(30);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      resumed_watch(watched, core_edges);
      wait_resume(1, where, unmask);
      wait_queues_drained(watched, 4000, where);

      // B's and C's second words were picked when they come back as parked words, and A's last word was not when
      // A's first word after the resume carries the bytes posted in the pause
      errors = prq_report::errors - errors_before;
      $display("%s: first words after the resume left %0d (queue %0d), %0d (queue %0d), %0d (queue %0d), %0d errors",
               where, resumed_left[round_end_queue][0], round_end_queue, resumed_left[first][0], first,
               resumed_left[last][0], last, errors);
      if (resumed_left[round_end_queue][0] == 4 * SEGMENT_LIMIT
          && resumed_left[first][0] == (depth - 2) * SEGMENT_LIMIT
          && resumed_left[last][0] == (depth - 2) * SEGMENT_LIMIT) begin
        reached++;
        if (errors > 0)
          reached_failing++;
      end
      resumed_from = NEVER;
      core_wait(20);
    end
    order_on = 0;
    $display("FIGURE aside_follows_first_returns_as_traced %0d", reached);
    $display("FIGURE aside_follows_first_returns_as_traced_failing %0d", reached_failing);
    $display("FIGURE aside_follows_first_order_checks %0d", order_checked);
  endtask

  // class 4 with two one-segment queues in bank 1 and a lone reference queue in bank 0, and class 2 with 40
  // queues in bank 1, both paused. Class 4 resumes first and class 2 a few edges later, so that bank 1's walk of
  // class 2 can come between the end of its class-4 walk and its first class-4 word. Bank 0 has formed its
  // words by then, and the class round may not move on until bank 1's first word is in. Class 0 keeps banks 2 and
  // 3 busy, so that the grant port has work while class 4 waits on its round
  task automatic run_late_bank_resume();
    int reference = queue_at(0, 0);
    int crowd [$];
    int offsets [8] = '{2, 4, 6, 8, 10, 12, 14, 16};
    int unmask;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h14);
    config_rate_begin();
    config_queue(reference, 64, 4);
    for (int index = 0; index < 2; index++) begin
      config_queue(queue_at(1, index), 64, 4);
      crowd.push_back(queue_at(1, index));
    end
    for (int index = 2; index < 42; index++)
      config_queue(queue_at(1, index), 64, 2);
    for (int bank = 2; bank < 4; bank++)
      config_queue(queue_at(bank, 0), 64, 0);
    config_rate_end();
    for (int bank = 2; bank < 4; bank++)
      traffic_add(queue_at(bank, 0), 48 * 1024, 16 * 1024, 32 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    foreach (crowd[i])
      post(crowd[i], 4000000);
    for (int index = 2; index < 42; index++)
      post(queue_at(1, index), 1000000);
    wait_posts_sent();
    post(reference, 4000000);
    wait_posts_sent();
    core_wait(100);
    round_watch(reference, crowd);

    foreach (offsets[trial]) begin
      string where = $sformatf("late bank resume %0d, class 2 resumed %0d edges after class 4", trial, offsets[trial]);
      longint xon;
      pause_frame(8'h14, 65535);
      wait_frames_sent();
      core_wait(60);
      xon = core_edges + 4;
      pause_frame(8'h10, 0, xon);
      pause_frame(8'h04, 0, xon + offsets[trial]);
      wait_frames_sent();
      wait_resume(4, where, unmask);
      core_wait(200);
    end
    round_reference = -1;
    traffic_on = 0;
    $display("FIGURE late_bank_round_checks %0d", round_checked);
    traffic_clear();
    drain();
  endtask

  // deficits of one bank's queues of one class, followed from the grants. A visit ends at the grant of another
  // queue, and the deficit it leaves must not cover the queue's next segment. A pause leaves every deficit as the
  // last granted word left it, so the rule runs on across pauses. A queue counts as listed from its first grant
  // until its backlog runs out, and one queue may turn over into its next visit only while no other is listed.
  // A queue that fails is no longer judged until its backlog runs out, since its deficit is then unknown
  int deficit_queues [$];
  bit deficit_on = 0;
  int deficit_last = -1;
  bit deficit_listed [NUM_QUEUES];
  longint deficit_value [NUM_QUEUES];
  longint deficit_start [NUM_QUEUES];
  bit deficit_lost [NUM_QUEUES];
  int deficit_checked = 0;
  int deficit_misses = 0;

  function automatic void deficit_clear();
    deficit_on = 0;
    deficit_last = -1;
    deficit_checked = 0;
    deficit_misses = 0;
    deficit_queues.delete();
    foreach (deficit_listed[q]) begin
      deficit_listed[q] = 0;
      deficit_lost[q] = 0;
      deficit_value[q] = 0;
      deficit_start[q] = 0;
    end
  endfunction

  function automatic void deficit_watch(int queues [$]);
    deficit_clear();
    deficit_queues = queues;
    deficit_on = 1;
  endfunction

  function automatic longint deficit_next_segment(int queue);
    longint backlog = model.queues[queue].outstanding();
    return backlog < SEGMENT_LIMIT ? backlog : SEGMENT_LIMIT;
  endfunction

  function automatic void deficit_miss(int queue, string text);
    fail("visit_deficit", text);
    deficit_lost[queue] = 1;
    deficit_misses++;
  endfunction

  function automatic void deficit_granted(int queue, int bytes);
    int last = deficit_last;
    int waiting = -1;
    foreach (deficit_queues[i])
      if (deficit_queues[i] != queue && deficit_listed[deficit_queues[i]])
        waiting = deficit_queues[i];

    // visit end of the queue granted before
    if (last >= 0 && last != queue && deficit_listed[last]) begin
      if (!deficit_lost[last] && deficit_value[last] >= deficit_next_segment(last))
        deficit_miss(last, $sformatf("queue %0d left its visit with %0d bytes of deficit (the visit began with %0d), which covers its next segment of %0d bytes, and queue %0d was granted",
                                     last, deficit_value[last], deficit_start[last], deficit_next_segment(last), queue));
      deficit_value[last] += model.registers.quantum_bytes(last);
    end

    // join, visit start or turn-over of a lone queue
    if (!deficit_listed[queue]) begin
      deficit_listed[queue] = 1;
      deficit_value[queue] = model.registers.quantum_bytes(queue);
      deficit_start[queue] = deficit_value[queue];
    end else if (last != queue) begin
      deficit_start[queue] = deficit_value[queue];
    end else if (deficit_value[queue] < bytes && waiting >= 0) begin
      if (!deficit_lost[queue])
        deficit_miss(queue, $sformatf("queue %0d granted a segment of %0d bytes with %0d bytes of deficit left in a visit that began with %0d, while queue %0d waits on the list",
                                      queue, bytes, deficit_value[queue], deficit_start[queue], waiting));
      deficit_value[queue] = bytes;
    end else if (deficit_value[queue] < bytes) begin
      deficit_value[queue] += model.registers.quantum_bytes(queue);
      deficit_start[queue] = deficit_value[queue];
    end
    if (deficit_value[queue] < bytes) begin
      if (!deficit_lost[queue])
        deficit_miss(queue, $sformatf("queue %0d starts a visit with %0d bytes of deficit and is granted %0d", queue,
                                      deficit_value[queue], bytes));
      deficit_value[queue] = bytes;
    end
    deficit_value[queue] -= bytes;
    if (model.queues[queue].idle()) begin
      deficit_listed[queue] = 0;
      deficit_lost[queue] = 0;
    end
    deficit_last = queue;
    deficit_checked++;
  endfunction

  always @(core_step) begin
    if (deficit_on && core_judging && model != null && previous_taken)
      foreach (deficit_queues[i])
        if (deficit_queues[i] == previous_data[10:0])
          deficit_granted(previous_data[10:0], previous_data[26:14]);
  end

  // one bank and one class. Queue A has a quantum of 175 units (11,200 bytes), so that its visits give two or three
  // segments, and queue B one segment a visit. grant_ready lets a grant through about every 50 cycles, so words of
  // several visits of A wait in the output stage when the class is paused. Each trial posts both queues, sends two
  // to four pauses, each resumed 5 to 60 cycles later, then raises grant_ready and drains them
  task automatic run_pause_deficit_returns();
    int wide = queue_at(0, 0);
    int narrow = queue_at(0, 1);
    int pairs [10] = '{2, 2, 3, 3, 4, 4, 2, 3, 4, 2};
    int gaps [10][4] = '{'{5, 30, 0, 0}, '{60, 12, 0, 0}, '{8, 25, 45, 0}, '{40, 5, 20, 0}, '{5, 15, 35, 60},
                         '{50, 10, 5, 25}, '{20, 20, 0, 0}, '{15, 55, 8, 0}, '{10, 30, 20, 5}, '{45, 6, 0, 0}};
    int spaces [10][3] = '{'{120, 0, 0}, '{350, 0, 0}, '{60, 200, 0}, '{400, 90, 0}, '{30, 150, 300},
                           '{250, 40, 120}, '{10, 0, 0}, '{180, 380, 0}, '{75, 220, 15}, '{390, 0, 0}};
    int unmask;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(wide, 175, 1);
    config_queue(narrow, 64, 1);
    deficit_watch('{wide, narrow});

    foreach (pairs[trial]) begin
      string where = $sformatf("pause deficit returns %0d, %0d pauses", trial, pairs[trial]);
      int errors_before = prq_report::errors;
      longint at_edge;
      ready_mode = READY_RANDOM;
      ready_percent = 2;
      post(wide, 120000);
      wait_posts_sent();
      core_wait(150);
      post(narrow, 120000);
      wait_posts_sent();
      at_edge = core_edges + 100;
      for (int pair = 0; pair < pairs[trial]; pair++) begin
        pause_frame(8'h02, 30000, at_edge);
        at_edge += gaps[trial][pair];
        pause_frame(8'h02, 0, at_edge);
        if (pair + 1 < pairs[trial])
          at_edge += spaces[trial][pair];
      end
      wait_frames_sent();
      ready_mode = READY_HIGH;
      wait_resume(1, where, unmask);
      wait_queues_drained('{wide, narrow}, 4000, where);
      $display("%s: %0d errors", where, prq_report::errors - errors_before);
      core_wait(20);
    end
    deficit_on = 0;
    $display("FIGURE pause_deficit_returns_checks %0d", deficit_checked);
    $display("FIGURE pause_deficit_returns_misses %0d", deficit_misses);
    drain();
  endtask

  // one bank and one class at one segment a visit. Queue 0 is posted two segments and queues 1 to 12 one short
  // segment each, 45 cycles apart, with grant_ready low, so that the bank forms queue 0's two words and one word
  // each of queues 1 to 10 while queue 0's first word waits on the grant port. The pause takes back the words
  // formed behind it, queue 0's second word the oldest of them, and after the resume the queues must be granted in
  // the order they joined. Trial 0 has no pause, and the later ones move the pause and the resume
  task automatic run_refund_entry_order();
    int queues [$];
    int expected [$];
    bit paused [6] = '{0, 1, 1, 1, 1, 1};
    int delays [6] = '{145, 145, 120, 170, 145, 145};
    int gaps [6] = '{51, 51, 51, 51, 10, 150};
    int presented = 0;
    int misses = 0;
    watchdog_cycles = 20000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    for (int index = 0; index < 13; index++) begin
      queues.push_back(queue_at(0, index));
      config_queue(queues[index], 64, 1);
    end
    expected = '{queues[0]};
    foreach (queues[i])
      expected.push_back(queues[i]);
    join_log_bank = 0;
    join_log_class = 1;

    foreach (paused[trial]) begin
      string where = paused[trial] ? $sformatf("refund entry order %0d, pause %0d cycles after the last post, resume %0d later",
                                               trial, delays[trial], gaps[trial])
                                   : $sformatf("refund entry order %0d, no pause", trial);
      string seen = "";
      longint at_edge;
      bit wrong = 0;
      ready_mode = READY_LOW;
      join_log.delete();
      join_log_on = 1;
      post(queues[0], 2 * SEGMENT_LIMIT);
      wait_posts_sent();
      for (int i = 1; i < 13; i++) begin
        core_wait(45);
        post(queues[i], 311 * i);
        wait_posts_sent();
      end
      at_edge = core_edges + delays[trial];
      if (paused[trial]) begin
        pause_frame(8'h02, 65535, at_edge);
        pause_frame(8'h02, 0, at_edge + gaps[trial]);
        wait_until_edge(at_edge);
        if (grant_valid === 1'b1 && grant_data[10:0] == queues[0] && grant_data[47:27] == SEGMENT_LIMIT)
          presented++;
        wait_frames_sent();
        at_edge += gaps[trial];
      end
      wait_until_edge(at_edge + 420);
      ready_mode = READY_HIGH;
      wait_queues_drained(queues, 2000, where);
      core_wait(4);
      join_log_on = 0;

      foreach (join_log[i])
        seen = {seen, $sformatf(" %0d", join_log[i] / NUM_BANKS)};
      if (join_log.size() != expected.size())
        wrong = 1;
      else
        foreach (expected[i])
          if (join_log[i] != expected[i])
            wrong = 1;
      if (wrong) begin
        misses++;
        fail("entry_order", $sformatf("%s: bank 0 granted the indices%0s, and the queues joined as index 0 with two segments, then 1 to 12",
                                      where, seen));
      end
      $display("%s: grants by index%0s", where, seen);
      core_wait(20);
    end
    $display("FIGURE refund_entry_order_presented %0d", presented);
    $display("FIGURE refund_entry_order_misses %0d", misses);
    drain();
  endtask

  // late_bank_resume with eight class-4 queues in bank 1 in place of two (late_bank_two keeps two, and
  // late_bank_mirror puts two in bank 0 and the reference in bank 1), and the reference queue posted ahead of the
  // crowd, so that the reference bank runs the class's rounds alone until they join. Bank 1's rounds of class 4 are
  // then eight grants long against one in bank 0, and its class-4 words are formed no faster than they are granted
  task automatic run_late_bank_eight(int crowd_size = 8, int crowd_bank = 1);
    string name = crowd_size == 8 ? "late_bank_eight" : crowd_bank == 1 ? "late_bank_two" : "late_bank_mirror";
    int reference_bank = 1 - crowd_bank;
    int reference = queue_at(reference_bank, 0);
    int crowd [$];
    int offsets [8] = '{2, 4, 6, 8, 10, 12, 14, 16};
    int unmask;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h14);
    config_rate_begin();
    config_queue(reference, 64, 4);
    for (int index = 0; index < crowd_size; index++) begin
      config_queue(queue_at(crowd_bank, index), 64, 4);
      crowd.push_back(queue_at(crowd_bank, index));
    end
    for (int index = 8; index < 48; index++)
      config_queue(queue_at(crowd_bank, index), 64, 2);
    for (int bank = 2; bank < 4; bank++)
      config_queue(queue_at(bank, 0), 64, 0);
    config_rate_end();
    for (int bank = 2; bank < 4; bank++)
      traffic_add(queue_at(bank, 0), 48 * 1024, 16 * 1024, 32 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    post(reference, 4000000);
    foreach (crowd[i])
      post(crowd[i], 4000000);
    for (int index = 8; index < 48; index++)
      post(queue_at(crowd_bank, index), 1000000);
    wait_posts_sent();
    core_wait(100);
    round_watch(reference, crowd);

    foreach (offsets[trial]) begin
      string where = $sformatf("%s %0d, class 2 resumed %0d edges after class 4", name, trial, offsets[trial]);
      longint xon;
      pause_frame(8'h14, 65535);
      wait_frames_sent();
      core_wait(60);
      xon = core_edges + 4;
      pause_frame(8'h10, 0, xon);
      pause_frame(8'h04, 0, xon + offsets[trial]);
      wait_frames_sent();
      wait_resume(4, where, unmask);
      core_wait(200);
    end
    round_reference = -1;
    traffic_on = 0;
    $display("FIGURE %s_round_checks %0d", name, round_checked);
    traffic_clear();
    drain();
  endtask

  // a word waits on the grant port with grant_ready low when core_rst_n falls between edges n and n + 1, and
  // grant_ready is high from edge n + 3 on. The waiting word is taken at n + 3, before the reset acts. From that
  // edge on grant_valid must be low, so no word is taken at n + 4 or later. The fall is swept over four points of
  // the core cycle
  task automatic run_grant_reset_edge();
    int queue = queue_at(2, 3);
    real points [4] = '{0.0, 0.010, 0.300, 0.600};
    watchdog_cycles = 20000;
    config_queue(queue, 64, 0);
    foreach (points[trial]) begin
      real before_edge_ns = points[trial] > 0.0 ? points[trial] : core_period_ns * 0.33;
      string where = $sformatf("grant reset edge %0d, core_rst_n falls %0.3f ns before edge n + 1", trial,
                               before_edge_ns);
      longint third;
      int waited = 0;
      ready_mode = READY_LOW;
      post(queue, 3 * SEGMENT_LIMIT);
      wait_posts_sent();
      while (grant_valid !== 1'b1 && waited < 200) begin
        core_wait(1);
        waited++;
      end
      if (grant_valid !== 1'b1)
        fail("bench_sequence", $sformatf("%s: no word waits on the grant port", where));
      core_wait(3);
      core_reset_assert(points[trial]);
      third = core_fall_edge + 2;
      wait_until_edge(third - 2);
      ready_mode = READY_HIGH;
      for (longint edge_number = third; edge_number < third + 4; edge_number++) begin
        wait_until_edge(edge_number);
        if (grant_valid !== 1'b0)
          fail("grant_reset_edge", $sformatf("%s: grant_valid %b after edge n + %0d with word %h, so a DMA takes it at edge n + %0d",
                                             where, grant_valid, edge_number - core_fall_edge + 1, grant_data,
                                             edge_number - core_fall_edge + 2));
      end
      core_wait(4);
      core_reset_release();
      wait_for_enq_ready(INIT_LIMIT_CYCLES);
      core_wait(20);
    end
    drain(4000);
  endtask

  // the frames that leave while ring_reset_edge runs: nothing from the third ring edge after ring_rst_n falls,
  // and no frame cut short except at that edge
  bit ring_edge_on = 0;
  int ring_edge_length = 0;
  int ring_edge_index = 0;
  logic [15:0] ring_edge_header = '0;
  string ring_edge_where = "";

  always @(ring_step) begin
    bit valid;
    if (ring_edge_on && model != null) begin
      valid = ring_out_valid === 1'b1;
      if (valid && ring_edges >= ring_fall_edge + 2 && ring_edges <= ring_end_edge)
        fail("ring_reset_edge", $sformatf("%s: ring_out_valid high with flit %h after ring edge %0d of the reset",
                                          ring_edge_where, ring_out_data, ring_edges - ring_fall_edge + 1));
      if (ring_edge_index < ring_edge_length) begin
        if (valid) begin
          ring_edge_index++;
        end else begin
          if (ring_edges != ring_fall_edge + 2)
            fail("ring_partial_response", $sformatf("%s: frame with header %h stopped after %0d of %0d flits, at ring edge %0d of the reset",
                                                    ring_edge_where, ring_edge_header, ring_edge_index,
                                                    ring_edge_length, ring_edges - ring_fall_edge + 1));
          ring_edge_length = 0;
          ring_edge_index = 0;
        end
      end else if (valid) begin
        ring_edge_header = ring_out_data;
        ring_edge_length = ring_length(ring_out_data);
        ring_edge_index = 1;
      end
    end
  end

  // a register read is outstanding when ring_rst_n falls 0 to 9 ring cycles after the request's last flit, at
  // three points of the ring cycle, so that the reset meets the response at every step of its forming and sending
  task automatic run_ring_reset_edge();
    int queue = queue_at(1, 2);
    real points [3] = '{0.0, 0.010, 4.0};
    watchdog_cycles = 60000;
    config_queue(queue, 77, 3);

    // the watch starts a cycle after the write's response, whose last flit may still be in view at this step
    ring_wait(2);
    ring_edge_length = 0;
    ring_edge_index = 0;
    ring_edge_on = 1;
    for (int offset = 0; offset < 10; offset++) begin
      foreach (points[point]) begin
        real before_edge_ns = points[point] > 0.0 ? points[point] : RING_PERIOD_NS * 0.29;
        int errors_before = prq_report::errors;
        ring_edge_where = $sformatf("ring_rst_n falls %0d ring cycles after the request's last flit, %0.3f ns before the edge",
                                    offset, before_edge_ns);
        background_access(RING_READ, queue, 16'h0000);
        while (ring_edges < own_last_edge + offset - 1)
          ring_wait(1);
        ring_reset_assert(points[point]);
        ring_wait(5);
        ring_reset_release();
        wait_background();
        while (ring_edges <= ring_end_edge + 2)
          ring_wait(1);
        $display("%s: response %0s, %0d errors", ring_edge_where, own_done ? "received" : "cut",
                 prq_report::errors - errors_before);
      end
    end
    ring_edge_on = 0;
    reg_check(queue);
  endtask

  // grants of watched queues in one bank and class, checked visit by visit for one of them. A visit serves
  // segments while its deficit covers them and stops at the first that it does not cover, when the quantum is
  // added. A word that leaves zero backlog ends the queue's membership, and its next word starts a visit with the
  // quantum alone. The first miss ends the check, since the deficits after it are unknown
  function automatic void check_visits(int queue, string where);
    longint quantum = model.registers.quantum_bytes(queue);
    longint deficit = 0;
    longint next_segment = 0;
    bit joining = 1;
    bit open = 0;
    int visit = 0;
    int segments = 0;
    foreach (watched_words[i]) begin
      logic [47:0] word = watched_words[i];
      longint bytes = word[26:14];
      longint left = word[47:27];
      if (word[10:0] != queue) begin
        open = 0;
        continue;
      end
      if (!open) begin
        if (joining) begin
          deficit = quantum;
        end else begin
          if (deficit >= next_segment) begin
            fail("dwrr_visit", $sformatf("%s: queue %0d visit %0d ended with deficit %0d, which covers its next segment of %0d bytes",
                                         where, queue, visit, deficit, next_segment));
            return;
          end
          deficit += quantum;
        end
        joining = 0;
        open = 1;
        visit++;
        segments = 0;
      end
      segments++;
      if (bytes > deficit) begin
        fail("dwrr_visit", $sformatf("%s: queue %0d visit %0d segment %0d of %0d bytes with deficit %0d (quantum %0d)",
                                     where, queue, visit, segments, bytes, deficit, quantum));
        return;
      end
      deficit -= bytes;
      next_segment = left < SEGMENT_LIMIT ? left : SEGMENT_LIMIT;
      if (left == 0) begin
        joining = 1;
        open = 0;
      end
    end
  endfunction

  // queue A (quantum 7,232 bytes) is idle beside a backlogged queue B in bank 0, class 0, and gets a post of 1,058
  // bytes and one of 29,488 bytes a few edges later. When the second post comes after A's word of 1,058 bytes is
  // formed, that word ends A's membership, and A's next visit starts with its quantum alone and gives one segment.
  // The gap between the two posts is swept around 4 edges
  task automatic run_refill_before_end();
    int refilled = queue_at(0, 1);
    int busy = queue_at(0, 0);
    int gaps [10] = '{4, 1, 2, 3, 5, 6, 7, 8, 10, 12};
    int reached = 0;
    watchdog_cycles = 40000;
    config_queue(refilled, 113, 0);
    config_queue(busy, 64, 0);
    ready_mode = READY_HIGH;
    post(busy, 1500000);
    wait_posts_sent();
    core_wait(60);
    watched.delete();
    watched[refilled] = 1;
    watched[busy] = 1;
    foreach (gaps[trial]) begin
      string where = $sformatf("refill before end %0d, posts %0d edges apart", trial, gaps[trial]);
      watched_words.delete();
      post(refilled, 1058);
      for (int edge_number = 1; edge_number < gaps[trial]; edge_number++)
        post_fifo.push_back('0);
      post(refilled, 29488);
      wait_posts_sent();
      wait_queues_drained('{refilled}, 4000, where);
      foreach (watched_words[i])
        if (watched_words[i][10:0] == refilled && watched_words[i][26:14] == 1058 && watched_words[i][47:27] == 0)
          reached++;
      check_visits(refilled, where);
      core_wait(20);
    end
    watched.delete();
    $display("FIGURE refill_before_end_emptied_first %0d", reached);
    drain();
  endtask

  // queue A in class 0 (weight 1) gets 28,424 bytes with grant_ready low, so the bank forms its words and A leaves
  // its list while they wait. A is then written to class 7 (weight 255) and posted 1,524 bytes, and grant_ready
  // rises 100 cycles later. A's segments must be granted in order, the class-0 words before the class-7 one, and a
  // post once they are all granted joins class 7. One queue in each of four banks
  task automatic run_class_change_out();
    int banks [4] = '{3, 0, 5, 4};
    watchdog_cycles = 40000;
    reg_write(ADDRESS_ETS_WEIGHT + 0, 1);
    reg_write(ADDRESS_ETS_WEIGHT + 7, 255);
    watched.delete();
    foreach (banks[trial]) begin
      int queue = queue_at(banks[trial], 5);
      string where = $sformatf("class change out %0d, queue %0d", trial, queue);
      longint granted_first = 0;
      bit moved = 0;
      watched[queue] = 1;
      watched_words.delete();
      config_queue(queue, 64, 0);
      ready_mode = READY_LOW;
      post(queue, 28424);
      wait_posts_sent();
      core_wait(60);
      config_queue(queue, 64, 7);
      post(queue, 1524);
      wait_posts_sent();
      core_wait(100);
      ready_mode = READY_HIGH;
      wait_queues_drained('{queue}, 4000, where);
      foreach (watched_words[i]) begin
        if (watched_words[i][13:11] == 7 && !moved) begin
          moved = 1;
          if (granted_first != 28424)
            fail("segment_order", $sformatf("%s: the class-7 word of %0d bytes granted after %0d of the 28424 bytes posted in class 0",
                                            where, watched_words[i][26:14], granted_first));
        end
        if (!moved)
          granted_first += watched_words[i][26:14];
      end

      // every word of the old class is granted, so the next post joins class 7
      watched_words.delete();
      post(queue, 1000);
      wait_posts_sent();
      wait_queues_drained('{queue}, 4000, where);
      foreach (watched_words[i])
        if (watched_words[i][13:11] != 7)
          fail("class_after_change", $sformatf("%s: a post after the old words were granted gave a word of class %0d",
                                               where, watched_words[i][13:11]));
      watched.delete();
      core_wait(20);
    end
    drain();
  endtask

  // a queue of bank 4, alone in its old class, gets 28,424 bytes with grant_ready low and is written to class 7
  // once every word is formed. grant_ready rises and falls again at the word with a set left value, so that some
  // old words are granted and the rest wait, and a post follows. It joins from idle while old segments are out, so
  // it must take the old class, and grant_ready stays low 40 cycles more to place the join before the next grant.
  // A post after the queue is drained must join class 7. Every old class from 0 to 6, at three hold points
  task automatic run_class_change_posts();
    longint hold_lefts [3] = '{20232, 7944, 0};
    watchdog_cycles = 60000;
    for (int trial = 0; trial < 21; trial++) begin
      int old_class = trial / 3;
      int queue = queue_at(4, 8 + trial);
      string where = $sformatf("class change posts %0d, queue %0d from class %0d, held at left %0d", trial, queue,
                               old_class, hold_lefts[trial % 3]);
      watched.delete();
      watched[queue] = 1;
      watched_words.delete();
      config_queue(queue, 64, old_class);
      ready_mode = READY_LOW;
      post(queue, 28424);
      wait_posts_sent();
      core_wait(60);
      config_queue(queue, 64, 7);
      core_wait(20);
      ready_mode = READY_HIGH;
      hold_at(queue, hold_lefts[trial % 3], where);
      post(queue, 1524);
      wait_posts_sent();
      core_wait(40);
      ready_mode = READY_HIGH;
      wait_queues_drained('{queue}, 4000, where);
      foreach (watched_words[i])
        if (watched_words[i][13:11] != old_class)
          fail("class_before_drain", $sformatf("%s: a post that joined with old segments out gave a word of class %0d",
                                               where, watched_words[i][13:11]));

      watched_words.delete();
      post(queue, 1000);
      wait_posts_sent();
      wait_queues_drained('{queue}, 4000, where);
      foreach (watched_words[i])
        if (watched_words[i][13:11] != 7)
          fail("class_after_change", $sformatf("%s: a post after the old words were granted gave a word of class %0d",
                                               where, watched_words[i][13:11]));
      watched.delete();
      core_wait(20);
    end
    drain();
  endtask

  // one class, every quantum 4,096 bytes. Bank 0 holds one deep queue and bank 1 eight, all grantable, and after
  // 200 cycles bank 1's queues are offered a post of 4,096 bytes in every cycle for 3,000 cycles. The grant port
  // must present a word in every cycle
  task automatic run_posts_at_limit();
    int lone = queue_at(0, 0);
    int crowd [$];
    longint idle_before;
    watchdog_cycles = 40000;
    config_queue(lone, 64, 0);
    for (int index = 0; index < 8; index++) begin
      config_queue(queue_at(1, index), 64, 0);
      crowd.push_back(queue_at(1, index));
    end
    ready_mode = READY_HIGH;
    post(lone, POST_LIMIT);
    foreach (crowd[i])
      post(crowd[i], 2000000);
    wait_posts_sent();
    core_wait(200);
    idle_before = model.idle_cycles;
    for (int i = 0; i < 3000; i++)
      post(crowd[i % crowd.size()], SEGMENT_LIMIT);
    core_wait(3000);
    post_fifo.delete();
    $display("FIGURE posts_at_limit_idle_slots %0d", model.idle_cycles - idle_before);
    drain();
  endtask

  // with every class enabled, a frame pauses a class that has no queue and another resumes it 50 cycles later.
  // Nothing is parked at the XON edge, so UNMASK_TIME must read 0. Each class in turn
  task automatic run_unmask_nothing_parked();
    logic [15:0] value;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      pause_frame(8'h01 << c, 5000);
      wait_frames_sent();
      core_wait(50);
      pause_frame(8'h01 << c, 0);
      wait_frames_sent();
      core_wait(50);
      reg_read(ADDRESS_UNMASK_TIME, value);
      if (value != 0)
        fail("unmask_time", $sformatf("UNMASK_TIME %0d after a resume of class %0d with nothing parked", value, c));
    end
  endtask

  // newly presented words of one class. Armed, the watcher sends a pause frame of that class a set number of
  // edges after the next of them, and it keeps the last edge at which one rose while the class was paused
  int mask_class = -1;
  bit mask_armed = 0;
  int mask_delay = 0;
  bit mask_seen_valid = 0;
  bit mask_seen_taken = 0;
  longint mask_last_edge = -1;

  always @(core_step) begin
    bit fresh;
    if (core_judging && model != null) begin
      fresh = previous_valid && (!mask_seen_valid || mask_seen_taken);
      if (fresh && mask_class >= 0 && previous_data[13:11] == mask_class) begin
        if (model.pause.paused(mask_class) && core_edges >= model.pause.pause_start[mask_class])
          mask_last_edge = core_edges;
        if (mask_armed) begin
          pause_frame(8'h01 << mask_class, 65535, core_edges + 2 + mask_delay);
          mask_armed = 0;
        end
      end
      mask_seen_valid = previous_valid;
      mask_seen_taken = previous_taken;
    end
  end

  // class 3 is kept backlogged and paused 2 to 11 edges after one of its words rises, which puts the frame at
  // every offset against the class's presentations. The stages give class 3 the port alone, share it evenly with
  // class 1, give it a quarter of it, and share it evenly with grant_ready low a quarter of the time. The figure of
  // a pause is as the interface specification defines pause_mask_cycles
  task automatic pause_mask_sweep(output int worst);
    int sweep_queues [2] = '{queue_at(0, 120), queue_at(1, 120)};
    int other_queues [2] = '{queue_at(2, 120), queue_at(3, 120)};
    int sweep_weights [4] = '{16, 16, 16, 16};
    int other_weights [4] = '{16, 16, 48, 16};
    int counts [8] = '{default: 0};
    worst = 0;
    reg_write(ADDRESS_PAUSE_ENABLE, model.registers.pause_enable | 8'h08);
    foreach (sweep_queues[i])
      config_queue(sweep_queues[i], 64, 3);
    foreach (other_queues[i])
      config_queue(other_queues[i], 64, 1);

    // one post a queue, because posts to a loaded queue of a one-queue bank can take the slot of its visit end
    // and leave a grant cycle empty
    foreach (sweep_queues[i])
      post(sweep_queues[i], 8000000);
    mask_class = 3;
    for (int stage = 0; stage < 4; stage++) begin
      reg_write(ADDRESS_ETS_WEIGHT + 3, sweep_weights[stage]);
      reg_write(ADDRESS_ETS_WEIGHT + 1, other_weights[stage]);
      if (stage == 1)
        foreach (other_queues[i])
          post(other_queues[i], 6000000);
      ready_mode = stage == 3 ? READY_RANDOM : READY_HIGH;
      ready_percent = 75;
      core_wait(200);
      for (int delay = 0; delay < 10; delay++) begin
        longint frame_edge;
        int figure;
        mask_last_edge = -1;
        mask_delay = delay;
        mask_armed = 1;
        while (mask_armed && core_edges < watchdog_cycles)
          core_wait(1);
        wait_frames_sent();
        frame_edge = model.pause.pause_start[3];
        core_wait(40);
        figure = mask_last_edge >= frame_edge ? int'(mask_last_edge - frame_edge) + 1 : 0;
        $display("pause mask sweep stage %0d: frame at edge %0d, %0d edges after a class-3 word rose, last class-3 word at edge %0d, figure %0d",
                 stage, frame_edge, delay + 2, mask_last_edge, figure);
        counts[figure < 7 ? figure : 7]++;
        if (figure > worst)
          worst = figure;
        pause_frame(8'h08, 0);
        wait_frames_sent();
        core_wait(60);
      end
    end
    mask_class = -1;
    foreach (counts[figure])
      if (counts[figure] != 0)
        $display("pause mask sweep: figure %0d in %0d pauses", figure, counts[figure]);
  endtask

  task automatic run_pause_mask_sweep();
    int worst;
    watchdog_cycles = 60000;
    pause_mask_sweep(worst);
    $display("FIGURE pause_mask_sweep_cycles %0d", worst);
    if (worst > MASK_FIGURE_LIMIT)
      fail("pause_mask_figure", $sformatf("pause_mask_cycles %0d in the sweep", worst));
    drain();
  endtask

  // grant_ready falls a set number of edges after the word of a queue with a set left value is presented, so that
  // word is still granted, and a pause frame of the classes named follows it by another
  int fall_queue = -1;
  longint fall_left = 0;
  int fall_ready_delay = 0;
  int fall_pause_delay = 0;
  bit [7:0] fall_classes = '0;
  longint fall_seen = -1;

  always @(core_step) begin
    if (fall_queue >= 0 && core_judging && model != null) begin
      if (fall_seen < 0 && grant_valid === 1'b1 && grant_data[10:0] == fall_queue && grant_data[47:27] == fall_left) begin
        fall_seen = core_edges;
        pause_frame(fall_classes, 65535, core_edges + 2 + fall_pause_delay);
      end
      if (fall_seen >= 0 && core_edges >= fall_seen + fall_ready_delay) begin
        ready_mode = READY_LOW;
        fall_queue = -1;
      end
    end
  end

  // the first presentation and the first grant of each queue of a trial, as edges
  int first_seen_queues [$];
  longint first_presented [NUM_QUEUES];
  longint first_taken [NUM_QUEUES];
  longint first_posted [NUM_QUEUES];

  function automatic void first_seen_watch(int queues [$]);
    first_seen_queues = queues;
    foreach (queues[i]) begin
      first_presented[queues[i]] = -1;
      first_taken[queues[i]] = -1;
      first_posted[queues[i]] = -1;
    end
  endfunction

  always @(core_step) begin
    int queue;
    if (first_seen_queues.size() > 0 && core_judging && model != null && enq_taken_last) begin
      queue = enq_data[10:0];
      foreach (first_seen_queues[i])
        if (first_seen_queues[i] == queue && first_posted[queue] < 0)
          first_posted[queue] = core_edges;
    end
    if (first_seen_queues.size() > 0 && core_judging && model != null && grant_valid === 1'b1) begin
      queue = grant_data[10:0];
      foreach (first_seen_queues[i])
        if (first_seen_queues[i] == queue) begin
          if (first_presented[queue] < 0)
            first_presented[queue] = core_edges;
          if (first_taken[queue] < 0 && previous_taken)
            first_taken[queue] = core_edges + 1;
        end
    end
  end

  // one segment a visit, one queue of the class in each of two banks. Once both have had a visit, one can lead the
  // other by two rounds at most either way (interface specification, Scheduling), so between two grants of the
  // reference queue the watched queue is granted five times at most, and the reference five times between two
  // grants of the watched queue. The counts restart when the watched queue is drained, since a join may place its
  // first visit further off
  localparam int WINDOW_LIMIT = 5;

  int window_reference = -1;
  int window_queues [$];
  int window_count [NUM_QUEUES];
  int window_reference_count [NUM_QUEUES];
  bit window_granted [NUM_QUEUES];
  int window_worst = 0;

  function automatic void window_watch(int reference, int queues [$]);
    window_reference = reference;
    window_queues = queues;
    window_worst = 0;
    foreach (queues[i]) begin
      window_count[queues[i]] = 0;
      window_reference_count[queues[i]] = 0;
      window_granted[queues[i]] = 0;
    end
  endfunction

  always @(core_step) begin
    int queue;
    if (window_reference >= 0 && core_judging && model != null && previous_taken) begin
      queue = previous_data[10:0];
      if (queue == window_reference) begin
        foreach (window_queues[i]) begin
          if (window_count[window_queues[i]] > WINDOW_LIMIT)
            fail("class_window", $sformatf("queue %0d (bank %0d) granted %0d times between two grants of queue %0d (bank %0d), one segment a visit",
                                           window_queues[i], bank_of(window_queues[i]), window_count[window_queues[i]],
                                           window_reference, bank_of(window_reference)));
          if (window_count[window_queues[i]] > window_worst)
            window_worst = window_count[window_queues[i]];
          window_count[window_queues[i]] = 0;
          window_reference_count[window_queues[i]]++;
        end
      end else begin
        foreach (window_queues[i])
          if (window_queues[i] == queue) begin
            if (window_granted[queue] && window_reference_count[queue] > WINDOW_LIMIT)
              fail("class_window", $sformatf("queue %0d (bank %0d) granted %0d times between two grants of queue %0d (bank %0d), one segment a visit",
                                             window_reference, bank_of(window_reference), window_reference_count[queue],
                                             queue, bank_of(queue)));
            if (window_granted[queue] && window_reference_count[queue] > window_worst)
              window_worst = window_reference_count[queue];
            window_reference_count[queue] = 0;
            window_granted[queue] = !model.queues[queue].idle();
            window_count[queue] = model.queues[queue].idle() ? 0 : window_count[queue] + 1;
          end
      end
    end
  end

  // the returned_words order of the pause model. Queue R of bank 1 is kept deep in class 1, one segment a visit, so
  // the class round steps while bank 0 has no queue of the class. After an idle spell queue A of bank 0 gets three
  // segments and starts the list, and queue B one segment behind it, so that the bank forms A's closing word and
  // then B's only word, which takes B off the list. grant_ready falls at A's first word, so that B's word waits
  // behind it, or once that word is granted, and a pause follows the word by a swept delay. The spell is swept in
  // steps of two edges, R's rate when alone, so that the list's own round lies at every distance from the class
  // round. A is posted again while paused, so it keeps bytes through the resume, and its visits are checked against
  // R's. At the port a trial meets the order when A's first word is presented before the frame and B's word only
  // after the pause has masked the class
  task automatic run_note_given_back();
    int first = queue_at(0, 1);
    int second = queue_at(0, 2);
    int remote = queue_at(1, 0);
    int ready_delays [$];
    int pause_delays [$];
    int spells [$];
    int pause_low = 1;
    int pause_top = 2;
    int met = 0;
    int missed = 0;
    int unmask;
    watchdog_cycles = 100000;
    void'($value$plusargs("note_pause_low=%d", pause_low));
    void'($value$plusargs("note_pause_top=%d", pause_top));
    for (int ready_delay = -1; ready_delay <= 0; ready_delay++)
      for (int pause_delay = pause_low; pause_delay <= pause_top; pause_delay++)
        for (int spell = 0; spell < 8; spell++) begin
          ready_delays.push_back(ready_delay);
          pause_delays.push_back(pause_delay);
          spells.push_back(40 + 2 * spell);
        end
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(first, 64, 1);
    config_queue(second, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;
    post(remote, 4000000);
    wait_posts_sent();
    core_wait(60);
    round_watch(remote, '{first});
    window_watch(remote, '{first});
    spread_watch('{first, remote});

    foreach (ready_delays[trial]) begin
      string where = $sformatf("note given back %0d, spell %0d, grant_ready %0s, pause %0d edges after A's first word",
                               trial, spells[trial], ready_delays[trial] < 0 ? "held at A's first word" : "low once it is granted",
                               pause_delays[trial]);
      int errors_before = prq_report::errors;
      longint frame_edge;
      bit order_met;
      if (model.queues[remote].outstanding() < 3000000)
        post(remote, 4000000);
      core_wait(spells[trial]);
      first_seen_watch('{first, second});
      if (ready_delays[trial] < 0) begin
        hold_queue = first;
        hold_left = 2 * SEGMENT_LIMIT;
        trigger_queue = first;
        trigger_left = 2 * SEGMENT_LIMIT;
        trigger_delay = pause_delays[trial];
        trigger_classes = 8'h02;
      end else begin
        fall_queue = first;
        fall_left = 2 * SEGMENT_LIMIT;
        fall_ready_delay = ready_delays[trial];
        fall_pause_delay = pause_delays[trial];
        fall_classes = 8'h02;
        fall_seen = -1;
      end
      post(first, 3 * SEGMENT_LIMIT);
      post(second, SEGMENT_LIMIT);
      wait_posts_sent();
      while ((fall_queue >= 0 || trigger_queue >= 0) && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      frame_edge = model.pause.pause_start[1];
      core_wait(30);
      hold_queue = -1;
      post(first, 8 * SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      wait_queues_drained('{first, second}, 4000, where);
      order_met = first_presented[first] >= 0 && first_presented[first] <= frame_edge
                  && first_presented[second] >= frame_edge + MASK_CYCLES;
      met += order_met;
      if (prq_report::errors != errors_before)
        missed++;
      $display("%s: frame at edge %0d, A's first word presented at %0d, B's at %0d, order %0s met, %0d errors",
               where, frame_edge, first_presented[first], first_presented[second], order_met ? "" : "not",
               prq_report::errors - errors_before);
      first_seen_queues.delete();
    end
    spread_on = 0;
    round_reference = -1;
    window_reference = -1;
    $display("FIGURE note_given_back_orders_met %0d", met);
    $display("FIGURE note_given_back_trials_failed %0d", missed);
    $display("FIGURE note_given_back_round_checks %0d", round_checked);
    $display("FIGURE note_given_back_window_worst %0d", window_worst);
    drain();
  endtask

  // the late_removal_pair order of the pause model. Queue R of bank 1 is kept deep in class 1, one segment a visit.
  // After an idle spell queue C of bank 0 gets one segment, whose word closes the round and empties the list, and a
  // swept number of edges later queue A gets three segments and queue B one, so that A's post can find C's word
  // picked and start the emptied list, and B joins behind A. C's word is granted, grant_ready falls at A's first
  // word or once that word is granted, and a pause follows the word by a swept delay, so that B's word, which took
  // B off the list after the post, can be the first word to come back. A is posted again while paused and its
  // visits are checked against R's. At the port a trial meets the order when C's word is granted after A's post is
  // taken, A's first word is presented before the frame, and B's word only after the pause has masked the class
  task automatic run_late_removal_pair();
    int first = queue_at(0, 1);
    int second = queue_at(0, 2);
    int closing = queue_at(0, 3);
    int remote = queue_at(1, 0);
    int gaps [$];
    int ready_delays [$];
    int pause_delays [$];
    int spells [$];
    int gap_low = 6;
    int gap_top = 10;
    int met = 0;
    int missed = 0;
    int unmask;
    watchdog_cycles = 100000;
    void'($value$plusargs("note_gap_low=%d", gap_low));
    void'($value$plusargs("note_gap_top=%d", gap_top));
    for (int ready_delay = -1; ready_delay <= 0; ready_delay++)
      for (int pause_delay = 0; pause_delay <= 1; pause_delay++)
        for (int gap = gap_low; gap <= gap_top; gap += 2)
          for (int spell = 0; spell < 2; spell++) begin
            gaps.push_back(gap);
            ready_delays.push_back(ready_delay);
            pause_delays.push_back(pause_delay);
            spells.push_back(40 + 2 * spell);
          end
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(first, 64, 1);
    config_queue(second, 64, 1);
    config_queue(closing, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;
    post(remote, 4000000);
    wait_posts_sent();
    core_wait(60);
    round_watch(remote, '{first});
    window_watch(remote, '{first});
    spread_watch('{first, remote});

    foreach (gaps[trial]) begin
      string where = $sformatf("late removal pair %0d, spell %0d, A posted %0d edges after C, grant_ready %0s, pause %0d edges after A's first word",
                               trial, spells[trial], gaps[trial],
                               ready_delays[trial] < 0 ? "held at A's first word" : "low once it is granted", pause_delays[trial]);
      int errors_before = prq_report::errors;
      longint frame_edge;
      bit order_met;
      if (model.queues[remote].outstanding() < 3000000)
        post(remote, 4000000);
      core_wait(spells[trial]);
      first_seen_watch('{first, second, closing});
      if (ready_delays[trial] < 0) begin
        hold_queue = first;
        hold_left = 2 * SEGMENT_LIMIT;
        trigger_queue = first;
        trigger_left = 2 * SEGMENT_LIMIT;
        trigger_delay = pause_delays[trial];
        trigger_classes = 8'h02;
      end else begin
        fall_queue = first;
        fall_left = 2 * SEGMENT_LIMIT;
        fall_ready_delay = ready_delays[trial];
        fall_pause_delay = pause_delays[trial];
        fall_classes = 8'h02;
        fall_seen = -1;
      end
      post(closing, SEGMENT_LIMIT);
      for (int edge_number = 1; edge_number < gaps[trial]; edge_number++)
        post_fifo.push_back('0);
      post(first, 3 * SEGMENT_LIMIT);
      post(second, SEGMENT_LIMIT);
      wait_posts_sent();
      while ((fall_queue >= 0 || trigger_queue >= 0) && core_edges < watchdog_cycles)
        core_wait(1);
      wait_frames_sent();
      frame_edge = model.pause.pause_start[1];
      core_wait(30);
      hold_queue = -1;
      post(first, 8 * SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      wait_resume(1, where, unmask);
      wait_queues_drained('{first, second, closing}, 4000, where);
      order_met = first_taken[closing] > first_posted[first] && first_presented[first] >= 0
                  && first_presented[first] <= frame_edge && first_presented[second] >= frame_edge + MASK_CYCLES;
      met += order_met;
      if (prq_report::errors != errors_before)
        missed++;
      $display("%s: A posted at edge %0d, C's word granted at %0d, frame at edge %0d, A's first word presented at %0d, B's at %0d, order %0s met, %0d errors",
               where, first_posted[first], first_taken[closing], frame_edge, first_presented[first],
               first_presented[second], order_met ? "" : "not", prq_report::errors - errors_before);
      first_seen_queues.delete();
    end
    spread_on = 0;
    round_reference = -1;
    window_reference = -1;
    $display("FIGURE late_removal_pair_orders_met %0d", met);
    $display("FIGURE late_removal_pair_trials_failed %0d", missed);
    $display("FIGURE late_removal_pair_round_checks %0d", round_checked);
    $display("FIGURE late_removal_pair_window_worst %0d", window_worst);
    drain();
  endtask

  // post_starts_list in bank 5, with queue D of class 2 of the bank kept deep at weight 1 against class 1's 255,
  // so that it keeps a candidate in the bank. Class 2 is paused ahead of class 1 and resumed with it, and D's
  // refund comes back while the round note of class 1 is held. Any returned word of the noted class drops the
  // note, and a word of another class must leave it (bank plan, Rounds)
  task automatic run_note_other_class();
    run_post_starts_list(5, queue_at(5, 4));
  endtask

  // queues A and B of bank 2 in class 0 (weight 1), grant_ready low. A gets four to six segments and, once the bank
  // has formed A's words and taken A off its list, B gets one segment, whose word takes B off the list as well. With
  // seven segments of A the bank forms no word of B until grants resume, so B stays on its list. A is then written
  // to class 7 (weight 255) and posted 1,524 bytes a swept number of cycles later, and grant_ready rises 40 cycles
  // after the post. The post joins from idle while A's old segments are out, so it must take class 0 behind them,
  // and a post once they are all granted must join class 7
  task automatic run_class_change_two_removals();
    int gaps [5] = '{0, 4, 12, 30, 80};
    int sizes [5] = '{24576, 20480, 24576, 16384, 24576};
    watchdog_cycles = 60000;
    reg_write(ADDRESS_ETS_WEIGHT + 0, 1);
    reg_write(ADDRESS_ETS_WEIGHT + 7, 255);
    foreach (gaps[trial]) begin
      int moved = queue_at(2, 5 + 2 * trial);
      int removed = queue_at(2, 6 + 2 * trial);
      int moved_bytes = sizes[trial];
      string where = $sformatf("class change two removals %0d, queue %0d with %0d bytes, posted %0d cycles after its class write",
                               trial, moved, moved_bytes, gaps[trial]);
      longint granted_first = 0;
      bit changed = 0;
      watched.delete();
      watched[moved] = 1;
      watched_words.delete();
      config_queue(moved, 64, 0);
      config_queue(removed, 64, 0);
      ready_mode = READY_LOW;
      post(moved, moved_bytes);
      wait_posts_sent();
      core_wait(60);
      post(removed, SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(60);
      config_queue(moved, 64, 7);
      core_wait(gaps[trial]);
      post(moved, 1524);
      wait_posts_sent();
      core_wait(40);
      ready_mode = READY_HIGH;
      wait_queues_drained('{moved, removed}, 4000, where);
      foreach (watched_words[i]) begin
        if (watched_words[i][13:11] != 0 && !changed) begin
          changed = 1;
          fail("class_before_drain", $sformatf("%s: a word of class %0d granted after %0d of the %0d bytes posted in class 0",
                                               where, watched_words[i][13:11], granted_first, moved_bytes));
        end
        if (!changed)
          granted_first += watched_words[i][26:14];
      end

      watched_words.delete();
      post(moved, 1000);
      wait_posts_sent();
      wait_queues_drained('{moved}, 4000, where);
      foreach (watched_words[i])
        if (watched_words[i][13:11] != 7)
          fail("class_after_change", $sformatf("%s: a post after the old words were granted gave a word of class %0d",
                                               where, watched_words[i][13:11]));
      watched.delete();
      core_wait(20);
    end
    drain();
  endtask

  // with every class enabled, a frame pauses a class and a frame with time 0 resumes it 1 to 6 cycles later. Class 6
  // has no queue and class 2 has one queue in every bank, all idle, so nothing is parked at the XON edge and
  // UNMASK_TIME must read 0 (interface specification, Pause)
  task automatic run_unmask_quick_resume();
    int classes [2] = '{6, 2};
    int idle_queues [$];
    int nonzero = 0;
    logic [15:0] value;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      idle_queues.push_back(queue_at(bank, 3));
      config_queue(queue_at(bank, 3), 64, 2);
      post(queue_at(bank, 3), 3 * SEGMENT_LIMIT);
    end
    ready_mode = READY_HIGH;
    wait_posts_sent();
    wait_queues_drained(idle_queues, 2000, "unmask quick resume, class 2 drain");
    core_wait(60);

    foreach (classes[kind])
      for (int gap = 1; gap <= 6; gap++) begin
        longint at_edge = core_edges + 4;
        pause_frame(8'h01 << classes[kind], 5000, at_edge);
        pause_frame(8'h01 << classes[kind], 0, at_edge + gap);
        wait_frames_sent();
        core_wait(60);
        reg_read(ADDRESS_UNMASK_TIME, value);
        $display("unmask quick resume: class %0d (%0s) paused at edge %0d, resumed %0d cycles later, UNMASK_TIME %0d",
                 classes[kind], kind == 0 ? "no queue" : "idle queues", at_edge, gap, value);
        if (value != 0) begin
          nonzero++;
          fail("unmask_time", $sformatf("UNMASK_TIME %0d after a resume of class %0d %0d cycles after its pause, nothing parked",
                                        value, classes[kind], gap));
        end
      end
    $display("FIGURE unmask_quick_resume_nonzero %0d", nonzero);
  endtask

  // a stream of posts of one segment to a few busy queues of one bank, offered in every cycle, and now and then a
  // post to an idle queue of the same bank. Every queue of the class has a quantum of one segment
  bit stream_on = 0;
  int stream_queues [$];
  int stream_pointer = 0;

  always @(core_step) begin
    if (stream_on && core_judging && model != null && post_fifo.size() < 2) begin
      post_fifo.push_back(enqueue_word(stream_queues[stream_pointer], SEGMENT_LIMIT, $urandom));
      stream_pointer = (stream_pointer + 1) % stream_queues.size();
    end
  end

  // class 3 with two to four busy queues in bank 5 and a deep queue in bank 6, grant_ready high, and the stream of
  // posts to the busy queues. The post to the idle queue counts as grantable 40 edges after it is taken (interface
  // specification, Grant), and from then until its word is granted no busy queue may gain the DWRR bound on it
  task automatic run_idle_post_wait();
    int busy [4] = '{75, 82, 89, 96};
    int remote = 41;
    int idle_queues [6] = '{474, 481, 488, 495, 502, 474};
    int busy_counts [6] = '{4, 3, 2, 4, 3, 2};
    int late = 0;
    longint longest = 0;
    watchdog_cycles = 80000;
    config_queue(remote, 64, 3);
    foreach (busy[i])
      config_queue(busy[i], 64, 3);
    foreach (idle_queues[i])
      config_queue(idle_queues[i], 64, 3);
    ready_mode = READY_HIGH;
    post(remote, POST_LIMIT);
    foreach (busy[i])
      post(busy[i], 2000000);
    wait_posts_sent();
    core_wait(100);

    foreach (idle_queues[trial]) begin
      int target = idle_queues[trial];
      string where = $sformatf("idle post wait %0d, post to queue %0d beside %0d busy queues of bank 5", trial, target,
                               busy_counts[trial]);
      longint taken_edge = -1;
      longint presented_edge = -1;
      longint gained [NUM_QUEUES];
      longint worst = 0;
      bit reported = 0;
      stream_queues.delete();
      for (int i = 0; i < busy_counts[trial]; i++)
        stream_queues.push_back(busy[i]);
      stream_pointer = 0;
      stream_on = 1;
      core_wait(300 + 41 * trial);
      post(target, 1099);
      while (taken_edge < 0) begin
        core_wait(1);
        if (enq_taken_last && enq_data[10:0] == target)
          taken_edge = core_edges + 1;
      end

      // grants from the edge at which the post counts as grantable to the grant of its word
      foreach (busy[i])
        gained[busy[i]] = 0;
      gained[remote] = 0;
      while (model.queues[target].outstanding() > 0 && core_edges < taken_edge + 4000) begin
        core_wait(1);
        if (presented_edge < 0 && grant_valid === 1'b1 && grant_data[10:0] == target)
          presented_edge = core_edges;
        if (previous_taken && core_edges + 1 > taken_edge + GRANTABLE_SETTLE_CYCLES
            && previous_data[10:0] != target && previous_data[13:11] == 3) begin
          int queue = previous_data[10:0];
          gained[queue] += previous_data[26:14];
          if (gained[queue] > worst)
            worst = gained[queue];
          if (!reported && gained[queue] * model.registers.quantum_bytes(target)
                           >= dwrr_bound_scaled(model.registers.quantum_bytes(target), model.registers.quantum_bytes(queue))) begin
            fail("idle_post_wait", $sformatf("%s: queue %0d granted %0d bytes from edge %0d, when the post taken at edge %0d counts as grantable, with none granted to queue %0d",
                                             where, queue, gained[queue], taken_edge + GRANTABLE_SETTLE_CYCLES, taken_edge, target));
            reported = 1;
          end
        end
      end
      stream_on = 0;
      wait_posts_sent();
      wait_queues_drained('{target}, 4000, where);
      if (reported)
        late++;
      if (presented_edge - taken_edge > longest)
        longest = presented_edge - taken_edge;
      $display("%s: taken at edge %0d, first presented at %0d, %0d cycles later, most bytes to one busy queue from edge %0d %0d",
               where, taken_edge, presented_edge, presented_edge - taken_edge, taken_edge + GRANTABLE_SETTLE_CYCLES, worst);
      core_wait(20);
    end
    $display("FIGURE idle_post_wait_late %0d", late);
    $display("FIGURE idle_post_wait_longest %0d", longest);
    drain();
  endtask

  // two or three queues of one bank and class get one short segment each with grant_ready low, so that each word is
  // formed with left 0 and takes its queue off the list while the words wait. Some of the queues are then written
  // to other classes and posted again, and grant_ready rises 100 cycles after the posts. Every such post joins from
  // idle while the queue's old word is out, so it must take the old class, and the old word must be granted first
  // (interface specification, Registers and Grant). A post once the queue is drained must join its written class.
  // A filler queue of the old class in the next bank fills the output stage first in the trials that have one, so
  // that the old words wait in their bank. Trials 0 and 1 are the two inputs of design review row T-15
  task automatic run_class_change_removals();
    int banks [6] = '{1, 6, 3, 4, 0, 5};
    int old_classes [6] = '{7, 4, 2, 7, 6, 7};
    int counts [6] = '{3, 2, 2, 3, 3, 3};
    int indices [6][3] = '{'{5, 15, 25}, '{4, 14, 24}, '{30, 31, 32}, '{33, 34, 35}, '{36, 37, 38}, '{39, 40, 41}};
    int new_classes [6][3] = '{'{1, 1, 1}, '{3, 3, -1}, '{3, 5, -1}, '{1, -1, -1}, '{1, -1, 3}, '{1, 1, 1}};
    bit fillers [6] = '{1, 0, 1, 1, 1, 0};
    longint first_bytes [3] = '{2833, 455, 3590};
    longint second_bytes [3] = '{11613, 13061, 4210};
    int missed = 0;
    watchdog_cycles = 80000;
    foreach (banks[trial]) begin
      string where = $sformatf("class change removals %0d, bank %0d, class %0d", trial, banks[trial], old_classes[trial]);
      int queues [$];
      int filler = queue_at((banks[trial] + 1) % NUM_BANKS, 50 + trial);
      int errors_before = prq_report::errors;
      config_rate_begin();
      reg_write(ADDRESS_ETS_WEIGHT + old_classes[trial], 1);
      for (int i = 0; i < counts[trial]; i++) begin
        queues.push_back(queue_at(banks[trial], indices[trial][i]));
        config_queue(queues[i], 64, old_classes[trial]);
        if (new_classes[trial][i] >= 0)
          reg_write(ADDRESS_ETS_WEIGHT + new_classes[trial][i], 255);
      end
      if (fillers[trial])
        config_queue(filler, 255, old_classes[trial]);
      config_rate_end();
      watched.delete();
      foreach (queues[i])
        watched[queues[i]] = 1;
      watched_words.delete();

      // old words formed while grant_ready is low
      ready_mode = READY_LOW;
      if (fillers[trial]) begin
        post(filler, 60000);
        wait_posts_sent();
        core_wait(100);
      end
      foreach (queues[i]) begin
        post(queues[i], first_bytes[i]);
        wait_posts_sent();
        core_wait(12);
      end
      core_wait(60);
      foreach (queues[i])
        if (new_classes[trial][i] >= 0)
          config_queue(queues[i], 64, new_classes[trial][i]);
      core_wait(20);
      foreach (queues[i])
        post(queues[i], second_bytes[i]);
      wait_posts_sent();
      core_wait(100);
      ready_mode = READY_HIGH;
      wait_queues_drained(queues, 6000, where);
      if (fillers[trial])
        wait_queues_drained('{filler}, 6000, where);

      foreach (queues[i]) begin
        bit first = 1;
        foreach (watched_words[w]) begin
          logic [47:0] word = watched_words[w];
          if (word[10:0] != queues[i])
            continue;
          if (first && (word[26:14] != first_bytes[i] || word[47:27] != 0))
            fail("segment_order", $sformatf("%s: queue %0d first granted a word of %0d bytes with left %0d (class %0d), its old word has %0d bytes",
                                            where, queues[i], word[26:14], word[47:27], word[13:11], first_bytes[i]));
          if (word[13:11] != old_classes[trial])
            fail("class_before_drain", $sformatf("%s: queue %0d, posted while its old word was out, granted a word of %0d bytes in class %0d",
                                                 where, queues[i], word[26:14], word[13:11]));
          first = 0;
        end
      end

      // every old word is granted, so the next post joins the written class
      watched_words.delete();
      foreach (queues[i])
        post(queues[i], 1000);
      wait_posts_sent();
      wait_queues_drained(queues, 4000, where);
      foreach (watched_words[w]) begin
        logic [47:0] word = watched_words[w];
        foreach (queues[i])
          if (word[10:0] == queues[i]) begin
            int expected = new_classes[trial][i] >= 0 ? new_classes[trial][i] : old_classes[trial];
            if (word[13:11] != expected)
              fail("class_after_change", $sformatf("%s: queue %0d drained and posted again gave a word of class %0d, expected %0d",
                                                   where, queues[i], word[13:11], expected));
          end
      end
      watched.delete();
      if (prq_report::errors != errors_before)
        missed++;
      $display("%s: %0d errors", where, prq_report::errors - errors_before);
      core_wait(20);
    end
    $display("FIGURE class_change_removals_trials_failed %0d", missed);
    drain();
  endtask

  // visits of deep queues of one bank and class, a visit being a run of grants of one queue among the grants of
  // that bank and class. Between two visits of a watched queue every other watched queue has exactly one visit,
  // across pauses too, because a pause leaves each queue at the place its last granted word left it
  bit visit_on = 0;
  int visit_bank = 0;
  int visit_class = 0;
  int visit_queues [$];
  int visit_history [$];
  int visit_current = -1;
  int visit_checked = 0;
  int visit_misses = 0;

  always @(core_step) begin
    int queue;
    int last;
    int count;
    bit known;
    if (visit_on && core_judging && previous_taken && previous_data[13:11] == visit_class
        && bank_of(previous_data[10:0]) == visit_bank && previous_data[10:0] != visit_current) begin
      queue = previous_data[10:0];
      visit_current = queue;
      known = 0;
      foreach (visit_queues[i])
        if (visit_queues[i] == queue)
          known = 1;
      if (known) begin
        last = -1;
        for (int i = visit_history.size() - 1; i >= 0; i--)
          if (visit_history[i] == queue) begin
            last = i;
            break;
          end
        if (last >= 0) begin
          foreach (visit_queues[i]) begin
            if (visit_queues[i] == queue)
              continue;
            count = 0;
            for (int j = last + 1; j < visit_history.size(); j++)
              if (visit_history[j] == visit_queues[i])
                count++;
            if (count != 1) begin
              visit_misses++;
              fail("visit_rotation", $sformatf("queue %0d had %0d visits between two visits of queue %0d (bank %0d, class %0d)",
                                               visit_queues[i], count, queue, visit_bank, visit_class));
            end
          end
          visit_checked++;
        end
        visit_history.push_back(queue);
        if (visit_history.size() > 64)
          void'(visit_history.pop_front());
      end
    end
  end

  function automatic void visit_watch(int bank, int class_number, int queues [$]);
    visit_bank = bank;
    visit_class = class_number;
    visit_queues = queues;
    visit_history.delete();
    visit_current = -1;
    visit_on = 1;
  endfunction

  // the traced input in bank 2, class 5: four deep queues of three or four segments a visit,
  // grant_ready high, and a post of three segments to idle queue 219. grant_ready falls 14 to 32 edges after the
  // post, so that the words formed behind the last granted one wait in the output stage, and a frame pauses the class
  // three edges later. A frame resumes it 54 edges after the pause and grant_ready rises 38 edges after that. In the
  // second half 219 is posted again as grant_ready falls and the pause comes ten edges later, so that the refill can
  // reach the queue before the pause. The deep queues must keep their rotation through every pause
  task automatic emptied_queue_trials(string label, int bank, bit refilled_only, int step, output int failed_trials);
    int deep [$];
    int quanta [4] = '{192, 255, 210, 230};
    int emptied = queue_at(bank, 31);
    failed_trials = 0;
    foreach (quanta[i])
      deep.push_back(queue_at(bank, i == 0 ? 30 : 31 + i));
    watchdog_cycles = 80000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h20);
    foreach (deep[i])
      config_queue(deep[i], quanta[i], 5);
    config_queue(emptied, 200, 5);
    ready_mode = READY_HIGH;
    foreach (deep[i])
      post(deep[i], 400000);
    wait_posts_sent();
    core_wait(200);
    visit_watch(bank, 5, deep);
    spread_watch(deep);

    for (int refill = refilled_only; refill < 2; refill++)
      for (int offset = 14; offset <= 32; offset += step) begin
        string where = $sformatf("%s, %0s, grant_ready low %0d edges after the post", label, refill ? "refilled" : "not refilled",
                                 offset);
        int errors_before = prq_report::errors;
        longint taken_edge = -1;
        longint frame_edge;
        foreach (deep[i])
          if (model.queues[deep[i]].outstanding() < 200000)
            post(deep[i], 400000);
        wait_posts_sent();
        core_wait(23 + offset % 7);
        post(emptied, 8984);
        while (taken_edge < 0) begin
          core_wait(1);
          if (enq_taken_last && enq_data[10:0] == emptied)
            taken_edge = core_edges + 1;
        end
        wait_until_edge(taken_edge + offset);
        ready_mode = READY_LOW;
        if (refill)
          post(emptied, 5000);
        frame_edge = core_edges + (refill ? 10 : 3);
        pause_frame(8'h20, 30000, frame_edge);
        pause_frame(8'h20, 0, frame_edge + 54);
        wait_frames_sent();
        wait_until_edge(frame_edge + 92);
        ready_mode = READY_HIGH;
        wait_queues_drained('{emptied}, 3000, where);
        core_wait(80);
        if (prq_report::errors != errors_before)
          failed_trials++;
        $display("%s: post taken at edge %0d, frame at edge %0d, %0d errors", where, taken_edge, frame_edge,
                 prq_report::errors - errors_before);
      end
    visit_on = 0;
    spread_on = 0;
    drain();
  endtask

  task automatic run_emptied_queue_order();
    int failed_trials;
    emptied_queue_trials("emptied queue order", 2, 0, 2, failed_trials);
    $display("FIGURE emptied_queue_order_trials_failed %0d", failed_trials);
    $display("FIGURE emptied_queue_order_visit_checks %0d", visit_checked);
  endtask

  // the refilled trials of emptied_queue_order in banks 4 and 5, with grant_ready falling at every edge from 14 to
  // 32 after the post, because each bank holds its own take-back order and the refill reaches the returned words
  // at a few of these edges only
  task automatic run_refilled_queue_banks();
    int banks [2] = '{4, 5};
    int failed_total = 0;
    int checks_before = visit_checked;
    foreach (banks[i]) begin
      int failed_trials;
      emptied_queue_trials($sformatf("refilled queue banks, bank %0d", banks[i]), banks[i], 1, 1, failed_trials);
      failed_total += failed_trials;
    end
    $display("FIGURE refilled_queue_banks_trials_failed %0d", failed_total);
    $display("FIGURE refilled_queue_banks_visit_checks %0d", visit_checked - checks_before);
  endtask
  // empty grant slots of one class with grant_ready high while words are grantable in two or more banks, a word
  // counting as grantable 40 edges after its post (interface specification, Grant, Throughput). Each post to an idle
  // queue of the round bank grants one empty slot from its edge up to JOIN_REACH edges later, and every other empty
  // slot is a miss. +join_slots= sets the slots a join grants. The slots are also counted with a bank taken as
  // grantable once a word of a backlogged queue of it has been presented, which the 40 edges do not hold back
  localparam int JOIN_REACH = 80;

  bit slot_on = 0;
  int slot_class = 0;
  int slot_round_bank = 0;
  int slot_per_join = 1;
  bit slot_fails = 1;
  longint slot_count = 0;
  longint slot_misses = 0;
  longint slot_joins = 0;
  longint slot_allowance_edge [$];
  int slot_allowance_left [$];
  longint slot_last_join_edge = -1;
  int slot_last_join_queue = -1;
  longint slot_phase_count = 0;
  longint slot_seen_count = 0;
  bit slot_seen [NUM_QUEUES];
  int slot_list [$];

  always @(core_step) begin
    int banks;
    int seen_banks;
    int queue;
    bit covered;
    bit [NUM_BANKS-1:0] seen_mask;
    if (slot_on && core_judging && model != null) begin
      if (enq_taken_last) begin
        queue = enq_data[10:0];
        if (queue < NUM_QUEUES && model.queues[queue].outstanding() == enq_data[33:11]) begin
          slot_last_join_edge = core_edges + 1;
          slot_last_join_queue = queue;
          slot_seen[queue] = 0;
          if (!(queue inside {slot_list}))
            slot_list.push_back(queue);
          if (bank_of(queue) == slot_round_bank) begin
            slot_joins++;
            slot_allowance_edge.push_back(core_edges + 1);
            slot_allowance_left.push_back(slot_per_join);
          end
        end
      end
      if (grant_valid === 1'b1 && grant_data[13:11] == slot_class)
        slot_seen[grant_data[10:0]] = 1;
      while (slot_allowance_edge.size() > 0
             && (slot_allowance_edge[0] + JOIN_REACH < core_edges || slot_allowance_left[0] == 0)) begin
        void'(slot_allowance_edge.pop_front());
        void'(slot_allowance_left.pop_front());
      end
      banks = 0;
      for (int b = 0; b < NUM_BANKS; b++)
        if (model.hot_count[b][slot_class] > 0)
          banks++;
      seen_mask = '0;
      foreach (slot_list[i])
        if (slot_seen[slot_list[i]] && model.queues[slot_list[i]].outstanding() > 0
            && model.queues[slot_list[i]].joined_class == slot_class)
          seen_mask[bank_of(slot_list[i])] = 1;
      seen_banks = $countones(seen_mask);
      if (grant_ready && !previous_valid && model.class_eligible(slot_class, core_edges)
          && (banks >= 2 || seen_banks >= 2)) begin
        covered = slot_allowance_edge.size() > 0;
        if (seen_banks >= 2)
          slot_seen_count++;
        if (banks >= 2) begin
          slot_count++;
          slot_phase_count++;
          if (covered)
            slot_allowance_left[0]--;
          else
            slot_misses++;
        end
        $display("empty grant slot at edge %0d, grantable in %0d banks by the 40 edges and in %0d by the words seen, last join queue %0d (bank %0d) at edge %0d, %0d edges before%0s",
                 core_edges + 1, banks, seen_banks, slot_last_join_queue, bank_of(slot_last_join_queue),
                 slot_last_join_edge, core_edges + 1 - slot_last_join_edge,
                 banks < 2 ? "" : covered ? ", covered by a join into the round bank" : ", not covered");
        if (banks >= 2 && !covered && slot_fails)
          fail("grant_slot", $sformatf("empty grant slot with words grantable in %0d banks and no join into bank %0d in the %0d edges before",
                                       banks, slot_round_bank, JOIN_REACH));
      end
    end
  end

  // the throughput input: class 0, queue 40 alone in bank 5 and eight queues in bank 6, every
  // quantum one segment, every queue backlogged and grant_ready high. The crowd's posts follow queue 40's
  // +start_gap= edges apart (1 by default). After the start 40 posts go to idle queues of bank 6, +join_gap= edges
  // apart (3) and one to three segments each, and then 10 to idle queues of bank 5. Bank 6 holds the rest of the
  // class's round once queue 40 has had its word of it
  task automatic run_lone_bank_joins();
    int lone = 40;
    int crowd [$];
    longint sizes [3] = '{1099, 4096, 9000};
    int start_gap = 1;
    int join_gap = 3;
    watchdog_cycles = 80000;
    slot_per_join = 2;
    void'($value$plusargs("join_slots=%d", slot_per_join));
    void'($value$plusargs("start_gap=%d", start_gap));
    void'($value$plusargs("join_gap=%d", join_gap));
    config_rate_begin();
    config_queue(lone, 64, 0);
    for (int index = 0; index < 8; index++) begin
      crowd.push_back(queue_at(6, index));
      config_queue(crowd[index], 64, 0);
    end
    for (int index = 0; index < 40; index++)
      config_queue(queue_at(6, 8 + index), 64, 0);
    for (int index = 0; index < 10; index++)
      config_queue(queue_at(5, 8 + index), 64, 0);
    config_rate_end();
    slot_class = 0;
    slot_round_bank = 6;
    slot_on = 1;
    ready_mode = READY_HIGH;

    post(lone, 2500000);
    foreach (crowd[i]) begin
      for (int edge_number = 1; edge_number < start_gap; edge_number++)
        post_fifo.push_back('0);
      post(crowd[i], 2500000);
    end
    wait_posts_sent();
    core_wait(500);
    $display("FIGURE lone_bank_joins_start_slots %0d", slot_phase_count);
    $display("FIGURE lone_bank_joins_start_slots_seen %0d", slot_seen_count);
    slot_phase_count = 0;
    slot_seen_count = 0;

    for (int index = 0; index < 40; index++) begin
      post(queue_at(6, 8 + index), sizes[index % 3]);
      wait_posts_sent();
      core_wait(join_gap - 1);
    end
    core_wait(200);
    $display("FIGURE lone_bank_joins_round_bank_slots %0d", slot_phase_count);
    $display("FIGURE lone_bank_joins_round_bank_slots_seen %0d", slot_seen_count);
    slot_phase_count = 0;
    slot_seen_count = 0;

    for (int index = 0; index < 10; index++) begin
      post(queue_at(5, 8 + index), sizes[index % 3]);
      wait_posts_sent();
      core_wait(join_gap - 1);
    end
    $display("FIGURE lone_bank_joins_lone_bank_slots %0d", slot_phase_count);
    $display("FIGURE lone_bank_joins_lone_bank_slots_seen %0d", slot_seen_count);
    $display("FIGURE lone_bank_joins_misses %0d", slot_misses);
    slot_on = 0;
    drain();
  endtask

  // posts to one bank in every cycle, each to a queue of its own that is idle, timed from the take at the port to
  // the queue's first word and first grant. The bank takes each post within four cycles of the post ahead of it
  // (interface specification, Enqueue), so once the intake is full the port takes a post at least every four cycles
  bit burst_on = 0;
  int take_gap_limit = 4;
  longint burst_takes [$];
  longint burst_taken [NUM_QUEUES];
  longint burst_presented [NUM_QUEUES];
  longint burst_granted [NUM_QUEUES];

  always @(core_step) begin
    int queue;
    if (burst_on && core_judging && model != null) begin
      if (enq_taken_last) begin
        queue = enq_data[10:0];
        if (queue < NUM_QUEUES && burst_taken[queue] == NEVER) begin
          burst_taken[queue] = core_edges + 1;
          burst_takes.push_back(core_edges + 1);
        end
      end
      if (grant_valid === 1'b1) begin
        queue = grant_data[10:0];
        if (queue < NUM_QUEUES && burst_taken[queue] != NEVER && burst_presented[queue] == NEVER)
          burst_presented[queue] = core_edges;
      end
      if (previous_taken) begin
        queue = previous_data[10:0];
        if (queue < NUM_QUEUES && burst_taken[queue] != NEVER && burst_granted[queue] == NEVER)
          burst_granted[queue] = core_edges + 1;
      end
    end
  end

  task automatic full_rate_burst(string where, int queues [$], output real rate, output longint gap,
                                 output longint first_word, output longint first_grant, output int late);
    burst_takes.delete();
    foreach (queues[i]) begin
      burst_taken[queues[i]] = NEVER;
      burst_presented[queues[i]] = NEVER;
      burst_granted[queues[i]] = NEVER;
    end
    burst_on = 1;
    foreach (queues[i])
      post(queues[i], 700 + 37 * i);
    wait_posts_sent();
    wait_queues_drained(queues, 4000, where);
    core_wait(4);
    burst_on = 0;

    gap = 0;
    for (int i = 1; i < burst_takes.size(); i++)
      if (burst_takes[i] - burst_takes[i - 1] > gap)
        gap = burst_takes[i] - burst_takes[i - 1];
    rate = real'(burst_takes.size()) / real'(burst_takes[$] - burst_takes[0] + 1);
    if (gap > take_gap_limit)
      fail("post_take_gap", $sformatf("%s: %0d cycles between two posts taken at the port, while posts to bank 5 wait in every cycle",
                                      where, gap));
    first_word = 0;
    first_grant = 0;
    late = 0;
    foreach (queues[i]) begin
      longint taken = burst_taken[queues[i]];
      if (burst_presented[queues[i]] == NEVER || burst_granted[queues[i]] == NEVER) begin
        fail("posts_while_pending", $sformatf("%s: queue %0d, taken at edge %0d, has no word granted", where,
                                              queues[i], taken));
        continue;
      end
      if (burst_presented[queues[i]] - taken > first_word)
        first_word = burst_presented[queues[i]] - taken;
      if (burst_granted[queues[i]] - taken > first_grant)
        first_grant = burst_granted[queues[i]] - taken;
      if (burst_presented[queues[i]] > taken + GRANTABLE_SETTLE_CYCLES)
        late++;
    end
    $display("%s: %0d posts taken from edge %0d to %0d (%0.3f a cycle, longest gap %0d), first word at most %0d and first grant at most %0d cycles after the take, %0d first words after t + %0d",
             where, burst_takes.size(), burst_takes[0], burst_takes[$], rate, gap, first_word, first_grant, late,
             GRANTABLE_SETTLE_CYCLES);
  endtask

  // short bursts of one idle queue in each class, then one long burst over every class, all in bank 5
  task automatic full_rate_bursts(string label);
    real rate;
    longint gap;
    longint first_word;
    longint first_grant;
    int late;
    longint worst_word = 0;
    longint worst_grant = 0;
    int late_total = 0;
    int queues [$];
    for (int round = 0; round < 4; round++) begin
      queues.delete();
      for (int index = 0; index < 8; index++)
        queues.push_back(queue_at(5, 80 + 8 * round + index));
      full_rate_burst($sformatf("posts while pending, %s, burst %0d of 8 posts", label, round), queues, rate, gap,
                      first_word, first_grant, late);
      worst_word = first_word > worst_word ? first_word : worst_word;
      worst_grant = first_grant > worst_grant ? first_grant : worst_grant;
      late_total += late;
      core_wait(100);
    end
    queues.delete();
    for (int index = 80; index < 128; index++)
      queues.push_back(queue_at(5, index));
    full_rate_burst($sformatf("posts while pending, %s, burst of 48 posts", label), queues, rate, gap, first_word,
                    first_grant, late);
    worst_word = first_word > worst_word ? first_word : worst_word;
    worst_grant = first_grant > worst_grant ? first_grant : worst_grant;
    late_total += late;
    core_wait(100);
    $display("FIGURE posts_while_pending_take_rate_%s %0.3f", label, rate);
    $display("FIGURE posts_while_pending_take_gap_%s %0d", label, gap);
    $display("FIGURE posts_while_pending_first_word_%s %0d", label, worst_word);
    $display("FIGURE posts_while_pending_first_grant_%s %0d", label, worst_grant);
    $display("FIGURE posts_while_pending_late_words_%s %0d", label, late_total);
  endtask

  // queue 278 of bank 5 gets one short segment in class 7 with grant_ready low, behind a filler of class 7 in bank 6
  // that holds the output stage, and is written to class 1 while that word is out. It gets no post afterwards.
  // +pending_queue=0 leaves out the class write, for a control run. Full-rate bursts to bank 5 run before and
  // after, and then the load of idle_post_wait, judged by its rule
  task automatic run_posts_while_pending();
    int pending_queue = queue_at(5, 39);
    int filler = queue_at(6, 55);
    bit write_class = 1;
    int busy [4] = '{75, 82, 89, 96};
    int remote = 41;
    int idle_queues [6] = '{474, 481, 488, 495, 502, 474};
    int busy_counts [6] = '{4, 3, 2, 4, 3, 2};
    int late = 0;
    int beyond = 0;
    longint longest = 0;
    watchdog_cycles = 80000;
    void'($value$plusargs("pending_queue=%d", write_class));
    void'($value$plusargs("take_gap_limit=%d", take_gap_limit));
    config_rate_begin();
    config_queue(pending_queue, 64, 7);
    config_queue(filler, 255, 7);
    config_queue(remote, 64, 3);
    foreach (busy[i])
      config_queue(busy[i], 64, 3);
    foreach (idle_queues[i])
      config_queue(idle_queues[i], 64, 3);
    for (int index = 80; index < 128; index++)
      config_queue(queue_at(5, index), 64, index % 8);
    config_rate_end();
    ready_mode = READY_HIGH;
    core_wait(50);
    full_rate_bursts("before");

    // the pending queue
    ready_mode = READY_LOW;
    post(filler, 60000);
    wait_posts_sent();
    core_wait(100);
    post(pending_queue, 2833);
    wait_posts_sent();
    core_wait(72);
    if (write_class)
      config_queue(pending_queue, 64, 1);
    core_wait(120);
    ready_mode = READY_HIGH;
    wait_queues_drained('{pending_queue, filler}, 6000, "posts while pending, the pending queue");
    core_wait(50);
    $display("posts while pending: queue %0d drained, %s", pending_queue,
             write_class ? "written to class 1 while its word of class 7 was out" : "no class write (control)");
    full_rate_bursts("after");

    // the load of idle_post_wait
    post(remote, POST_LIMIT);
    foreach (busy[i])
      post(busy[i], 2000000);
    wait_posts_sent();
    core_wait(100);
    foreach (idle_queues[trial]) begin
      int target = idle_queues[trial];
      string where = $sformatf("posts while pending, load %0d, post to queue %0d beside %0d busy queues of bank 5",
                               trial, target, busy_counts[trial]);
      longint taken_edge = -1;
      longint presented_edge = -1;
      longint gained [NUM_QUEUES];
      longint worst = 0;
      bit reported = 0;
      stream_queues.delete();
      for (int i = 0; i < busy_counts[trial]; i++)
        stream_queues.push_back(busy[i]);
      stream_pointer = 0;
      stream_on = 1;
      core_wait(300 + 41 * trial);
      post(target, 1099);
      while (taken_edge < 0) begin
        core_wait(1);
        if (enq_taken_last && enq_data[10:0] == target)
          taken_edge = core_edges + 1;
      end

      foreach (busy[i])
        gained[busy[i]] = 0;
      gained[remote] = 0;
      while (model.queues[target].outstanding() > 0 && core_edges < taken_edge + 4000) begin
        core_wait(1);
        if (presented_edge < 0 && grant_valid === 1'b1 && grant_data[10:0] == target)
          presented_edge = core_edges;
        if (previous_taken && core_edges + 1 > taken_edge + GRANTABLE_SETTLE_CYCLES
            && previous_data[10:0] != target && previous_data[13:11] == 3) begin
          int queue = previous_data[10:0];
          gained[queue] += previous_data[26:14];
          if (gained[queue] > worst)
            worst = gained[queue];
          if (!reported && gained[queue] * model.registers.quantum_bytes(target)
                           >= dwrr_bound_scaled(model.registers.quantum_bytes(target), model.registers.quantum_bytes(queue))) begin
            fail("idle_post_wait", $sformatf("%s: queue %0d granted %0d bytes from edge %0d, when the post taken at edge %0d counts as grantable, with none granted to queue %0d",
                                             where, queue, gained[queue], taken_edge + GRANTABLE_SETTLE_CYCLES, taken_edge, target));
            reported = 1;
          end
        end
      end
      stream_on = 0;
      wait_posts_sent();
      wait_queues_drained('{target}, 4000, where);
      if (reported)
        late++;
      if (presented_edge - taken_edge > longest)
        longest = presented_edge - taken_edge;
      if (presented_edge - taken_edge > GRANTABLE_SETTLE_CYCLES)
        beyond++;
      $display("%s: taken at edge %0d, first presented at %0d, %0d cycles later, most bytes to one busy queue from edge %0d %0d",
               where, taken_edge, presented_edge, presented_edge - taken_edge, taken_edge + GRANTABLE_SETTLE_CYCLES, worst);
      core_wait(20);
    end
    $display("FIGURE posts_while_pending_load_late %0d", late);
    $display("FIGURE posts_while_pending_load_first_word %0d", longest);
    $display("FIGURE posts_while_pending_load_late_words %0d", beyond);
    drain();
  endtask

  task automatic wait_presented(int queue, string where);
    int waited = 0;
    while (!(grant_valid === 1'b1 && grant_data[10:0] == queue) && waited < 200) begin
      core_wait(1);
      waited++;
    end
    if (waited >= 200)
      fail("bench_sequence", $sformatf("%s: no word of queue %0d presented", where, queue));
  endtask

  // an idle queue of class 5 gets one segment with grant_ready low, so that its only word stands presented. A frame
  // pauses the class 60 cycles later and another resumes it 1 to 8 cycles after that, and grant_ready rises 3 to 80
  // cycles after the resume. The presented word stays, and no queue is parked at the XON edge, so UNMASK_TIME must
  // read 0 (interface specification, Pause)
  task automatic run_unmask_presented_word();
    int queue = queue_at(3, 20);
    int low_cycles [8] = '{3, 80, 17, 40, 9, 61, 25, 5};
    int nonzero = 0;
    logic [15:0] value;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    config_queue(queue, 64, 5);
    for (int gap = 1; gap <= 8; gap++) begin
      string where = $sformatf("unmask presented word, resume %0d cycles after the pause", gap);
      longint bytes = 1 + (gap * 509) % SEGMENT_LIMIT;
      longint frame_edge;
      bit standing;
      ready_mode = READY_LOW;
      core_wait(2);
      post(queue, bytes);
      wait_posts_sent();
      wait_presented(queue, where);

      frame_edge = core_edges + 60;
      pause_frame(8'h20, 5000, frame_edge);
      pause_frame(8'h20, 0, frame_edge + gap);
      wait_frames_sent();
      standing = grant_valid === 1'b1 && grant_data[10:0] == queue;
      core_wait(low_cycles[gap - 1]);
      ready_mode = READY_HIGH;
      wait_queues_drained('{queue}, 400, where);
      core_wait(60);
      reg_read(ADDRESS_UNMASK_TIME, value);
      $display("%s: word of %0d bytes presented before the pause %0s, grant_ready low %0d cycles after the resume, UNMASK_TIME %0d",
               where, bytes, standing ? "and still presented at the resume" : "but gone at the resume",
               low_cycles[gap - 1], value);
      if (!standing)
        fail("bench_sequence", $sformatf("%s: the word of queue %0d no longer stands presented at the resume", where,
                                         queue));
      if (value != 0) begin
        nonzero++;
        fail("unmask_time", $sformatf("UNMASK_TIME %0d after a resume of class 5 %0d cycles after its pause, its only word presented and nothing parked",
                                      value, gap));
      end
    end
    $display("FIGURE unmask_presented_word_nonzero %0d", nonzero);
  endtask

  // class 4 with queue 39 alone in bank 4 and eight queues in bank 5, every queue backlogged and grant_ready high.
  // Posts of one segment go to the bank-5 queues in turn, each offered in the cycle after the one before is taken.
  // No queue joins a list, so no grant slot may be empty while both banks hold grantable words (interface
  // specification, Grant, Throughput)
  task automatic run_posts_in_turn();
    int lone = 39;
    int crowd [$];
    watchdog_cycles = 40000;
    config_queue(lone, 31, 4);
    for (int index = 0; index < 8; index++) begin
      crowd.push_back(queue_at(5, 10 + index));
      config_queue(crowd[index], 9 * index, 4);
    end
    ready_mode = READY_HIGH;
    post(lone, POST_LIMIT);
    foreach (crowd[i])
      post(crowd[i], 2000000);
    wait_posts_sent();
    core_wait(100);

    slot_class = 4;
    slot_round_bank = 5;
    slot_per_join = 0;
    slot_on = 1;
    $display("posts in turn: posts to bank 5 from edge %0d", core_edges + 1);
    for (int i = 0; i < 3000; i++)
      post(crowd[i % crowd.size()], SEGMENT_LIMIT);
    core_wait(3000);
    post_fifo.delete();
    slot_on = 0;
    $display("posts in turn: posts to bank 5 end at edge %0d, %0d joins into bank 5", core_edges, slot_joins);
    $display("FIGURE posts_in_turn_empty_slots %0d", slot_count);
    drain();
  endtask

  // the words of one queue in watched_words, each of the class given, and the first one of the bytes given when
  // first_bytes is not zero
  function automatic void check_word_classes(int queue, int class_number, longint first_bytes, string kind,
                                             string where);
    bit first = 1;
    foreach (watched_words[w]) begin
      logic [47:0] word = watched_words[w];
      if (word[10:0] != queue)
        continue;
      if (first && first_bytes != 0 && (word[26:14] != first_bytes || word[47:27] != 0))
        fail("segment_order", $sformatf("%s: queue %0d first granted a word of %0d bytes with left %0d (class %0d), its old word has %0d bytes",
                                        where, queue, word[26:14], word[47:27], word[13:11], first_bytes));
      if (word[13:11] != class_number)
        fail(kind, $sformatf("%s: queue %0d granted a word of %0d bytes with left %0d in class %0d, expected class %0d",
                             where, queue, word[26:14], word[47:27], word[13:11], class_number));
      first = 0;
    end
  endfunction

  // queues 24 and 143 of bank 3 in class 7, every class enabled for pause frames. With grant_ready low queue 24 gets
  // 5 bytes, whose word stands presented, and 143 gets 34,302 bytes. Queue 24 is written to class 1, a frame pauses
  // class 7, which takes back 143's words, and 24 is posted 15,775 bytes while its old word is still presented. The
  // post joins from idle before that word is granted, so it takes class 7 and waits on its park list until the
  // resume (interface specification, Registers)
  task automatic run_class_write_presented();
    int queue = 24;
    int behind = 143;
    string where = "class write presented";
    longint frame_edge;
    bit standing;
    watchdog_cycles = 40000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    config_queue(queue, 64, 7);
    config_queue(behind, 64, 7);
    watched.delete();
    watched[queue] = 1;
    watched_words.delete();

    ready_mode = READY_LOW;
    core_wait(2);
    post(queue, 5);
    wait_posts_sent();
    core_wait(9);
    post(behind, 34302);
    wait_posts_sent();
    wait_presented(queue, where);
    core_wait(20);
    config_queue(queue, 64, 1);
    frame_edge = core_edges + 80;
    pause_frame(8'h80, 30000, frame_edge);
    wait_frames_sent();
    core_wait(40);
    post(queue, 15775);
    wait_posts_sent();
    core_wait(60);
    standing = grant_valid === 1'b1 && grant_data[10:0] == queue && grant_data[26:14] == 5;
    if (!standing)
      fail("bench_sequence", $sformatf("%s: the old word of queue %0d no longer stands presented", where, queue));
    $display("%s: pause of class 7 at edge %0d, grant_ready rises at edge %0d", where, frame_edge, core_edges + 2);
    ready_mode = READY_HIGH;
    core_wait(200);
    pause_frame(8'h80, 0);
    wait_frames_sent();
    wait_queues_drained('{queue, behind}, 4000, where);
    foreach (watched_words[w])
      $display("%s: queue %0d word of %0d bytes, left %0d, class %0d", where, queue, watched_words[w][26:14],
               watched_words[w][47:27], watched_words[w][13:11]);
    check_word_classes(queue, 7, 5, "class_before_drain", where);

    // the old word is granted, so the next post joins class 1
    watched_words.delete();
    post(queue, 1000);
    wait_posts_sent();
    wait_queues_drained('{queue}, 4000, where);
    check_word_classes(queue, 1, 0, "class_after_change", where);
    watched.delete();
    drain();
  endtask

  // queues 86 and 205 of bank 2 in class 6, quanta of 4,096 bytes. With grant_ready low queue 86 gets 982 bytes,
  // whose only word stands presented while the queue is written to class 0, and the word is then granted. The
  // counts of segments are posted to 205 and all granted, and with grant_ready low again 205 gets 40 segments and
  // 86 gets 15,682 bytes. Every segment of 86 was granted long before that post, so it joins class 0 (interface
  // specification, Registers). Each trial starts from a core reset, so that all see the same bank state
  task automatic class_write_record_trials(string label, int counts [$], output int missed);
    int queue = 86;
    int crowd = 205;
    missed = 0;
    foreach (counts[trial]) begin
      string where = $sformatf("%s %0d, %0d segments of queue %0d", label, trial, counts[trial], crowd);
      int errors_before = prq_report::errors;
      longint granted_edge;
      if (trial > 0) begin
        core_reset_pulse(4);
        wait_for_enq_ready(INIT_LIMIT_CYCLES);
      end
      config_queue(crowd, 64, 6);
      config_queue(queue, 64, 6);
      watched.delete();
      watched[queue] = 1;
      watched_words.delete();

      ready_mode = READY_LOW;
      core_wait(2);
      post(queue, 982);
      wait_posts_sent();
      wait_presented(queue, where);
      core_wait(20);
      config_queue(queue, 64, 0);
      ready_mode = READY_HIGH;
      wait_queues_drained('{queue}, 400, where);
      granted_edge = core_edges;
      check_word_classes(queue, 6, 982, "class_before_drain", where);
      watched_words.delete();

      core_wait(60);
      post(crowd, counts[trial] * SEGMENT_LIMIT);
      wait_posts_sent();
      wait_queues_drained('{crowd}, 4000 + 4 * counts[trial], where);
      ready_mode = READY_LOW;
      post(crowd, 40 * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(80);
      post(queue, 15682);
      wait_posts_sent();
      $display("%s: old word granted by edge %0d, post taken by edge %0d", where, granted_edge, core_edges);
      core_wait(80);
      ready_mode = READY_HIGH;
      wait_queues_drained('{queue, crowd}, 4000, where);
      if (watched_words.size() > 0)
        $display("%s: first word of %0d bytes, left %0d, class %0d", where, watched_words[0][26:14],
                 watched_words[0][47:27], watched_words[0][13:11]);
      check_word_classes(queue, 0, 0, "class_after_change", where);
      watched.delete();
      if (prq_report::errors != errors_before)
        missed++;
      core_wait(20);
    end
  endtask

  // 249 and 252 segments, or +record_segments= and +record_segments_second=
  task automatic run_class_write_old_record();
    int first = 249;
    int second = 252;
    int missed;
    watchdog_cycles = 40000;
    void'($value$plusargs("record_segments=%d", first));
    void'($value$plusargs("record_segments_second=%d", second));
    class_write_record_trials("class write old record", '{first, second}, missed);
    $display("FIGURE class_write_old_record_trials_failed %0d", missed);
    drain();
  endtask

  // the bank counts its grants of a class modulo 512, so 505 and 1,017 segments leave the count of the last word
  // of 86 a few grants short of a wrap, and 760 lies between the wraps
  task automatic run_class_write_wrapped_record();
    int missed;
    watchdog_cycles = 40000;
    class_write_record_trials("class write wrapped record", '{505, 760, 1017}, missed);
    $display("FIGURE class_write_wrapped_record_trials_failed %0d", missed);
    drain();
  endtask

  // post_starts_list in bank 5 with a word of another bank standing in the grant register. Queue A of bank 5 runs
  // alone in class 1 beside a deep queue R of bank 6, one segment a visit, and grant_ready falls at the word of R
  // that follows A's word with one segment left. A's last word, which takes A off the list, then waits behind R's
  // word, and no word of bank 5 stands. Idle queue B of bank 5 is posted a swept number of edges later and starts
  // the emptied list, and a frame pauses class 1 a few edges after the post. The bank's count of words out that a
  // pause can take back must include A's last word, or B's list resumes off its own round (bank plan, Rounds). A is
  // posted again while paused, so it keeps bytes to the end and its visits are checked against R's
  int note_remote = -1;
  longint note_remote_left = -1;

  always @(core_step)
    if (note_remote >= 0 && previous_valid && previous_data[10:0] == note_remote)
      note_remote_left = previous_data[47:27];

  task automatic run_note_word_behind();
    int lone = queue_at(5, 1);
    int joining = queue_at(5, 2);
    int remote = queue_at(6, 0);
    int offsets [16] = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3, 4, 5, 6, 7};
    int delays [16] = '{4, 4, 4, 4, 4, 4, 4, 4, 12, 12, 12, 12, 12, 12, 12, 12};
    int segments = 16;
    int reached = 0;
    watchdog_cycles = 60000;
    void'($value$plusargs("note_segments=%d", segments));
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h02);
    config_queue(lone, 64, 1);
    config_queue(joining, 64, 1);
    config_queue(remote, 64, 1);
    ready_mode = READY_HIGH;

    // the remote's left values stay below their saturation, so that its words can be told apart
    note_remote = remote;
    post(remote, 1900000);
    wait_posts_sent();
    core_wait(60);
    post(lone, segments * SEGMENT_LIMIT);
    wait_posts_sent();
    while (model.queues[lone].granted == 0 && core_edges < watchdog_cycles)
      core_wait(1);
    round_watch(remote, '{lone, joining});
    spread_watch('{lone, remote});

    foreach (offsets[trial]) begin
      string where = $sformatf("note word behind %0d, queue %0d posted %0d edges after the hold, pause %0d edges after the post",
                               trial, joining, offsets[trial], delays[trial]);
      longint post_edge;
      bit behind;
      while (!(previous_valid && previous_data[10:0] == lone && previous_data[47:27] == SEGMENT_LIMIT)
             && core_edges < watchdog_cycles)
        core_wait(1);
      hold_at(remote, note_remote_left - SEGMENT_LIMIT, where);
      behind = model.queues[lone].granted + SEGMENT_LIMIT == model.queues[lone].posted;
      if (behind)
        reached++;
      core_wait(offsets[trial]);
      post(joining, 2 * SEGMENT_LIMIT);
      wait_posts_sent();
      post_edge = core_edges;
      pause_frame(8'h02, 65535, post_edge + delays[trial]);
      wait_frames_sent();
      core_wait(30);
      post(lone, segments * SEGMENT_LIMIT);
      post(joining, SEGMENT_LIMIT);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      pause_frame(8'h02, 0);
      wait_frames_sent();
      $display("%s: hold at edge %0d, %0s", where, hold_edge,
               behind ? "A's last word behind R's" : "A's last word granted before the hold");
    end
    wait_queues_drained('{lone, joining}, 4000, "note word behind");
    spread_on = 0;
    round_reference = -1;
    note_remote = -1;
    $display("FIGURE note_word_behind_reached %0d", reached);
    $display("FIGURE note_word_behind_spread_milli %0d", int'(spread_worst * 1000.0));
    $display("FIGURE note_word_behind_round_checks %0d", round_checked);
    drain();
  endtask

  // the orders of refilled_parked_word with grant_ready high, the words waiting in their bank. A queue of another
  // class in every bank keeps the port busy, and 24 one-segment queues of the class in a second bank make its rounds
  // long, so that the bank of the two queues forms ahead. The deep queue of the two is posted whenever fewer than
  // 80,000 bytes of it are not granted, because its formed words count as not granted and a lower mark lets its
  // backlog in the bank run out. In the emptied-first form the pause comes 40 to 48 edges after the last but one
  // word of the other queue's visit that follows the one-segment queue's first word, by the deficit the model
  // keeps, because the last word of that visit waits about 44 edges for the round. In the other form it comes 1 to
  // 8 edges after the last word of the other queue's first visit. A trial reaches the order when the oldest word
  // taken back is the one-segment queue's: in the emptied-first form the other queue's last word is then presented
  // before the pause and no later word of the two, and in the other form no word of the two follows the trigger
  // word. The visits after the resume must then be those of the two queues in turn from the one-segment queue
  // (interface specification, Pause). +shared_offset_from= and +shared_offset_to= set the pause offsets, and +trigger_words=1
  // times the emptied-first pause from the last word of the visit
  task automatic refilled_shared_trials(bit emptied_first, output int reached, output int failed);
    int bank = emptied_first ? 1 : 2;
    int class_number = emptied_first ? 1 : 0;
    int busy_class = emptied_first ? 2 : 1;
    int crowd_bank = emptied_first ? 2 : 5;
    int single = queue_at(bank, 50);
    int other = queue_at(bank, 51);
    int refilled = emptied_first ? single : other;
    int marked = emptied_first ? single : other;
    longint marked_left = emptied_first ? 4010 : 2584;
    longint first_bytes = emptied_first ? 8106 : 14872;
    int deep = emptied_first ? other : single;
    int first_offset = emptied_first ? 40 : 1;
    int last_offset = emptied_first ? 48 : 8;
    int trigger_words = 2;
    reached = 0;
    failed = 0;
    void'($value$plusargs("shared_offset_from=%d", first_offset));
    void'($value$plusargs("shared_offset_to=%d", last_offset));
    void'($value$plusargs("trigger_words=%d", trigger_words));
    config_rate_begin();
    config_queue(single, 64, class_number);
    config_queue(other, emptied_first ? 248 : 232, class_number);
    for (int index = 0; index < 24; index++)
      config_queue(queue_at(crowd_bank, 60 + index), 64, class_number);
    for (int b = 0; b < NUM_BANKS; b++)
      config_queue(queue_at(b, 90), 64, busy_class);
    config_rate_end();
    traffic_clear();
    for (int index = 0; index < 24; index++)
      traffic_add(queue_at(crowd_bank, 60 + index), 8000, 22000, 30000);
    for (int b = 0; b < NUM_BANKS; b++)
      traffic_add(queue_at(b, 90), 8000, 22000, 30000);
    traffic_add(deep, 80000, 40000, 60000);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    watched.delete();
    watched[single] = 1;
    watched[other] = 1;
    core_wait(300);

    for (int offset = first_offset; offset <= last_offset; offset++) begin
      string where = $sformatf("refilled parked word, shared port, %0s, bank %0d, class %0d, pause %0d edges after the trigger word",
                               emptied_first ? "emptied first" : "emptied second", bank, class_number, offset);
      int errors_before = prq_report::errors;
      longint trigger_edge = -1;
      longint frame_edge;
      int start;
      int split;
      int seen;
      longint word_edges [int];
      bit reach = 1;
      int visits [$];
      wait_queues_drained('{refilled}, 4000, where);
      core_wait(40);
      watched_words.delete();
      post(refilled, first_bytes);
      while (trigger_edge < 0 && core_edges < watchdog_cycles) begin
        core_wait(1);
        if (grant_valid === 1'b1 && grant_data[10:0] == marked && grant_data[47:27] == marked_left)
          trigger_edge = core_edges;
      end
      start = watched_words.size() - 1;
      post(refilled, 9372);

      // in the emptied-first form the pause is timed from a word of the other queue's visit, by default the last
      // but one
      seen = watched_words.size();
      word_edges[start] = trigger_edge;
      if (emptied_first) begin
        longint end_edge = -1;
        while (end_edge < 0 && core_edges < trigger_edge + 400) begin
          core_wait(1);
          for (int w = seen; w < watched_words.size(); w++) begin
            word_edges[w] = core_edges;
            if (watched_words[w][10:0] == single
                || (watched_words[w][10:0] == deep && model.visit_deficit[deep] < trigger_words * SEGMENT_LIMIT))
              end_edge = core_edges;
          end
          seen = watched_words.size();
        end
        trigger_edge = end_edge;
      end
      frame_edge = trigger_edge + offset;
      pause_frame(8'h01 << class_number, 30000, frame_edge);
      pause_frame(8'h01 << class_number, 0, frame_edge + 11);
      while (core_edges < frame_edge + 11) begin
        core_wait(1);
        for (int w = seen; w < watched_words.size(); w++)
          word_edges[w] = core_edges;
        seen = watched_words.size();
      end
      split = watched_words.size();
      wait_queues_drained('{refilled}, 4000, where);
      core_wait(60);

      // the trigger word is granted at index start, and the words up to split were presented before the pause.
      // Every word of the one-segment queue is a visit of its own
      for (int w = start + 1; w < split; w++)
        if (watched_words[w][10:0] != deep || !emptied_first)
          reach = 0;
      if (emptied_first && (split == start + 1 || trigger_edge < 0 || word_edges[split - 1] <= trigger_edge))
        reach = 0;
      for (int w = split; w < watched_words.size() && visits.size() < 3; w++)
        if (visits.size() == 0 || visits[$] != watched_words[w][10:0] || visits[$] == single)
          visits.push_back(watched_words[w][10:0]);
      for (int w = start; w < watched_words.size() && w < split + 8; w++)
        $display("%s: %0s word of queue %0d, %0d bytes, left %0d%0s", where, w < split ? "before" : "after",
                 watched_words[w][10:0], watched_words[w][26:14], watched_words[w][47:27],
                 word_edges.exists(w) ? $sformatf(", presented at edge %0d", word_edges[w]) : "");
      if (reach) begin
        int expected [3] = '{single, other, single};
        reached++;
        foreach (expected[v])
          if (v >= visits.size() || visits[v] != expected[v]) begin
            fail("park_entry", $sformatf("%s: visit %0d after the resume is of queue %0d, expected queue %0d", where, v,
                                         v < visits.size() ? visits[v] : -1, expected[v]));
            break;
          end
      end
      if (prq_report::errors != errors_before)
        failed++;
      $display("%s: trigger word at edge %0d, pause at edge %0d, %0s, %0d errors", where, trigger_edge, frame_edge,
               reach ? "order reached" : "order not reached", prq_report::errors - errors_before);
    end
    watched.delete();
    traffic_clear();
    drain();
  endtask

  // two queues of one bank and class with grant_ready high, one of them at one segment a visit. grant_ready falls
  // at a word of the second queue, so that the words formed behind it wait in the output stage, among them the word
  // that emptied one of the two. That queue is posted again while its word waits, and a frame pauses the class,
  // which takes every waiting word back, and another resumes it 11 cycles later. The list is entered again at the
  // queue of the oldest word taken back, and each queue's first word taken back comes back as it was formed
  // (interface specification, Pause). Trials 0 and 1 empty the one-segment queue with the oldest word taken back,
  // trials 2 and 3 empty the other queue with the second oldest, and the pause follows the refill by 9 or 40 cycles.
  // +refill_delay=, +pause_delay= and +resume_delay= move the refill and the frames. The shared-port trials follow
  task automatic run_refilled_parked_word();
    int banks [4] = '{1, 1, 2, 2};
    int classes [4] = '{1, 1, 0, 0};
    int pause_delays [4] = '{9, 40, 9, 40};
    int refill_delay = 4;
    int resume_delay = 11;
    int pause_delay = -1;
    int missed = 0;
    int shared_reached = 0;
    watchdog_cycles = 40000;
    void'($value$plusargs("refill_delay=%d", refill_delay));
    void'($value$plusargs("resume_delay=%d", resume_delay));
    if ($value$plusargs("pause_delay=%d", pause_delay))
      foreach (pause_delays[trial])
        pause_delays[trial] = pause_delay;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    foreach (banks[trial]) begin
      bit emptied_first = trial < 2;
      int single = queue_at(banks[trial], 50);
      int other = queue_at(banks[trial], 51);
      int refilled = emptied_first ? single : other;
      longint single_bytes = emptied_first ? 8106 : 200000;
      longint other_bytes = emptied_first ? 200000 : 14872;
      longint held_left = other_bytes - 3 * SEGMENT_LIMIT;
      longint parked_bytes = emptied_first ? 4010 : 2584;
      int expected [3] = '{single, other, single};
      string where = $sformatf("refilled parked word %0d, bank %0d, class %0d, queue %0d refilled, pause %0d cycles after the refill",
                               trial, banks[trial], classes[trial], refilled, pause_delays[trial]);
      int errors_before = prq_report::errors;
      longint refill_edge;
      longint frame_edge;
      int visits [$];
      logic [47:0] first_words [$];
      int held = -1;
      config_queue(single, 64, classes[trial]);
      config_queue(other, emptied_first ? 248 : 232, classes[trial]);
      watched.delete();
      watched[single] = 1;
      watched[other] = 1;
      watched_words.delete();

      ready_mode = READY_HIGH;
      post(single, single_bytes);
      post(other, other_bytes);
      wait_posts_sent();
      hold_at(other, held_left, where);
      core_wait(refill_delay);
      post(refilled, 9372);
      wait_posts_sent();
      refill_edge = core_edges;
      frame_edge = refill_edge + pause_delays[trial];
      pause_frame(8'h01 << classes[trial], 30000, frame_edge);
      pause_frame(8'h01 << classes[trial], 0, frame_edge + resume_delay);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_HIGH;
      wait_queues_drained('{single, other}, 4000, where);

      // visits after the held word
      foreach (watched_words[w])
        if (held < 0 && watched_words[w][10:0] == other && watched_words[w][47:27] == held_left)
          held = w;
      if (held < 0)
        fail("bench_sequence", $sformatf("%s: the held word of queue %0d was not granted", where, other));
      for (int w = held + 1; w < watched_words.size() && visits.size() < 3; w++)
        if (visits.size() == 0 || visits[$] != watched_words[w][10:0]) begin
          visits.push_back(watched_words[w][10:0]);
          first_words.push_back(watched_words[w]);
        end
      for (int w = held + 1; w < watched_words.size() && w < held + 12; w++)
        $display("%s: word of queue %0d, %0d bytes, left %0d", where, watched_words[w][10:0], watched_words[w][26:14],
                 watched_words[w][47:27]);
      foreach (expected[v])
        if (v >= visits.size() || visits[v] != expected[v]) begin
          fail("park_entry", $sformatf("%s: visit %0d after the held word is of queue %0d, expected queue %0d",
                                       where, v, v < visits.size() ? visits[v] : -1, expected[v]));
          break;
        end
      foreach (visits[v])
        if (visits[v] == refilled) begin
          if (first_words[v][26:14] != parked_bytes || first_words[v][47:27] != 0)
            fail("parked_word", $sformatf("%s: queue %0d came back with a word of %0d bytes and left %0d, its word taken back had %0d bytes and left 0",
                                          where, refilled, first_words[v][26:14], first_words[v][47:27], parked_bytes));
          break;
        end
      watched.delete();
      if (prq_report::errors != errors_before)
        missed++;
      $display("%s: refill taken by edge %0d, pause at edge %0d, %0d errors", where, refill_edge, frame_edge,
               prq_report::errors - errors_before);
      core_wait(20);
    end
    drain();
    for (int form = 0; form < 2; form++) begin
      int reached;
      int failed;
      refilled_shared_trials(form == 0, reached, failed);
      shared_reached += reached;
      missed += failed;
    end
    $display("FIGURE refilled_parked_word_shared_reached %0d", shared_reached);
    if (shared_reached == 0)
      fail("park_entry", "no shared-port trial reached the order of a refilled queue taken back in its bank");
    $display("FIGURE refilled_parked_word_trials_failed %0d", missed);
  endtask

  // enqueue bounds at the port, in cycles between takes (interface specification, Enqueue)
  localparam int POST_TAKE_GAP_LIMIT = 4;
  localparam int POST_OLDEST_TAKE_LIMIT = 4;

  // posts to bank 2 at the port, timed while the bank parks class 2 and one-segment words of class 1 go out
  bit hold_watch_on = 0;
  longint hold_takes [$];
  longint hold_wait_gap = 0;
  longint hold_gap_edge = 0;
  bit hold_waited = 0;

  always @(core_step) begin
    if (hold_watch_on && core_judging && model != null) begin
      if (enq_taken_last && enq_data[10:0] % NUM_BANKS == 2) begin
        if (hold_waited && hold_takes.size() > 0 && core_edges + 1 - hold_takes[$] > hold_wait_gap) begin
          hold_wait_gap = core_edges + 1 - hold_takes[$];
          hold_gap_edge = core_edges + 1;
        end
        hold_takes.push_back(core_edges + 1);
        hold_waited = 1;
      end else if (!enq_valid) begin
        hold_waited = 0;
      end
    end
  end

  // bank 2 holds 64 queues of class 2 with two segments each and 16 idle queues of class 1 that get one segment
  // each, with grant_ready low, so that the output stage fills with class-1 words that leave no backlog. A frame
  // pauses class 2, 48 posts of one segment to idle class-1 queues of the bank are offered from then on, and
  // grant_ready rises 4 to 24 edges after the frame, as the drain starts. The bank takes a post at least every
  // fourth cycle while posts wait, and its oldest post at most four cycles after the one ahead of it (interface
  // specification, Enqueue). Each post goes to an idle queue, so the bank takes them in the order taken at the port.
  // +burst_out=0 keeps grant_ready low until the posts are taken, for a control run without the burst
  task automatic run_posts_during_stamp_hold();
    int parked [$];
    int burst [$];
    int stream [$];
    int every [$];
    int rises [4] = '{4, 10, 16, 24};
    longint worst_gap = 0;
    longint worst_oldest = 0;
    int missed = 0;
    bit burst_out = 1;
    watchdog_cycles = 60000;
    void'($value$plusargs("burst_out=%d", burst_out));
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);
    config_rate_begin();
    for (int index = 0; index < 128; index++) begin
      int queue = queue_at(2, index);
      config_queue(queue, 64, index < 64 ? 2 : 1);
      every.push_back(queue);
      if (index < 64)
        parked.push_back(queue);
      else if (index < 80)
        burst.push_back(queue);
      else
        stream.push_back(queue);
    end
    config_rate_end();

    foreach (rises[trial]) begin
      string where = $sformatf("posts during stamp hold, grant_ready high %0d edges after the pause", rises[trial]);
      longint frame_edge;
      longint oldest = 0;
      int errors_before = prq_report::errors;

      // one-segment words of class 1 fill the output stage, then class 2 fills its list
      ready_mode = READY_LOW;
      foreach (burst[i])
        post(burst[i], 200 + 61 * i);
      wait_posts_sent();
      core_wait(60);
      foreach (parked[i])
        post(parked[i], 2 * SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(150);

      // posts wait at the intake through the park and the drain
      hold_takes.delete();
      hold_wait_gap = 0;
      hold_gap_edge = 0;
      hold_waited = 0;
      hold_watch_on = 1;
      foreach (stream[i])
        post(stream[i], 100 + 37 * i);
      frame_edge = core_edges + 4;
      pause_frame(8'h04, 65535, frame_edge);
      wait_until_edge(frame_edge + rises[trial]);
      if (burst_out)
        ready_mode = READY_HIGH;
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(8);
      hold_watch_on = 0;

      for (int i = 1; i < hold_takes.size(); i++)
        if (hold_takes[i] - hold_takes[i - 1] > oldest)
          oldest = hold_takes[i] - hold_takes[i - 1];
      if (hold_wait_gap > POST_TAKE_GAP_LIMIT)
        fail("post_take_gap", $sformatf("%s: %0d cycles between two posts taken at the port while posts to bank 2 waited, at most %0d allowed",
                                        where, hold_wait_gap, POST_TAKE_GAP_LIMIT));
      if (oldest > POST_OLDEST_TAKE_LIMIT)
        fail("post_oldest_take", $sformatf("%s: oldest post to bank 2 taken %0d cycles after the post ahead of it, at most %0d allowed",
                                           where, oldest, POST_OLDEST_TAKE_LIMIT));
      $display("%s: %0d posts taken from edge %0d to %0d, longest gap %0d while posts waited (ending at edge %0d), longest take after the post ahead %0d, pause at edge %0d",
               where, hold_takes.size(), hold_takes[0], hold_takes[$], hold_wait_gap, hold_gap_edge, oldest,
               frame_edge);
      worst_gap = hold_wait_gap > worst_gap ? hold_wait_gap : worst_gap;
      worst_oldest = oldest > worst_oldest ? oldest : worst_oldest;
      if (prq_report::errors != errors_before)
        missed++;

      // resume and empty the bank for the next trial
      pause_frame(8'h04, 0);
      wait_frames_sent();
      wait_queues_drained(every, 8000, where);
      core_wait(50);
    end
    $display("FIGURE posts_during_stamp_hold_take_gap %0d", worst_gap);
    $display("FIGURE posts_during_stamp_hold_oldest_take %0d", worst_oldest);
    $display("FIGURE posts_during_stamp_hold_trials_failed %0d", missed);
    drain();
  endtask

  // bank 3 parks 100 queues of class 2 at one segment a visit, each kept backlogged. A second pause lands on the
  // walk of the resume after the park has finished, so the class parks again when the walk ends, with no word to
  // take back. A resume meets that park and a third pause stops the walk beside the drain. The last resume must
  // enter the list at the first queue of the park list, so the grants go on from the last grant before the first
  // pause (interface specification, Pause). +repark_walk=, +repark_resume= and +repark_gap= set the frames of a
  // single trial from the first resume, and +repark_status= reads STATUS from that many edges after it
  task automatic run_repark_nothing_taken();
    int walk_offsets [$] = '{20, 20, 50, 50, 80, 80};
    int resume_offsets [$] = '{120, 150, 130, 165, 125, 145};
    int repark_gaps [$] = '{20, 30, 40, 10, 10, 30};
    int walk = -1;
    int resume = -1;
    int gap = -1;
    int status_from = -1;
    int queues [$];
    int unmask;
    int worst = 0;
    int failed = 0;
    watchdog_cycles = 60000;
    void'($value$plusargs("repark_walk=%d", walk));
    void'($value$plusargs("repark_resume=%d", resume));
    void'($value$plusargs("repark_gap=%d", gap));
    void'($value$plusargs("repark_status=%d", status_from));
    if (walk >= 0 || resume >= 0 || gap >= 0) begin
      walk_offsets = '{walk >= 0 ? walk : walk_offsets[0]};
      resume_offsets = '{resume >= 0 ? resume : resume_offsets[0]};
      repark_gaps = '{gap >= 0 ? gap : repark_gaps[0]};
    end
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);

    config_rate_begin();
    for (int index = 0; index < 100; index++) begin
      config_queue(queue_at(3, index), 64, 2);
      queues.push_back(queue_at(3, index));
    end
    config_rate_end();
    ready_mode = READY_HIGH;
    foreach (queues[i])
      post(queues[i], 48 * SEGMENT_LIMIT);
    wait_posts_sent();
    order_watch(queues);
    core_wait(500);

    foreach (walk_offsets[trial]) begin
      longint xon;
      int errors_before = prq_report::errors;
      string where = $sformatf("second pause %0d edges into the walk, resume at %0d and third pause %0d edges later",
                               walk_offsets[trial], resume_offsets[trial], repark_gaps[trial]);

      // first park, words taken back
      pause_frame(8'h04, 65535);
      wait_frames_sent();
      core_wait(400);
      check_status_settled($sformatf("%s, first park", where));

      // walk met by a pause, then a resume and a pause on the park after it
      xon = core_edges + 4;
      pause_frame(8'h04, 0, xon);
      pause_frame(8'h04, 65535, xon + walk_offsets[trial]);
      pause_frame(8'h04, 0, xon + resume_offsets[trial]);
      pause_frame(8'h04, 65535, xon + resume_offsets[trial] + repark_gaps[trial]);
      if (status_from >= 0) begin
        logic [15:0] status;
        wait_until_edge(xon + status_from);
        while (core_edges < xon + resume_offsets[trial] + repark_gaps[trial] + 150) begin
          reg_read(ADDRESS_STATUS, status);
          $display("%s: STATUS read sent %0d edges after the first resume, %0d parked, resume busy %b", where,
                   own_request_core_edge - xon, status[10:0], status[STATUS_RESUME_BUSY]);
        end
      end
      wait_frames_sent();
      core_wait(600);
      check_status_settled($sformatf("%s, last park", where));

      // last resume, judged by the list order
      pause_frame(8'h04, 0);
      wait_frames_sent();
      wait_resume(2, where, unmask);
      if (unmask > worst)
        worst = unmask;
      core_wait(400);
      if (prq_report::errors != errors_before)
        failed++;
    end
    $display("FIGURE repark_nothing_taken_trials %0d", walk_offsets.size());
    $display("FIGURE repark_nothing_taken_trials_failed %0d", failed);
    $display("FIGURE repark_nothing_taken_order_checks %0d", order_checked);
    $display("FIGURE repark_nothing_taken_unmask_cycles %0d", worst);
    drain();
    order_on = 0;
  endtask

  // empty grant slots while grant_ready is high and two or more banks hold grantable words, a post counting as
  // grantable 40 edges after its take (interface specification, Grant, Throughput). Every such slot is a miss
  bit empty_watch_on = 0;
  bit empty_judged = 1;
  string empty_where = "";
  longint empty_slots = 0;
  longint empty_cycles = 0;

  function automatic int banks_grantable();
    int banks = 0;
    for (int b = 0; b < NUM_BANKS; b++)
      for (int c = 0; c < NUM_CLASSES; c++)
        if (model.class_eligible(c, core_edges) && model.hot_count[b][c] > 0) begin
          banks++;
          break;
        end
    return banks;
  endfunction

  always @(core_step) begin
    int banks;
    if (empty_watch_on && core_judging && model != null && grant_ready) begin
      empty_cycles++;
      banks = banks_grantable();
      if (!previous_valid && banks >= 2) begin
        empty_slots++;
        if (empty_judged)
          fail("grant_slot_empty", $sformatf("%s: no word presented at edge %0d with grant_ready high and words grantable in %0d banks, where a word is due in every cycle, empty slot %0d in %0d cycles of the pass",
                                             empty_where, core_edges + 1, banks, empty_slots, empty_cycles));
      end
    end
  end

  function automatic bit all_idle(int queues [$]);
    foreach (queues[i])
      if (!model.queues[queues[i]].idle())
        return 0;
    return 1;
  endfunction

  // class 0, every quantum 4,096 bytes. Bank 2 holds 100 queues that get one segment each, so that every grant of
  // the bank empties its queue, and every other bank one queue of 600,000 bytes. The posts are taken with
  // grant_ready low, and grant_ready then stays high until the 100 queues are empty, four passes. Without stream,
  // no post comes while grant_ready is high, and every empty grant slot is a miss of the Throughput rule
  // (interface specification, Grant). With stream set, posts of one segment to 20 other queues of bank 2 are
  // offered in every cycle while grant_ready is high, and the bank's takes at the port are judged by the Enqueue
  // bounds. A post to an idle one of them joins the bank that holds the rest of the round, and the slot monitor of
  // lone_bank_joins counts the empty slots against two slots a join into bank 2. They fail only with judge_slots
  // set, because the posts to queues with backlog cost slots that the Throughput rule lists as a miss.
  // The model's idle check is left to that monitor meanwhile, because the model places no queue in a round before
  // its first grant. It then takes the six long queues as open while bank 2 still serves their round
  task automatic run_emptying_grants(bit stream, bit judge_slots = 0);
    string name = !stream ? "emptying_grant_slots" : judge_slots ? "emptying_grant_posts_slots" : "emptying_grant_posts";
    int crowd [$];
    int others [$];
    int long_queues [$];
    longint slots_total = 0;
    longint cycles_total = 0;
    longint worst_gap = 0;
    longint worst_oldest = 0;
    longint joins_total = 0;
    longint covered_total = 0;
    longint posts_total = 0;
    longint monitor_slots_total = 0;
    int failed = 0;
    watchdog_cycles = 60000;
    config_rate_begin();
    for (int index = 0; index < (stream ? 120 : 100); index++) begin
      config_queue(queue_at(2, index), index % 64, 0);
      if (index < 100)
        crowd.push_back(queue_at(2, index));
      else
        others.push_back(queue_at(2, index));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++)
      if (bank != 2) begin
        long_queues.push_back(queue_at(bank, 0));
        config_queue(queue_at(bank, 0), 9 * bank, 0);
      end
    config_rate_end();
    ready_mode = READY_LOW;
    foreach (long_queues[i])
      post(long_queues[i], 600000);
    slot_class = 0;
    slot_round_bank = 2;
    slot_per_join = 2;
    slot_fails = judge_slots;

    for (int pass = 1; pass <= 4; pass++) begin
      string where = $sformatf("%s, pass %0d", name, pass);
      longint rise;
      longint grants_before;
      longint words;
      longint oldest = 0;
      longint slots_before = slot_count;
      longint misses_before = slot_misses;
      longint joins_before = slot_joins;
      longint joins;
      longint covered;
      longint monitor_slots;
      longint beyond;

      // one segment a queue, taken with grant_ready low
      ready_mode = READY_LOW;
      foreach (crowd[i])
        post(crowd[i], 1 + (409 * i + 977 * pass) % SEGMENT_LIMIT);
      wait_posts_sent();
      core_wait(GRANTABLE_SETTLE_CYCLES + 20);

      // grant_ready high until the crowd is empty
      empty_where = where;
      empty_slots = 0;
      empty_cycles = 0;
      empty_judged = !stream;
      empty_watch_on = 1;
      if (stream) begin
        hold_takes.delete();
        hold_wait_gap = 0;
        hold_gap_edge = 0;
        hold_waited = 0;
        hold_watch_on = 1;
        stream_queues = others;
        stream_pointer = 0;
        stream_on = 1;
        slot_on = 1;
        slot_judges_idle = 1;
      end
      grants_before = model.grants;
      ready_mode = READY_HIGH;
      rise = core_edges + 1;
      while (!all_idle(crowd) && core_edges < rise + 4000)
        core_wait(1);
      empty_watch_on = 0;
      slot_on = 0;
      slot_judges_idle = 0;
      words = model.grants - grants_before;
      joins = slot_joins - joins_before;
      monitor_slots = slot_count - slots_before;
      beyond = slot_misses - misses_before;
      covered = monitor_slots - beyond;
      if (!all_idle(crowd))
        fail("queue_stranded", $sformatf("%s: the 100 queues of bank 2 keep bytes 4,000 cycles after grant_ready rose", where));

      // the post offered last is timed to its take, with grant_ready still high, so that a gap open at the end counts
      stream_on = 0;
      post_fifo.delete();
      wait_posts_sent(4000);
      core_wait(1);
      hold_watch_on = 0;
      ready_mode = READY_LOW;

      for (int i = 1; i < hold_takes.size(); i++)
        if (hold_takes[i] - hold_takes[i - 1] > oldest)
          oldest = hold_takes[i] - hold_takes[i - 1];
      if (stream) begin
        if (hold_wait_gap > POST_TAKE_GAP_LIMIT)
          fail("post_take_gap", $sformatf("%s: %0d cycles between two posts taken at the port (ending at edge %0d) while posts to bank 2 were offered in every cycle, at most %0d allowed",
                                          where, hold_wait_gap, hold_gap_edge, POST_TAKE_GAP_LIMIT));
        if (oldest > POST_OLDEST_TAKE_LIMIT)
          fail("post_oldest_take", $sformatf("%s: oldest post to bank 2 taken %0d cycles after the post ahead of it, at most %0d allowed",
                                             where, oldest, POST_OLDEST_TAKE_LIMIT));
        $display("%s: %0d words in %0d cycles from edge %0d, %0d empty slots not judged, %0d posts taken, longest gap %0d while posts waited (ending at edge %0d), longest take after the post ahead %0d",
                 where, words, empty_cycles, rise, empty_slots, hold_takes.size(),
                 hold_wait_gap, hold_gap_edge, oldest);
        $display("%s: %0d empty slots by the slot monitor, %0d joins into bank 2, %0d slots covered by them, %0d beyond the allowance%0s",
                 where, monitor_slots, joins, covered, beyond, judge_slots ? "" : ", not judged");
        $display("FIGURE %s_take_gap_pass_%0d %0d", name, pass, hold_wait_gap);
        $display("FIGURE %s_posts_taken_pass_%0d %0d", name, pass, hold_takes.size());
        $display("FIGURE %s_monitor_slots_pass_%0d %0d", name, pass, monitor_slots);
        $display("FIGURE %s_joins_pass_%0d %0d", name, pass, joins);
        $display("FIGURE %s_slots_covered_pass_%0d %0d", name, pass, covered);
        $display("FIGURE %s_slots_beyond_allowance_pass_%0d %0d", name, pass, beyond);
        posts_total += hold_takes.size();
        monitor_slots_total += monitor_slots;
      end else begin
        $display("%s: %0d words in %0d cycles from edge %0d, %0d empty slots", where, words, empty_cycles, rise,
                 empty_slots);
      end
      $display("FIGURE %s_empty_slots_pass_%0d %0d", name, pass, empty_slots);
      $display("FIGURE %s_cycles_pass_%0d %0d", name, pass, empty_cycles);
      slots_total += empty_slots;
      cycles_total += empty_cycles;
      worst_gap = hold_wait_gap > worst_gap ? hold_wait_gap : worst_gap;
      worst_oldest = oldest > worst_oldest ? oldest : worst_oldest;
      joins_total += joins;
      covered_total += covered;
      if (stream ? (hold_wait_gap > POST_TAKE_GAP_LIMIT || oldest > POST_OLDEST_TAKE_LIMIT
                    || (judge_slots && beyond > 0))
                 : empty_slots > 0)
        failed++;
      core_wait(20);
    end
    $display("FIGURE %s_empty_slots %0d", name, slots_total);
    $display("FIGURE %s_cycles %0d", name, cycles_total);
    if (stream) begin
      $display("FIGURE %s_take_gap %0d", name, worst_gap);
      $display("FIGURE %s_oldest_take %0d", name, worst_oldest);
      $display("FIGURE %s_joins %0d", name, joins_total);
      $display("FIGURE %s_slots_covered %0d", name, covered_total);
      $display("FIGURE %s_slots_not_covered %0d", name, slot_misses);
      $display("FIGURE %s_monitor_slots %0d", name, monitor_slots_total);
      $display("FIGURE %s_posts_taken %0d", name, posts_total);
      $display("FIGURE %s_posts_taken_per_pass %0.2f", name, posts_total / 4.0);
      $display("FIGURE %s_slots_per_post %0.3f", name, posts_total > 0 ? real'(monitor_slots_total) / posts_total : 0.0);
    end
    $display("FIGURE %s_passes_failed %0d", name, failed);
    slot_fails = 1;
    drain();
  endtask

  // take edges of the watched words, kept beside watched_words while refill_edges_on is set
  bit refill_edges_on = 0;
  longint refill_edges [$];

  always @(core_step)
    if (refill_edges_on && core_judging && previous_taken && watched.exists(int'(previous_data[10:0])))
      refill_edges.push_back(core_edges);

  // segments that a deficit covers from a backlog
  function automatic int covered_segments(longint deficit, longint backlog);
    int segments = 0;
    while (backlog > 0 && deficit >= (backlog < SEGMENT_LIMIT ? backlog : SEGMENT_LIMIT)) begin
      longint segment = backlog < SEGMENT_LIMIT ? backlog : SEGMENT_LIMIT;
      deficit -= segment;
      backlog -= segment;
      segments++;
    end
    return segments;
  endfunction

  // queue A, one segment a visit, and queue B share a bank and class, and 24 one-segment queues of the class in a
  // second bank make the rounds long, so the bank forms A's words ahead of their grant. A gets three segments, and
  // in the cycle after its first word is presented it is refilled and B is posted. A frame pauses the class a swept
  // number of edges later, while A's later words are still in the bank, and another resumes it 53 edges after. The
  // first trial has no pause and shows whether A's second and emptying words were formed before the refill
  task automatic refilled_bank_trials(int bank, int class_number, int refilled, int other, int crowd_bank,
                                      longint first_bytes, longint refill_bytes, output int reached,
                                      output int failed, output bit formed_first);
    int offsets [$] = '{-1, 4, 16, 28, 40};
    int offset = -1;
    bit [7:0] named = 8'h01 << class_number;
    longint second_left = first_bytes - 2 * SEGMENT_LIMIT;
    formed_first = 0;
    reached = 0;
    failed = 0;
    if ($value$plusargs("refill_pause=%d", offset))
      offsets = '{-1, offset};
    config_rate_begin();
    config_queue(refilled, 64, class_number);
    config_queue(other, 223, class_number);
    for (int index = 0; index < 24; index++)
      config_queue(queue_at(crowd_bank, 60 + index), 64, class_number);
    for (int b = 0; b < NUM_BANKS; b++)
      config_queue(queue_at(b, 90), 64, 4);
    config_rate_end();
    traffic_clear();
    for (int index = 0; index < 24; index++)
      traffic_add(queue_at(crowd_bank, 60 + index), 8000, 22000, 30000);
    for (int b = 0; b < NUM_BANKS; b++)
      traffic_add(queue_at(b, 90), 8000, 22000, 30000);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    watched.delete();
    watched[refilled] = 1;
    watched[other] = 1;
    core_wait(300);

    foreach (offsets[trial]) begin
      string where = offsets[trial] < 0
                     ? $sformatf("refilled words in bank %0d, class %0d, queue %0d refilled, no pause", bank, class_number,
                                 refilled)
                     : $sformatf("refilled words in bank %0d, class %0d, queue %0d refilled, pause %0d edges after its first word",
                                 bank, class_number, refilled, offsets[trial]);
      int errors_before = prq_report::errors;
      longint trigger_edge = -1;
      longint frame_edge = NEVER;
      int start = -1;
      int split;
      bit reach = 1;
      int visits [$];
      logic [47:0] first_words [$];
      int expected [3] = '{refilled, other, refilled};
      wait_queues_drained('{refilled, other}, 4000, where);
      core_wait(40);
      watched_words.delete();
      refill_edges.delete();
      refill_edges_on = 1;
      post(refilled, first_bytes);
      while (trigger_edge < 0 && core_edges < watchdog_cycles) begin
        core_wait(1);
        if (grant_valid === 1'b1 && grant_data[10:0] == refilled && grant_data[47:27] == first_bytes - SEGMENT_LIMIT)
          trigger_edge = core_edges;
      end
      post(refilled, refill_bytes);
      post(other, 30000);
      if (offsets[trial] >= 0) begin
        frame_edge = trigger_edge + offsets[trial];
        pause_frame(named, 30000, frame_edge);
        pause_frame(named, 0, frame_edge + 53);
        wait_frames_sent();
      end
      wait_queues_drained('{refilled, other}, 4000, where);
      core_wait(20);
      refill_edges_on = 0;

      // words presented before the pause's mask edge, from A's first word on
      foreach (watched_words[w])
        if (start < 0 && watched_words[w][10:0] == refilled && watched_words[w][47:27] == first_bytes - SEGMENT_LIMIT)
          start = w;
      if (start < 0) begin
        fail("bench_sequence", $sformatf("%s: the first word of queue %0d was not granted", where, refilled));
        failed++;
        continue;
      end
      split = start + 1;
      while (split < watched_words.size() && refill_edges[split] < frame_edge + 3)
        split++;
      for (int w = start; w < watched_words.size() && w < split + 8; w++)
        $display("%s: %0s word of queue %0d, %0d bytes, left %0d, taken at edge %0d", where,
                 w < split ? "before" : "after", watched_words[w][10:0], watched_words[w][26:14],
                 watched_words[w][47:27], refill_edges[w]);

      // the control trial: A's second word and its emptying word as formed before the refill
      if (offsets[trial] < 0) begin
        bit second_seen = 0;
        bit emptying_seen = 0;
        for (int w = start + 1; w < watched_words.size(); w++)
          if (watched_words[w][10:0] == refilled) begin
            if (watched_words[w][26:14] == SEGMENT_LIMIT && watched_words[w][47:27] == second_left)
              second_seen = 1;
            if (watched_words[w][26:14] == second_left && watched_words[w][47:27] == 0)
              emptying_seen = 1;
          end
        formed_first = second_seen && emptying_seen;
        if (!formed_first)
          fail("bench_sequence", $sformatf("%s: the words of queue %0d after its first one were formed after the refill, so the pause trials do not reach a refilled queue's words in the bank",
                                           where, refilled));
        if (prq_report::errors != errors_before)
          failed++;
        continue;
      end

      // A's later words still in the bank at the pause
      if (split != start + 1)
        reach = 0;
      for (int w = split; w < watched_words.size() && visits.size() < 3; w++)
        if (visits.size() == 0 || visits[$] != watched_words[w][10:0]) begin
          visits.push_back(watched_words[w][10:0]);
          first_words.push_back(watched_words[w]);
        end
      if (reach) begin
        reached++;
        foreach (expected[v])
          if (v >= visits.size() || visits[v] != expected[v]) begin
            fail("refill_entry", $sformatf("%s: visit %0d after the resume is of queue %0d, expected queue %0d, because the list is entered at the queue of the oldest word taken back",
                                           where, v, v < visits.size() ? visits[v] : -1, expected[v]));
            break;
          end
        foreach (visits[v])
          if (visits[v] == refilled) begin
            if (first_words[v][26:14] != SEGMENT_LIMIT || first_words[v][47:27] != second_left)
              fail("parked_word", $sformatf("%s: queue %0d came back with a word of %0d bytes and left %0d, its first word taken back had 4096 bytes and left %0d",
                                            where, refilled, first_words[v][26:14], first_words[v][47:27],
                                            second_left));
            break;
          end
      end
      if (prq_report::errors != errors_before)
        failed++;
      $display("%s: first word at edge %0d, pause at edge %0d, %0s, %0d errors", where, trigger_edge, frame_edge,
               reach ? "reached" : "a later word presented before the pause, not judged",
               prq_report::errors - errors_before);
    end
    watched.delete();
    traffic_clear();
    drain();
  endtask

  // the two inputs of the refilled queue whose later words wait in its bank: queues 353 and 360 in bank 3, class 3,
  // with 11,444 bytes and a refill of 8,385, and queues 211 and 148 in bank 1, class 1, with 11,949 bytes and a
  // refill of 1,189
  task automatic run_refilled_words_in_bank();
    int reached;
    int failed;
    bit formed;
    int reached_total = 0;
    int failed_total = 0;
    int formed_total = 0;
    watchdog_cycles = 60000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    refilled_bank_trials(3, 3, queue_at(3, 50), queue_at(3, 51), 4, 11444, 8385, reached, failed, formed);
    reached_total += reached;
    failed_total += failed;
    formed_total += formed;
    refilled_bank_trials(1, 1, queue_at(1, 30), queue_at(1, 21), 2, 11949, 1189, reached, failed, formed);
    reached_total += reached;
    failed_total += failed;
    formed_total += formed;
    $display("FIGURE refilled_words_in_bank_formed_before_refill %0d", formed_total);
    $display("FIGURE refilled_words_in_bank_reached %0d", reached_total);
    $display("FIGURE refilled_words_in_bank_trials_failed %0d", failed_total);
    if (reached_total == 0)
      fail("refill_entry", "no trial paused the class while the refilled queue's later words were in its bank");
  endtask

  // queue X (quantum 5,760 bytes) and a long one-segment queue share bank 1 in class 7, and the port takes about
  // one word in four cycles. X gets 18,472 bytes, five words in four visits, and grant_ready falls at its first word,
  // so the other four wait in the output stage. X is refilled once its emptying word is formed, and a frame pauses
  // the class once the refill has reached X, and another resumes it 58 edges after. X's parked word is then its
  // second word, and the visits after it must give the segments that their deficits cover
  task automatic run_refilled_visit_deficit();
    int refilled = queue_at(1, 31);
    int long_queue = queue_at(1, 30);
    int delays [$] = '{70, 100, 140};
    int delay = -1;
    int refill_wait = 30;
    longint first_bytes = 18472;
    longint refill_bytes = 19023;
    longint held_left = first_bytes - SEGMENT_LIMIT;
    int failed = 0;
    watchdog_cycles = 40000;
    if ($value$plusargs("visit_pause=%d", delay))
      delays = '{delay};
    void'($value$plusargs("visit_refill=%d", refill_wait));
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    config_queue(refilled, 90, 7);
    config_queue(long_queue, 64, 7);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    post(long_queue, 1200000);
    wait_posts_sent();
    core_wait(100);
    watched.delete();
    watched[refilled] = 1;
    watched[long_queue] = 1;
    deficit_watch('{refilled, long_queue});

    foreach (delays[trial]) begin
      string where = $sformatf("refilled visit deficit %0d, queue %0d, pause %0d edges after the refill", trial,
                               refilled, delays[trial]);
      int errors_before = prq_report::errors;
      longint refill_edge;
      longint frame_edge;
      int held = -1;
      int parked = -1;
      watched_words.delete();
      ready_mode = READY_RANDOM;
      post(refilled, first_bytes);
      wait_posts_sent();
      hold_at(refilled, held_left, where);
      core_wait(refill_wait);
      post(refilled, refill_bytes);
      wait_posts_sent();
      refill_edge = core_edges;
      frame_edge = refill_edge + delays[trial];
      pause_frame(8'h80, 30000, frame_edge);
      pause_frame(8'h80, 0, frame_edge + 58);
      wait_frames_sent();
      core_wait(20);
      ready_mode = READY_RANDOM;
      wait_queues_drained('{refilled}, 4000, where);

      // the held word, then X's parked word
      foreach (watched_words[w])
        if (held < 0 && watched_words[w][10:0] == refilled && watched_words[w][47:27] == held_left)
          held = w;
      for (int w = held + 1; held >= 0 && w < watched_words.size() && parked < 0; w++)
        if (watched_words[w][10:0] == refilled)
          parked = w;
      if (parked < 0)
        fail("bench_sequence", $sformatf("%s: no word of queue %0d after its held word", where, refilled));
      else if (watched_words[parked][26:14] != SEGMENT_LIMIT
               || watched_words[parked][47:27] != held_left - SEGMENT_LIMIT)
        fail("parked_word", $sformatf("%s: queue %0d came back with a word of %0d bytes and left %0d, its first word taken back had 4096 bytes and left %0d",
                                      where, refilled, watched_words[parked][26:14], watched_words[parked][47:27],
                                      held_left - SEGMENT_LIMIT));
      for (int w = held; held >= 0 && w < watched_words.size() && w < held + 12; w++)
        $display("%s: word of queue %0d, %0d bytes, left %0d", where, watched_words[w][10:0], watched_words[w][26:14],
                 watched_words[w][47:27]);
      check_visits(refilled, where);
      if (prq_report::errors != errors_before)
        failed++;
      $display("%s: refill taken by edge %0d, pause at edge %0d, %0d errors", where, refill_edge, frame_edge,
               prq_report::errors - errors_before);
      core_wait(20);
    end
    deficit_on = 0;
    watched.delete();
    $display("FIGURE refilled_visit_deficit_checks %0d", deficit_checked);
    $display("FIGURE refilled_visit_deficit_trials_failed %0d", failed);
    drain();
  endtask

  // queues H (quantum 16,128 bytes) and O (one segment a visit) share bank 2 in class 7, 24 one-segment queues of
  // the class in bank 4 make its rounds long, and a queue of class 4 in every bank keeps the port busy. A frame
  // pauses class 7 at a grant of O, so H's first word taken back starts its next visit. The class is then resumed
  // and paused again several times, each pause 6 or 20 edges after its resume, with grant_ready low or with class 7
  // at weight 1 against 255, so that bank 2 can fetch H's parked word and form words behind it that the next pause
  // takes back from the bank. After the last resume H must come first, and its visit must give the segments that
  // its deficit covers
  task automatic run_parked_word_refetched();
    int head = queue_at(2, 22);
    int other = queue_at(2, 28);
    int repeats [$] = '{8, 8, 4};
    bit held_forms [$] = '{1, 0, 0};
    int run_gaps [$] = '{20, 6, 20};
    int repeat_count = -1;
    int run_edges = -1;
    int park_edges = 40;
    int crowd = 24;
    bit ready_low = 0;
    int reached = 0;
    int failed = 0;
    watchdog_cycles = 60000;
    void'($value$plusargs("refetch_crowd=%d", crowd));
    void'($value$plusargs("refetch_ready_low=%d", ready_low));
    if ($value$plusargs("refetch_pauses=%d", repeat_count)) begin
      repeats = '{repeat_count};
      held_forms = '{ready_low};
      run_gaps = '{run_gaps[0]};
    end
    if ($value$plusargs("refetch_run=%d", run_edges))
      foreach (run_gaps[trial])
        run_gaps[trial] = run_edges;
    void'($value$plusargs("refetch_park=%d", park_edges));
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h80);
    config_rate_begin();
    config_queue(head, 252, 7);
    config_queue(other, 64, 7);
    for (int index = 0; index < crowd; index++)
      config_queue(queue_at(4, 20 + index), 64, 7);
    for (int b = 0; b < NUM_BANKS; b++)
      config_queue(queue_at(b, 10), 64, 4);
    config_rate_end();
    ready_mode = READY_HIGH;

    // class 4 first, so that its words fill the slots that the lone crowd bank leaves
    traffic_clear();
    for (int b = 0; b < NUM_BANKS; b++) begin
      post(queue_at(b, 10), 30000);
      traffic_add(queue_at(b, 10), 8000, 22000, 30000);
    end
    wait_posts_sent();
    core_wait(100);
    for (int index = 0; index < crowd; index++)
      traffic_add(queue_at(4, 20 + index), 8000, 22000, 30000);
    traffic_percent = 100;
    traffic_on = 1;

    // left values stay below their saturation, so that the parked word can be told apart
    post(head, 1900000);
    post(other, 1000000);
    wait_posts_sent();
    watched.delete();
    watched[head] = 1;
    watched[other] = 1;
    watched_words.delete();
    deficit_watch('{head, other});
    spread_watch('{head, other});
    core_wait(300);

    foreach (repeats[trial]) begin
      string where = $sformatf("parked word refetched %0d, %0d pauses %0d edges after their resumes, %0s", trial,
                               repeats[trial], run_gaps[trial],
                               held_forms[trial] ? "grant_ready low" : "class 7 at ETS weight 1 against 255");
      int errors_before = prq_report::errors;
      longint first_edge;
      longint waited = 0;
      longint other_granted = model.queues[other].granted;
      int between;
      int last;
      int due;
      int due_segments;
      longint due_left;
      int split;
      bit reach;
      int visits [$];
      int segments [$];
      logic [47:0] first_words [$];

      // first pause at a grant of O
      while (model.queues[other].granted == other_granted && waited < 3000) begin
        core_wait(1);
        waited++;
      end
      if (waited >= 3000) begin
        fail("bench_sequence", $sformatf("%s: no grant of queue %0d in 3000 cycles", where, other));
        failed++;
        continue;
      end
      first_edge = core_edges + 1;
      pause_frame(8'h80, 30000, first_edge);
      wait_frames_sent();
      core_wait(8);
      if (held_forms[trial]) begin
        ready_mode = READY_LOW;
      end else begin
        reg_write(ADDRESS_ETS_WEIGHT + 7, 1);
        reg_write(ADDRESS_ETS_WEIGHT + 4, 255);
      end
      core_wait(park_edges);
      between = watched_words.size();

      // resumes that fetch H's parked word, each taken back by the next pause
      for (int pass = 0; pass < repeats[trial]; pass++) begin
        pause_frame(8'h80, 0, core_edges + 1);
        wait_frames_sent();
        core_wait(run_gaps[trial]);
        pause_frame(8'h80, 30000, core_edges + 1);
        wait_frames_sent();
        core_wait(park_edges);
      end

      // the queue due after the resume, from the deficits that the grants left
      last = deficit_last;
      due = deficit_value[last] >= deficit_next_segment(last) ? last : (last == head ? other : head);
      due_segments = covered_segments(deficit_value[due], model.queues[due].outstanding());
      due_left = -1;
      for (int w = watched_words.size() - 1; w >= 0 && due_left < 0; w--)
        if (watched_words[w][10:0] == due)
          due_left = watched_words[w][47:27] - SEGMENT_LIMIT;
      split = watched_words.size();
      between = split - between;
      reach = between == 0 && due == head;
      if (reach)
        reached++;
      if (!held_forms[trial]) begin
        reg_write(ADDRESS_ETS_WEIGHT + 7, 16);
        reg_write(ADDRESS_ETS_WEIGHT + 4, 16);
      end
      pause_frame(8'h80, 0, core_edges + 1);
      wait_frames_sent();
      if (held_forms[trial]) begin
        core_wait(20);
        ready_mode = READY_HIGH;
      end
      core_wait(150);

      // visits after the last resume
      for (int w = split; w < watched_words.size(); w++)
        if (visits.size() == 0 || visits[$] != watched_words[w][10:0]) begin
          visits.push_back(watched_words[w][10:0]);
          segments.push_back(1);
          first_words.push_back(watched_words[w]);
        end else begin
          segments[$]++;
        end
      for (int w = split; w < watched_words.size() && w < split + 10; w++)
        $display("%s: word of queue %0d, %0d bytes, left %0d", where, watched_words[w][10:0], watched_words[w][26:14],
                 watched_words[w][47:27]);
      if (visits.size() < 2)
        fail("bench_sequence", $sformatf("%s: %0d visits after the last resume", where, visits.size()));
      else if (visits[0] != due)
        fail("fetched_entry", $sformatf("%s: the first visit after the resume is of queue %0d, expected queue %0d, whose last granted word left it %0d bytes of deficit",
                                        where, visits[0], due, deficit_value[due]));
      else begin
        if (due == head && (first_words[0][26:14] != SEGMENT_LIMIT || first_words[0][47:27] != due_left))
          fail("parked_word", $sformatf("%s: queue %0d came back with a word of %0d bytes and left %0d, its parked word had 4096 bytes and left %0d",
                                        where, due, first_words[0][26:14], first_words[0][47:27], due_left));
        if (segments[0] != due_segments)
          fail("fetched_deficit", $sformatf("%s: queue %0d gave %0d segments in its visit after the resume, and the deficit of %0d bytes that its last granted word left covers %0d",
                                            where, due, segments[0], deficit_value[due], due_segments));
      end
      if (prq_report::errors != errors_before)
        failed++;
      $display("%s: first pause at edge %0d, %0d words granted between the pauses, queue %0d due with %0d segments, %0s, %0d errors",
               where, first_edge, between, due, due_segments, reach ? "reached" : "not reached",
               prq_report::errors - errors_before);
    end

    check_visits(head, "parked word refetched");
    deficit_on = 0;
    spread_on = 0;
    watched.delete();
    traffic_clear();
    $display("FIGURE parked_word_refetched_deficit_checks %0d", deficit_checked);
    $display("FIGURE parked_word_refetched_reached %0d", reached);
    $display("FIGURE parked_word_refetched_trials_failed %0d", failed);
    $display("FIGURE parked_word_refetched_spread_milli %0d", int'(spread_worst * 1000.0));
    if (reached == 0)
      fail("fetched_entry", "no trial kept every word of the two queues from the grant port between the pauses");
    drain();
  endtask

  // bytes of each visit of the watched queues at the grant port. A visit starts with less than one segment of
  // deficit left from the visit before plus the quantum, so it never gives a quantum plus 4,096 bytes or more, and a
  // pause leaves the deficit that the last granted word left. While another watched queue is idle, a lone queue's
  // visits cannot be told apart, so the count starts again at each of its words
  bit visit_bytes_on = 0;
  int visit_bytes_queues [$];
  int visit_bytes_queue = -1;
  longint visit_bytes_sum = 0;
  longint visit_bytes_most [NUM_QUEUES];
  int visit_bytes_visits = 0;
  int visit_bytes_over = 0;

  function automatic void visit_bytes_watch(int queues [$]);
    visit_bytes_queues = queues;
    visit_bytes_queue = -1;
    visit_bytes_sum = 0;
    visit_bytes_visits = 0;
    visit_bytes_over = 0;
    foreach (queues[i])
      visit_bytes_most[queues[i]] = 0;
    visit_bytes_on = 1;
  endfunction

  always @(core_step) begin
    int queue;
    bit watched_queue;
    bit lone;
    longint limit;
    if (visit_bytes_on && core_judging && model != null && previous_taken) begin
      queue = previous_data[10:0];
      watched_queue = 0;
      lone = 0;
      foreach (visit_bytes_queues[i])
        if (visit_bytes_queues[i] == queue)
          watched_queue = 1;
        else if (model.queues[visit_bytes_queues[i]].idle())
          lone = 1;
      if (watched_queue) begin
        limit = model.registers.quantum_bytes(queue) + SEGMENT_LIMIT;
        if (queue != visit_bytes_queue || lone) begin
          visit_bytes_queue = queue;
          visit_bytes_sum = 0;
          visit_bytes_visits++;
        end
        if (visit_bytes_sum < limit && visit_bytes_sum + previous_data[26:14] >= limit) begin
          visit_bytes_over++;
          if (visit_bytes_over <= 4)
            fail("visit_bytes", $sformatf("queue %0d reaches %0d bytes in one visit, and a visit gives less than its quantum of %0d bytes plus 4096",
                                          queue, visit_bytes_sum + previous_data[26:14],
                                          model.registers.quantum_bytes(queue)));
        end
        visit_bytes_sum += previous_data[26:14];
        if (visit_bytes_sum > visit_bytes_most[queue])
          visit_bytes_most[queue] = visit_bytes_sum;
      end
    end
  end

  // queues F (quantum 16,128 bytes) and G (6,400 bytes) share bank 2's class 7, and one class-4 queue in every bank
  // is kept busy. Class 7 has ETS weight 8 against 32 for class 4, and the port takes a word in about three cycles of
  // five, so F's words wait in the bank. Class 7 is then paused and resumed 300 times at random gaps. A resume can
  // fetch F's parked word into the candidates, and the next pause takes it back with F's later words.
  // The default seed 15 is the one that shows the fault of the fetched parked word before its uncharged return was
  // mended. Seeds 1, 2, 4 and 9 still fail on the present RTL, and the listed miss parked_word_refunded_seeds runs
  // seeds 1 to 10. A nonzero chosen_seed overrides +refund_seed
  task automatic run_parked_word_refunded(int chosen_seed = 0);
    int fetched = queue_at(2, 30);
    int other = queue_at(2, 31);
    int weights [NUM_CLASSES] = '{16, 16, 16, 16, 32, 16, 16, 8};
    int pauses = 300;
    int stimulus_seed = 15;
    longint start_edge = 3000;
    int errors_before = prq_report::errors;
    watchdog_cycles = 400000;
    void'($value$plusargs("refund_pauses=%d", pauses));
    void'($value$plusargs("refund_seed=%d", stimulus_seed));
    if (chosen_seed != 0)
      stimulus_seed = chosen_seed;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    set_weights(weights);
    config_rate_begin();
    config_queue(fetched, 252, 7);
    config_queue(other, 100, 7);
    for (int b = 0; b < NUM_BANKS; b++)
      config_queue(queue_at(b, 40), 64, 4);
    config_rate_end();

    // the stimulus is seeded at a fixed edge after the register writes, so that the case repeats edge by edge alone
    // and in the design_review sequence
    if (core_edges >= start_edge)
      fail("bench_sequence", $sformatf("parked word refunded: the register writes ended at edge %0d, after the seeding edge %0d",
                                       core_edges, start_edge));
    wait_until_edge(start_edge);
    void'($urandom(stimulus_seed));

    traffic_clear();
    for (int b = 0; b < NUM_BANKS; b++)
      traffic_add(queue_at(b, 40), 30000, 20000, 40000);
    traffic_add(fetched, 30000, 20000, 40000);
    traffic_add(other, 30000, 20000, 40000);
    traffic_percent = 100;
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    watched.delete();
    watched[fetched] = 1;
    watched[other] = 1;
    watched_words.delete();
    deficit_watch('{fetched, other});
    spread_watch('{fetched, other});
    visit_bytes_watch('{fetched, other});
    core_wait(200);

    for (int pause = 0; pause < pauses; pause++) begin
      core_wait(2 + $urandom_range(0, 40));
      pause_frame(8'h80, 30000);
      wait_frames_sent();
      core_wait(10 + $urandom_range(0, 30));
      pause_frame(8'h80, 0);
      wait_frames_sent();
    end
    core_wait(300);

    deficit_on = 0;
    spread_on = 0;
    visit_bytes_on = 0;
    traffic_clear();
    watched.delete();
    $display("parked word refunded: %0d pauses, seed %0d, %0d words of queues %0d and %0d granted, %0d errors", pauses,
             stimulus_seed, watched_words.size(), fetched, other, prq_report::errors - errors_before);
    $display("FIGURE parked_word_refunded_deficit_checks %0d", deficit_checked);
    $display("FIGURE parked_word_refunded_deficit_misses %0d", deficit_misses);
    $display("FIGURE parked_word_refunded_visits %0d", visit_bytes_visits);
    $display("FIGURE parked_word_refunded_visits_over %0d", visit_bytes_over);
    $display("FIGURE parked_word_refunded_most_visit_bytes %0d", visit_bytes_most[fetched]);
    $display("FIGURE parked_word_refunded_spread_milli %0d", int'(spread_worst * 1000.0));
    drain(200000);
  endtask

  // seeds 1 to 10 of parked_word_refunded, each from a fresh reset as the design_review sequence gives a case
  task automatic run_parked_word_refunded_seeds();
    int queues [2];
    int seeds_failed = 0;
    longint worst_over = 0;
    int worst_seed = 0;
    longint over;
    longint most_over;
    int most_queue;
    string result;
    string results [$];
    queues[0] = queue_at(2, 30);
    queues[1] = queue_at(2, 31);
    for (int refund_seed = 1; refund_seed <= 10; refund_seed++) begin
      if (refund_seed > 1) begin
        close_pass();
        $display("refund seed %0d: fresh reset, core edges counted from 0", refund_seed);
        bench_restart(seed_given, seed);
      end
      pass_name = $sformatf("parked_word_refunded (refund seed %0d)", refund_seed);
      run_parked_word_refunded(refund_seed);

      most_over = 0;
      most_queue = queues[0];
      foreach (queues[i]) begin
        over = visit_bytes_most[queues[i]] - model.registers.quantum_bytes(queues[i]);
        if (i == 0 || over > most_over) begin
          most_over = over;
          most_queue = queues[i];
        end
      end
      if (refund_seed == 1 || most_over > worst_over) begin
        worst_over = most_over;
        worst_seed = refund_seed;
      end
      if (prq_report::errors != 0)
        seeds_failed++;
      result = $sformatf("refund seed %0d: %s, %0d errors, most bytes in a visit %0d of %0d and %0d of %0d, most over the quantum %0d (queue %0d)",
                         refund_seed, prq_report::errors == 0 ? "pass" : "FAIL", prq_report::errors,
                         visit_bytes_most[queues[0]], queues[0], visit_bytes_most[queues[1]], queues[1], most_over,
                         most_queue);
      if (prq_report::errors != 0)
        result = {result, ", first ", prq_report::first_error};
      $display("%s", result);
      results.push_back(result);
    end

    $display("parked word refunded seeds: %0d of 10 seeds failed, most bytes over the quantum in a visit %0d (seed %0d)",
             seeds_failed, worst_over, worst_seed);
    foreach (results[i])
      $display("  %s", results[i]);
    $display("FIGURE parked_word_refunded_seeds_failed %0d", seeds_failed);
    $display("FIGURE parked_word_refunded_seeds_most_over_quantum %0d", worst_over);
  endtask
