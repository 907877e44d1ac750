module prq_arb_ets (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,

  input  logic [7:0][7:0] ets_weight,

  input  logic            charge_valid,
  input  logic [2:0]      charge_class,
  input  logic [12:0]     charge_bytes,
  input  logic            refund_valid,
  input  logic [2:0]      refund_class,
  input  logic [12:0]     refund_bytes,

  input  logic            refill,
  input  logic [2:0]      refill_level,
  input  logic [7:0]      refill_class,

  output logic [5:0][7:0] positive
);

  localparam int DEFICIT_BITS = 24;
  localparam int UNIT_SHIFT = 10;
  localparam int UNIT_BITS = DEFICIT_BITS - UNIT_SHIFT;
  localparam logic signed [UNIT_BITS-1:0] UNITS_FLOOR = -UNIT_BITS'(64);
  localparam int LEVELS = 7;

  // weights, 0 acts as 1
  logic [7:0][7:0] weight;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      weight[c] = (ets_weight[c] == '0) ? 8'd1 : ets_weight[c];
    end
  end

  // refill decided at the last edge, added at the next one together with
  // the charge and the refund
  logic [7:0] pending;
  logic [2:0] pending_level;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pending <= '0;
      pending_level <= '0;
    end else begin
      pending <= refill_class & {8{refill}};
      pending_level <= refill_level;
    end
  end

  logic [7:0][DEFICIT_BITS-1:0] deficit;
  logic [7:0][DEFICIT_BITS-1:0] deficit_next;

  // the charge, the refund and both together are formed once, and each class
  // adds the one that names it beside its refill, in one sum
  logic signed [13:0]           refund_less_charge;
  logic [DEFICIT_BITS-1:0]      charge_only;
  logic [DEFICIT_BITS-1:0]      refund_only;
  logic [DEFICIT_BITS-1:0]      charge_and_refund;
  logic [7:0][DEFICIT_BITS-1:0] refill_amount;
  logic [7:0][DEFICIT_BITS-1:0] correction;

  assign refund_less_charge = signed'({1'b0, refund_bytes}) - signed'({1'b0, charge_bytes});
  assign charge_only = -DEFICIT_BITS'(charge_bytes);
  assign refund_only = DEFICIT_BITS'(refund_bytes);
  assign charge_and_refund = {{(DEFICIT_BITS - 14){refund_less_charge[13]}}, refund_less_charge};

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic charged;
      logic refunded;
      charged = charge_valid & (charge_class == 3'(c));
      refunded = refund_valid & (refund_class == 3'(c));
      refill_amount[c] = pending[c] ? (DEFICIT_BITS'(weight[c]) << (UNIT_SHIFT + int'(pending_level) - 1)) : '0;
      correction[c] = ({DEFICIT_BITS{charged & ~refunded}} & charge_only) |
                      ({DEFICIT_BITS{refunded & ~charged}} & refund_only) |
                      ({DEFICIT_BITS{charged & refunded}} & charge_and_refund);
      deficit_next[c] = deficit[c] + refill_amount[c] + correction[c];
    end
  end

  logic deficit_enable;
  logic deficit_clock;

  assign deficit_enable = core_reset | charge_valid | refund_valid | (|pending);

  prq_clock_gate deficit_gate (
    .clock       (core_clk),
    .enable      (deficit_enable),
    .test_enable (scan_en),
    .gated_clock (deficit_clock)
  );

  always_ff @(posedge deficit_clock) begin
    if (core_reset) begin
      deficit <= '0;
    end else begin
      deficit <= deficit_next;
    end
  end

  // units of 1,024 bytes that the deficit lacks to be positive, less one and
  // saturating. a class is picked on a positive flag with at most four of its
  // words not yet charged, so the deficit stays above -20,480 and the count
  // within 20
  logic [7:0]      owing;
  logic [7:0][6:0] need_less_one;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic signed [UNIT_BITS-1:0] units;
      units = deficit[c][DEFICIT_BITS-1:UNIT_SHIFT];
      owing[c] = deficit[c][DEFICIT_BITS-1] | (deficit[c] == '0);
      if (units < UNITS_FLOOR) begin
        need_less_one[c] = 7'd126;
      end else begin
        need_less_one[c] = 7'(~units) + 7'(deficit[c][UNIT_SHIFT-1:0] == '0);
      end
    end
  end

  // positive after a refill of each level: level 0 is none, level l adds
  // weight x 1,024 x 2^(l-1), which is enough exactly when the weight is
  // above the count less one shifted right by l-1; a pending refill counts
  // as its level
  logic [7:0][LEVELS-1:0] reach;
  logic [7:0]             pending_reach;
  logic [7:0]             refill_reach;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      reach[c][0] = ~owing[c];
      for (int l = 1; l < LEVELS; l++) begin
        reach[c][l] = ~owing[c] | (weight[c] > 8'(need_less_one[c] >> (l - 1)));
      end
      pending_reach[c] = reach[c][LEVELS-1];
      refill_reach[c] = reach[c][LEVELS-1];
      for (int l = 1; l < LEVELS - 1; l++) begin
        if (pending_level == 3'(l)) begin
          pending_reach[c] = reach[c][l];
        end
        if (refill_level == 3'(l)) begin
          refill_reach[c] = reach[c][l];
        end
      end
    end
  end

  // a refill of level j makes the level-k flag at least that of level
  // max(j, k), which is exact for level 0
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      positive <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        for (int l = 0; l < LEVELS - 1; l++) begin
          positive[l][c] <= reach[c][l] | (pending[c] & pending_reach[c]) | (refill & refill_class[c] & refill_reach[c]);
        end
      end
    end
  end

endmodule
