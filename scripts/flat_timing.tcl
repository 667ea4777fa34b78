# Flat timing across the hierarchy

set platform $::env(PLATFORM_DIR)
set slice_run $::env(SLICE_RUN)
set top_run $::env(TOP_RUN)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Read cells and macros of the corner
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Link both levels' final netlists, as sign-off wrote them
read_verilog $slice_run/layout/final.v
read_verilog $top_run/layout/final.v
link_design mod_engine

# Annotate each level with sign-off's extraction, the slices by path
read_spef $top_run/parasitics/$corner.spef
foreach pipe {0 1 2 3} {
    read_spef -path u_slice$pipe $slice_run/parasitics/$corner.spef
}

# Read the top's constraints with the tree built
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/mod_engine.sdc

# Derate the slices' SRAMs too, which the top's own file cannot name
set slice_srams [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $slice_srams
set_timing_derate -cell_delay -late 1.10 $slice_srams

# Collect each path class that an ECO cannot restructure
set classes [dict create \
    credit_loop      [list -to [get_pins -hierarchical {*u_deflect_arbiter.credit*/D}]] \
    free_list        [list -to [get_pins -hierarchical {*u_free_list*.prefetch*/D}]] \
    template_read    [list -through [get_pins -hierarchical {*u_template*u_macro/rd_out*}]] \
    admission_in     [list -from [get_ports {adm*_valid* adm*_verdict*}]] \
    grants_out       [list -to [get_ports {adm*_grant*}]] \
    dequeue_in       [list -from [get_ports {deq*}]] \
    egress_out       [list -to [get_ports {egr_valid egr_data* egr_crd_ready}]] \
    egress_in        [list -from [get_ports {egr_ready egr_crd_valid egr_crd_pipe* egr_crd_cells*}]] \
    slice_to_top     [list -through [get_pins -hierarchical {u_slice*/mq_*}]]]

# Report slack at both periods
set summary [open $report_dir/flat_$corner.txt w]
foreach period {1041.6 1000.0} {
    create_clock -name clk_core -period $period [get_ports clk_core]
    set_clock_uncertainty -setup 30 [get_clocks clk_core]
    set_clock_uncertainty -hold 8 [get_clocks clk_core]
    set_propagated_clock [get_clocks clk_core]
    set tag [format %.4f [expr {$period / 1000.0}]]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts $summary [format "period %s ns: setup wns %.1f ps, hold wns %.1f ps" $tag $setup $hold]
    puts [format "flat %s at %s ns: setup wns %.1f ps, hold wns %.1f ps" $corner $tag $setup $hold]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/flat_${corner}_setup_$tag.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/flat_${corner}_hold_$tag.rpt
    dict for {name selector} $classes {
        set paths [find_timing_paths {*}$selector -path_delay max -group_path_count 1]
        if {[llength $paths] == 0} {
            error "path class $name matches no path"
        }
        set slack [expr {[get_property [lindex $paths 0] slack]}]
        puts $summary [format "  %-14s setup slack %8.1f ps" $name $slack]
        puts [format "  %-14s setup slack %8.1f ps" $name $slack]
    }
}

# Find the registers behind every port of the engine, through the slices
set skipped_ports {clk_core clk_ring rst_core_n rst_ring_n scan_en}
set port_registers {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $skipped_ports || [string match scan_* $name]} {
        continue
    }
    set clock [get_name [lindex [get_property $port clock_domains] 0]]
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat]
    }
    set found 0
    foreach pin $reached {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach candidate [get_pins -of_objects [$pin instance]] {
            if {[get_property $candidate is_register_clock]} {
                dict set port_registers $clock [get_full_name $candidate] $candidate
                set found 1
            }
        }
    }
    if {!$found} {
        error "port $name reaches no register"
    }
}

# Write the clock arrival at the port registers of both levels
set table [open $report_dir/flat_${corner}_ports.tsv w]
puts $table "clock\tlevel\tpin\tlate\tearly"
foreach clock [lsort [dict keys $port_registers]] {
    dict for {name pin} [dict get $port_registers $clock] {
        set level [expr {[string match u_slice* $name] ? "slices" : "top"}]
        puts $table [format "%s\t%s\t%s\t%.2f\t%.2f" $clock $level $name [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise]]
    }
}
close $table
puts "port registers of both levels written to $report_dir/flat_${corner}_ports.tsv"
close $summary
puts "flat timing at $corner written to $report_dir"
