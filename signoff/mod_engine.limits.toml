# Mirror-on-drop engine top: limits from the block implementation specification
kind = "block"
kit = "asap7"

# Twice the top's own estimate of 16,000 cells
cells = 32000

# Core clock, base revision (960 MHz)
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

# Register ring clock (200 MHz, asynchronous to the core clock)
[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift (100 MHz on every clock)
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Admission verdicts in, grants out
[[timing.port]]
name = ["adm*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
against = "mean"

# Dequeue records and dequeue time
[[timing.port]]
name = ["deq*"]
modes = ["func"]
input_ns = [0.0, 0.45]
against = "mean"

# Egress mirror port, ready and pool credit returns
[[timing.port]]
name = ["egr*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
against = "mean"

# Register ring
[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
against = "mean"

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The top's share of the 2% static drop per rail
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram7_64x256 = 4.0

# One header and descriptor per cycle at the egress port
[[goal]]
figure = "bench_egress_per_kcycle"
min = 1000

# Verdict to grant in at most four cycles
[[goal]]
figure = "bench_max_grant_latency_cycles"
max = 4

# Outline at RTL freeze: 223.29 x 446.58 um, the slice column with 10 um channels and the north band
[[goal]]
figure = "die_area_um2"
min = 99500
max = 99950
