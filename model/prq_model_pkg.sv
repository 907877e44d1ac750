package prq_model_pkg;

  localparam int NUM_BANKS = 7;
  localparam int NUM_QUEUES = 128 * NUM_BANKS;
  localparam int NUM_CLASSES = 8;

  // grant and enqueue word fields
  localparam int SEGMENT_LIMIT = 4096;
  localparam longint BACKLOG_LIMIT = (64'd1 << 29) - 1;
  localparam longint LEFT_LIMIT = (64'd1 << 21) - 1;
  localparam longint POST_LIMIT = (64'd1 << 23) - 1;

  // timing rules
  localparam int MASK_CYCLES = 3;
  localparam int MASK_FIGURE_LIMIT = 4;
  localparam int UNMASK_LIMIT = 300;
  localparam int RING_RESPONSE_LIMIT = 40;
  // shortest response with ring_clk at 100 MHz (interface specification, section Register ring)
  localparam int RING_RESPONSE_MIN = 8;

  // cycles from a post's handshake until the throughput rules count its bytes as grantable (interface
  // specification, section Grant, Throughput)
  localparam int GRANTABLE_SETTLE_CYCLES = 40;

  // a queue holding more than this many bytes beyond its granted ones still has backlog inside the
  // unit, whatever words of it are formed and in flight
  localparam longint DEEP_MARGIN = 20 * SEGMENT_LIMIT;

  // scheduling bounds. Two queues q and r of a class differ by less than
  // DWRR_ROUNDS + DWRR_CARRY / Q_q + DWRR_CARRY / Q_r quanta (interface specification, section Scheduling)
  localparam int DWRR_ROUNDS = 8;
  localparam int DWRR_CARRY = SEGMENT_LIMIT - 1;
  localparam int ETS_WINDOW = 8192;
  localparam real ETS_TOLERANCE = 0.05;

  // registers
  localparam int ADDRESS_ETS_WEIGHT = 'h800;
  localparam int ADDRESS_PAUSE_ENABLE = 'h808;
  localparam int ADDRESS_STATUS = 'h809;
  localparam int ADDRESS_XOFF = 'h80A;
  localparam int ADDRESS_UNMASK_TIME = 'h80B;
  localparam int STATUS_RESUME_BUSY = 11;
  localparam int STATUS_INIT_BUSY = 12;
  localparam int STATUS_SATURATED = 13;
  localparam int STATUS_BAD_QUEUE = 14;

  // ring request kinds
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;

  // sticky bit expectations
  localparam int STICKY_CLEAR = 0;
  localparam int STICKY_SET = 1;
  localparam int STICKY_UNKNOWN = 2;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // the DWRR bound of a pair scaled by Q_q * Q_r, so that a spread in bytes * quanta compares exactly
  function automatic longint dwrr_bound_scaled(longint quantum_q, longint quantum_r);
    return DWRR_ROUNDS * quantum_q * quantum_r + DWRR_CARRY * (quantum_q + quantum_r);
  endfunction

  function automatic real dwrr_bound(longint quantum_q, longint quantum_r);
    return real'(dwrr_bound_scaled(quantum_q, quantum_r)) / (real'(quantum_q) * real'(quantum_r));
  endfunction

  function automatic int bank_of(int queue);
    return queue % NUM_BANKS;
  endfunction

  function automatic int queue_at(int bank, int index);
    return index * NUM_BANKS + bank;
  endfunction

  function automatic logic [15:0] ring_header(int kind, bit error, int hop, int tag);
    logic [15:0] header;
    header[15:14] = kind[1:0];
    header[13] = error;
    header[12:8] = hop[4:0];
    header[7:0] = tag[7:0];
    return header;
  endfunction

  function automatic int ring_length(logic [15:0] header);
    return (header[15:14] < 2) ? 3 : 2;
  endfunction

  function automatic logic [63:0] enqueue_word(int queue, longint bytes, logic [29:0] reserved);
    logic [63:0] word;
    word[10:0] = queue[10:0];
    word[33:11] = bytes[22:0];
    word[63:34] = reserved;
    return word;
  endfunction

  `include "prq_report.svh"
  `include "prq_register_model.svh"
  `include "prq_pause_model.svh"
  `include "prq_queue_state.svh"
  `include "prq_dwrr_check.svh"
  `include "prq_ets_check.svh"
  `include "prq_model.svh"

endpackage
