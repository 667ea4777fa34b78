# Mirror-on-drop engine sign-off, 1.0 GHz revision
include = "signoff/mod_engine.limits.toml"
# The design file differs from the base's in clk_core alone, and scripts/raise_designs.py writes it
design = "design_raise.json"

# The clock audit walks every data pin of 52,000 cells and ran past 60 minutes at the default
patience = 8

# The revision's files lie in the base's build folder; -D revision=raise/round1 judges one round
[vars]
build_root = "build"
revision = "raise"
slice_views = "$build_root/mod_slice/raise/views"

[files]
synth = "$build_root/mod_engine/synth.v"
def = "$build_root/mod_engine/$revision/final.def"
gds = "$build_root/mod_engine/$revision/final.gds"

# Functional mode at the raised period, and scan shift
[[mode]]
name = "func"
sdc = ["constraints/mod_engine.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mod_engine.sdc"]

# SRAMs of the top and of the slices, with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# Hardened slice of the revision, placed four times
[[macro]]
name = "mod_slice"
lef = "$slice_views/mod_slice.lef"
gds = "$build_root/mod_slice/raise/final.gds"
lib = { slow = "$slice_views/mod_slice_SS.lib", typical = "$slice_views/mod_slice_TT.lib", fast = "$slice_views/mod_slice_FF.lib" }
report = "$build_root/mod_slice/raise/signoff-full/report.json"

