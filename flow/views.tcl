# Hand-off views

source flow/setup.tcl
set views $::env(VIEW_OUT)
file mkdir $views

# Read the corner's cells and macros, and each block from its hand-off views rather than the flow's
set flow_blocks $blocks
set blocks {}
foreach file [library_files $corner] {
    read_liberty $file
}
foreach block $flow_blocks {
    read_liberty $::env(VIEW_BLOCKS)/${block}_$corner.lib
}
read_db $::env(VIEW_DB)

# Extract the routed wires before the constraints, so that port budgets refer to this layout's clock arrivals
source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set ::clock_tree_built 1

# Write the constraints of one mode as this layout resolves them, with the drivers and budgets of sign-off
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC)
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts [format "%s constraints of %s at %s ps written in %.1f s" $mode $design $::env(CORE_PERIOD_PS) \
        [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
    exit
}

# Read constraints without port drivers, which would count into every arc of the model
read_sdc $::env(VIEWS_SDC)

# Write the abstract once, and the timing model of this corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Find the clock pin that captures or launches a port's data: a register's own, or a block's pin of that clock
proc clock_pin_of {pin clock} {
    global flow_blocks
    set instance [$pin instance]
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    if {[get_property [get_property $instance liberty_cell] name] in $flow_blocks} {
        return [get_pins [get_full_name $instance]/$clock]
    }
    foreach candidate [get_pins -of_objects $instance] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

# Measure the clock arrival at the registers behind each port bus, early and late
set report [open $::env(VIEW_REPORT) w]
puts $report "Clock arrival at the port registers of $design, corner $corner, in ps"
puts $report [format "%-18s %-4s %-9s %6s %8s %8s %8s  %s" port dir clock pins early late mean "clock pins"]
set skipped_ports {clk_core clk_ring rst_core_n rst_ring_n scan_en}
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} bus
    if {$name in $skipped_ports || [string match scan_* $bus]} {
        continue
    }
    dict lappend buses $bus $port
}
set port_clock_pins {}
dict for {bus ports} $buses {
    set direction [get_property [lindex $ports 0] direction]
    set clock [get_name [lindex [get_property [lindex $ports 0] clock_domains] 0]]
    if {$direction eq "input"} {
        set reached [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set reached [get_fanin -to $ports -startpoints_only -flat]
    }
    set clock_pins {}
    foreach pin $reached {
        if {[get_property $pin is_port]} {
            continue
        }
        set clock_pin [clock_pin_of $pin $clock]
        if {$clock_pin ne ""} {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    if {![dict size $clock_pins]} {
        error "port bus $bus reaches no register"
    }
    set early {}
    set late {}
    set block_pins {}
    dict for {name pin} $clock_pins {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
        set kind registers
        if {![string match */CLK $name]} {
            set kind "block pins"
            lappend block_pins $name
        }
        dict set port_clock_pins [list $clock $kind] $name [expr {([lindex $early end] + [lindex $late end]) / 2}]
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    puts $report [format "%-18s %-4s %-9s %6d %8.1f %8.1f %8.1f  %s" $bus [string range $direction 0 2] $clock \
        [dict size $clock_pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean [lsort $block_pins]]
}

# Sum up each clock over its port registers, and over every register of the level and its blocks
puts $report ""
foreach key [lsort [dict keys $port_clock_pins]] {
    lassign $key clock kind
    set arrivals [dict values [dict get $port_clock_pins $key]]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "%s, %s at ports: %d, mean arrival %.1f ps, from %.1f to %.1f ps (spread %.1f ps)" \
        $clock $kind [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $low $high \
        [expr {$high - $low}]]
}
with_output_to_variable latency {report_clock_latency -include_internal_latency -digits 1}
puts $report "\nEvery register, blocks' internal delay included\n$latency"
close $report
puts [format "views of %s at %s done in %.1f s" $design $corner [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
