  // rate probe for the single-bank and few-queue measurements
  bit probe_on = 0;
  int probe_bank = 0;
  longint probe_cycles = 0;
  longint probe_idle = 0;
  longint probe_grants = 0;
  int probe_idle_run = 0;
  int probe_idle_run_max = 0;
  longint probe_idle_run_edge = 0;
  int probe_visit_queue = -1;
  int probe_visit_length = 0;
  int probe_visits = 0;
  int probe_short_visits = 0;

  always @(core_step) begin
    if (probe_on && core_judging && !core_held(core_edges)) begin
      probe_cycles++;
      if (grant_ready && !previous_valid && model.bank_grantable(probe_bank, core_edges)) begin
        probe_idle++;
        probe_idle_run++;
        if (probe_idle_run > probe_idle_run_max) begin
          probe_idle_run_max = probe_idle_run;
          probe_idle_run_edge = core_edges;
        end
      end else if (previous_valid) begin
        probe_idle_run = 0;
      end
      if (previous_taken) begin
        probe_grants++;
        if (previous_data[10:0] == probe_visit_queue) begin
          probe_visit_length++;
        end else begin
          if (probe_visit_queue >= 0) begin
            probe_visits++;
            if (probe_visit_length < 4)
              probe_short_visits++;
          end
          probe_visit_queue = previous_data[10:0];
          probe_visit_length = 1;
        end
      end
    end
  end

  task automatic probe_start();
    probe_cycles = 0;
    probe_idle = 0;
    probe_grants = 0;
    probe_idle_run = 0;
    probe_idle_run_max = 0;
    probe_visit_queue = -1;
    probe_visit_length = 0;
    probe_visits = 0;
    probe_short_visits = 0;
    probe_on = 1;
  endtask

  task automatic probe_stop();
    probe_on = 0;
  endtask

  // an access left running while a reset lands on it
  int background_number = -1;
  logic [15:0] background_data = '0;
  bit background_answered = 0;

  task automatic background_access(int kind, int address, logic [15:0] data);
    background_number = access_post(kind, address, data);
    while (access_started <= background_number || !own_valid || own_last_edge == NEVER)
      core_wait(1);
  endtask

  task automatic wait_background();
    access_wait(background_number, background_data, background_answered);
  endtask

  task automatic wait_queues_drained(int list [$], int limit, string where);
    int waited = 0;
    bit pending = 1;
    while (pending && waited < limit) begin
      pending = 0;
      foreach (list[i])
        if (!model.queues[list[i]].idle())
          pending = 1;
      if (pending) begin
        core_wait(1);
        waited++;
      end
    end
    if (pending)
      foreach (list[i])
        if (!model.queues[list[i]].idle())
          fail("queue_stranded", $sformatf("%s: queue %0d keeps %0d bytes for %0d cycles", where, list[i],
                                           model.queues[list[i]].outstanding(), limit));
  endtask

  task automatic check_unmask(string where, int floor, output int value);
    logic [15:0] data;
    reg_read(ADDRESS_UNMASK_TIME, data);
    value = data;
    model.check_unmask(data, floor, where);
  endtask

  // a spread of queues over every bank and class with deep backlogs
  task automatic standard_queues(int per_bank, int first_index);
    for (int index = first_index; index < first_index + per_bank; index++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int queue = queue_at(bank, index);
        config_queue(queue, 40 + (index * 37 + bank * 11) % 216, (index + bank) % NUM_CLASSES);
        traffic_add(queue, 96 * 1024, 8 * 1024, 64 * 1024);
      end
    end
  endtask

  task automatic run_workload();
    int weights [NUM_CLASSES] = '{12, 20, 16, 28, 0, 16, 40, 24};
    int other_classes [6] = '{0, 1, 3, 4, 6, 7};
    bit [7:0] paused_classes = 8'h24;
    int paused_per_bank = 12;
    int unmask;
    int sweep_worst;
    if ($value$plusargs("paused_per_bank=%d", paused_per_bank))
      $display("workload with %0d paused queues per bank", paused_per_bank);
    watchdog_cycles = 600000;
    foreign_percent = 10;
    tick_period = 16;
    set_weights(weights);
    reg_write(ADDRESS_PAUSE_ENABLE, paused_classes);

    // queues of the classes that keep granting
    for (int index = 0; index < 4; index++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int queue = queue_at(bank, index);
        config_queue(queue, 48 + (index * 37 + bank * 11) % 208, other_classes[(index * 2 + bank) % 6]);
        if (index == 3)
          traffic_add(queue, 24 * 1024, 64, 6000);
        else
          traffic_add(queue, 192 * 1024, 16 * 1024, 96 * 1024);
      end
      if (index == 1) begin
        traffic_percent = 60;
        traffic_on = 1;
      end
    end
    model.window_open = 1;

    // queues of the classes that are paused midway, added to the traffic as they are configured
    for (int index = 4; index < 4 + paused_per_bank && index < 128; index++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int queue = queue_at(bank, index);
        config_queue(queue, 64 + (index * 13 + bank * 7) % 192, ((index + bank) % 2) ? 2 : 5);
        traffic_add(queue, 12 * 1024, 2 * 1024, 16 * 1024);
      end
    end

    // read-back of a sample of the configuration
    for (int queue = 0; queue < NUM_BANKS * (4 + paused_per_bank); queue += 23)
      reg_check(queue);
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_check(ADDRESS_ETS_WEIGHT + c);
    reg_check(ADDRESS_PAUSE_ENABLE);
    core_wait(1000);

    // pause two classes with a frame that names all of them, then resume both at once
    pause_frame(8'hff, 65535);
    core_wait(600);
    check_xoff("workload pause");
    check_status_settled("workload pause");
    pause_frame(paused_classes, 0);
    core_wait(400);
    check_unmask("workload resume", model.unmask_floor, unmask);
    check_status_settled("workload resume");
    core_wait(600);

    // short pauses, so that the mask figure sees words of the class at every pipeline position
    for (int trial = 0; trial < 6; trial++) begin
      pause_frame((trial % 2) ? 8'h20 : 8'h04, 65535);
      core_wait(40 + trial);
      pause_frame(8'h24, 0);
      core_wait(200);
    end

    // a shorter pause of one class that ends by its timer
    pause_frame(8'h04, 40);
    core_wait(800);
    model.window_open = 0;

    $display("FIGURE grant_idle_cycles %0d", model.window_idle_cycles);
    $display("FIGURE unmask_cycles %0d", unmask);
    $display("workload window %0d cycles, %0d grants, %0d bytes granted", model.window_cycles, model.grants,
             model.bytes_granted);
    $display("workload pauses: pause_mask_cycles %0d", model.pause.mask_cycles_max);
    drain(40000);

    // the pauses above meet no word of the class at some pipeline positions, so the figure is the worst of them
    // and of the offset sweep
    traffic_clear();
    pause_mask_sweep(sweep_worst);
    $display("FIGURE pause_mask_cycles %0d", model.pause.mask_cycles_max);
    if (model.pause.mask_cycles_max > MASK_FIGURE_LIMIT)
      fail("pause_mask_figure", $sformatf("pause_mask_cycles %0d", model.pause.mask_cycles_max));
    drain(20000);
  endtask

  task automatic run_resets();
    int weights [NUM_CLASSES] = '{10, 20, 30, 40, 50, 60, 70, 80};
    longint granted_before;
    longint frame_edge;
    watchdog_cycles = 200000;
    set_weights(weights);
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h08);
    standard_queues(3, 0);
    traffic_percent = 50;
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    foreign_percent = 15;
    tick_period = 8;
    core_wait(500);
    post(1500, 100);
    wait_posts_sent();

    // core reset alone with class 3 in mid-pause, and a post held across it
    pause_frame(8'h08, 65535);
    core_wait(400);
    core_reset_assert();
    post(queue_at(2, 1), 777);
    core_wait(8);
    core_reset_release();
    wait_for_enq_ready(INIT_LIMIT_CYCLES);
    core_wait(600);
    if (!model.pause.paused(3))
      fail("bench_sequence", "class 3 expected paused after the core reset");
    check_xoff("after core reset");
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_check(ADDRESS_ETS_WEIGHT + c);
    reg_check(ADDRESS_PAUSE_ENABLE);
    check_status_settled("after core reset");

    // core reset alone with a frame at the first edge after it ends
    tick_period = 1;
    core_reset_assert();
    core_wait(6);
    core_reset_release();
    frame_edge = core_end_edge + 1;
    pause_frame(8'h08, 300, frame_edge);
    wait_frames_sent();
    granted_before = model.class_bytes[3];
    core_wait(300 + UNMASK_LIMIT + 100);
    if (model.class_bytes[3] == granted_before)
      fail("pause_after_reset", "class 3 never granted after the frame at the first edge after the core reset");
    if (model.pause.xon_edge[3] != frame_edge + 300)
      fail("bench_sequence", $sformatf("class 3 resumed at edge %0d, frame at %0d", model.pause.xon_edge[3], frame_edge));

    // ring reset alone with a request in flight, and a request at the first edge after it ends
    pause_frame(8'h08, 900);
    wait_frames_sent();
    core_wait(100);
    background_access(RING_READ, queue_at(3, 2), 16'h0000);
    ring_reset_assert();
    ring_wait(6);
    ring_reset_release();
    reg_check(ADDRESS_ETS_WEIGHT + 3);
    wait_background();
    if (background_answered)
      fail("ring_response_after_reset", "a request in flight at the ring reset was answered");
    reg_check(ADDRESS_PAUSE_ENABLE);
    check_status_settled("after ring reset");
    if (!model.pause.paused(3))
      fail("bench_sequence", "class 3 expected paused after the ring reset");
    while (model.pause.paused(3) && model.pause.timer[3] < 900)
      core_wait(1);
    core_wait(10);
    if (model.pause.paused(3))
      fail("bench_sequence", "class 3 timer expected to run out");
    core_wait(UNMASK_LIMIT);

    // both resets together in mid-traffic
    ring_reset_assert();
    core_reset_assert();
    core_wait(20);
    core_reset_release();
    ring_reset_release();
    wait_for_enq_ready(INIT_LIMIT_CYCLES);
    core_wait(500);
    check_xoff("after both resets");
    reg_check(ADDRESS_PAUSE_ENABLE);
    reg_check(ADDRESS_ETS_WEIGHT);
    check_status_settled("after both resets");
    drain();
  endtask

  task automatic run_reset_cases();
    int weights [NUM_CLASSES] = '{14, 22, 9, 31, 17, 12, 25, 19};
    int spare = queue_at(4, 100);
    watchdog_cycles = 250000;
    set_weights(weights);
    standard_queues(1, 0);
    config_queue(spare, 100, 6);
    traffic_percent = 50;
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    foreign_percent = 10;
    core_wait(500);

    // core reset asserted and released 10 ps before a core edge, with register reads going on
    for (int trial = 0; trial < 2; trial++) begin
      background_access(RING_READ, queue_at(trial, 1), 16'h0000);
      core_wait(40 + 37 * trial);
      core_reset_pulse(5 + trial, 0.010, 0.010);
      wait_background();
      wait_for_enq_ready(INIT_LIMIT_CYCLES);
      for (int bank = 0; bank < NUM_BANKS; bank++)
        reg_check(queue_at(bank, 0));
      reg_check(ADDRESS_ETS_WEIGHT + trial);
      core_wait(600);
    end

    // ring reset 10 ps before a ring edge, with a configuration write in flight
    for (int trial = 0; trial < 1; trial++) begin
      logic [15:0] old_value = model.registers.queue_config[spare];
      logic [15:0] after = {5'b0, 3'(trial + 1), 8'(90 + trial)};
      logic [15:0] value;
      background_access(RING_WRITE, spare, after);
      ring_wait(trial);
      ring_reset_assert(0.010);
      ring_wait(4);
      ring_reset_release();
      wait_background();
      reg_read(spare, value);
      if (value[10:0] == after[10:0])
        model.register_written(spare, after);
      else if (value[10:0] != old_value[10:0])
        fail("config_torn", $sformatf("QUEUE_CONFIG cut by a ring reset reads %h, neither %h nor %h", value[10:0],
                                      old_value[10:0], after[10:0]));
      for (int bank = 0; bank < NUM_BANKS; bank++)
        reg_check(queue_at(bank, 0));
      reg_check(ADDRESS_ETS_WEIGHT + trial);
      reg_check(ADDRESS_PAUSE_ENABLE);
      set_weights(weights);
      core_wait(400);
    end

    // core reset while a QUEUE_CONFIG access waits in the core
    for (int delay = 0; delay <= 44; delay += 4) begin
      int queue = queue_at(delay % NUM_BANKS, 0);
      bit write = (delay / 4) % 2;
      if (write) begin
        logic [15:0] value = {5'b0, 3'($urandom_range(7)), 8'($urandom_range(255))};
        background_access(RING_WRITE, spare, value);
      end else begin
        background_access(RING_READ, queue, 16'h0000);
      end
      core_wait(delay);
      core_reset_pulse(4);
      wait_background();
      if (!background_answered)
        fail("ring_no_response", $sformatf("access cut by a core reset %0d cycles after its last flit never answered", delay));
      else if (!write && (background_data[10:0] != model.registers.queue_config[queue][10:0]))
        fail("register_readback", $sformatf("read of queue %0d across a core reset gives %h, expected %h", queue,
                                            background_data[10:0], model.registers.queue_config[queue][10:0]));
      if (write)
        reg_check(spare);
      wait_for_enq_ready(INIT_LIMIT_CYCLES);
      core_wait(40);
    end
    drain();
  endtask

  task automatic run_pause_flight();
    int head = queue_at(1, 1);
    int ordered [$];
    watchdog_cycles = 200000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h0a);
    config_queue(head, 64, 3);
    for (int bank = 2; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 1), 64 + 30 * bank, 3);
      ordered.push_back(queue_at(bank, 1));
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 2), 70 + 9 * bank, bank % 2);
      traffic_add(queue_at(bank, 2), 128 * 1024, 16 * 1024, 48 * 1024);
    end
    traffic_percent = 40;
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    core_wait(300);

    for (int iteration = 0; iteration < 20; iteration++) begin
      bit [7:0] classes = (iteration % 3 == 2) ? 8'h0a : 8'h08;
      bit by_timer = iteration % 2;
      int ordered_list [$];
      post(head, 64 * 1024 + $urandom_range(4095));
      foreach (ordered[i])
        post(ordered[i], (1 + (iteration + i) % 2) * 4096 + $urandom_range(4095, 1));
      wait_posts_sent();

      // words formed and waiting with grant_ready low when the pause arrives
      ready_mode = READY_LOW;
      core_wait(5 + $urandom_range(40));
      tick_period = by_timer ? 1 : 0;
      pause_frame(classes, by_timer ? 30 + $urandom_range(50) : 65535);
      wait_frames_sent();
      core_wait($urandom_range(10));
      post(head, 1000 + $urandom_range(3000));
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      core_wait(50);
      ready_mode = READY_HIGH;
      core_wait(20 + $urandom_range(120));
      if (!by_timer)
        pause_frame(classes, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 80;
      ordered_list = ordered;
      ordered_list.push_back(head);
      wait_queues_drained(ordered_list, 3000, $sformatf("pause in flight %0d", iteration));
    end

    // pauses of class 4, which has no queue yet, while the output stage stands full of class 0 and 1 words
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h1a);
    for (int trial = 0; trial < 6; trial++) begin
      ready_mode = READY_LOW;
      core_wait(24 + 5 * trial);
      pause_frame(8'h10, 65535);
      wait_frames_sent();
      core_wait(3 + trial);
      ready_mode = READY_RANDOM;
      core_wait(40);
      pause_frame(8'h10, 0);
      core_wait(60);
    end

    // a class 4 pause that lands on bank 6's resume walk, then a queue that joins the park list after the drain
    for (int index = 20; index < 34; index++)
      config_queue(queue_at(6, index), 64, 4);
    for (int trial = 0; trial < 8; trial++) begin
      int walked [$];
      int joining = queue_at(6, 40 + trial);
      config_queue(joining, 64, 4);
      ready_mode = READY_LOW;
      for (int index = 20; index < 34; index++) begin
        post(queue_at(6, index), $urandom_range(4096, 1));
        walked.push_back(queue_at(6, index));
      end
      wait_posts_sent();
      core_wait(4 + trial % 4);
      pause_frame(8'h10, 65535);
      wait_frames_sent();
      ready_mode = READY_RANDOM;
      core_wait(80);
      pause_frame(8'h10, 0);
      wait_frames_sent();
      core_wait(2 + trial);
      pause_frame(8'h10, 65535);
      wait_frames_sent();
      core_wait(60);
      post(joining, $urandom_range(4096, 1));
      walked.push_back(joining);
      wait_posts_sent();
      core_wait(20);
      pause_frame(8'h10, 0);
      wait_queues_drained(walked, 3000, $sformatf("pause on the walk %0d", trial));
    end
    drain();

    // one short word each of two bank-3 queues behind grant_ready low, so one is presented and the pause takes the
    // other back; posts made during the pause must reach neither word
    for (int trial = 0; trial < 4; trial++) begin
      int class_number = (trial % 2) ? 3 : 1;
      int kept [$] = '{queue_at(3, 50 + 2 * trial), queue_at(3, 51 + 2 * trial)};
      longint first_bytes [int];
      longint later_bytes [int];
      watched.delete();
      watched_words.delete();
      ready_mode = READY_LOW;
      foreach (kept[i]) begin
        config_queue(kept[i], 64, class_number);
        watched[kept[i]] = 1;
        first_bytes[kept[i]] = $urandom_range(4095, 1);
        later_bytes[kept[i]] = $urandom_range(4095, 1);
        post(kept[i], first_bytes[kept[i]]);
      end
      wait_posts_sent();
      core_wait(40);
      pause_frame(8'(1 << class_number), 65535);
      wait_frames_sent();
      core_wait(30);
      foreach (kept[i])
        post(kept[i], later_bytes[kept[i]]);
      wait_posts_sent();
      ready_mode = READY_HIGH;
      core_wait(20);
      pause_frame(8'(1 << class_number), 0);
      wait_queues_drained(kept, 3000, $sformatf("parked word %0d", trial));
      foreach (kept[i]) begin
        longint sizes [$];
        string granted = "";
        foreach (watched_words[j])
          if (watched_words[j][10:0] == kept[i]) begin
            sizes.push_back(watched_words[j][26:14]);
            granted = {granted, $sformatf(" %0d", watched_words[j][26:14])};
          end
        if (sizes.size() != 2 || sizes[0] != first_bytes[kept[i]] || sizes[1] != later_bytes[kept[i]])
          fail("parked_word", $sformatf("trial %0d: queue %0d granted words of%s bytes after posts of %0d and %0d",
                                        trial, kept[i], granted, first_bytes[kept[i]], later_bytes[kept[i]]));
      end
    end
    watched.delete();
    drain();

    // six parked words of bank 3, paused again while the bank fetches them after the resume
    for (int trial = 0; trial < 12; trial++) begin
      int class_number = (trial % 2) ? 3 : 1;
      int fetched [$];
      ready_mode = READY_LOW;
      for (int index = 60; index < 66; index++) begin
        config_queue(queue_at(3, index), 64, class_number);
        post(queue_at(3, index), $urandom_range(4095, 1));
        fetched.push_back(queue_at(3, index));
      end
      wait_posts_sent();
      core_wait(40);
      pause_frame(8'(1 << class_number), 65535);
      wait_frames_sent();
      core_wait(30);
      ready_mode = READY_HIGH;
      pause_frame(8'(1 << class_number), 0);
      wait_frames_sent();
      core_wait(trial);
      pause_frame(8'(1 << class_number), 65535);
      wait_frames_sent();
      core_wait(40);
      pause_frame(8'(1 << class_number), 0);
      wait_queues_drained(fetched, 3000, $sformatf("pause on the fetch %0d", trial));
    end
    drain();
  endtask

  task automatic run_post_race();
    watchdog_cycles = 150000;
    for (int index = 0; index < 6; index++) begin
      config_queue(queue_at(2, index), (index < 3) ? 64 : 255, 1);
      post(queue_at(2, index), 20 * 1024);
    end
    for (int index = 0; index < 3; index++) begin
      config_queue(queue_at(5, index), 64, 1);
      post(queue_at(5, index), 12 * 1024);
    end

    // the race posts follow the grants, so a queue that drains gets work from the generator
    for (int index = 0; index < 6; index++)
      traffic_add(queue_at(2, index), 8 * 1024, 2 * 1024, 6 * 1024);
    for (int index = 0; index < 3; index++)
      traffic_add(queue_at(5, index), 8 * 1024, 2 * 1024, 6 * 1024);
    traffic_percent = 100;
    traffic_on = 1;
    race_min = 1;
    race_max = 6000;
    race_rotated_percent = 35;
    race_percent = 90;
    ready_mode = READY_HIGH;
    core_wait(2500);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    core_wait(2000);
    race_max = 300;
    ready_mode = READY_HIGH;
    core_wait(1500);
    race_percent = 0;
    drain();
  endtask

  task automatic run_dwrr_banks();
    int weights [NUM_CLASSES] = '{16, 16, 16, 24, 16, 16, 8, 16};
    watchdog_cycles = 200000;
    set_weights(weights);
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h08);
    config_queue(queue_at(0, 0), 64, 3);
    traffic_add(queue_at(0, 0), 160 * 1024, 32 * 1024, 96 * 1024);
    for (int index = 0; index < 16; index++) begin
      config_queue(queue_at(1, index), (index % 5 == 0) ? 8 + index : 64 + (index * 47) % 192, 3);
      traffic_add(queue_at(1, index), 160 * 1024, 32 * 1024, 96 * 1024);
    end
    for (int index = 0; index < 4; index++) begin
      config_queue(queue_at(2, index), 100 + 25 * index, 3);
      traffic_add(queue_at(2, index), 160 * 1024, 32 * 1024, 96 * 1024);
    end
    for (int bank = 3; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 0), 64 + 9 * bank, 6);
      traffic_add(queue_at(bank, 0), 160 * 1024, 32 * 1024, 96 * 1024);
    end

    // fill every queue before the measured part
    traffic_percent = 90;
    traffic_on = 1;
    core_wait(300);
    ready_mode = READY_RANDOM;
    ready_percent = 92;
    core_wait(4000);
    pause_frame(8'h08, 65535);
    core_wait(300);
    pause_frame(8'h08, 0);
    core_wait(2000);
    $display("FIGURE dwrr_worst_spread_milli %0d", int'(model.dwrr.worst_spread() * 1000.0));
    if (model.dwrr.checked_grants < 3000)
      fail("bench_coverage", $sformatf("only %0d grants judged against the DWRR bound", model.dwrr.checked_grants));
    drain();
  endtask

  task automatic run_bank_rates();
    int first_bank_queue = queue_at(0, 100);
    int last_bank_queue = queue_at(NUM_BANKS - 1, 100);
    int long_queues [$];
    int parked [$];
    int unmask;
    longint taken_before;
    watchdog_cycles = 120000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h40);
    for (int index = 0; index < 100; index++)
      config_queue(queue_at(0, index), (index >= 16 && index < 32) ? 255 : 64, 4);
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 0), 64, 4);
      long_queues.push_back(queue_at(bank, 0));
    end
    config_queue(first_bank_queue, 64, 5);
    config_queue(last_bank_queue, 64, 5);
    for (int index = 101; index < 117; index++) begin
      config_queue(queue_at(0, index), 64, 6);
      parked.push_back(queue_at(0, index));
    end
    ready_mode = READY_HIGH;

    // one class, 100 one-segment queues in bank 0 and one long queue in each other bank
    for (int round = 0; round < 3; round++) begin
      foreach (long_queues[i])
        post(long_queues[i], 128 * 1024);
      for (int index = 0; index < 100; index++)
        post(queue_at(0, index), 1000 + $urandom_range(3096));
      wait_posts_sent();
      probe_start();
      core_wait(100);
      probe_stop();
      $display("one-segment round %0d: %0d grants in %0d cycles up to edge %0d", round, probe_grants, probe_cycles, core_edges);
    end
    drain();
    $display("FIGURE one_segment_bank_idle_cycles %0d", model.idle_cycles);

    // two queues of one class in the first and the last bank, one segment a round
    post(first_bank_queue, 1024 * 1024);
    post(last_bank_queue, 1024 * 1024);
    wait_posts_sent();
    core_wait(40);
    probe_start();
    core_wait(420);
    probe_stop();
    $display("FIGURE two_queue_grants_per_1000_cycles %0d", probe_grants * 1000 / probe_cycles);
    if (probe_idle != 0)
      fail("two_bank_rate", $sformatf("%0d idle cycles in %0d with two banks granting", probe_idle, probe_cycles));
    drain();

    // bank 0 alone at one segment a visit, with posts, register accesses and an unmask against it
    pause_frame(8'h40, 65535);
    for (int index = 0; index < 16; index++)
      post(queue_at(0, index), 320 * 1024);
    foreach (parked[i])
      post(parked[i], 16 * 1024);
    wait_posts_sent();
    core_wait(40);
    probe_start();
    taken_before = posts_taken;
    for (int i = 0; i < 200; i++)
      post(queue_at(0, 32 + i % 68), 100);
    core_wait(200);
    if (posts_taken - taken_before < 46)
      fail("enqueue_rate", $sformatf("bank 0 took %0d posts in 200 cycles", posts_taken - taken_before));
    wait_posts_sent();
    reg_check(queue_at(0, 3));
    config_queue(queue_at(0, 101), 64, 6);
    pause_frame(8'h40, 0);
    core_wait(300);
    check_unmask("bank 0 at full rate", model.unmask_floor, unmask);
    $display("FIGURE bank_unmask_cycles %0d", unmask);
    probe_stop();
    $display("FIGURE single_bank_grants_per_1000_cycles %0d", probe_grants * 1000 / probe_cycles);
    if (probe_idle_run_max > 1)
      fail("single_bank_rate", $sformatf("bank 0 alone left %0d cycles in a row without a grant", probe_idle_run_max));
    drain();

    // bank 0 alone with visits of four segments or more
    for (int index = 16; index < 32; index++)
      post(queue_at(0, index), 128 * 1024);
    wait_posts_sent();
    core_wait(40);
    probe_start();
    core_wait(420);
    probe_stop();
    $display("FIGURE long_visit_idle_cycles %0d", probe_idle);
    if (probe_idle > probe_short_visits)
      fail("single_bank_rate", $sformatf("%0d idle cycles with %0d visits shorter than four segments out of %0d",
                                         probe_idle, probe_short_visits, probe_visits));
    if (probe_idle_run_max > 1)
      fail("single_bank_rate", $sformatf("bank 0 alone left %0d cycles in a row without a grant", probe_idle_run_max));
    drain();
  endtask

  task automatic run_limits();
    int saturating = queue_at(5, 2);
    int refund = queue_at(0, 0);
    int partner = queue_at(1, 0);
    int narrow = queue_at(2, 0);
    watchdog_cycles = 150000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h22);
    config_queue(saturating, 255, 5);

    // posts up to the backlog limit, then past it, while the class is paused and nothing is formed
    pause_frame(8'h20, 65535);
    wait_frames_sent();
    model.exact_saturation = 1;
    for (int i = 0; i < 64; i++)
      post(saturating, POST_LIMIT);
    post(saturating, 63);
    wait_posts_sent();
    core_wait(40);
    check_status_settled("backlog at the limit");
    post(saturating, 1);
    post(saturating + NUM_BANKS, 0);
    wait_posts_sent();
    core_wait(40);
    check_status_settled("backlog past the limit");
    reg_write(ADDRESS_STATUS, 16'h2000);
    check_status_settled("saturated cleared");
    post(saturating, POST_LIMIT);
    post(NUM_QUEUES, 100);
    post(2047, 100);
    wait_posts_sent();
    core_wait(40);
    check_status_settled("saturated again, bad queues");
    reg_write(ADDRESS_STATUS, 16'h4000);
    check_status_settled("bad_queue cleared");
    pause_frame(8'h20, 0);
    core_wait(300);

    // a core reset clears the saturated backlog and keeps the sticky bit
    core_reset_pulse(6);
    wait_for_enq_ready(INIT_LIMIT_CYCLES);
    model.exact_saturation = 0;
    check_status_settled("after the core reset");
    pause_frame(8'h22, 0);
    reg_write(ADDRESS_STATUS, 16'h6000);

    // the largest quantum alone in its bank, with words refunded at every pause
    config_queue(refund, 255, 1);
    config_queue(partner, 255, 1);
    config_queue(narrow, 64, 1);
    post(refund, 3 * 1024 * 1024);
    post(partner, 3 * 1024 * 1024);
    post(narrow, 3 * 1024 * 1024);
    wait_posts_sent();
    for (int i = 0; i < 8; i++) begin
      ready_mode = READY_LOW;
      core_wait(40);
      pause_frame(8'h02, 65535);
      core_wait(20);
      ready_mode = READY_HIGH;
      core_wait(60);
      pause_frame(8'h02, 0);
      core_wait(200 + $urandom_range(100));
    end
    drain();
  endtask

  task automatic run_pause_resume();
    int walk [$];
    int fast [$];
    int rotating [$];
    watchdog_cycles = 200000;
    reg_write(ADDRESS_PAUSE_ENABLE, 8'h04);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 0), 64 + bank, 2);
      if (bank != 3)
        traffic_add(queue_at(bank, 0), 48 * 1024, 8 * 1024, 32 * 1024);
      config_queue(queue_at(bank, 43), 150, 0);
      traffic_add(queue_at(bank, 43), 96 * 1024, 16 * 1024, 48 * 1024);
    end
    for (int index = 1; index < 3; index++)
      config_queue(queue_at(3, index), 64 + 20 * index, 2);
    for (int index = 3; index < 19; index++) begin
      config_queue(queue_at(0, index), 64, 2);
      traffic_add(queue_at(0, index), 24 * 1024, 4 * 1024, 16 * 1024);
      walk.push_back(queue_at(0, index));
    end
    config_queue(queue_at(0, 45), 64, 2);
    config_queue(queue_at(0, 46), 64, 2);
    rotating.push_back(queue_at(0, 45));
    rotating.push_back(queue_at(0, 46));
    for (int index = 0; index < 3; index++)
      fast.push_back(queue_at(3, index));
    traffic_percent = 60;
    traffic_on = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    core_wait(500);

    // pause and resume a few cycles apart
    for (int trial = 0; trial < 6; trial++) begin
      longint at = core_edges + 6;
      int gap = 1 + trial % 3;
      pause_frame(8'h04, 65535, at);
      pause_frame(8'h04, 0, at + gap);
      wait_frames_sent();
      core_wait(100 + $urandom_range(150));
    end
    tick_period = 1;
    for (int trial = 0; trial < 3; trial++) begin
      pause_frame(8'h04, 2);
      core_wait(150 + $urandom_range(100));
    end
    tick_period = 0;

    // a pause that lands while the resume walk runs
    for (int trial = 0; trial < 3; trial++) begin
      int delays [3] = '{3, 12, 40};
      pause_frame(8'h04, 65535);
      core_wait(200);
      pause_frame(8'h04, 0);
      wait_frames_sent();
      core_wait(delays[trial]);
      pause_frame(8'h04, 65535);
      core_wait(200);
      pause_frame(8'h04, 0);
      core_wait(300);
    end

    // resume before the drain of the park has finished: D and A in flight, E posted after them
    tick_period = 1;
    for (int trial = 0; trial < 4; trial++) begin
      post(fast[0], 64 * 1024);
      post(fast[1], 64 * 1024);
      wait_posts_sent();
      ready_mode = READY_LOW;
      core_wait((trial % 3) * 10);
      post(fast[2], 20 * 1024);
      wait_posts_sent();
      pause_frame(8'h04, 1 + trial % 4);
      wait_frames_sent();
      core_wait(trial % 5);
      ready_mode = READY_RANDOM;
      wait_queues_drained(fast, 4000, $sformatf("resume before drain %0d", trial));
    end
    tick_period = 0;

    // idle queues that join while the walk returns the parked ones, rotating at every grant
    for (int trial = 0; trial < 2; trial++) begin
      pause_frame(8'h04, 65535);
      core_wait(200);
      pause_frame(8'h04, 0);
      wait_frames_sent();
      core_wait(3 * trial);
      foreach (rotating[i])
        post(rotating[i], 32 * 1024);
      wait_posts_sent();
      wait_queues_drained(rotating, 6000, $sformatf("rotation during the walk %0d", trial));
    end
    drain();
  endtask

  task automatic run_registers();
    int queues [$];
    logic [15:0] value;
    int unknown [6] = '{NUM_QUEUES, 'h7ff, ADDRESS_UNMASK_TIME + 1, 'h80f, 'h1234, 'hffff};
    real slow_periods_ns [2] = '{40.0, 12.5};
    real near_periods_ns [4] = '{RING_PERIOD_NS, RING_PERIOD_NS, RING_PERIOD_NS, 10.5};
    real near_phases_ns [4] = '{0.0, 0.1, RING_PERIOD_NS - 0.1, -1.0};
    real full_phases_ns [4] = '{0.0, 0.3, 0.6, 0.95};
    logic [15:0] unmask_value;
    watchdog_cycles = 200000;
    foreign_percent = 40;

    // reset values
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_check(ADDRESS_ETS_WEIGHT + c);
    reg_check(ADDRESS_PAUSE_ENABLE);
    check_status_settled("after power-up");
    check_xoff("after power-up");
    reg_read(ADDRESS_UNMASK_TIME, value);
    if (value != 0)
      fail("register_reset_value", $sformatf("UNMASK_TIME reads %0d after power-up", value));

    // configuration read-back
    queues.push_back(0);
    queues.push_back(NUM_QUEUES - 1);
    for (int i = 0; i < 6; i++)
      queues.push_back($urandom_range(NUM_QUEUES - 1));
    foreach (queues[i])
      reg_write(queues[i], $urandom);
    foreach (queues[i])
      reg_check(queues[i]);
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write(ADDRESS_ETS_WEIGHT + c, $urandom);
    reg_write(ADDRESS_ETS_WEIGHT + 5, 16'h0000);
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_check(ADDRESS_ETS_WEIGHT + c);
    reg_write(ADDRESS_PAUSE_ENABLE, 16'h5a02);
    reg_check(ADDRESS_PAUSE_ENABLE);

    // unknown addresses answer with the error bit and change nothing
    foreach (unknown[i]) begin
      reg_read(unknown[i], value);
      reg_write(unknown[i], $urandom);
    end
    reg_check(queues[0]);
    reg_check(ADDRESS_ETS_WEIGHT);
    reg_check(ADDRESS_ETS_WEIGHT + 7);
    reg_check(ADDRESS_PAUSE_ENABLE);

    // read-only registers ignore writes
    reg_write(ADDRESS_XOFF, 16'hffff);
    check_xoff("after a write to XOFF");
    reg_write(ADDRESS_UNMASK_TIME, 16'h1234);
    reg_read(ADDRESS_UNMASK_TIME, value);
    if (value != 0)
      fail("register_read_only", $sformatf("UNMASK_TIME reads %0d after a write", value));

    // sticky bits clear only by a 1 in their own bit
    post(1500, 10);
    wait_posts_sent();
    core_wait(30);
    check_status_settled("bad queue posted");
    reg_write(ADDRESS_STATUS, 16'h0000);
    reg_write(ADDRESS_STATUS, 16'h3fff);
    check_status_settled("status writes without bit 14");
    reg_write(ADDRESS_STATUS, 16'h4000);
    check_status_settled("bad_queue cleared");

    // pause frames naming classes that are not enabled
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 127), 64 + 20 * bank, (bank % 2) ? 1 : 5);
      traffic_add(queue_at(bank, 127), 128 * 1024, 16 * 1024, 64 * 1024);
    end
    for (int bank = 0; bank < NUM_BANKS; bank += 4) begin
      config_queue(queue_at(bank, 126), 64, 7);
      traffic_add(queue_at(bank, 126), 8 * 1024, 0, 3000);
    end
    traffic_percent = 70;
    traffic_on = 1;
    ready_mode = READY_HIGH;
    core_wait(1500);
    pause_frame(8'hff, 65535);
    core_wait(100);
    check_xoff("pause of class 1 only");
    check_status_settled("pause of class 1 only");
    pause_frame(8'hfd, 0);
    core_wait(200);
    check_xoff("frame without class 1");
    pause_frame(8'h02, 0);
    core_wait(400);
    check_status_settled("after the resume");
    drain();

    // the same accesses with core_clk well below ring_clk, then at the full rate again
    reg_read(ADDRESS_UNMASK_TIME, unmask_value);
    foreach (slow_periods_ns[i]) begin
      set_core_period(slow_periods_ns[i]);
      register_round(i, unmask_value);
    end

    // core_clk at the ring rate, with the rising edges together, 0.1 ns after and 0.1 ns ahead of ring_clk, then
    // 5% slower so that the phase moves through the ring cycle
    foreach (near_periods_ns[i]) begin
      set_core_period(near_periods_ns[i], near_phases_ns[i]);
      register_round($size(slow_periods_ns) + i, unmask_value);
    end

    set_core_period(full_period_ns);
    register_round($size(slow_periods_ns) + $size(near_periods_ns), unmask_value);

    // the full rate again with the core edges at four places in the ring cycle, for the shortest response
    foreach (full_phases_ns[i]) begin
      set_core_period(full_period_ns, full_phases_ns[i]);
      register_round($size(slow_periods_ns) + $size(near_periods_ns) + 1 + i, unmask_value);
    end
  endtask

  // every response differs from the one before it in data or error bit, so a response that carries the previous
  // access's values is seen
  task automatic register_round(int round, logic [15:0] unmask_value);
    int weight_base = $urandom_range(255);
    int queues [3];
    logic [15:0] value;
    string where = $sformatf("core_clk at %0.3f ns", core_period_ns);

    // writes
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write(ADDRESS_ETS_WEIGHT + c, {8'($urandom), 8'((weight_base + 29 * c) % 256)});
    reg_write(ADDRESS_PAUSE_ENABLE, {8'($urandom), 8'($urandom_range(255, 1))});
    foreach (queues[i]) begin
      queues[i] = queue_at((round + 2 * i) % NUM_BANKS, 40 + 8 * round + i);
      config_queue(queues[i], $urandom_range(255), $urandom_range(NUM_CLASSES - 1));
    end

    // reads between other registers and unknown addresses
    for (int c = 0; c < NUM_CLASSES; c++) begin
      reg_check(ADDRESS_ETS_WEIGHT + c);
      case (c)
        1: reg_check(queues[0]);
        3: reg_read(ADDRESS_UNMASK_TIME + 1 + round, value);
        5: check_status_settled(where);
        7: reg_check(ADDRESS_PAUSE_ENABLE);
        default: ;
      endcase
    end

    // writes answered with and without the error bit
    reg_write(NUM_QUEUES + round, $urandom);
    reg_write(queues[1], {5'($urandom), 3'($urandom), 8'($urandom)});
    reg_write('h7ff - round, $urandom);
    reg_write(ADDRESS_STATUS, 16'h6000);
    reg_check(queues[1]);

    // read-only and status registers
    check_xoff(where);
    reg_read(ADDRESS_UNMASK_TIME, value);
    if (value != unmask_value)
      fail("register_clock_ratio", $sformatf("%s: UNMASK_TIME reads %0d, %0d at the full rate", where, value,
                                             unmask_value));
    reg_check(queues[2]);
    check_status_settled(where);
    reg_read('hffff - round, value);
    reg_check(ADDRESS_ETS_WEIGHT);
    $display("register round %0d, %s: longest response %0d ring cycles, core_clk rises %0.3f to %0.3f ns from ring_clk",
             round, where, longest_phase_response, core_offset_min_ns, core_offset_max_ns);
  endtask

  // a pause that finds words of every class waiting in the output stage behind grant_ready low. grant_ready rises
  // again take_back_cycles after the frame, by default at once, while the class's words are still taken back
  int take_back_cycles = 0;

  task automatic pause_behind_ready(int class_number, int pause_quanta, int hold_cycles);
    ready_mode = READY_LOW;
    core_wait(hold_cycles);
    pause_frame(8'(1 << class_number), pause_quanta);
    wait_frames_sent();
    core_wait(take_back_cycles);
    ready_mode = READY_RANDOM;
  endtask

  task automatic run_every_queue();
    int weights [NUM_CLASSES] = '{18, 30, 12, 24, 16, 10, 36, 20};
    int swept_banks [2] = '{1, NUM_BANKS - 1};
    int subset_class = 3;
    int pause_rounds = 12;
    int crowded_queues = 2;
    int crowded_banks [3] = '{1, 3, 6};
    watchdog_cycles = 300000;
    void'($value$plusargs("take_back_cycles=%d", take_back_cycles));
    void'($value$plusargs("pause_rounds=%d", pause_rounds));
    void'($value$plusargs("crowded_queues=%d", crowded_queues));
    set_weights(weights);
    reg_write(ADDRESS_PAUSE_ENABLE, 8'hff);
    tick_period = 2;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    traffic_percent = 80;

    // a deep queue of every class in every bank
    for (int index = 0; index < NUM_CLASSES; index++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        int queue = queue_at(bank, index);
        config_queue(queue, 64 + (index * 41 + bank * 23) % 192, (index + bank) % NUM_CLASSES);
        traffic_add(queue, 112 * 1024, 16 * 1024, 48 * 1024);
      end
      traffic_on = 1;
    end

    // the remaining indices of two banks (bank_rates sweeps bank 0), joining as configured and leaving when drained,
    // while each class in turn is paused
    for (int index = NUM_CLASSES; index < 128; index++) begin
      int class_number = index % NUM_CLASSES;
      foreach (swept_banks[i]) begin
        int queue = queue_at(swept_banks[i], index);
        config_queue(queue, (index * 29 + i * 53) % 256, (index * 3 + i) % NUM_CLASSES);
        traffic_add(queue, 6 * 1024, 1, 9000);
      end
      if ((index / NUM_CLASSES) % 2 == 0) begin
        pause_behind_ready(class_number, 65535, 8 + index % 29);
        pause_frame(8'(1 << class_number), 0, core_edges + 60 + index % 97);
      end else begin
        // times of every bit pattern, counted down by the ticks
        pause_behind_ready(class_number, 20 + (index * 37) % 230, 8 + index % 29);
      end
    end
    core_wait(600);
    drain(60000);

    // repeated pauses of one class with a deep queue of one segment a visit in every bank (+pause_rounds=N, 0 to
    // leave them out). +crowded_queues=N adds N more such queues in each of banks 1, 3 and 6, two by default, so
    // that their lists stand at another queue at each pause
    if (pause_rounds > 0) begin
      traffic_clear();
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        config_queue(queue_at(bank, 2), 64, 5);
        traffic_add(queue_at(bank, 2), 112 * 1024, 16 * 1024, 48 * 1024);
      end
      foreach (crowded_banks[i]) begin
        for (int index = 120; index < 120 + crowded_queues; index++) begin
          config_queue(queue_at(crowded_banks[i], index), 64, 5);
          traffic_add(queue_at(crowded_banks[i], index), 112 * 1024, 16 * 1024, 48 * 1024);
        end
      end
      traffic_on = 1;
      core_wait(800);
      for (int trial = 0; trial < pause_rounds; trial++) begin
        if (trial % 2)
          pause_behind_ready(5, 65535, 10 + trial % 13);
        else
          pause_frame(8'h20, 65535);
        core_wait(60 + (trial * 37) % 100);
        pause_frame(8'h20, 0);
        core_wait(200 + (trial * 53) % 200);
      end
      drain(20000);
    end

    // one class on every set of two or more banks, the lowest bank with visits of three or four segments and the
    // others with one, so that rounds change with every pattern of eligible banks
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      config_queue(queue_at(bank, 0), 255, subset_class);
      config_queue(queue_at(bank, 1), 64, subset_class);
    end
    for (int banks = 3; banks < (1 << NUM_BANKS); banks++) begin
      int lowest = -1;
      if ($countones(banks) < 2)
        continue;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (!banks[bank])
          continue;
        if (lowest < 0) begin
          lowest = bank;
          post(queue_at(bank, 0), 32 * 1024);
        end else begin
          post(queue_at(bank, 1), 8 * 1024);
        end
      end
      wait_posts_sent();
      core_wait(60);
    end
    drain(20000);
  endtask
