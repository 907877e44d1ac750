module prq_cfg
  import prq_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                      core_clk,
  input  logic                      config_reset,
  input  logic                      core_reset,

  input  logic                      request,
  input  logic                      request_write,
  input  logic [15:0]               request_address,
  // bit 15 is written by no register
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]               request_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                      acknowledge,
  output logic [15:0]               response_data,
  output logic                      response_error,

  output logic                      config_valid,
  output logic                      config_write,
  output logic [3:0]                config_bank,
  output logic [6:0]                config_index,
  output logic [7:0]                config_quantum,
  output logic [2:0]                config_class,
  input  logic [NUM_BANKS-1:0]      config_done,
  input  logic [NUM_BANKS-1:0][7:0] config_read_quantum,
  input  logic [NUM_BANKS-1:0][2:0] config_read_class,

  input  logic [NUM_BANKS-1:0][7:0] parked_count,
  input  logic [NUM_BANKS-1:0][7:0] resume_busy,
  input  logic [NUM_BANKS-1:0]      init_busy,
  input  logic [NUM_BANKS-1:0]      saturated_event,
  input  logic                      bad_queue_event,

  output logic [7:0][7:0]           ets_weight,
  output logic [7:0]                pause_enable,
  input  logic [7:0]                xoff
);

  localparam int NUM_QUEUES = QUEUES_PER_BANK * NUM_BANKS;
  // the queue config window starts at address 0 and ends where the registers begin
  localparam int QUEUE_CONFIG_SIZE = NUM_QUEUES < int'(ETS_WEIGHT_ADDRESS) ? NUM_QUEUES : int'(ETS_WEIGHT_ADDRESS);
  localparam logic [15:0] QUEUE_CONFIG_LIMIT = 16'(QUEUE_CONFIG_SIZE);
  localparam logic [10:0] BANK_DIVISOR = 11'(NUM_BANKS);
  localparam logic [2:0] QUIET_LIMIT = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DIVIDE,
    EXECUTE,
    CONFIG,
    RESPOND
  } access_state_t;

  // request crossing
  logic request_synced;

  prq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) request_sync (
    .clock    (core_clk),
    .reset    (config_reset),
    .data_in  (request),
    .data_out (request_synced)
  );

  // pending access, kept across a core reset
  access_state_t state;
  logic          pending_write;
  logic [15:0]   pending_address;
  logic [14:0]   pending_data;

  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_synced) begin
      pending_write <= request_write;
      pending_address <= request_address;
      pending_data <= request_data[14:0];
    end
  end

  // decode
  logic [10:0] queue_number;
  logic        select_queue_config;
  logic        select_ets_weight;
  logic        select_pause_enable;
  logic        select_status;
  logic        select_xoff;
  logic        select_unmask_time;
  logic        select_register;

  assign queue_number = pending_address[10:0];

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      select_queue_config <= pending_address < QUEUE_CONFIG_LIMIT;
      select_ets_weight <= pending_address[15:3] == ETS_WEIGHT_ADDRESS[15:3];
      select_pause_enable <= pending_address == PAUSE_ENABLE_ADDRESS;
      select_status <= pending_address == STATUS_ADDRESS;
      select_xoff <= pending_address == XOFF_ADDRESS;
      select_unmask_time <= pending_address == UNMASK_TIME_ADDRESS;
      config_write <= pending_write;
      config_quantum <= pending_data[CONFIG_QUANTUM_LSB +: CONFIG_QUANTUM_WIDTH];
      config_class <= pending_data[CONFIG_CLASS_LSB +: CONFIG_CLASS_WIDTH];
    end
  end

  assign select_register = select_ets_weight | select_pause_enable | select_status | select_xoff | select_unmask_time;

  // queue number to bank and index, one quotient bit a cycle; the remainder
  // ends below NUM_BANKS and is the bank
  logic [10:0] divide_remainder;
  logic [10:0] divide_shifted;
  logic [2:0]  divide_step;

  assign divide_shifted = BANK_DIVISOR << divide_step;
  assign config_bank = divide_remainder[3:0];

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      divide_remainder <= queue_number;
      divide_step <= 3'd6;
      config_index <= '0;
    end else if (state == DIVIDE) begin
      if (divide_remainder >= divide_shifted) begin
        divide_remainder <= divide_remainder - divide_shifted;
        config_index[divide_step] <= 1'b1;
      end
      divide_step <= divide_step - 3'd1;
    end
  end

  // core state sampled for status reads
  logic        core_ready;
  logic        any_resume_busy;
  logic        any_init_busy;
  logic [10:0] parked_total;
  logic        saturated;
  logic        bad_queue;
  logic [15:0] unmask_time;

  assign any_resume_busy = |resume_busy;

  always_ff @(posedge core_clk) begin
    any_init_busy <= core_reset | (|init_busy);
  end

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ~core_reset & ~(|init_busy);
    end
  end

  always_comb begin
    parked_total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      parked_total = parked_total + 11'(parked_count[b]);
    end
  end

  logic [10:0] parked_sample;

  always_ff @(posedge core_clk) begin
    parked_sample <= parked_total;
  end

  // register read
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_ets_weight) begin
      read_value[7:0] = ets_weight[pending_address[2:0]];
    end
    if (select_pause_enable) begin
      read_value[7:0] = pause_enable;
    end
    if (select_status) begin
      read_value[STATUS_PARKED_LSB +: STATUS_PARKED_WIDTH] = parked_sample;
      read_value[STATUS_RESUME_BUSY] = any_resume_busy;
      read_value[STATUS_INIT_BUSY] = any_init_busy;
      read_value[STATUS_SATURATED] = saturated;
      read_value[STATUS_BAD_QUEUE] = bad_queue;
    end
    if (select_xoff) begin
      read_value[7:0] = xoff;
    end
    if (select_unmask_time) begin
      read_value = unmask_time;
    end
  end

  // register write
  logic register_write;

  assign register_write = state == EXECUTE && !select_queue_config && pending_write;

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        ets_weight[c] <= ETS_WEIGHT_DEFAULT;
      end
      pause_enable <= '0;
    end else if (register_write) begin
      if (select_ets_weight) begin
        ets_weight[pending_address[2:0]] <= pending_data[7:0];
      end
      if (select_pause_enable) begin
        pause_enable <= pending_data[7:0];
      end
    end
  end

  // sticky status, a new event wins over a clear at the same edge
  logic clear_saturated;
  logic clear_bad_queue;

  assign clear_saturated = register_write & select_status & pending_data[STATUS_SATURATED];
  assign clear_bad_queue = register_write & select_status & pending_data[STATUS_BAD_QUEUE];

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      saturated <= 1'b0;
      bad_queue <= 1'b0;
    end else begin
      saturated <= (|saturated_event) | (saturated & ~clear_saturated);
      bad_queue <= bad_queue_event | (bad_queue & ~clear_bad_queue);
    end
  end

  // queue config completion from the addressed bank
  logic       done_hit;
  logic [7:0] done_quantum;
  logic [2:0] done_class;

  always_comb begin
    done_hit = 1'b0;
    done_quantum = '0;
    done_class = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (config_bank == 4'(b)) begin
        done_hit = config_done[b];
        done_quantum = config_read_quantum[b];
        done_class = config_read_class[b];
      end
    end
  end

  // access sequence
  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      state <= IDLE;
      config_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_synced) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (divide_step == '0) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (select_queue_config) begin
            state <= CONFIG;
          end else begin
            state <= RESPOND;
            acknowledge <= 1'b1;
          end
        end
        CONFIG: begin
          // a core reset drops the bank's copy, so the access is raised
          // again once the queue state has been cleared
          if (config_valid && done_hit) begin
            state <= RESPOND;
            config_valid <= 1'b0;
            acknowledge <= 1'b1;
          end else if (core_reset) begin
            config_valid <= 1'b0;
          end else if (core_ready) begin
            config_valid <= 1'b1;
          end
        end
        RESPOND: begin
          if (!request_synced) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response, held while acknowledge is high
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE && !select_queue_config) begin
      response_data <= pending_write ? '0 : read_value;
      response_error <= ~select_register;
    end else if (state == CONFIG && config_valid && done_hit) begin
      response_data <= '0;
      if (!config_write) begin
        response_data[CONFIG_QUANTUM_LSB +: CONFIG_QUANTUM_WIDTH] <= done_quantum;
        response_data[CONFIG_CLASS_LSB +: CONFIG_CLASS_WIDTH] <= done_class;
      end
      response_error <= 1'b0;
    end
  end

  // unmask time
  logic        xon_edge;
  logic [7:0]  xoff_previous;
  logic        resume_previous;
  logic [15:0] unmask_count;
  logic        quiet_wait;
  logic [2:0]  quiet_count;

  assign xon_edge = |(xoff_previous & ~xoff);

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      xoff_previous <= '0;
      resume_previous <= 1'b0;
    end else begin
      xoff_previous <= xoff;
      resume_previous <= any_resume_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      unmask_count <= '0;
    end else if (xon_edge) begin
      unmask_count <= '0;
    end else if (any_resume_busy && unmask_count != '1) begin
      unmask_count <= unmask_count + 16'd1;
    end
  end

  // a resume that finds nothing parked never raises resume_busy, so it
  // reads as zero once the banks have had time to answer
  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      quiet_wait <= 1'b0;
      quiet_count <= '0;
    end else if (xon_edge) begin
      quiet_wait <= 1'b1;
      quiet_count <= '0;
    end else if (any_resume_busy || quiet_count == QUIET_LIMIT) begin
      quiet_wait <= 1'b0;
    end else if (quiet_wait) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_reset) begin
      unmask_time <= '0;
    end else if (resume_previous && !any_resume_busy) begin
      unmask_time <= unmask_count;
    end else if (quiet_wait && !any_resume_busy && quiet_count == QUIET_LIMIT) begin
      unmask_time <= '0;
    end
  end

endmodule
