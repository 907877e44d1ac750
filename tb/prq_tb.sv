module prq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import prq_model_pkg::*;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // the ring clock drifts slowly against the core clock, so that every phase between them is crossed
  localparam real RING_PERIOD_NS = 10.007;
  localparam real RING_PHASE_NS = 3.317;

  // core cycles allowed for the initialization after a core reset, in ring cycles for responses
  localparam int INIT_LIMIT_CYCLES = 400;
  localparam int INIT_RING_CYCLES = 50;

  real core_period_ns = 1.25;
  real full_period_ns = 1.25;

  // a phase of zero or more moves the next core rising edge to that time after a ring rising edge, by one longer
  // low phase of core_clk
  real core_phase_ns = -1.0;
  real ring_rise_ns = 0.0;
  real ring_cycle_ns = 10.0;
  real core_offset_min_ns = 1.0e9;
  real core_offset_max_ns = -1.0e9;
  string test_name = "workload";
  int seed = 1;
  longint trace_from = NEVER;
  longint trace_to = 0;
  longint stop_at = NEVER;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic enq_valid = 1'b0;
  logic enq_ready;
  logic [63:0] enq_data = '0;
  logic grant_valid;
  logic grant_ready = 1'b0;
  logic [47:0] grant_data;
  logic pause_valid = 1'b0;
  logic [7:0] pause_class_enable = '0;
  logic [127:0] pause_time = '0;
  logic pause_tick = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .pause_valid(pause_valid),
    .pause_class_enable(pause_class_enable),
    .pause_time(pause_time),
    .pause_tick(pause_tick),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  prq_model model;

  longint core_edges = 0;
  longint ring_edges = 0;
  longint watchdog_cycles = 200000;
  bit watchdog_fired = 0;
  bit watchdog_caught = 0;
  event core_step;
  event ring_step;

  // reset windows in edge numbers: outputs may still move for three edges after the pin falls, are held
  // from then on, and the reset acts up to the third edge after the pin rises
  longint core_fall_edge = 1;
  longint core_end_edge = NEVER;
  longint ring_fall_edge = 1;
  longint ring_end_edge = NEVER;
  bit core_judging = 0;
  bit ring_judging = 0;
  longint last_core_release_ring_edge = -1000;

  // core stimulus
  logic [63:0] post_fifo [$];
  bit traffic_on = 0;
  int traffic_percent = 50;
  int traffic_list [$];
  int traffic_pointer = 0;
  longint traffic_low [NUM_QUEUES] = '{default: 0};
  longint traffic_min [NUM_QUEUES] = '{default: 0};
  longint traffic_max [NUM_QUEUES] = '{default: 0};
  int race_percent = 0;
  int race_rotated_percent = 30;
  int race_min = 1;
  int race_max = 64;
  int recent_queue [4] = '{-1, -1, -1, -1};
  bit watched [int];
  logic [47:0] watched_words [$];
  int ready_mode = READY_HIGH;
  int ready_percent = 100;

  // grant_ready falls, and stays low, at the first word of this queue and left value that is presented
  int hold_queue = -1;
  longint hold_left = 0;
  longint hold_edge = 0;

  // a pause frame follows the first word of this queue and left value that is presented, by trigger_delay edges
  int trigger_queue = -1;
  longint trigger_left = 0;
  int trigger_delay = 0;
  bit [7:0] trigger_classes = '0;

  typedef struct packed {
    bit [7:0] named;
    bit [127:0] times;
    longint at_edge;
  } pause_frame_t;

  pause_frame_t pause_fifo [$];
  int tick_period = 0;
  int tick_percent = 0;

  bit enq_taken_last = 0;
  bit previous_valid = 0;
  logic [47:0] previous_data = '0;
  bit previous_taken = 0;
  longint posts_taken = 0;

  // set by a case whose slot monitor judges every empty grant slot in place of the model's idle check
  bit slot_judges_idle = 0;

  // ring stimulus and monitor
  typedef struct packed {
    bit own;
    int length;
    logic [2:0][15:0] flit;
  } ring_frame_t;

  typedef struct packed {
    int length;
    logic [2:0][15:0] flit;
    logic [2:0][63:0] arrival;
  } forward_t;

  ring_frame_t ring_tx [$];
  bit tx_active = 0;
  ring_frame_t tx_frame = '0;
  int tx_index = 0;
  int tx_gap = 100;
  int tx_gap_needed = 2;
  longint tx_hold_until = 0;
  int foreign_percent = 0;
  forward_t forward_expect [$];
  int forwarded_frames = 0;

  bit own_valid = 0;
  bit own_done = 0;
  bit own_cancelled = 0;
  longint own_cancel_edge = 0;
  int own_kind = 0;
  int own_tag = 0;
  int own_address = 0;
  longint own_last_edge = NEVER;
  longint own_request_core_edge = 0;
  longint own_response_core_edge = 0;
  logic [15:0] own_read_data = '0;
  bit own_error = 0;
  bit own_late_reported = 0;
  int next_tag = 0;
  int ring_accesses = 0;
  int longest_response = 0;
  int longest_slow_response = 0;
  int longest_phase_response = 0;
  int shortest_response = 0;

  // the response bound holds at the full core rate only, and a slower core_clk widens the wait for a response
  bit response_bound = 1;
  int response_limit = RING_RESPONSE_LIMIT;

  bit out_active = 0;
  bit out_own = 0;
  int out_length = 0;
  int out_index = 0;
  longint out_latency = 1;
  logic [2:0][15:0] out_flit = '0;
  longint last_own_flit_edge = -100;

  // clocks. A restart inside the run stops both generators and starts them again with the phases of time zero
  int clock_run = 0;
  bit seed_given = 0;

  task automatic core_clock(int run);
    forever begin
      #(core_period_ns / 2.0);
      if (run != clock_run)
        return;
      core_clk = ~core_clk;
      if (!core_clk && core_phase_ns >= 0.0) begin
        #(core_period_ns / 2.0);
        @(posedge ring_clk);
        #(core_phase_ns);
        core_phase_ns = -1.0;
        if (run != clock_run)
          return;
        core_clk = 1'b1;
      end
    end
  endtask

  task automatic ring_clock(int run);
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (run != clock_run)
        return;
      ring_clk = ~ring_clk;
    end
  endtask

  task automatic start_clocks();
    int run = ++clock_run;
    fork
      core_clock(run);
      ring_clock(run);
    join_none
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
      seed_given = 1;
    end
    if ($value$plusargs("trace_from=%d", trace_from))
      trace_to = trace_from + 200;
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($value$plusargs("stop_at=%d", stop_at));
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    full_period_ns = core_period_ns;
    start_clocks();
  end

  always @(posedge core_clk)
    core_edges++;

  always @(posedge ring_clk) begin
    ring_edges++;
    ring_cycle_ns = $realtime - ring_rise_ns;
    ring_rise_ns = $realtime;
  end

  // offset of each core rising edge from the nearest ring rising edge, over one clock setting. A ring edge of the
  // same time step may not have been counted yet, so the offset is folded into half a ring cycle either way.
  always @(posedge core_clk) begin
    real offset_ns;
    offset_ns = $realtime - ring_rise_ns;
    if (offset_ns > ring_cycle_ns / 2.0)
      offset_ns -= ring_cycle_ns;
    if (offset_ns < core_offset_min_ns)
      core_offset_min_ns = offset_ns;
    if (offset_ns > core_offset_max_ns)
      core_offset_max_ns = offset_ns;
  end

  function automatic void fail(string kind, string text);
    prq_report::error(kind, text);
  endfunction

  // a run of several passes names each pass and adds up their core cycles
  string pass_name = "";
  longint earlier_cycles = 0;
  int passes_failed = 0;
  string pass_results [$];

  function automatic void close_pass();
    string name = (pass_name == "") ? test_name : pass_name;
    model.check_drained();
    if (model.any_inexact())
      fail("bench_inexact_left", "a queue saturated inexactly and was not cleared");
    $display("run %s: %0d core cycles, %0d posts, %0d grants, %0d register accesses, %0d frames forwarded",
             name, core_edges, posts_taken, model.grants, ring_accesses, forwarded_frames);
    $display("run %s: worst DWRR spread %0.3f quanta, worst ETS share error %0.4f over %0d windows, longest response %0d ring cycles",
             name, model.dwrr.worst_spread(), model.ets.worst, model.ets.windows_checked, longest_response);
    if (model.dwrr.worst_spread_bound() != 0.0)
      $display("run %s: DWRR bound %0.4f quanta for the pair of the worst spread", name, model.dwrr.worst_spread_bound());
    if (spread_worst_bound != 0.0)
      $display("run %s: worst DWRR spread of the watched queues %0.3f quanta, bound %0.4f", name, spread_worst,
               spread_worst_bound);
    if (model.ets.windows_short != 0)
      $display("run %s: %0d ETS windows not judged, a class short of supply", name, model.ets.windows_short);
    if (shortest_response != 0)
      $display("run %s: shortest response %0d ring cycles", name, shortest_response);
    if (longest_slow_response > 0)
      $display("run %s: longest response %0d ring cycles with a slow core clock", name, longest_slow_response);
    prq_report::summary();
    earlier_cycles += core_edges;
    if (pass_name != "") begin
      if (prq_report::errors != 0)
        passes_failed++;
      pass_results.push_back($sformatf("%s %s, %0d errors", name, prq_report::errors == 0 ? "pass" : "FAIL",
                                       prq_report::errors));
      $display("result %s", pass_results[$]);
    end
    prq_report::next_section();
  endfunction

  function automatic void finish_run();
    close_pass();
    $display("FIGURE cycles %0d", earlier_cycles);
    if (pass_results.size() > 0) begin
      $display("run %s: %0d of %0d passes failed", test_name, passes_failed, pass_results.size());
      foreach (pass_results[i])
        $display("  %s", pass_results[i]);
    end
    if (prq_report::all_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // core cycle: judge the outputs of edge k, then drive the inputs of edge k+1
  function automatic bit core_held(longint edge_number);
    return edge_number >= core_fall_edge + 2 && edge_number <= core_end_edge;
  endfunction

  function automatic bit core_in_reset(longint edge_number);
    return edge_number >= core_fall_edge && edge_number <= core_end_edge;
  endfunction

  function automatic longint random_bytes(longint low, longint high);
    longint span = high - low + 1;
    longint value = {$urandom, $urandom};
    if (value < 0)
      value = -value;
    return low + (value % span);
  endfunction

  function automatic logic [63:0] next_post();
    if (post_fifo.size() > 0)
      return post_fifo.pop_front();
    if (race_percent > 0 && recent_queue[0] >= 0 && $urandom_range(99) < race_percent) begin
      int queue = recent_queue[0];
      if (recent_queue[1] >= 0 && $urandom_range(99) < race_rotated_percent)
        queue = recent_queue[1 + $urandom_range(recent_queue[2] >= 0 ? 1 : 0)];
      return enqueue_word(queue, random_bytes(race_min, race_max), $urandom);
    end
    if (traffic_on && traffic_list.size() > 0 && $urandom_range(99) < traffic_percent) begin
      for (int i = 0; i < 16; i++) begin
        int queue = traffic_list[traffic_pointer];
        traffic_pointer = (traffic_pointer + 1) % traffic_list.size();
        if (model.queues[queue].outstanding() < traffic_low[queue])
          return enqueue_word(queue, random_bytes(traffic_min[queue], traffic_max[queue]), $urandom);
      end
    end
    return '0;
  endfunction

  function automatic void drive_core_inputs(longint edge_number);
    logic [63:0] word;

    // grant_ready
    if (hold_queue >= 0 && core_judging && grant_valid === 1'b1 && grant_data[10:0] == hold_queue
        && grant_data[47:27] == hold_left) begin
      ready_mode = READY_LOW;
      hold_queue = -1;
      hold_edge = edge_number;
    end
    if (trigger_queue >= 0 && core_judging && grant_valid === 1'b1 && grant_data[10:0] == trigger_queue
        && grant_data[47:27] == trigger_left) begin
      pause_frame_t frame;
      frame.named = trigger_classes;
      for (int c = 0; c < NUM_CLASSES; c++)
        frame.times[16 * c +: 16] = trigger_classes[c] ? 16'hffff : 16'($urandom);
      frame.at_edge = edge_number + 1 + trigger_delay;
      pause_fifo.push_back(frame);
      trigger_queue = -1;
    end
    if (!core_judging)
      grant_ready = 1'b0;
    else if (ready_mode == READY_RANDOM)
      grant_ready = $urandom_range(99) < ready_percent;
    else
      grant_ready = ready_mode == READY_HIGH;

    // enqueue, held until taken
    if (!(enq_valid && !enq_taken_last)) begin
      word = core_judging ? next_post() : '0;
      if (word[33:11] != 0 || word[10:0] != 0) begin
        enq_valid = 1'b1;
        enq_data = word;
      end else begin
        enq_valid = 1'b0;
        enq_data = {$urandom, $urandom};
      end
    end

    // pause frames and ticks
    pause_valid = 1'b0;
    pause_class_enable = $urandom;
    pause_time = {$urandom, $urandom, $urandom, $urandom};
    if (core_judging && pause_fifo.size() > 0 && pause_fifo[0].at_edge <= edge_number + 1) begin
      pause_frame_t frame = pause_fifo.pop_front();
      pause_valid = 1'b1;
      pause_class_enable = frame.named;
      pause_time = frame.times;
    end
    pause_tick = (tick_period > 0 && (edge_number + 1) % tick_period == 0)
                 || (tick_percent > 0 && $urandom_range(99) < tick_percent);
  endfunction

  function automatic void core_cycle();
    longint k = core_edges;
    logic valid = grant_valid;
    logic [47:0] data = grant_data;
    logic ready_in = enq_ready;
    bit held = core_held(k);
    bit taken;
    bit enq_take;
    prq_report::core_edge = k;
    if (model == null)
      return;

    if (core_judging) begin
      if ($isunknown(valid) || $isunknown(ready_in)) begin
        fail("output_unknown", $sformatf("grant_valid %b enq_ready %b", valid, ready_in));
        valid = 1'b0;
        ready_in = 1'b0;
      end else if (held) begin
        if (valid)
          fail("grant_in_reset", "grant_valid high while the core reset acts");
        if (ready_in)
          fail("enq_ready_in_reset", "enq_ready high while the core reset acts");
        valid = 1'b0;
        ready_in = 1'b0;
      end else begin
        if (previous_valid && !previous_taken && (!valid || data !== previous_data))
          fail("grant_unstable", $sformatf("word %h changed to valid %b word %h before it was taken",
                                           previous_data, valid, data));
        if (valid && $isunknown(data)) begin
          fail("output_unknown", $sformatf("grant_data %h", data));
          valid = 1'b0;
        end
        if (valid && (!previous_valid || previous_taken)) begin
          model.present(k, data);
          recent_queue[3] = recent_queue[2];
          recent_queue[2] = recent_queue[1];
          recent_queue[1] = recent_queue[0];
          recent_queue[0] = data[10:0];
        end
      end
    end

    if (k == core_end_edge) begin
      model.core_reset(k);
      core_judging = 1;
      valid = 1'b0;
    end

    drive_core_inputs(k);

    if (k >= trace_from && k <= trace_to)
      $display("trace %0d: grant %b q %0d c %0d bytes %0d left %0d ready %b | enq %b/%b q %0d bytes %0d | pause %b %h tick %b | xoff %h banks %0d",
               k, valid, data[10:0], data[13:11], data[26:14], data[47:27], grant_ready, enq_valid, ready_in,
               enq_data[10:0], enq_data[33:11], pause_valid, pause_class_enable, pause_tick, model.pause.xoff(),
               model.grantable_banks(k));

    taken = core_judging && !held && valid && grant_ready;
    enq_take = core_judging && !core_held(k + 1) && enq_valid && ready_in;
    if (core_judging) begin
      model.cycle_end(k, grant_ready && !core_in_reset(k) && !slot_judges_idle, valid);
      if (taken) begin
        model.take(k + 1, data);
        if (watched.exists(int'(data[10:0])))
          watched_words.push_back(data);
      end
      if (enq_take) begin
        model.post(k + 1, enq_data);
        posts_taken++;
      end
      if (!core_in_reset(k + 1))
        model.pause_edge(k + 1, pause_valid, pause_class_enable, pause_time, pause_tick);
      model.settle(k + 1);
    end
    previous_valid = valid;
    previous_data = data;
    previous_taken = taken;
    enq_taken_last = enq_take;

    if (k == stop_at) begin
      $display("stopped at core edge %0d", k);
      $finish;
    end
    if (k > watchdog_cycles && !watchdog_fired) begin
      fail("watchdog", $sformatf("run %s still going after %0d core cycles", test_name, k));
      watchdog_fired = 1;
      if (!watchdog_caught)
        finish_run();
    end
  endfunction

  always @(negedge core_clk) begin
    core_cycle();
    -> core_step;
  end

  // ring cycle: judge the flit of edge m, then drive the flit of edge m+1
  function automatic bit ring_held(longint edge_number);
    return edge_number >= ring_fall_edge + 2 && edge_number <= ring_end_edge;
  endfunction

  function automatic bit ring_settling(longint edge_number);
    return edge_number >= ring_fall_edge && edge_number < ring_fall_edge + 2;
  endfunction

  function automatic longint own_deadline();
    longint deadline = own_last_edge + response_limit - 1;
    if (!core_rst_n)
      return NEVER;
    if (own_last_edge <= last_core_release_ring_edge + INIT_RING_CYCLES
        && last_core_release_ring_edge + INIT_RING_CYCLES + RING_RESPONSE_LIMIT > deadline)
      deadline = last_core_release_ring_edge + INIT_RING_CYCLES + RING_RESPONSE_LIMIT;
    return deadline;
  endfunction

  function automatic void own_response_done(longint edge_number);
    logic [15:0] header = out_flit[0];
    int expected_kind = own_kind + 2;
    bit expected_error = !prq_register_model::known_address(own_address);
    if (header[15:14] != expected_kind[1:0])
      fail("ring_response_kind", $sformatf("response kind %0d to a request of kind %0d", header[15:14], own_kind));
    // a write to a read-only register has no stated error bit
    if (header[13] != expected_error
        && !(own_kind == RING_WRITE && (own_address == ADDRESS_XOFF || own_address == ADDRESS_UNMASK_TIME)))
      fail("ring_response_error", $sformatf("error bit %b for address %h", header[13], own_address));
    if (own_kind == RING_WRITE && out_flit[1] != 16'h0000)
      fail("ring_write_data", $sformatf("write response carries data %h", out_flit[1]));
    if (!response_bound && edge_number - own_last_edge + 1 > longest_slow_response)
      longest_slow_response = int'(edge_number - own_last_edge + 1);
    if (response_bound && edge_number - own_last_edge + 1 > longest_response)
      longest_response = int'(edge_number - own_last_edge + 1);
    if (response_bound && (shortest_response == 0 || edge_number - own_last_edge + 1 < shortest_response))
      shortest_response = int'(edge_number - own_last_edge + 1);
    if (edge_number - own_last_edge + 1 < RING_RESPONSE_MIN)
      fail("ring_response_early", $sformatf("response %0d ring cycles after the request to %h", edge_number - own_last_edge + 1,
                                            own_address));
    if (edge_number - own_last_edge + 1 > longest_phase_response)
      longest_phase_response = int'(edge_number - own_last_edge + 1);
    own_read_data = out_flit[1];
    own_error = header[13];
    own_done = 1;
    own_response_core_edge = core_edges;
  endfunction

  function automatic void ring_monitor(longint edge_number, logic valid, logic [15:0] data);
    if (!valid) begin
      if (out_active)
        fail("ring_frame_gap", $sformatf("output frame broken after %0d of %0d flits", out_index, out_length));
      out_active = 0;
      return;
    end
    if (!out_active) begin
      out_active = 1;
      out_index = 0;
      out_length = ring_length(data);
      out_own = data[15:14] >= 2 && data[12:8] == 0 && own_valid && !own_done && !own_cancelled
                && data[7:0] == own_tag[7:0];
      if (own_cancelled && data[15:14] >= 2 && data[12:8] == 0 && data[7:0] == own_tag[7:0]
          && edge_number >= own_cancel_edge + 3 && forward_expect.size() == 0) begin
        fail("ring_response_after_reset", "a request cut by the ring reset got a response");
        out_active = 0;
        return;
      end
      if (!out_own && forward_expect.size() == 0) begin
        fail("ring_unexpected", $sformatf("flit %h leaves with nothing to forward and no request pending", data));
        out_active = 0;
        return;
      end
    end
    out_flit[out_index] = data;
    if (out_own) begin
      last_own_flit_edge = edge_number;
    end else begin
      forward_t expected = forward_expect[0];
      logic [15:0] want = expected.flit[out_index];
      longint arrival = expected.arrival[out_index];
      longint latency = edge_number - arrival + 1;
      if (out_index < expected.length) begin
        if (out_index == 0 && want[15:14] < 2)
          want[12:8] = want[12:8] - 1;
        if (data !== want)
          fail("ring_forward_data", $sformatf("flit %0d of a passed frame is %h, expected %h", out_index, data, want));
        // a frame delayed by a response stays whole, so only its first flit shows the reason
        if (out_index == 0)
          out_latency = latency;
        if (latency < 1 || latency > 3)
          fail("ring_forward_latency", $sformatf("passed flit left %0d cycles after it arrived", latency));
        else if (out_index == 0 && latency > 1 && last_own_flit_edge < arrival - 1)
          fail("ring_forward_latency", $sformatf("passed flit left %0d cycles after it arrived with no response sent", latency));
        else if (latency != out_latency)
          fail("ring_forward_latency", $sformatf("flit %0d of a passed frame left %0d cycles after it arrived, the first %0d",
                                                 out_index, latency, out_latency));
      end
    end
    out_index++;
    if (out_index == out_length) begin
      out_active = 0;
      if (out_own)
        own_response_done(edge_number);
      else begin
        void'(forward_expect.pop_front());
        forwarded_frames++;
      end
    end
  endfunction

  function automatic ring_frame_t foreign_frame();
    ring_frame_t frame;
    frame.own = 0;
    frame.flit[1] = $urandom;
    frame.flit[2] = $urandom;
    if ($urandom_range(1)) begin
      frame.length = 3;
      frame.flit[0] = ring_header($urandom_range(1), $urandom_range(1), $urandom_range(31, 1), $urandom_range(255));
    end else begin
      frame.length = 2;
      frame.flit[0] = ring_header($urandom_range(3, 2), $urandom_range(1), $urandom_range(31), $urandom_range(255, 128));
    end
    return frame;
  endfunction

  function automatic void drive_ring_inputs(longint edge_number);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    if (!ring_rst_n || !ring_judging || edge_number + 1 <= ring_end_edge) begin
      tx_active = 0;
      tx_gap = 100;
      return;
    end
    if (!tx_active) begin
      tx_gap++;
      if (tx_gap > tx_gap_needed && edge_number + 1 >= tx_hold_until) begin
        if (ring_tx.size() > 0) begin
          tx_frame = ring_tx.pop_front();
          tx_active = 1;
        end else if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) begin
          tx_frame = foreign_frame();
          tx_active = 1;
        end
        if (tx_active) begin
          tx_index = 0;
          if (!tx_frame.own) begin
            forward_t entry;
            entry.length = tx_frame.length;
            entry.flit = tx_frame.flit;
            entry.arrival = '0;
            forward_expect.push_back(entry);
          end
        end
      end
    end
    if (tx_active) begin
      ring_in_valid = 1'b1;
      ring_in_data = tx_frame.flit[tx_index];
      if (!tx_frame.own)
        forward_expect[forward_expect.size() - 1].arrival[tx_index] = edge_number + 1;
      tx_index++;
      if (tx_index == tx_frame.length) begin
        tx_active = 0;
        tx_gap = 0;
        tx_gap_needed = 2 + (($urandom_range(3) == 0) ? $urandom_range(6) : 0);
        if (tx_frame.own) begin
          own_last_edge = edge_number + 1;
          own_request_core_edge = core_edges;
        end
      end
    end
  endfunction

  function automatic void ring_reset_done();
    forward_expect.delete();
    out_active = 0;
    model.ring_reset();
    ring_judging = 1;
  endfunction

  function automatic void ring_cycle();
    longint m = ring_edges;
    logic valid = ring_out_valid;
    logic [15:0] data = ring_out_data;
    if (model == null)
      return;
    if (ring_judging) begin
      if ($isunknown(valid)) begin
        fail("output_unknown", $sformatf("ring_out_valid %b", valid));
      end else if (ring_held(m)) begin
        if (valid)
          fail("ring_out_in_reset", "ring_out_valid high while the ring reset acts");
      end else if (!ring_settling(m)) begin
        if (valid && $isunknown(data))
          fail("output_unknown", $sformatf("ring_out_data %h", data));
        else
          ring_monitor(m, valid, data);
      end
      if (response_bound && own_valid && !own_done && !own_cancelled && !own_late_reported && own_last_edge != NEVER
          && m > own_deadline()) begin
        fail("ring_response_late", $sformatf("no response %0d ring cycles after the request to %h",
                                             m - own_last_edge, own_address));
        own_late_reported = 1;
      end
    end
    if (m == ring_end_edge)
      ring_reset_done();
    drive_ring_inputs(m);
    if (core_edges >= trace_from && core_edges <= trace_to)
      $display("ring %0d: out %b %h | in %b %h | own %b tag %0d", m, valid, data, ring_in_valid, ring_in_data,
               own_valid, own_tag);
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle();
    -> ring_step;
  end

  // core_clk period, changed between accesses
  task automatic set_core_period(real period_ns, real phase_ns = -1.0);
    while (own_valid)
      ring_wait(1);
    core_wait(1);
    core_period_ns = period_ns;
    core_phase_ns = phase_ns;
    response_bound = period_ns < full_period_ns * 1.01;
    response_limit = response_bound ? RING_RESPONSE_LIMIT
                                    : int'($ceil(RING_RESPONSE_LIMIT * period_ns / full_period_ns));
    core_wait(2);
    longest_phase_response = 0;
    core_offset_min_ns = 1.0e9;
    core_offset_max_ns = -1.0e9;
  endtask

  // waits and resets
  task automatic core_wait(int cycles);
    repeat (cycles) @(core_step);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(ring_step);
  endtask

  task automatic core_reset_assert(real before_edge_ns = 0.0);
    @(core_step);
    if (before_edge_ns > 0.0)
      #(core_period_ns / 2.0 - before_edge_ns);
    else
      #(core_period_ns * 0.17);
    core_rst_n = 1'b0;
    core_fall_edge = core_edges + 1;
    core_end_edge = NEVER;
  endtask

  task automatic core_reset_release(real before_edge_ns = 0.0);
    @(core_step);
    if (before_edge_ns > 0.0)
      #(core_period_ns / 2.0 - before_edge_ns);
    else
      #(core_period_ns * 0.13);
    core_rst_n = 1'b1;
    core_end_edge = core_edges + 3;
    last_core_release_ring_edge = ring_edges;
  endtask

  task automatic core_reset_pulse(int cycles, real fall_before_edge_ns = 0.0, real rise_before_edge_ns = 0.0);
    core_reset_assert(fall_before_edge_ns);
    core_wait(cycles);
    core_reset_release(rise_before_edge_ns);
  endtask

  task automatic ring_reset_assert(real before_edge_ns = 0.0);
    @(ring_step);
    if (before_edge_ns > 0.0)
      #(RING_PERIOD_NS / 2.0 - before_edge_ns);
    else
      #(RING_PERIOD_NS * 0.21);
    ring_rst_n = 1'b0;
    ring_fall_edge = ring_edges + 1;
    ring_end_edge = NEVER;
    ring_tx.delete();
    tx_active = 0;
    if (own_valid && !own_done) begin
      own_cancelled = 1;
      own_cancel_edge = ring_fall_edge;
    end
    model.ring_reset();
  endtask

  task automatic ring_reset_release(real before_edge_ns = 0.0);
    @(ring_step);
    if (before_edge_ns > 0.0)
      #(RING_PERIOD_NS / 2.0 - before_edge_ns);
    else
      #(RING_PERIOD_NS * 0.37);
    ring_rst_n = 1'b1;
    ring_end_edge = ring_edges + 3;
  endtask

  task automatic ring_reset_pulse(int cycles, real fall_before_edge_ns = 0.0);
    ring_reset_assert(fall_before_edge_ns);
    ring_wait(cycles);
    ring_reset_release();
  endtask

  task automatic wait_for_enq_ready(int limit);
    int waited = 0;
    while (!(core_judging && enq_ready === 1'b1) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit)
      fail("init_too_long", $sformatf("enq_ready still low %0d cycles after the core reset", limit));
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(8);
    ring_reset_release();
    core_reset_release();
    while (!ring_judging || !core_judging)
      core_wait(1);
    wait_for_enq_ready(INIT_LIMIT_CYCLES);
  endtask

  // register ring access, one request outstanding
  task automatic ring_access(input int kind, input int address, input logic [15:0] data,
                             output logic [15:0] read_data, output bit error, output bit done);
    ring_frame_t frame;
    longint start;
    frame.own = 1;
    frame.length = 3;
    frame.flit[0] = ring_header(kind, 0, 0, next_tag);
    frame.flit[1] = address[15:0];
    frame.flit[2] = data;
    own_tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    own_kind = kind;
    own_address = address;
    own_done = 0;
    own_cancelled = 0;
    own_late_reported = 0;
    own_last_edge = NEVER;
    own_valid = 1;
    ring_tx.push_back(frame);
    ring_accesses++;
    start = ring_edges;
    while (!own_done && !own_cancelled) begin
      ring_wait(1);
      if (own_last_edge == NEVER && ring_edges > start + 2000) begin
        fail("bench_ring_stuck", "request never left the bench");
        break;
      end
      if (own_last_edge != NEVER && own_deadline() != NEVER && ring_edges > own_deadline() + 400) begin
        fail("ring_no_response", $sformatf("request %s %h got no response", kind == RING_WRITE ? "write" : "read", address));
        break;
      end
    end
    read_data = own_read_data;
    error = own_error;
    done = own_done;
    own_valid = 0;
  endtask

  // every register access goes through one server process, so that the access sequence is built once
  typedef struct packed {
    int kind;
    int address;
    logic [15:0] data;
  } access_t;

  access_t access_queue [$];
  int access_count = 0;
  int access_started = 0;
  int access_completed = 0;
  logic [15:0] access_read_data [int];
  bit access_error [int];
  bit access_answered [int];

  initial begin
    forever begin
      access_t request;
      logic [15:0] read_data;
      bit error;
      bit done;
      while (access_queue.size() == 0)
        @(ring_step);
      request = access_queue.pop_front();
      access_started++;
      ring_access(request.kind, request.address, request.data, read_data, error, done);
      if (done && !error && request.kind == RING_WRITE)
        model.register_written(request.address, request.data);
      access_read_data[access_completed] = read_data;
      access_error[access_completed] = error;
      access_answered[access_completed] = done;
      access_completed++;
    end
  end

  function automatic int access_post(int kind, int address, logic [15:0] data);
    access_queue.push_back('{kind, address, data});
    return access_count++;
  endfunction

  task automatic access_wait(int number, output logic [15:0] read_data, output bit answered);
    while (access_completed <= number)
      @(ring_step);
    read_data = access_read_data[number];
    answered = access_answered[number];
  endtask

  task automatic reg_write(int address, logic [15:0] data);
    logic [15:0] read_data;
    bit answered;
    access_wait(access_post(RING_WRITE, address, data), read_data, answered);
  endtask

  task automatic reg_read(int address, output logic [15:0] value);
    bit answered;
    access_wait(access_post(RING_READ, address, 16'h0000), value, answered);
  endtask

  // reads a register whose value follows from writes alone and compares its defined fields
  task automatic reg_check(int address);
    logic [15:0] value;
    reg_read(address, value);
    model.check_register(address, value);
  endtask

  task automatic config_queue(int queue, int quantum_units, int class_number);
    logic [15:0] value = '0;
    value[7:0] = quantum_units[7:0];
    value[10:8] = class_number[2:0];
    value[15:11] = $urandom;
    reg_write(queue, value);
  endtask

  task automatic set_weights(int weights [NUM_CLASSES]);
    for (int c = 0; c < NUM_CLASSES; c++)
      reg_write(ADDRESS_ETS_WEIGHT + c, weights[c]);
  endtask

  // STATUS against the model, for a moment when nothing is parking or resuming
  task automatic check_status_settled(string where);
    logic [15:0] value;
    reg_read(ADDRESS_STATUS, value);
    model.check_status(value, where);
  endtask

  task automatic check_xoff(string where);
    logic [15:0] value;
    reg_read(ADDRESS_XOFF, value);
    model.check_xoff(value, own_request_core_edge - 8, own_response_core_edge, where);
  endtask

  // enqueue and pause stimulus
  task automatic post(int queue, longint bytes);
    post_fifo.push_back(enqueue_word(queue, bytes, $urandom));
  endtask

  task automatic wait_posts_sent(int limit = 20000);
    int waited = 0;
    while ((post_fifo.size() > 0 || (enq_valid && !enq_taken_last)) && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit)
      fail("enqueue_stuck", $sformatf("%0d posts still waiting after %0d cycles", post_fifo.size(), limit));
  endtask

  task automatic pause_frame(bit [7:0] named, int pause_quanta, longint at_edge = 0);
    pause_frame_t frame;
    frame.named = named;
    for (int c = 0; c < NUM_CLASSES; c++)
      frame.times[16 * c +: 16] = named[c] ? pause_quanta[15:0] : 16'($urandom);
    frame.at_edge = at_edge;
    pause_fifo.push_back(frame);
  endtask

  task automatic wait_frames_sent();
    while (pause_fifo.size() > 0)
      core_wait(1);
  endtask

  task automatic traffic_add(int queue, longint low, longint min_bytes, longint max_bytes);
    traffic_low[queue] = low;
    traffic_min[queue] = min_bytes;
    traffic_max[queue] = max_bytes;
    foreach (traffic_list[i])
      if (traffic_list[i] == queue)
        return;
    traffic_list.push_back(queue);
  endtask

  task automatic traffic_clear();
    traffic_on = 0;
    traffic_list.delete();
    traffic_pointer = 0;
  endtask

  // waits until every posted byte has been granted
  task automatic drain(int limit = 60000);
    int waited = 0;
    bit [7:0] paused;
    traffic_on = 0;
    race_percent = 0;
    wait_posts_sent();
    ready_mode = READY_HIGH;
    paused = model.pause.xoff();
    if (paused != 0) begin
      if ((model.registers.pause_enable & paused) != paused)
        reg_write(ADDRESS_PAUSE_ENABLE, model.registers.pause_enable | paused);
      pause_frame(paused, 0);
      wait_frames_sent();
    end
    while (model.outstanding_total() != 0 && waited < limit) begin
      core_wait(1);
      waited++;
    end
    if (waited >= limit)
      fail("drain_timeout", $sformatf("%0d bytes still not granted after %0d cycles", model.outstanding_total(), limit));
    core_wait(64);
  endtask

  `include "prq_tb_runs.svh"
  `include "prq_tb_directed.svh"

  // the bench and the model as at time zero, for a pass that starts from a fresh reset
  function automatic void bench_clear();
    model = new();
    core_period_ns = full_period_ns;
    core_phase_ns = -1.0;
    ring_rise_ns = $realtime;
    ring_cycle_ns = 10.0;
    core_offset_min_ns = 1.0e9;
    core_offset_max_ns = -1.0e9;
    core_edges = 0;
    ring_edges = 0;
    watchdog_cycles = 200000;
    watchdog_fired = 0;
    core_fall_edge = 1;
    core_end_edge = NEVER;
    ring_fall_edge = 1;
    ring_end_edge = NEVER;
    last_core_release_ring_edge = -1000;

    // inputs
    enq_valid = 1'b0;
    enq_data = '0;
    grant_ready = 1'b0;
    pause_valid = 1'b0;
    pause_class_enable = '0;
    pause_time = '0;
    pause_tick = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // core stimulus
    post_fifo.delete();
    traffic_on = 0;
    traffic_percent = 50;
    traffic_list.delete();
    traffic_pointer = 0;
    foreach (traffic_low[q]) begin
      traffic_low[q] = 0;
      traffic_min[q] = 0;
      traffic_max[q] = 0;
    end
    race_percent = 0;
    race_rotated_percent = 30;
    race_min = 1;
    race_max = 64;
    recent_queue = '{-1, -1, -1, -1};
    ready_mode = READY_HIGH;
    ready_percent = 100;
    hold_queue = -1;
    hold_left = 0;
    hold_edge = 0;
    trigger_queue = -1;
    trigger_left = 0;
    trigger_delay = 0;
    trigger_classes = '0;
    pause_fifo.delete();
    tick_period = 0;
    tick_percent = 0;
    enq_taken_last = 0;
    previous_valid = 0;
    previous_data = '0;
    previous_taken = 0;
    posts_taken = 0;

    // ring stimulus and monitor
    ring_tx.delete();
    tx_active = 0;
    tx_frame = '0;
    tx_index = 0;
    tx_gap = 100;
    tx_gap_needed = 2;
    tx_hold_until = 0;
    foreign_percent = 0;
    forward_expect.delete();
    forwarded_frames = 0;
    own_valid = 0;
    own_done = 0;
    own_cancelled = 0;
    own_cancel_edge = 0;
    own_kind = 0;
    own_tag = 0;
    own_address = 0;
    own_last_edge = NEVER;
    own_request_core_edge = 0;
    own_response_core_edge = 0;
    own_read_data = '0;
    own_error = 0;
    own_late_reported = 0;
    next_tag = 0;
    ring_accesses = 0;
    longest_response = 0;
    longest_slow_response = 0;
    longest_phase_response = 0;
    shortest_response = 0;
    response_bound = 1;
    response_limit = RING_RESPONSE_LIMIT;
    out_active = 0;
    out_own = 0;
    out_length = 0;
    out_index = 0;
    out_latency = 1;
    out_flit = '0;
    last_own_flit_edge = -100;
    access_queue.delete();
    access_count = 0;
    access_started = 0;
    access_completed = 0;
    access_read_data.delete();
    access_error.delete();
    access_answered.delete();

    // probes and watchers of the runs
    probe_on = 0;
    probe_bank = 0;
    background_number = -1;
    background_data = '0;
    background_answered = 0;
    take_back_cycles = 0;
    spread_queues.delete();
    spread_quantum.delete();
    spread_on = 0;
    spread_valid = 0;
    spread_worst = 0.0;
    spread_worst_bound = 0.0;
    rotation_queues.delete();
    rotation_history.delete();
    rotation_on = 0;
    rotation_checked = 0;
    order_clear();
    round_reference = -1;
    join_log_on = 0;
    join_log.delete();
    idle_watch_on = 0;
    ring_edge_on = 0;
    mask_class = -1;
    mask_armed = 0;
    mask_seen_valid = 0;
    mask_seen_taken = 0;
    share_clear();
    long_clear();
    deficit_clear();
    fall_queue = -1;
    fall_seen = -1;
    first_seen_queues.delete();
    window_reference = -1;
    stream_on = 0;
    stream_queues.delete();
    stream_pointer = 0;
    visit_on = 0;
    visit_queues.delete();
    visit_history.delete();
    visit_current = -1;
    visit_checked = 0;
    visit_misses = 0;
    slot_on = 0;
    slot_judges_idle = 0;
    slot_per_join = 1;
    slot_fails = 1;
    slot_count = 0;
    slot_misses = 0;
    slot_joins = 0;
    slot_allowance_edge.delete();
    slot_allowance_left.delete();
    slot_last_join_edge = -1;
    slot_last_join_queue = -1;
    slot_phase_count = 0;
    slot_seen_count = 0;
    foreach (slot_seen[q])
      slot_seen[q] = 0;
    slot_list.delete();
    note_remote = -1;
    note_remote_left = -1;
  endfunction

  // both resets asserted, the clocks stopped for one ring period and started again with the phases of time zero,
  // and the stimulus seeded as +seed does at time zero, so that the pass repeats the stand-alone run edge by edge
  task automatic bench_restart(bit reseed, int stimulus_seed);
    core_judging = 0;
    ring_judging = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    access_queue.delete();
    if (own_valid && !own_done)
      own_cancelled = 1;
    while (access_started != access_completed)
      ring_wait(1);
    clock_run++;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    #(RING_PERIOD_NS);
    bench_clear();
    if (reseed)
      void'($urandom(stimulus_seed));
    start_clocks();
    #1;
    power_up();
  endtask

  // dwrr_banks repeats its stimulus with seed 1, which leaves idle grant cycles on the RTL. +passes=1 keeps the
  // first pass only, and with +seed=1 that pass is the seed-1 stimulus already
  task automatic run_dwrr_passes();
    int passes = 2;
    void'($value$plusargs("passes=%d", passes));
    if (seed_given && seed == 1)
      passes = 1;
    if (passes > 1)
      pass_name = seed_given ? $sformatf("dwrr_banks (stimulus seed %0d)", seed) : "dwrr_banks (run seed)";
    run_dwrr_banks();
    if (passes > 1) begin
      close_pass();
      pass_name = "dwrr_banks (stimulus seed 1)";
      $display("pass 2 of dwrr_banks: fresh reset, stimulus seed 1, core edges counted from 0");
      bench_restart(1, 1);
      run_dwrr_banks();
    end
  endtask

  // the directed orders of the third and fourth design reviews, of the mutant survivors and of the interface
  // faults, each from a fresh reset. +case=NAME runs one of them, and so does +test=NAME as before
  string review_cases [65] = '{"post_storm", "pause_mixed", "pause_flicker", "emptied_return", "round_end_return",
                               "park_every_bank", "last_words_out", "late_removal_back", "closing_words_back",
                               "lone_bank_load", "aside_every_bank", "splice_every_bank", "lone_bank_mixed",
                               "take_back_rate", "resume_under_posts", "held_aside_walk", "two_class_resume",
                               "post_during_drain", "round_hold_banks", "one_bank_two_classes",
                               "one_bank_long_visits", "fresh_list_refund", "late_removal_three",
                               "post_starts_list", "aside_sets_kept", "aside_follows_first", "late_bank_resume",
                               "grant_reset_edge", "ring_reset_edge", "refill_before_end", "class_change_out",
                               "posts_at_limit", "unmask_nothing_parked", "pause_mask_sweep",
                               "pause_deficit_returns", "refund_entry_order", "late_bank_eight",
                               "late_bank_two", "late_bank_mirror", "class_change_posts", "note_given_back",
                               "late_removal_pair", "class_change_two_removals", "note_other_class",
                               "unmask_quick_resume", "idle_post_wait", "class_change_removals",
                               "emptied_queue_order", "lone_bank_joins", "posts_while_pending",
                               "refilled_queue_banks", "unmask_presented_word", "posts_in_turn",
                               "class_write_presented", "class_write_old_record", "refilled_parked_word",
                               "class_write_wrapped_record", "note_word_behind", "repark_nothing_taken",
                               "emptying_grant_slots", "emptying_grant_posts",
                               "refilled_words_in_bank", "refilled_visit_deficit", "parked_word_refetched",
                               "parked_word_refunded"};

  // listed misses of the interface specification, run only by name: every run of the sign-off must pass, and a
  // mutant counts as caught only against runs that pass
  string miss_cases [3] = '{"posts_during_stamp_hold", "emptying_grant_posts_slots",
                             "parked_word_refunded_seeds"};

  task automatic run_review_case(string name);
    case (name)
      "post_storm": run_post_storm();
      "pause_mixed": run_pause_mixed();
      "pause_flicker": run_pause_flicker();
      "emptied_return": run_emptied_return();
      "round_end_return": run_round_end_return();
      "park_every_bank": run_park_every_bank();
      "last_words_out": run_last_words_out();
      "late_removal_back": run_late_removal_back();
      "closing_words_back": run_closing_words_back();
      "lone_bank_load": run_lone_bank_load(0);
      "lone_bank_mixed": run_lone_bank_load(1);
      "aside_every_bank": run_aside_every_bank();
      "splice_every_bank": run_splice_every_bank();
      "take_back_rate": run_take_back_rate();
      "resume_under_posts": run_resume_under_posts();
      "held_aside_walk": run_held_aside_walk();
      "two_class_resume": run_two_class_resume();
      "post_during_drain": run_post_during_drain();
      "round_hold_banks": run_round_hold_banks();
      "one_bank_two_classes": run_one_bank_two_classes();
      "one_bank_long_visits": run_one_bank_long_visits();
      "fresh_list_refund": run_fresh_list_refund();
      "late_removal_three": run_late_removal_three();
      "post_starts_list": run_post_starts_list();
      "aside_sets_kept": run_aside_sets_kept();
      "aside_follows_first": run_aside_follows_first();
      "late_bank_resume": run_late_bank_resume();
      "grant_reset_edge": run_grant_reset_edge();
      "ring_reset_edge": run_ring_reset_edge();
      "refill_before_end": run_refill_before_end();
      "class_change_out": run_class_change_out();
      "posts_at_limit": run_posts_at_limit();
      "unmask_nothing_parked": run_unmask_nothing_parked();
      "pause_mask_sweep": run_pause_mask_sweep();
      "pause_deficit_returns": run_pause_deficit_returns();
      "refund_entry_order": run_refund_entry_order();
      "late_bank_eight": run_late_bank_eight();
      "late_bank_two": run_late_bank_eight(2);
      "late_bank_mirror": run_late_bank_eight(2, 0);
      "class_change_posts": run_class_change_posts();
      "note_given_back": run_note_given_back();
      "late_removal_pair": run_late_removal_pair();
      "class_change_two_removals": run_class_change_two_removals();
      "note_other_class": run_note_other_class();
      "unmask_quick_resume": run_unmask_quick_resume();
      "idle_post_wait": run_idle_post_wait();
      "class_change_removals": run_class_change_removals();
      "emptied_queue_order": run_emptied_queue_order();
      "lone_bank_joins": run_lone_bank_joins();
      "posts_while_pending": run_posts_while_pending();
      "refilled_queue_banks": run_refilled_queue_banks();
      "unmask_presented_word": run_unmask_presented_word();
      "posts_in_turn": run_posts_in_turn();
      "class_write_presented": run_class_write_presented();
      "class_write_old_record": run_class_write_old_record();
      "refilled_parked_word": run_refilled_parked_word();
      "class_write_wrapped_record": run_class_write_wrapped_record();
      "note_word_behind": run_note_word_behind();
      "repark_nothing_taken": run_repark_nothing_taken();
      "emptying_grant_slots": run_emptying_grants(0);
      "emptying_grant_posts": run_emptying_grants(1);
      "emptying_grant_posts_slots": run_emptying_grants(1, 1);
      "refilled_words_in_bank": run_refilled_words_in_bank();
      "refilled_visit_deficit": run_refilled_visit_deficit();
      "parked_word_refetched": run_parked_word_refetched();
      "parked_word_refunded": run_parked_word_refunded();
      "parked_word_refunded_seeds": run_parked_word_refunded_seeds();
      "posts_during_stamp_hold": run_posts_during_stamp_hold();
      default: ;
    endcase
  endtask

  task automatic run_design_review();
    string selected = "";
    bit first = 1;
    bit found = 0;
    bit missed = 0;
    if (test_name != "design_review")
      selected = test_name;
    else
      void'($value$plusargs("case=%s", selected));
    foreach (review_cases[i])
      if (review_cases[i] == selected)
        found = 1;
    foreach (miss_cases[i])
      if (miss_cases[i] == selected)
        missed = 1;
    if (selected != "" && !found && !missed) begin
      fail("bench_unknown_test", $sformatf("no design review case named %s", selected));
      return;
    end

    // a case that trips the watchdog is stopped and the next one starts
    watchdog_caught = 1;
    if (missed) begin
      fork
        begin
          fork
            run_review_case(selected);
            wait (watchdog_fired);
          join_any
          disable fork;
        end
      join
      return;
    end
    foreach (review_cases[i]) begin
      if (selected != "" && selected != review_cases[i])
        continue;
      if (!first) begin
        close_pass();
        $display("case %s: fresh reset, core edges counted from 0", review_cases[i]);
        bench_restart(seed_given, seed);
      end
      if (selected == "")
        pass_name = review_cases[i];
      first = 0;
      fork
        begin
          fork
            run_review_case(review_cases[i]);
            wait (watchdog_fired);
          join_any
          disable fork;
        end
      join
    end
  endtask

  // each run is an initial block of its own, which keeps the simulator's generated code small
  bit started = 0;

  initial begin
    automatic bit known = 0;
    automatic string names [80] = '{"workload", "resets", "reset_cases", "pause_flight", "post_race", "dwrr_banks",
                                    "bank_rates", "limits", "pause_resume", "registers", "every_queue",
                                    "design_review", "pause_mixed", "pause_flicker", "emptied_return",
                                    "round_end_return", "post_storm", "park_every_bank", "last_words_out",
                                    "late_removal_back", "closing_words_back", "lone_bank_load",
                                    "aside_every_bank", "resume_under_posts", "held_aside_walk",
                                    "two_class_resume", "post_during_drain", "round_hold_banks", "lone_bank_mixed",
                                    "take_back_rate", "one_bank_two_classes", "splice_every_bank",
                                    "one_bank_long_visits", "fresh_list_refund", "late_removal_three",
                                    "post_starts_list", "aside_sets_kept", "aside_follows_first", "late_bank_resume",
                                    "grant_reset_edge", "ring_reset_edge", "refill_before_end", "class_change_out",
                                    "posts_at_limit", "unmask_nothing_parked", "pause_mask_sweep",
                                    "pause_deficit_returns", "refund_entry_order", "late_bank_eight",
                                    "late_bank_two", "late_bank_mirror", "class_change_posts",
                                    "note_given_back", "late_removal_pair", "class_change_two_removals",
                                    "note_other_class", "unmask_quick_resume", "idle_post_wait",
                                    "class_change_removals", "emptied_queue_order", "lone_bank_joins",
                                    "posts_while_pending", "refilled_queue_banks",
                                    "unmask_presented_word", "posts_in_turn", "class_write_presented",
                                    "class_write_old_record", "refilled_parked_word",
                                    "class_write_wrapped_record", "note_word_behind",
                                    "repark_nothing_taken", "emptying_grant_slots", "emptying_grant_posts",
                                    "posts_during_stamp_hold", "emptying_grant_posts_slots",
                                    "refilled_words_in_bank", "refilled_visit_deficit", "parked_word_refetched",
                                    "parked_word_refunded", "parked_word_refunded_seeds"};
    model = new();
    #1;
    foreach (names[i])
      if (names[i] == test_name)
        known = 1;
    if (!known) begin
      fail("bench_unknown_test", $sformatf("no run named %s", test_name));
      finish_run();
    end
    power_up();
    started = 1;
  end

  task automatic run_if(string name, output bit selected);
    selected = 0;
    while (!started)
      core_wait(1);
    selected = test_name == name;
  endtask

  task automatic run_if_review(output bit selected);
    selected = 0;
    while (!started)
      core_wait(1);
    selected = test_name == "design_review";
    foreach (review_cases[i])
      if (test_name == review_cases[i])
        selected = 1;
    foreach (miss_cases[i])
      if (test_name == miss_cases[i])
        selected = 1;
  endtask

  initial begin bit go; run_if("workload", go); if (go) begin run_workload(); finish_run(); end end
  initial begin bit go; run_if("resets", go); if (go) begin run_resets(); finish_run(); end end
  initial begin bit go; run_if("reset_cases", go); if (go) begin run_reset_cases(); finish_run(); end end
  initial begin bit go; run_if("pause_flight", go); if (go) begin run_pause_flight(); finish_run(); end end
  initial begin bit go; run_if("post_race", go); if (go) begin run_post_race(); finish_run(); end end
  initial begin bit go; run_if("dwrr_banks", go); if (go) begin run_dwrr_passes(); finish_run(); end end
  initial begin bit go; run_if("bank_rates", go); if (go) begin run_bank_rates(); finish_run(); end end
  initial begin bit go; run_if("limits", go); if (go) begin run_limits(); finish_run(); end end
  initial begin bit go; run_if("pause_resume", go); if (go) begin run_pause_resume(); finish_run(); end end
  initial begin bit go; run_if("registers", go); if (go) begin run_registers(); finish_run(); end end
  initial begin bit go; run_if("every_queue", go); if (go) begin run_every_queue(); finish_run(); end end
  initial begin bit go; run_if_review(go); if (go) begin run_design_review(); finish_run(); end end

endmodule
