# Routing

source flow/setup.tcl
open_stage cts $timing_corners

# Read constraints of both modes, wire models, layers and barred cells
set ::clock_tree_built 1
read_modes $timing_corners
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells

# Route globally, and stop with the congestion map where it overflows
global_route -congestion_report_file $build/route_congestion.rpt

# Repair timing on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_early_hold $early_hold_margin
read_constraints
estimate_parasitics -global_routing
repair_early_hold $early_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt $timing_corners

# Count antenna faults on the global routes, which the detailed router cures
puts "antenna: [check_antennas] nets over the ratio on global routes"

# Route in detail
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer

# Repair timing on the extracted wires and route each round of changes, because the estimates put the
# clock arrivals at the blocks some tens of ps off and the hold repair on them pads the wrong paths
repair_routed $platform/rcx_patterns.rules $setup_margin $hold_margin
puts "routing: [count_route_violations $build/route_drc.rpt] violations left"
puts "antenna: [check_antennas -report_file $build/route_antenna.rpt] nets over the ratio after detailed routing"

# Fill the rows with plain fillers of both thresholds, since decap cells added after routing can break spacing to wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Time the routed layout
extract_for_timing $platform/rcx_patterns.rules
report_stage_timing route $timing_corners
foreach corner $timing_corners {
    report_clock_skew -include_internal_latency -corner $corner >> $build/route_skew.rpt
    report_clock_latency -include_internal_latency -corner $corner >> $build/route_skew.rpt
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt

save_stage route
