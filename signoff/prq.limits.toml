# PRQ transmit requeue unit, ASAP7, one flat level
kind = "block"
kit = "asap7"
cells = 100000                     # twice the estimated 50,000

[limits]
ir_drop_pct = 3                    # per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }   # estimate, the macros have no characterized power

# clocks, by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# interface budgets, functional mode
[[timing.port]]
name = "enq_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pause_*"
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# throughput, unmask and pause response, from the testbench's workload run
[[goal]]
figure = "bench_grant_idle_cycles"
max = 0

[[goal]]
figure = "bench_unmask_cycles"
max = 300

[[goal]]
figure = "bench_pause_mask_cycles"
max = 4

# outline fixed at the RTL freeze: die 508.63 x 105.84 um, core 504.31 x 101.52 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53834
