class prq_ets_check;

  int window_class [ETS_WINDOW];
  int window_bytes [ETS_WINDOW];
  longint window_sum [NUM_CLASSES];
  longint count;

  // cycles, and cycles of one-segment supply by class, counted up to each grant of the window
  longint cycles;
  longint supply_cycles [NUM_CLASSES];
  longint window_cycles [ETS_WINDOW];
  longint window_supply [ETS_WINDOW][NUM_CLASSES];

  // grant count at the last cycle in which each class had no grantable word
  longint not_grantable_at [NUM_CLASSES];

  // windows must start after this grant count (weights changed)
  longint clean_from;
  int epoch;

  real worst;
  longint windows_checked;
  longint windows_short;

  function new();
    count = 0;
    cycles = 0;
    clean_from = 0;
    epoch = -1;
    worst = 0.0;
    windows_checked = 0;
    windows_short = 0;
    foreach (window_class[i]) begin
      window_class[i] = 0;
      window_bytes[i] = 0;
      window_cycles[i] = 0;
    end
    foreach (window_supply[i, c])
      window_supply[i][c] = 0;
    foreach (window_sum[c]) begin
      window_sum[c] = 0;
      not_grantable_at[c] = 0;
      supply_cycles[c] = 0;
    end
  endfunction

  function void not_grantable(int class_number);
    not_grantable_at[class_number] = count;
  endfunction

  function void cycle(bit [NUM_CLASSES-1:0] one_segment);
    cycles++;
    for (int c = 0; c < NUM_CLASSES; c++)
      if (one_segment[c])
        supply_cycles[c]++;
  endfunction

  // bytes that a class can supply over the window, one word a cycle, or one in two cycles while its words all come
  // from one queue of one segment a visit. The cycle of the oldest grant counts as a full one, so the supply is
  // never taken below what the class had
  function longint supply_bytes(int class_number, int oldest);
    longint span = cycles - window_cycles[oldest] + 1;
    longint limited = supply_cycles[class_number] - window_supply[oldest][class_number];
    return longint'(SEGMENT_LIMIT) * (span - limited + (limited + 1) / 2);
  endfunction

  function void grant(int class_number, int bytes, prq_register_model registers);
    int slot = int'(count % ETS_WINDOW);
    int oldest;
    longint start;
    if (registers.weight_epoch != epoch) begin
      epoch = registers.weight_epoch;
      clean_from = count;
    end
    if (count >= ETS_WINDOW) begin
      window_sum[window_class[slot]] -= window_bytes[slot];
    end
    window_class[slot] = class_number;
    window_bytes[slot] = bytes;
    window_cycles[slot] = cycles;
    for (int c = 0; c < NUM_CLASSES; c++)
      window_supply[slot][c] = supply_cycles[c];
    window_sum[class_number] += bytes;
    count++;
    if (count < ETS_WINDOW)
      return;
    start = count - ETS_WINDOW;
    if (start < clean_from)
      return;
    oldest = int'(count % ETS_WINDOW);
    for (int a = 0; a < NUM_CLASSES; a++) begin
      if (not_grantable_at[a] > start)
        continue;
      for (int b = a + 1; b < NUM_CLASSES; b++) begin
        real share;
        real expected;
        real together;
        real error;
        if (not_grantable_at[b] > start)
          continue;
        if (window_sum[a] + window_sum[b] == 0)
          continue;
        share = real'(window_sum[a]) / real'(window_sum[a] + window_sum[b]);
        expected = real'(registers.weight(a)) / real'(registers.weight(a) + registers.weight(b));
        together = real'(window_sum[a] + window_sum[b]);
        if (real'(supply_bytes(a, oldest)) < expected * together
            || real'(supply_bytes(b, oldest)) < (1.0 - expected) * together) begin
          windows_short++;
          continue;
        end
        error = share - expected;
        if (error < 0.0)
          error = -error;
        windows_checked++;
        if (error > worst)
          worst = error;
        if (error > ETS_TOLERANCE)
          prq_report::error("ets_share", $sformatf("classes %0d and %0d: share %0.4f of class %0d over the last %0d grants, weights give %0.4f",
                                                   a, b, share, a, ETS_WINDOW, expected));
      end
    end
  endfunction

endclass
