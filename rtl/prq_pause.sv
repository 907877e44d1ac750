module prq_pause
  import prq_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,

  input  logic         pause_valid,
  input  logic [7:0]   pause_class_enable,
  input  logic [127:0] pause_time,
  input  logic         pause_tick,

  input  logic [7:0]   pause_enable,
  output logic [7:0]   xoff,
  output logic [7:0]   xoff_ahead
);

  // p0 input register, nothing ahead of it
  logic                                    p0_valid;
  logic [NUM_CLASSES-1:0]                  p0_class_enable;
  logic [NUM_CLASSES-1:0][TIMER_WIDTH-1:0] p0_time;
  logic                                    p0_tick;
  logic                                    p0_reset;

  always_ff @(posedge core_clk) begin
    p0_valid <= pause_valid;
    p0_class_enable <= pause_class_enable;
    p0_time <= pause_time;
    p0_tick <= pause_tick;
  end

  // a frame or tick sampled at the last edge of the reset is dropped
  always_ff @(posedge core_clk) begin
    p0_reset <= core_reset;
  end

  // p1 timers and xoff
  logic [NUM_CLASSES-1:0]                  load;
  logic [NUM_CLASSES-1:0]                  count;
  logic [NUM_CLASSES-1:0][TIMER_WIDTH-1:0] timer;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      load[c] = p0_valid & p0_class_enable[c] & pause_enable[c] & ~p0_reset;
      count[c] = p0_tick & xoff[c] & ~p0_reset;
    end
  end

  // classes that the frame in p0 pauses at the next edge, so that the grant
  // loop can mask them one cycle before xoff rises
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      xoff_ahead[c] = load[c] & (p0_time[c] != '0);
    end
  end

  // the peer's pause state is lost with a core reset, so enabled classes
  // restart paused for the longest time
  always_ff @(posedge core_clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (core_reset) begin
        timer[c] <= pause_enable[c] ? PAUSE_TIMER_RESET : '0;
        xoff[c] <= pause_enable[c];
      end else if (load[c]) begin
        timer[c] <= p0_time[c];
        xoff[c] <= p0_time[c] != '0;
      end else begin
        timer[c] <= timer[c] - TIMER_WIDTH'(count[c]);
        if (count[c]) begin
          xoff[c] <= timer[c] != TIMER_WIDTH'(1);
        end
      end
    end
  end

endmodule
