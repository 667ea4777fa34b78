# Capture slice sign-off
include = "signoff/mod_slice.limits.toml"
design = "designs/mod_slice.json"

# The clock audit of 45,000 cells took 48 minutes against the default limit of 60
patience = 4

[vars]
layout = "build/mod_slice"

[files]
synth = "build/mod_slice/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Functional mode at the base period, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/mod_slice.sdc"]
vars = { CORE_PERIOD_PS = "1041.6" }

[[mode]]
name = "shift"
sdc = ["constraints/mod_slice.sdc"]

# SRAMs, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The top's template macro, which the bench of the slice simulates around it
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Slice budgets, derived at 1.000 ns from the top's
[[timing.port]]
name = ["adm_valid", "adm_verdict", "deq_valid", "deq_record", "deq_time"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = ["adm_grant"]
output_ns = [0.0, 0.772]

[[timing.port]]
name = ["mq_valid", "mq_desc"]
output_ns = [0.0, 0.682]

[[timing.port]]
name = ["mq_ready"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["crd_valid", "crd_cells"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
input_ns = [0.0, 2.940]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
output_ns = [0.0, 2.962]

# Scan ports carry data in shift only
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 6.0]

# Resets are asynchronous and bounded by set_max_delay, so they take a driver and no budget
[[timing.port]]
name = ["rst_core_n", "rst_ring_n"]
driver = "BUFx4_ASAP7_75t_L"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.*"]
reason = "asynchronous core reset pin, captured by the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.*"]
reason = "asynchronous ring reset pin, captured by the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_active_ring.*"]
reason = "core reset flag, captured on clk_ring so that the ring side answers with error status during a core reset"

# Ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_ring*"]
reason = "ring-side request of the four-phase handshake, sampled on clk_core by u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_core*"]
reason = "core-side acknowledge of the four-phase handshake, sampled on clk_ring by u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ready_core*"]
reason = "core side ready after its own reset, sampled on clk_ring by u_ready_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_*"]
reason = "command held by the ring side while the request is high, captured on clk_core when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.result_*"]
reason = "result held by the core side while the acknowledge is high, captured on clk_ring when the synchronized acknowledge completes the command"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Reserved descriptor bits
[[allow]]
what = "constant_output"
names = ["mq_desc[122]", "mq_desc[123]", "mq_desc[124]", "mq_desc[125]", "mq_desc[126]", "mq_desc[127]"]
reason = "mq_desc bits 127 to 122 are reserved and always 0"
