include = "signoff/prq.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/synth/prq.v"
def = "build/layout/7_final.def"
gds = "build/layout/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prq_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["enq_data[34]", "enq_data[35]", "enq_data[36]", "enq_data[37]", "enq_data[38]", "enq_data[39]", "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]", "enq_data[44]", "enq_data[45]", "enq_data[46]", "enq_data[47]", "enq_data[48]", "enq_data[49]", "enq_data[50]", "enq_data[51]", "enq_data[52]", "enq_data[53]", "enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]", "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]"]
reason = "reserved bits of the enqueue word, which the specification says are ignored"

# ring node and core, one request and acknowledge handshake each way
[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "cfg.acknowledge"]
reason = "the request and acknowledge levels of the four-phase handshake between the ring node and the configuration unit, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_sync.stage_n"]
reason = "the core reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["config_reset_sync.stage_n", "ring_reset_sync.stage_n"]
reason = "the ring reset is released through a synchronizer in the ring domain and one in the core domain for the configuration"

[[crossing]]
scheme = "qualified"
from = ["ring.request_write", "ring.request_address", "ring.request_data"]
to = ["cfg.pending_write", "cfg.pending_address", "cfg.pending_data"]
reason = "held stable while the request is raised, and taken by the core once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["cfg.response_data", "cfg.response_error"]
to = ["ring.response_value", "ring.response_failed"]
reason = "held stable while the acknowledge is raised, and taken by the ring node once the synchronized acknowledge arrives"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by location after the first global placement"

# drivers and loads, and the budgets of shift mode, which the specification leaves to the project
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "enq_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "grant_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "pause_*"
modes = ["shift"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
