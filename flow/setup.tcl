# Stage setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set timing_corners {SS FF}
source flow/$design.tcl
source $::env(PNR_HOOKS)

set stage_start [clock milliseconds]

# Bar cells without a scan twin, those the platform bars, and SLVT registers, because LVT is the base threshold
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL}

# List the cell, macro and block views of a corner
proc library_files {corner} {
    global platform blocks
    set files {}
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            lappend files [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        lappend files $::env(BLOCKS_DIR)/$block/views/${block}_$corner.lib
    }
    return $files
}

# Read the views of a corner, into a scene of that name where several are loaded
proc read_libraries {corner {scene ""}} {
    set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach file [library_files $corner] {
        read_liberty {*}$into $file
    }
}

# Read technology, cells, macros and blocks
proc read_physical {} {
    global platform blocks
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCKS_DIR)/$block/views/$block.lef
    }
}

# Open the previous stage at the setup corner alone, or at several corners
proc open_stage {name {corners {}}} {
    global build corner
    if {[llength $corners]} {
        define_corners {*}$corners
        foreach each $corners {
            read_libraries $each $each
        }
    } else {
        read_libraries $corner
    }
    read_db $build/$name.odb
}

# Read the constraints of both modes, func for the commands and shift in scenes of its own at each corner
proc read_modes {corners} {
    set_mode func
    read_constraints
    foreach corner $corners {
        define_scene ${corner}_shift -mode shift -liberty [library_files $corner]
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC)
    set ::env(SIGNOFF_MODE) shift
    read_sdc -mode shift $::env(SDC)
    unset ::env(SIGNOFF_MODE)
}

# Report setup at both core periods, and hold at every corner loaded
proc report_stage_timing {stage corners} {
    global build
    set period_kept $::env(CORE_PERIOD_PS)
    foreach period {1041.6 1000} {
        set ::env(CORE_PERIOD_PS) $period
        read_sdc $::env(SDC)
        set tag [format %.4f [expr {$period / 1000.0}]]
        report_checks -path_delay max -corner SS -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} > $build/${stage}_timing_$tag.rpt
        puts [format "setup at %s ns: wns %.1f ps, tns %.1f ps" $tag [worst_slack -max -corner SS] \
            [total_negative_slack -max -corner SS]]
    }
    set ::env(CORE_PERIOD_PS) $period_kept
    read_sdc $::env(SDC)
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -format full_clock_expanded \
            -fields {slew cap fanout} > $build/${stage}_hold_$corner.rpt
        puts [format "hold at %s: wns %.1f ps, tns %.1f ps, in shift %.1f ps" $corner [worst_slack -min -corner $corner] \
            [total_negative_slack -min -corner $corner] [worst_slack -min -scene ${corner}_shift]]
    }
}

# Repair hold on estimated wires. The nets between the ports that late_hold_ports names and the registers
# that drive them are left alone, since their hold is repaired on extracted wires alone.
proc repair_early_hold {margin} {
    global late_hold_ports
    set nets {}
    if {[info exists late_hold_ports]} {
        foreach port [get_ports $late_hold_ports] {
            set net [get_nets -of_objects $port]
            while {[llength $net]} {
                lappend nets $net
                set drivers [get_pins -of_objects $net -filter "direction == output"]
                if {[llength $drivers] != 1} {
                    break
                }
                set inst [get_cells -of_objects $drivers]
                if {![string match BUF* [get_property [get_lib_cells -of_objects $inst] name]]} {
                    break
                }
                set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
            }
        }
    }
    if {[llength $nets]} {
        set_dont_touch $nets
    }
    repair_timing -hold -hold_margin $margin
    if {[llength $nets]} {
        unset_dont_touch $nets
    }
    puts "hold: [llength $nets] nets of late-hold ports left to the repair on extracted wires"
}

# Save this stage
proc save_stage {name} {
    global build stage_start
    write_db $build/$name.odb
    puts [format "stage %s done in %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}
