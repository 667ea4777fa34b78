# Capture slice constraints

# Pick the mode and the core period
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "SIGNOFF_MODE must be func or shift, not $sdc_mode"
}
set core_period 1041.6
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
set ring_period 5000
if {$sdc_mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
}
set timing_views [expr {[info exists ::timing_views] && $::timing_views}]

# Define the clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en at 0 in func, so that every flop takes its functional data, and at 1 in shift,
# so that only the chains are timed.
set_case_analysis [expr {$sdc_mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Set drivers and loads
# Leave the drivers out for timing views, because the extracted model would add the clock driver to every arc.
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate cells, nets and SRAMs
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Find the mean clock arrivals
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# Budget admission, dequeue and grants
set lane_inputs [get_ports {adm_valid* adm_verdict* deq_valid* deq_record* deq_time*}]
set_input_delay {*}$core_clock -max 750 $lane_inputs
set_input_delay {*}$core_clock -min 0 $lane_inputs
set_output_delay {*}$core_clock -max 772 [get_ports adm_grant*]
set_output_delay {*}$core_clock -min 0 [get_ports adm_grant*]

# Budget the mirror queue
set_output_delay {*}$core_clock -max 682 [get_ports {mq_valid mq_desc*}]
set_output_delay {*}$core_clock -min 0 [get_ports {mq_valid mq_desc*}]
set_input_delay {*}$core_clock -max 660 [get_ports mq_ready]
set_input_delay {*}$core_clock -min 0 [get_ports mq_ready]

# Budget credit returns
set_input_delay {*}$core_clock -max 150 [get_ports crd_*]
set_input_delay {*}$core_clock -min 0 [get_ports crd_*]

# Budget the register ring
set_input_delay {*}$ring_clock -max 2940 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2962 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Budget the scan chains in shift and in the timing views
# A chain holds the flops of one clock, either clock, so each scan port is timed against both.
# The views keep these budgets, because the top times its shift mode through them.
if {$sdc_mode eq "shift" || $timing_views} {
    set_input_delay {*}$core_clock -max 6000 [get_ports scan_in*]
    set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
    set_input_delay {*}$ring_clock -max 6000 -add_delay [get_ports scan_in*]
    set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_in*]
    set_output_delay {*}$core_clock -max 6000 [get_ports scan_out*]
    set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
    set_output_delay {*}$ring_clock -max 6000 -add_delay [get_ports scan_out*]
    set_output_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_out*]
} else {
    # The chains hold still in func, so the scan ports are bounded like asynchronous pins. A budget on both
    # clocks would read as a crossing into the other clock's chains, and a false path would leave it unbounded.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]
    set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
}

# Bound the asynchronous resets
# The reset pins reach only the reset synchronizers. Bound each path to one core period so that every
# synchronizer sees a change of the pin within a cycle and the reset latencies of the interface hold. Each
# level captures the pin on its own, so the slice and the top can still enter or leave reset one edge apart.
# Cut hold, which has no clock edge to refer to.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Bound the clock-domain crossings
# The ring node crosses between the clocks through two-flop synchronizers, and its command and result
# registers are held stable under the handshake. Bound every crossing to one core period so that held
# data settles before the far side samples it, and cut hold, since the clocks have no fixed phase.
# In shift the bound is the shift period, because the scan ports are timed against both clocks there.
set crossing_bound [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
