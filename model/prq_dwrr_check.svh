class prq_dwrr_check;

  localparam int SLOTS = 64;

  int slot_of [NUM_QUEUES];
  int class_of_slot [NUM_QUEUES];
  int used [NUM_CLASSES];
  int queue_of [NUM_CLASSES][SLOTS];
  longint served [NUM_CLASSES][SLOTS];
  longint quantum [NUM_CLASSES][SLOTS];
  bit backlogged [NUM_CLASSES][SLOTS];
  bit pair_valid [NUM_CLASSES][SLOTS][SLOTS];

  // spreads in bytes * quanta, bytes_s * Q_r - bytes_r * Q_s, exact while both quanta hold
  longint pair_max [NUM_CLASSES][SLOTS][SLOTS];
  longint pair_min [NUM_CLASSES][SLOTS][SLOTS];
  real worst [NUM_CLASSES];
  real worst_bound [NUM_CLASSES];
  longint checked_grants;

  function new();
    foreach (slot_of[q])
      slot_of[q] = -1;
    foreach (used[c]) begin
      used[c] = 0;
      worst[c] = 0.0;
      worst_bound[c] = 0.0;
    end
    foreach (pair_valid[c, s, r]) begin
      pair_valid[c][s][r] = 0;
      pair_max[c][s][r] = 0;
      pair_min[c][s][r] = 0;
    end
    foreach (served[c, s]) begin
      served[c][s] = 0;
      quantum[c][s] = 1;
      backlogged[c][s] = 0;
      queue_of[c][s] = -1;
    end
    checked_grants = 0;
  endfunction

  // a queue joins the check with the class and quantum of its join
  function void track(int queue, int class_number, int quantum_bytes);
    int slot = slot_of[queue];
    if (slot >= 0 && class_of_slot[queue] == class_number) begin
      set_backlogged(queue, 0);
      quantum[class_number][slot] = quantum_bytes;
      return;
    end
    if (slot >= 0)
      untrack(queue);
    if (used[class_number] >= SLOTS)
      return;
    slot = used[class_number]++;
    for (int r = 0; r < SLOTS; r++) begin
      pair_valid[class_number][slot][r] = 0;
      pair_valid[class_number][r][slot] = 0;
    end
    slot_of[queue] = slot;
    class_of_slot[queue] = class_number;
    queue_of[class_number][slot] = queue;
    served[class_number][slot] = 0;
    quantum[class_number][slot] = quantum_bytes;
    backlogged[class_number][slot] = 0;
  endfunction

  function void untrack(int queue);
    if (slot_of[queue] < 0)
      return;
    set_backlogged(queue, 0);
    queue_of[class_of_slot[queue]][slot_of[queue]] = -1;
    slot_of[queue] = -1;
  endfunction

  function void set_backlogged(int queue, bit on);
    int c;
    int s;
    if (slot_of[queue] < 0)
      return;
    c = class_of_slot[queue];
    s = slot_of[queue];
    if (backlogged[c][s] == on)
      return;
    backlogged[c][s] = on;
    for (int r = 0; r < used[c]; r++) begin
      if (r == s)
        continue;
      pair_valid[c][s][r] = on && backlogged[c][r];
      pair_valid[c][r][s] = pair_valid[c][s][r];
      if (pair_valid[c][s][r]) begin
        longint spread = scaled_spread(c, s, r);
        pair_max[c][s][r] = spread;
        pair_min[c][s][r] = spread;
        pair_max[c][r][s] = -spread;
        pair_min[c][r][s] = -spread;
      end
    end
  endfunction

  function void grant(int queue, int bytes);
    int c;
    int s;
    if (slot_of[queue] < 0)
      return;
    c = class_of_slot[queue];
    s = slot_of[queue];
    served[c][s] += bytes;
    checked_grants++;
    for (int r = 0; r < used[c]; r++) begin
      longint spread;
      longint width;
      longint bound;
      real quanta;
      if (r == s || !pair_valid[c][s][r])
        continue;
      spread = scaled_spread(c, s, r);
      if (spread > pair_max[c][s][r])
        pair_max[c][s][r] = spread;
      if (spread < pair_min[c][s][r])
        pair_min[c][s][r] = spread;
      pair_max[c][r][s] = -pair_min[c][s][r];
      pair_min[c][r][s] = -pair_max[c][s][r];
      width = pair_max[c][s][r] - pair_min[c][s][r];
      bound = dwrr_bound_scaled(quantum[c][s], quantum[c][r]);
      quanta = real'(width) / (real'(quantum[c][s]) * real'(quantum[c][r]));
      if (quanta > worst[c] || worst_bound[c] == 0.0) begin
        worst[c] = quanta;
        worst_bound[c] = dwrr_bound(quantum[c][s], quantum[c][r]);
      end
      if (width >= bound)
        prq_report::error("dwrr_bound", $sformatf("class %0d queues %0d and %0d differ by %0.3f quanta over an interval in which both stayed backlogged, bound %0.4f",
                                                  c, queue, queue_of[c][r], quanta,
                                                  dwrr_bound(quantum[c][s], quantum[c][r])));
    end
  endfunction

  function longint scaled_spread(int c, int s, int r);
    return served[c][s] * quantum[c][r] - served[c][r] * quantum[c][s];
  endfunction

  function void clear_all();
    for (int c = 0; c < NUM_CLASSES; c++)
      for (int s = 0; s < used[c]; s++)
        if (queue_of[c][s] >= 0)
          set_backlogged(queue_of[c][s], 0);
  endfunction

  function real worst_spread();
    real value = 0.0;
    foreach (worst[c])
      if (worst[c] > value)
        value = worst[c];
    return value;
  endfunction

  // bound of the pair that gave the worst spread
  function real worst_spread_bound();
    real value = 0.0;
    real bound = 0.0;
    foreach (worst[c])
      if (worst_bound[c] != 0.0 && (bound == 0.0 || worst[c] > value)) begin
        value = worst[c];
        bound = worst_bound[c];
      end
    return bound;
  endfunction

endclass
