# Placement

source flow/setup.tcl
source flow/scan.tcl
open_stage pdn

# Read constraints, wire models, layers and barred cells
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Place roughly, then stitch the chains by location
place_globally -density $place_density
scan_stitch_chains $scan_chains $scan_max_length

# Place for timing
place_globally -timing_driven -incremental -density $place_density

# Buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_drivers
detailed_placement
improve_placement

# Repair again, because legalization stretches some nets past their slew limit
estimate_parasitics -placement
repair_drivers
detailed_placement
check_placement -verbose

# Report timing at both clock periods
proc report_period {period} {
    global build
    set source [get_property [get_clocks clk_core] sources]
    create_clock -name clk_core -period $period $source
    set tag [format %.4f [expr {$period / 1000.0}]]
    set report $build/place_timing_$tag.rpt
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} > $report
    report_wns > $build/place_wns_$tag.rpt
    report_tns >> $build/place_wns_$tag.rpt
    puts [format "timing at %s ns: wns %.1f ps, tns %.1f ps" $tag [worst_slack -max] [total_negative_slack -max]]
}
estimate_parasitics -placement
report_period 1041.6
report_period 1000.0

# Report area and design rules
report_design_area
report_design_area > $build/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt
report_floating_nets -verbose > $build/place_floating.rpt

# Report the scan enable tree
set block [ord::get_db_block]
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set buffers 0
set enables 0
set widest 0
set deepest 0
while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry net level
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            lappend front [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
        }
    }
    set widest [expr {max($widest, $loads)}]
    set deepest [expr {max($deepest, $level)}]
}
puts "scan_en tree: $buffers buffers, $deepest levels, at most $widest loads a net, $enables scan enables"

save_stage place
write_def $build/place.def
