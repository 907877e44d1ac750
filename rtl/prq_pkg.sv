package prq_pkg;

  // the word layouts are complete, so a few fields are read by no unit
  // verilator lint_off UNUSEDPARAM

  // sizes
  localparam int NUM_CLASSES = 8;
  localparam int QUEUES_PER_BANK = 128;
  localparam int BACKLOG_WIDTH = 29;
  localparam int WEIGHT_WIDTH = 8;
  localparam int TIMER_WIDTH = 16;

  // buffer depths
  localparam int ENQUEUE_INTAKE_DEPTH = 4;
  localparam int ENQUEUE_BUFFER_DEPTH = 4;
  localparam int CREDIT_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 8;

  // limits
  localparam logic [BACKLOG_WIDTH-1:0] BACKLOG_MAX = '1;
  localparam logic [20:0] LEFT_MAX = '1;
  localparam logic [TIMER_WIDTH-1:0] PAUSE_TIMER_RESET = '1;
  localparam logic [WEIGHT_WIDTH-1:0] ETS_WEIGHT_DEFAULT = 8'd16;

  // enqueue word
  localparam int ENQ_WIDTH = 64;
  localparam int ENQ_QUEUE_LSB = 0;
  localparam int ENQ_QUEUE_WIDTH = 11;
  localparam int ENQ_BYTES_LSB = 11;
  localparam int ENQ_BYTES_WIDTH = 23;

  // grant word
  localparam int GRANT_WIDTH = 48;
  localparam int GRANT_QUEUE_LSB = 0;
  localparam int GRANT_QUEUE_WIDTH = 11;
  localparam int GRANT_CLASS_LSB = 11;
  localparam int GRANT_CLASS_WIDTH = 3;
  localparam int GRANT_BYTES_LSB = 14;
  localparam int GRANT_BYTES_WIDTH = 13;
  localparam int GRANT_LEFT_LSB = 27;
  localparam int GRANT_LEFT_WIDTH = 21;

  // word between the banks and the arbiter: the queue's index in its bank,
  // which the arbiter keeps beside the word, and the bytes and backlog left
  // in one size field (see pack_size)
  localparam int WORD_WIDTH = 32;
  localparam int WORD_INDEX_LSB = 0;
  localparam int WORD_INDEX_WIDTH = 7;
  localparam int WORD_CLASS_LSB = 7;
  localparam int WORD_CLASS_WIDTH = 3;
  localparam int WORD_SIZE_LSB = 10;
  localparam int WORD_SIZE_WIDTH = 22;

  // queue state word
  localparam int QS_WIDTH = 64;
  localparam int QS_QUANTUM_LSB = 0;
  localparam int QS_QUANTUM_WIDTH = 8;
  localparam int QS_CLASS_LSB = 8;
  localparam int QS_CLASS_WIDTH = 3;
  localparam int QS_DEFICIT_LSB = 11;
  localparam int QS_DEFICIT_WIDTH = 16;
  localparam int QS_BACKLOG_LSB = 27;
  localparam int QS_BACKLOG_WIDTH = 29;
  localparam int QS_LINK_LSB = 56;
  localparam int QS_LINK_WIDTH = 7;
  localparam int QS_SPARE_BIT = 63;

  // queue state write groups, one masked write each
  localparam logic [QS_WIDTH-1:0] QS_CONFIG_MASK = 64'h0000_0000_0000_07ff;
  localparam logic [QS_WIDTH-1:0] QS_STATE_MASK = 64'h00ff_ffff_ffff_f800;
  localparam logic [QS_WIDTH-1:0] QS_LINK_MASK = 64'h7f00_0000_0000_0000;

  // park word: the parked word's size and the link
  localparam int PK_WIDTH = 64;
  localparam int PK_SIZE_LSB = 0;
  localparam int PK_SIZE_WIDTH = 22;
  localparam int PK_LINK_LSB = 22;
  localparam int PK_LINK_WIDTH = 7;
  localparam logic [PK_WIDTH-1:0] PK_SIZE_MASK = 64'h0000_0000_003f_ffff;
  localparam logic [PK_WIDTH-1:0] PK_LINK_MASK = 64'h0000_0000_1fc0_0000;

  // register addresses
  localparam logic [15:0] QUEUE_CONFIG_ADDRESS = 16'h0000;
  localparam logic [15:0] ETS_WEIGHT_ADDRESS = 16'h0800;
  localparam logic [15:0] PAUSE_ENABLE_ADDRESS = 16'h0808;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0809;
  localparam logic [15:0] XOFF_ADDRESS = 16'h080a;
  localparam logic [15:0] UNMASK_TIME_ADDRESS = 16'h080b;

  // queue config register
  localparam int CONFIG_QUANTUM_LSB = 0;
  localparam int CONFIG_QUANTUM_WIDTH = 8;
  localparam int CONFIG_CLASS_LSB = 8;
  localparam int CONFIG_CLASS_WIDTH = 3;

  // status register
  localparam int STATUS_PARKED_LSB = 0;
  localparam int STATUS_PARKED_WIDTH = 11;
  localparam int STATUS_RESUME_BUSY = 11;
  localparam int STATUS_INIT_BUSY = 12;
  localparam int STATUS_SATURATED = 13;
  localparam int STATUS_BAD_QUEUE = 14;

  // ring flit header
  localparam int RING_TAG_LSB = 0;
  localparam int RING_TAG_WIDTH = 8;
  localparam int RING_HOP_LSB = 8;
  localparam int RING_HOP_WIDTH = 5;
  localparam int RING_ERROR_BIT = 13;
  localparam int RING_KIND_LSB = 14;
  localparam int RING_KIND_WIDTH = 2;
  localparam logic [1:0] RING_KIND_READ_REQUEST = 2'd0;
  localparam logic [1:0] RING_KIND_WRITE_REQUEST = 2'd1;
  localparam logic [1:0] RING_KIND_READ_RESPONSE = 2'd2;
  localparam logic [1:0] RING_KIND_WRITE_RESPONSE = 2'd3;

  // verilator lint_on UNUSEDPARAM

  // every word but the last of a backlog is a full segment, so one field
  // holds either the bytes of a last word or the backlog left after a full one
  function automatic logic [WORD_SIZE_WIDTH-1:0] pack_size(input logic [GRANT_BYTES_WIDTH-1:0] bytes,
                                                           input logic [GRANT_LEFT_WIDTH-1:0] left);
    return (left == '0) ? {1'b1, 8'd0, bytes} : {1'b0, left};
  endfunction

  function automatic logic [GRANT_BYTES_WIDTH-1:0] size_bytes(input logic [WORD_SIZE_WIDTH-1:0] size);
    return size[21] ? size[12:0] : 13'd4096;
  endfunction

  function automatic logic [GRANT_LEFT_WIDTH-1:0] size_left(input logic [WORD_SIZE_WIDTH-1:0] size);
    return size[21] ? '0 : size[20:0];
  endfunction

  function automatic logic [GRANT_WIDTH-1:0] grant_word(input logic [WORD_WIDTH-1:0] word, input logic [3:0] bank,
                                                        input int banks);
    logic [GRANT_WIDTH-1:0] result;
    result[GRANT_QUEUE_LSB +: GRANT_QUEUE_WIDTH] = 11'(word[WORD_INDEX_LSB +: WORD_INDEX_WIDTH]) * 11'(banks) +
                                                   11'(bank);
    result[GRANT_CLASS_LSB +: GRANT_CLASS_WIDTH] = word[WORD_CLASS_LSB +: WORD_CLASS_WIDTH];
    result[GRANT_BYTES_LSB +: GRANT_BYTES_WIDTH] = size_bytes(word[WORD_SIZE_LSB +: WORD_SIZE_WIDTH]);
    result[GRANT_LEFT_LSB +: GRANT_LEFT_WIDTH] = size_left(word[WORD_SIZE_LSB +: WORD_SIZE_WIDTH]);
    return result;
  endfunction

endpackage
