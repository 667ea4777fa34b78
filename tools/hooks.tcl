# Place-and-route hooks

# Place globally with a fixed seed, so that a rerun gives the same layout
proc place_globally {args} {
    global_placement {*}$args -random_seed 1
}

# Repair slew, capacitance and fanout, also on nets of ports under case analysis such as scan_en
proc repair_drivers {} {
    repair_design -case_ports
}

# Build the clock trees with a bound on skew, which the tree builder would otherwise spend on timing
proc build_clock_trees {max_skew args} {
    clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Even out the clock trees after the flow has hung more loads on them
proc even_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Extract the routed wires and hand the parasitics to the timer
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Repair timing on the extracted wires of a routed design, and route and extract again after each round
proc repair_routed {rules setup_margin hold_margin} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}

# Count the routing violations left, without routing
proc count_route_violations {report} {
    detailed_route -check_only -output_drc $report
    set handle [open $report]
    set count [regexp -all {violation type} [read $handle]]
    close $handle
    return $count
}

# Repair setup in a timing ECO by sizing, threshold swaps and buffers alone, so that logic, pins and places stay
proc repair_setup_in_place {margin} {
    repair_timing -setup -setup_margin $margin -sequence {size vt_swap buffer} -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp -skip_remap
}

# Repair hold in a timing ECO only at the ends that miss the margin, without moving cells
proc repair_hold_in_place {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves
}
