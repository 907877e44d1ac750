module prq_arb_credit
  import prq_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,

  input  logic            credit_valid,
  input  logic [2:0]      credit_class,
  input  logic [2:0]      credit_round,
  input  logic            credit_last,
  input  logic            credit_epoch,
  input  logic [7:0]      epoch,

  input  logic [7:0][2:0] round_current,
  input  logic [7:0]      advance,
  input  logic [7:0]      pop,
  input  logic [7:0]      clear,

  output logic [7:0]      head_valid,
  output logic [7:0]      head_current,
  output logic [7:0]      head_next,
  output logic [7:0]      head_last,
  output logic [7:0][2:0] head_round
);

  typedef struct packed {
    logic [2:0] round;
    logic       last;
  } credit_t;

  credit_t                         incoming;
  logic    [7:0]                   push;
  credit_t [7:0][CREDIT_DEPTH-1:0] entry;
  logic    [7:0][CREDIT_DEPTH-1:0] valid;
  logic    [7:0][CREDIT_DEPTH-1:0] from_next;
  logic    [7:0][CREDIT_DEPTH-1:0] from_same;
  logic    [7:0][CREDIT_DEPTH-1:0] shifted_valid;

  // intake, credits of a past epoch are dropped
  assign incoming.round = credit_round;
  assign incoming.last = credit_last;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      push[c] = credit_valid & (credit_class == 3'(c)) & (credit_epoch == epoch[c]);
    end
  end

  // pop first, then the push fills the first free entry. the entries are
  // selected as the flops hold them, inverted, which maps with fewer inverters
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < CREDIT_DEPTH; i++) begin
        from_next[c][i] = pop[c] & (i < CREDIT_DEPTH - 1) & valid[c][(i + 1) % CREDIT_DEPTH];
        from_same[c][i] = ~pop[c] & valid[c][i];
        shifted_valid[c][i] = from_next[c][i] | from_same[c][i];
      end
    end
  end

  // gated by whether the bank holds any credit, not by the pop, which comes
  // late in the grant loop
  logic store_enable;
  logic store_clock;
  logic any_valid;

  always_comb begin
    any_valid = 1'b0;
    for (int c = 0; c < 8; c++) begin
      any_valid = any_valid | valid[c][0];
    end
  end

  assign store_enable = core_reset | credit_valid | any_valid | (|clear);

  prq_clock_gate store_gate (
    .clock       (core_clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < CREDIT_DEPTH; i++) begin
        entry[c][i] <= ~(({4{from_next[c][i]}} & ~entry[c][(i + 1) % CREDIT_DEPTH]) |
                         ({4{from_same[c][i]}} & ~entry[c][i]) | ({4{~shifted_valid[c][i]}} & ~incoming));
      end
    end
  end

  always_ff @(posedge store_clock) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < CREDIT_DEPTH; i++) begin
          if (clear[c]) begin
            valid[c][i] <= 1'b0;
          end else if (i == 0) begin
            valid[c][i] <= shifted_valid[c][i] | push[c];
          end else begin
            valid[c][i] <= shifted_valid[c][i] | (push[c] & shifted_valid[c][i-1]);
          end
        end
      end
    end
  end

  // a bank never holds more candidates than the store has entries
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!core_reset && !clear[c]) begin
        assert (!(push[c] && shifted_valid[c][CREDIT_DEPTH-1]));
      end
    end
  end

  // eligibility of the next head against the next round, worked out for each
  // possible head ahead of the late pop and advance, so that stage A starts
  // from flops
  logic [7:0] current_now;
  logic [7:0] next_now;

  // a head of round distance 0, 5, 6 or 7 from the current round is eligible
  // now, one of distance 0, 1, 6 or 7 once the round advances. a distance is in
  // the second window when bit 2 of the distance plus 2 is clear, and in the
  // first when bit 2 of that sum plus 1 is clear, so each class forms the
  // offset once and each head takes one sum. the late pop still selects last
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [2:0] offset;
      logic [2:0] head_sum;
      logic [2:0] second_sum;
      logic [2:0] incoming_sum;
      logic       head_in_current;
      logic       head_in_next;
      logic       second_in_current;
      logic       second_in_next;
      logic       incoming_in_current;
      logic       incoming_in_next;
      offset = 3'd2 - round_current[c] - 3'(advance[c]);
      head_sum = entry[c][0].round + offset;
      second_sum = entry[c][1].round + offset;
      incoming_sum = incoming.round + offset;
      head_in_next = ~head_sum[2];
      head_in_current = ~(head_sum[2] ^ (head_sum[1] & head_sum[0]));
      second_in_next = ~second_sum[2];
      second_in_current = ~(second_sum[2] ^ (second_sum[1] & second_sum[0]));
      incoming_in_next = push[c] & ~incoming_sum[2];
      incoming_in_current = push[c] & ~(incoming_sum[2] ^ (incoming_sum[1] & incoming_sum[0]));
      if (clear[c]) begin
        current_now[c] = 1'b0;
        next_now[c] = 1'b0;
      end else if (pop[c]) begin
        current_now[c] = valid[c][1] ? second_in_current : incoming_in_current;
        next_now[c] = valid[c][1] ? second_in_next : incoming_in_next;
      end else begin
        current_now[c] = valid[c][0] ? head_in_current : incoming_in_current;
        next_now[c] = valid[c][0] ? head_in_next : incoming_in_next;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_current <= '0;
      head_next <= '0;
    end else begin
      head_current <= current_now;
      head_next <= next_now;
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      head_valid[c] = valid[c][0];
      head_last[c] = entry[c][0].last;
      head_round[c] = entry[c][0].round;
    end
  end

endmodule