# Functional ports keep their budgets in shift, where they reach only unselected scan flop data pins
[[timing.port]]
name = ["adm*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["deq*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["egr*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["ring*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports carry data in shift only, with half the shift period outside
[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Resets are asynchronous and bounded by set_max_delay, so they take a driver and no budget
[[timing.port]]
name = ["rst_core_n", "rst_ring_n"]
driver = "BUFx4_ASAP7_75t_L"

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

# Slice pins fed straight from asynchronous top pins
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
to = ["u_slice*"]
reason = "reset pins of the slices, captured inside by each slice's own reset synchronizers, which the slice's run checks"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_slice*"]
modes = ["func"]
reason = "slice scan inputs, which reach only scan flop inputs that scan_en at 0 deselects inside the slice"

# Top ring node handshake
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
reason = "scan flops and chains are added by the flow after synthesis, in the top and in every slice"

# Supply feed points
# Each rail has a bump every 40 um, modelled as three points along the M9 strap of that rail under the
# 16 um pad (at the pad centre and 6 um either side). The mesh's M9 straps are 1.6 um wide on a 20 um
# pitch per rail, VSS centred at x = 6.08 + 20k um and VDD at x = 9.68 + 20k um.
# VDD bumps stand at x = 10 + 40i, y = 20 + 40j and VSS bumps at x = 30 + 40i, y = 40 + 40j, a
# checkerboard over the 223.29 x 446.58 um die. The last VSS row stands at y = 438 rather than 440, so that
# its pads stay inside the die.
[power]
sources.VDD = [
    ["M9", 9.68, 14.0], ["M9", 9.68, 20.0], ["M9", 9.68, 26.0],
    ["M9", 49.68, 14.0], ["M9", 49.68, 20.0], ["M9", 49.68, 26.0],
    ["M9", 89.68, 14.0], ["M9", 89.68, 20.0], ["M9", 89.68, 26.0],
    ["M9", 129.68, 14.0], ["M9", 129.68, 20.0], ["M9", 129.68, 26.0],
    ["M9", 169.68, 14.0], ["M9", 169.68, 20.0], ["M9", 169.68, 26.0],
    ["M9", 209.68, 14.0], ["M9", 209.68, 20.0], ["M9", 209.68, 26.0],
    ["M9", 9.68, 54.0], ["M9", 9.68, 60.0], ["M9", 9.68, 66.0],
    ["M9", 49.68, 54.0], ["M9", 49.68, 60.0], ["M9", 49.68, 66.0],
    ["M9", 89.68, 54.0], ["M9", 89.68, 60.0], ["M9", 89.68, 66.0],
    ["M9", 129.68, 54.0], ["M9", 129.68, 60.0], ["M9", 129.68, 66.0],
    ["M9", 169.68, 54.0], ["M9", 169.68, 60.0], ["M9", 169.68, 66.0],
    ["M9", 209.68, 54.0], ["M9", 209.68, 60.0], ["M9", 209.68, 66.0],
    ["M9", 9.68, 94.0], ["M9", 9.68, 100.0], ["M9", 9.68, 106.0],
    ["M9", 49.68, 94.0], ["M9", 49.68, 100.0], ["M9", 49.68, 106.0],
    ["M9", 89.68, 94.0], ["M9", 89.68, 100.0], ["M9", 89.68, 106.0],
    ["M9", 129.68, 94.0], ["M9", 129.68, 100.0], ["M9", 129.68, 106.0],
    ["M9", 169.68, 94.0], ["M9", 169.68, 100.0], ["M9", 169.68, 106.0],
    ["M9", 209.68, 94.0], ["M9", 209.68, 100.0], ["M9", 209.68, 106.0],
    ["M9", 9.68, 134.0], ["M9", 9.68, 140.0], ["M9", 9.68, 146.0],
    ["M9", 49.68, 134.0], ["M9", 49.68, 140.0], ["M9", 49.68, 146.0],
    ["M9", 89.68, 134.0], ["M9", 89.68, 140.0], ["M9", 89.68, 146.0],
    ["M9", 129.68, 134.0], ["M9", 129.68, 140.0], ["M9", 129.68, 146.0],
    ["M9", 169.68, 134.0], ["M9", 169.68, 140.0], ["M9", 169.68, 146.0],
    ["M9", 209.68, 134.0], ["M9", 209.68, 140.0], ["M9", 209.68, 146.0],
    ["M9", 9.68, 174.0], ["M9", 9.68, 180.0], ["M9", 9.68, 186.0],
    ["M9", 49.68, 174.0], ["M9", 49.68, 180.0], ["M9", 49.68, 186.0],
    ["M9", 89.68, 174.0], ["M9", 89.68, 180.0], ["M9", 89.68, 186.0],
    ["M9", 129.68, 174.0], ["M9", 129.68, 180.0], ["M9", 129.68, 186.0],
    ["M9", 169.68, 174.0], ["M9", 169.68, 180.0], ["M9", 169.68, 186.0],
    ["M9", 209.68, 174.0], ["M9", 209.68, 180.0], ["M9", 209.68, 186.0],
    ["M9", 9.68, 214.0], ["M9", 9.68, 220.0], ["M9", 9.68, 226.0],
    ["M9", 49.68, 214.0], ["M9", 49.68, 220.0], ["M9", 49.68, 226.0],
    ["M9", 89.68, 214.0], ["M9", 89.68, 220.0], ["M9", 89.68, 226.0],
    ["M9", 129.68, 214.0], ["M9", 129.68, 220.0], ["M9", 129.68, 226.0],
    ["M9", 169.68, 214.0], ["M9", 169.68, 220.0], ["M9", 169.68, 226.0],
    ["M9", 209.68, 214.0], ["M9", 209.68, 220.0], ["M9", 209.68, 226.0],
    ["M9", 9.68, 254.0], ["M9", 9.68, 260.0], ["M9", 9.68, 266.0],
    ["M9", 49.68, 254.0], ["M9", 49.68, 260.0], ["M9", 49.68, 266.0],
    ["M9", 89.68, 254.0], ["M9", 89.68, 260.0], ["M9", 89.68, 266.0],
    ["M9", 129.68, 254.0], ["M9", 129.68, 260.0], ["M9", 129.68, 266.0],
    ["M9", 169.68, 254.0], ["M9", 169.68, 260.0], ["M9", 169.68, 266.0],
    ["M9", 209.68, 254.0], ["M9", 209.68, 260.0], ["M9", 209.68, 266.0],
    ["M9", 9.68, 294.0], ["M9", 9.68, 300.0], ["M9", 9.68, 306.0],
    ["M9", 49.68, 294.0], ["M9", 49.68, 300.0], ["M9", 49.68, 306.0],
    ["M9", 89.68, 294.0], ["M9", 89.68, 300.0], ["M9", 89.68, 306.0],
    ["M9", 129.68, 294.0], ["M9", 129.68, 300.0], ["M9", 129.68, 306.0],
    ["M9", 169.68, 294.0], ["M9", 169.68, 300.0], ["M9", 169.68, 306.0],
    ["M9", 209.68, 294.0], ["M9", 209.68, 300.0], ["M9", 209.68, 306.0],
    ["M9", 9.68, 334.0], ["M9", 9.68, 340.0], ["M9", 9.68, 346.0],
    ["M9", 49.68, 334.0], ["M9", 49.68, 340.0], ["M9", 49.68, 346.0],
    ["M9", 89.68, 334.0], ["M9", 89.68, 340.0], ["M9", 89.68, 346.0],
    ["M9", 129.68, 334.0], ["M9", 129.68, 340.0], ["M9", 129.68, 346.0],
    ["M9", 169.68, 334.0], ["M9", 169.68, 340.0], ["M9", 169.68, 346.0],
    ["M9", 209.68, 334.0], ["M9", 209.68, 340.0], ["M9", 209.68, 346.0],
    ["M9", 9.68, 374.0], ["M9", 9.68, 380.0], ["M9", 9.68, 386.0],
    ["M9", 49.68, 374.0], ["M9", 49.68, 380.0], ["M9", 49.68, 386.0],
    ["M9", 89.68, 374.0], ["M9", 89.68, 380.0], ["M9", 89.68, 386.0],
    ["M9", 129.68, 374.0], ["M9", 129.68, 380.0], ["M9", 129.68, 386.0],
    ["M9", 169.68, 374.0], ["M9", 169.68, 380.0], ["M9", 169.68, 386.0],
    ["M9", 209.68, 374.0], ["M9", 209.68, 380.0], ["M9", 209.68, 386.0],
    ["M9", 9.68, 414.0], ["M9", 9.68, 420.0], ["M9", 9.68, 426.0],
    ["M9", 49.68, 414.0], ["M9", 49.68, 420.0], ["M9", 49.68, 426.0],
    ["M9", 89.68, 414.0], ["M9", 89.68, 420.0], ["M9", 89.68, 426.0],
    ["M9", 129.68, 414.0], ["M9", 129.68, 420.0], ["M9", 129.68, 426.0],
    ["M9", 169.68, 414.0], ["M9", 169.68, 420.0], ["M9", 169.68, 426.0],
    ["M9", 209.68, 414.0], ["M9", 209.68, 420.0], ["M9", 209.68, 426.0],
]
sources.VSS = [
    ["M9", 26.08, 34.0], ["M9", 26.08, 40.0], ["M9", 26.08, 46.0],
    ["M9", 66.08, 34.0], ["M9", 66.08, 40.0], ["M9", 66.08, 46.0],
    ["M9", 106.08, 34.0], ["M9", 106.08, 40.0], ["M9", 106.08, 46.0],
    ["M9", 146.08, 34.0], ["M9", 146.08, 40.0], ["M9", 146.08, 46.0],
    ["M9", 186.08, 34.0], ["M9", 186.08, 40.0], ["M9", 186.08, 46.0],
    ["M9", 26.08, 74.0], ["M9", 26.08, 80.0], ["M9", 26.08, 86.0],
    ["M9", 66.08, 74.0], ["M9", 66.08, 80.0], ["M9", 66.08, 86.0],
    ["M9", 106.08, 74.0], ["M9", 106.08, 80.0], ["M9", 106.08, 86.0],
    ["M9", 146.08, 74.0], ["M9", 146.08, 80.0], ["M9", 146.08, 86.0],
    ["M9", 186.08, 74.0], ["M9", 186.08, 80.0], ["M9", 186.08, 86.0],
    ["M9", 26.08, 114.0], ["M9", 26.08, 120.0], ["M9", 26.08, 126.0],
    ["M9", 66.08, 114.0], ["M9", 66.08, 120.0], ["M9", 66.08, 126.0],
    ["M9", 106.08, 114.0], ["M9", 106.08, 120.0], ["M9", 106.08, 126.0],
    ["M9", 146.08, 114.0], ["M9", 146.08, 120.0], ["M9", 146.08, 126.0],
    ["M9", 186.08, 114.0], ["M9", 186.08, 120.0], ["M9", 186.08, 126.0],
    ["M9", 26.08, 154.0], ["M9", 26.08, 160.0], ["M9", 26.08, 166.0],
    ["M9", 66.08, 154.0], ["M9", 66.08, 160.0], ["M9", 66.08, 166.0],
    ["M9", 106.08, 154.0], ["M9", 106.08, 160.0], ["M9", 106.08, 166.0],
    ["M9", 146.08, 154.0], ["M9", 146.08, 160.0], ["M9", 146.08, 166.0],
    ["M9", 186.08, 154.0], ["M9", 186.08, 160.0], ["M9", 186.08, 166.0],
    ["M9", 26.08, 194.0], ["M9", 26.08, 200.0], ["M9", 26.08, 206.0],
    ["M9", 66.08, 194.0], ["M9", 66.08, 200.0], ["M9", 66.08, 206.0],
    ["M9", 106.08, 194.0], ["M9", 106.08, 200.0], ["M9", 106.08, 206.0],
    ["M9", 146.08, 194.0], ["M9", 146.08, 200.0], ["M9", 146.08, 206.0],
    ["M9", 186.08, 194.0], ["M9", 186.08, 200.0], ["M9", 186.08, 206.0],
    ["M9", 26.08, 234.0], ["M9", 26.08, 240.0], ["M9", 26.08, 246.0],
    ["M9", 66.08, 234.0], ["M9", 66.08, 240.0], ["M9", 66.08, 246.0],
    ["M9", 106.08, 234.0], ["M9", 106.08, 240.0], ["M9", 106.08, 246.0],
    ["M9", 146.08, 234.0], ["M9", 146.08, 240.0], ["M9", 146.08, 246.0],
    ["M9", 186.08, 234.0], ["M9", 186.08, 240.0], ["M9", 186.08, 246.0],
    ["M9", 26.08, 274.0], ["M9", 26.08, 280.0], ["M9", 26.08, 286.0],
    ["M9", 66.08, 274.0], ["M9", 66.08, 280.0], ["M9", 66.08, 286.0],
    ["M9", 106.08, 274.0], ["M9", 106.08, 280.0], ["M9", 106.08, 286.0],
    ["M9", 146.08, 274.0], ["M9", 146.08, 280.0], ["M9", 146.08, 286.0],
    ["M9", 186.08, 274.0], ["M9", 186.08, 280.0], ["M9", 186.08, 286.0],
    ["M9", 26.08, 314.0], ["M9", 26.08, 320.0], ["M9", 26.08, 326.0],
    ["M9", 66.08, 314.0], ["M9", 66.08, 320.0], ["M9", 66.08, 326.0],
    ["M9", 106.08, 314.0], ["M9", 106.08, 320.0], ["M9", 106.08, 326.0],
    ["M9", 146.08, 314.0], ["M9", 146.08, 320.0], ["M9", 146.08, 326.0],
    ["M9", 186.08, 314.0], ["M9", 186.08, 320.0], ["M9", 186.08, 326.0],
    ["M9", 26.08, 354.0], ["M9", 26.08, 360.0], ["M9", 26.08, 366.0],
    ["M9", 66.08, 354.0], ["M9", 66.08, 360.0], ["M9", 66.08, 366.0],
    ["M9", 106.08, 354.0], ["M9", 106.08, 360.0], ["M9", 106.08, 366.0],
    ["M9", 146.08, 354.0], ["M9", 146.08, 360.0], ["M9", 146.08, 366.0],
    ["M9", 186.08, 354.0], ["M9", 186.08, 360.0], ["M9", 186.08, 366.0],
    ["M9", 26.08, 394.0], ["M9", 26.08, 400.0], ["M9", 26.08, 406.0],
    ["M9", 66.08, 394.0], ["M9", 66.08, 400.0], ["M9", 66.08, 406.0],
    ["M9", 106.08, 394.0], ["M9", 106.08, 400.0], ["M9", 106.08, 406.0],
    ["M9", 146.08, 394.0], ["M9", 146.08, 400.0], ["M9", 146.08, 406.0],
    ["M9", 186.08, 394.0], ["M9", 186.08, 400.0], ["M9", 186.08, 406.0],
    ["M9", 26.08, 432.0], ["M9", 26.08, 438.0], ["M9", 26.08, 444.0],
    ["M9", 66.08, 432.0], ["M9", 66.08, 438.0], ["M9", 66.08, 444.0],
    ["M9", 106.08, 432.0], ["M9", 106.08, 438.0], ["M9", 106.08, 444.0],
    ["M9", 146.08, 432.0], ["M9", 146.08, 438.0], ["M9", 146.08, 444.0],
    ["M9", 186.08, 432.0], ["M9", 186.08, 438.0], ["M9", 186.08, 444.0],
]

# Timing ECO rounds change sizes and buffers alone, on the base's routed layout; M8 and M9 carry
# the supply mesh alone
[frozen]
start = "$build_root/mod_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
layers = ["M8", "V8", "M9"]
reason = "the 1.0 GHz revision is made by timing ECO rounds on the frozen netlist, floorplan, supply mesh and clock tree"

# The revision's clock
[[goal]]
figure = "period_clk_core_ns"
max = 1.0

# Cells added or moved over all rounds, as a share of the base's instances
[[goal]]
figure = "eco_touched_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
