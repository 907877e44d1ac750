module prq
  import prq_pkg::*;
#(
  parameter int NUM_BANKS = 7,
  parameter int SCAN_CHAINS = 16
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [63:0]            enq_data,

  output logic                   grant_valid,
  input  logic                   grant_ready,
  output logic [47:0]            grant_data,

  input  logic                   pause_valid,
  input  logic [7:0]             pause_class_enable,
  input  logic [127:0]           pause_time,
  input  logic                   pause_tick,

  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  input  logic                   scan_en,
  // chains are stitched in the layout flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // resets, asserted and released on the destination clock
  logic core_reset;
  logic config_reset;
  logic ring_reset;

  prq_reset_sync #(
    .STAGES (3)
  ) core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  prq_reset_sync #(
    .STAGES (3)
  ) config_reset_sync (
    .clock      (core_clk),
    .reset_n_in (ring_rst_n),
    .reset      (config_reset)
  );

  prq_reset_sync #(
    .STAGES (3)
  ) ring_reset_sync (
    .clock      (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_reset)
  );

  // enqueue broadcast
  logic                 enqueue_valid;
  logic [3:0]           enqueue_bank;
  logic [6:0]           enqueue_index;
  logic [22:0]          enqueue_bytes;
  logic [NUM_BANKS-1:0] enqueue_credit;
  logic                 bad_queue_event;

  // queue config access and status
  logic                      config_valid;
  logic                      config_write;
  logic [3:0]                config_bank;
  logic [6:0]                config_index;
  logic [7:0]                config_quantum;
  logic [2:0]                config_class;
  logic [NUM_BANKS-1:0]      config_done;
  logic [NUM_BANKS-1:0][7:0] config_read_quantum;
  logic [NUM_BANKS-1:0][2:0] config_read_class;
  logic [NUM_BANKS-1:0][7:0] parked_count;
  logic [NUM_BANKS-1:0][7:0] resume_busy;
  logic [NUM_BANKS-1:0][7:0] round_hold;
  logic [NUM_BANKS-1:0][7:0] queues_listed;
  logic [NUM_BANKS-1:0]      init_busy;
  logic [NUM_BANKS-1:0]      saturated_event;

  // credits, picks and returned words
  logic [NUM_BANKS-1:0]                  credit_valid;
  logic [NUM_BANKS-1:0][2:0]             credit_class;
  logic [NUM_BANKS-1:0][2:0]             credit_round;
  logic [NUM_BANKS-1:0]                  credit_last;
  logic [NUM_BANKS-1:0]                  credit_epoch;
  logic [NUM_BANKS-1:0]                  word_valid;
  logic [NUM_BANKS-1:0][WORD_WIDTH-1:0]  word_data;
  logic [NUM_BANKS-1:0][2:0]             word_undo;
  logic                                  pick_valid;
  logic [3:0]                            pick_bank;
  logic [2:0]                            pick_class;
  logic                                  flush_valid;
  logic [2:0]                            flush_class;
  logic [7:0][2:0]                       round_current;
  logic                                  back_valid;
  logic [3:0]                            back_bank;
  logic [WORD_WIDTH-1:0]                 back_data;
  logic [2:0]                            back_undo;
  logic                                  back_end_valid;
  logic [2:0]                            back_end_class;
  logic                                  taken_valid;
  logic [3:0]                            taken_bank;
  logic [2:0]                            taken_class;
  logic                                  presented_valid;
  logic [3:0]                            presented_bank;
  logic [2:0]                            presented_class;

  // pause and configuration
  logic [7:0]      xoff;
  logic [7:0]      xoff_ahead;
  logic [7:0]      pause_enable;
  logic [7:0][7:0] ets_weight;

  // register request crossing
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [15:0] request_data;
  logic        acknowledge;
  logic [15:0] response_data;
  logic        response_error;

  prq_enq #(
    .NUM_BANKS (NUM_BANKS)
  ) enq (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .enq_valid       (enq_valid),
    .enq_ready       (enq_ready),
    .enq_data        (enq_data),
    .enqueue_valid   (enqueue_valid),
    .enqueue_bank    (enqueue_bank),
    .enqueue_index   (enqueue_index),
    .enqueue_bytes   (enqueue_bytes),
    .enqueue_credit  (enqueue_credit),
    .init_busy       (init_busy),
    .bad_queue_event (bad_queue_event)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    prq_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (4'(b))
    ) bank_unit (
      .clock               (core_clk),
      .reset               (core_reset),
      .scan_en             (scan_en),
      .enqueue_valid       (enqueue_valid),
      .enqueue_bank        (enqueue_bank),
      .enqueue_index       (enqueue_index),
      .enqueue_bytes       (enqueue_bytes),
      .enqueue_credit      (enqueue_credit[b]),
      .config_valid        (config_valid),
      .config_write        (config_write),
      .config_bank         (config_bank),
      .config_index        (config_index),
      .config_quantum      (config_quantum),
      .config_class        (config_class),
      .config_done         (config_done[b]),
      .config_read_quantum (config_read_quantum[b]),
      .config_read_class   (config_read_class[b]),
      .parked_count        (parked_count[b]),
      .resume_busy         (resume_busy[b]),
      .round_hold          (round_hold[b]),
      .queues_listed       (queues_listed[b]),
      .init_busy           (init_busy[b]),
      .saturated_event     (saturated_event[b]),
      .credit_valid        (credit_valid[b]),
      .credit_class        (credit_class[b]),
      .credit_round        (credit_round[b]),
      .credit_last         (credit_last[b]),
      .credit_epoch        (credit_epoch[b]),
      .word_valid          (word_valid[b]),
      .word_data           (word_data[b]),
      .word_undo           (word_undo[b]),
      .pick_valid          (pick_valid),
      .pick_bank           (pick_bank),
      .pick_class          (pick_class),
      .flush_valid         (flush_valid),
      .flush_class         (flush_class),
      .round_current       (round_current),
      .back_valid          (back_valid),
      .back_bank           (back_bank),
      .back_data           (back_data),
      .back_undo           (back_undo),
      .back_end_valid      (back_end_valid),
      .back_end_class      (back_end_class),
      .taken_valid         (taken_valid),
      .taken_bank          (taken_bank),
      .taken_class         (taken_class),
      .presented_valid     (presented_valid),
      .presented_bank      (presented_bank),
      .presented_class     (presented_class),
      .xoff                (xoff)
    );
  end

  prq_arb #(
    .NUM_BANKS (NUM_BANKS)
  ) arb (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .credit_valid   (credit_valid),
    .credit_class   (credit_class),
    .credit_round   (credit_round),
    .credit_last    (credit_last),
    .credit_epoch   (credit_epoch),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_undo      (word_undo),
    .xoff           (xoff),
    .xoff_ahead     (xoff_ahead),
    .resume_busy    (resume_busy),
    .round_hold     (round_hold),
    .queues_listed  (queues_listed),
    .ets_weight     (ets_weight),
    .pick_valid     (pick_valid),
    .pick_bank      (pick_bank),
    .pick_class     (pick_class),
    .flush_valid    (flush_valid),
    .flush_class    (flush_class),
    .round_current  (round_current),
    .back_valid     (back_valid),
    .back_bank      (back_bank),
    .back_data      (back_data),
    .back_undo      (back_undo),
    .back_end_valid (back_end_valid),
    .back_end_class (back_end_class),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .grant_data     (grant_data),
    .taken_valid    (taken_valid),
    .taken_bank     (taken_bank),
    .taken_class    (taken_class),
    .presented_valid (presented_valid),
    .presented_bank  (presented_bank),
    .presented_class (presented_class)
  );

  prq_pause pause (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .pause_valid        (pause_valid),
    .pause_class_enable (pause_class_enable),
    .pause_time         (pause_time),
    .pause_tick         (pause_tick),
    .pause_enable       (pause_enable),
    .xoff               (xoff),
    .xoff_ahead         (xoff_ahead)
  );

  prq_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) cfg (
    .core_clk            (core_clk),
    .config_reset        (config_reset),
    .core_reset          (core_reset),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .config_valid        (config_valid),
    .config_write        (config_write),
    .config_bank         (config_bank),
    .config_index        (config_index),
    .config_quantum      (config_quantum),
    .config_class        (config_class),
    .config_done         (config_done),
    .config_read_quantum (config_read_quantum),
    .config_read_class   (config_read_class),
    .parked_count        (parked_count),
    .resume_busy         (resume_busy),
    .init_busy           (init_busy),
    .saturated_event     (saturated_event),
    .bad_queue_event     (bad_queue_event),
    .ets_weight          (ets_weight),
    .pause_enable        (pause_enable),
    .xoff                (xoff)
  );

  prq_ring ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

endmodule
