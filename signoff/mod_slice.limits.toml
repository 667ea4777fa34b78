# Capture slice: limits from the block implementation specification
kind = "block"
kit = "asap7"

# Twice the slice's estimate of 22,000 cells
cells = 44000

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

# The slice's share of the 2% static drop per rail
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 3.0

# Outline at RTL freeze: 176.58 x 88.29 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 15500
max = 15700
