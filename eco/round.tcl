# Timing ECO round steps

source flow/setup.tcl
set start_db $::env(ECO_START)
set parasitics $::env(ECO_PARASITICS)
set out $::env(ECO_OUT)
set round_name [file tail $out]
file mkdir $out
set block ""

# Open the start database with the given parasitics at every scene of both modes
proc open_round {} {
    global start_db parasitics timing_corners block
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_libraries $corner $corner
    }
    read_db $start_db
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    read_modes $timing_corners
    foreach corner $timing_corners {
        foreach scene [list $corner ${corner}_shift] {
            read_spef -corner $scene $parasitics/$corner.spef
        }
    }
    set_dont_use $::dont_use_cells
    puts "round $::round_name: opened $start_db with the parasitics of $parasitics"
}

# Report setup at SS and hold at every corner, in both modes, and keep the figures
proc report_round {tag} {
    global out round_name
    set figures [dict create \
        setup_wns [worst_slack -max -corner SS] \
        setup_tns [total_negative_slack -max -corner SS] \
        shift_setup_wns [worst_slack -max -scene SS_shift] \
        hold_wns [worst_slack -min -corner FF] \
        hold_tns [total_negative_slack -min -corner FF] \
        shift_hold_wns [worst_slack -min -scene FF_shift] \
        slow_hold_wns [worst_slack -min -corner SS] \
        slow_shift_hold_wns [worst_slack -min -scene SS_shift]]
    set handle [open $out/timing_$tag.txt w]
    dict for {name value} $figures {
        puts $handle [format "%s %.1f" $name $value]
    }
    close $handle
    puts [format "round %s %s: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps at FF, %.1f ps at SS; shift setup %.1f ps, hold %.1f ps" \
        $round_name $tag [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] \
        [dict get $figures slow_hold_wns] [dict get $figures shift_setup_wns] [dict get $figures shift_hold_wns]]
    report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} > $out/setup_$tag.rpt
    report_checks -path_delay min -corner FF -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} > $out/hold_$tag.rpt
    report_checks -path_delay min -scene FF_shift -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        > $out/shift_hold_$tag.rpt
    return $figures
}

# List the endpoints under a slack, with their slack, for the record of paths fixed
proc write_endpoints {file limit delay args} {
    set handle [open $file w]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit {*}$args] {
        puts $handle [format "%s %.1f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    close $handle
}

# Take a picture of every instance: master and place, and the nets on its pins
proc instance_state {} {
    global block
    set state [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}

# Keep the clock tree, the ports' nets and the macros as they are
proc freeze_structure {} {
    global block
    set kept 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set_dont_touch [get_nets -quiet [$net getName]]
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
                    set_dont_touch [get_cells [$inst getName]]
                    incr kept
                }
            }
        }
    }
    puts "round $::round_name: $kept clock tree cells and their nets kept"
}

# Cells whose master differs only in its threshold flavour keep their pins and wires
proc same_footprint {old new} {
    regsub {_ASAP7_75t_(SL|L|R)$} $old "" old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $new "" new_base
    return [expr {$old_base eq $new_base}]
}

# Compare two pictures: added, removed, resized and moved instances, and the nets to route again
proc compare_state {before after} {
    set added {}
    set removed {}
    set resized {}
    set swapped {}
    set moved {}
    set nets [dict create]
    dict for {name entry} $after {
        lassign $entry master location orient net_list
        if {![dict exists $before $name]} {
            lappend added $name
            foreach net $net_list { dict set nets $net 1 }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient old_nets
        set changed 0
        if {$master ne $old_master} {
            if {[same_footprint $old_master $master]} {
                lappend swapped $name
            } else {
                lappend resized $name
                set changed 1
            }
        }
        if {$location ne $old_location || $orient ne $old_orient} {
            lappend moved $name
            set changed 1
        }
        if {$net_list ne $old_nets} {
            set changed 1
            foreach net $old_nets { dict set nets $net 1 }
        }
        if {$changed} {
            foreach net $net_list { dict set nets $net 1 }
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            lappend removed $name
            foreach net [lindex $entry 3] { dict set nets $net 1 }
        }
    }
    return [dict create added $added removed $removed resized $resized swapped $swapped moved $moved \
        nets [dict keys $nets]]
}

# Legalize the new and resized cells with every other cell locked where it stands
# Hold repair moves some cells it does not change, so each old cell first goes back to its place.
proc legalize_changes {before} {
    global block
    set locked {}
    set returned 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient
        if {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient} {
            $inst setOrient $old_orient
            $inst setLocation {*}$old_location
            incr returned
        }
        set master [[$inst getMaster] getName]
        if {$master eq $old_master || [same_footprint $old_master $master]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "round $::round_name: $returned cells put back, [llength $locked] unchanged cells locked for legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Route again the nets whose pins changed or moved
proc destroy_wires {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Write the list of changes of this round
proc write_changes {changes} {
    global out
    set handle [open $out/changes.txt w]
    foreach kind {added removed resized swapped moved} {
        foreach name [dict get $changes $kind] {
            puts $handle "$kind $name"
        }
    }
    close $handle
    puts [format "round %s: %d added, %d removed, %d resized, %d threshold swaps, %d moved, %d nets to route" \
        $::round_name [llength [dict get $changes added]] [llength [dict get $changes removed]] \
        [llength [dict get $changes resized]] [llength [dict get $changes swapped]] \
        [llength [dict get $changes moved]] [llength [dict get $changes nets]]]
}

# Route the changes, fill, connect supplies and write the round's files
proc finish_round {before} {
    global block out platform min_routing_layer max_routing_layer

    # Legalize and find what changed
    legalize_changes $before
    set changes [compare_state $before [instance_state]]
    write_changes $changes

    # Route the touched nets again
    set destroyed [destroy_wires [dict get $changes nets]]
    puts "round $::round_name: wires of $destroyed nets taken up"
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer
    set violations [count_route_violations $out/route_drc.rpt]
    set antennas [check_antennas -report_file $out/antenna.rpt]
    puts "round $::round_name: $violations routing violations left, $antennas nets over the antenna ratio"

    # Fill and connect supplies
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose

    # Write the database before extraction, which drops the router's patches
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
    write_verilog -remove_cells [physical_masters] $out/netlist.v

    # Time the result on its own extraction
    extract_for_timing $platform/rcx_patterns.rules
    set figures [report_round after]

    # Fail on what sign-off would fail, once the files are there to look at
    set share [slvt_share]
    puts [format "round %s: SLVT share %.1f%% of standard cells, cap %.0f%%" $::round_name $share $::slvt_cap]
    if {$violations || $antennas || $share > $::slvt_cap} {
        error "round $::round_name left $violations routing violations, $antennas antenna violations and an SLVT share of [format %.1f $share]%"
    }
    return $figures
}

# List the masters of taps and fill
proc physical_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Share of SLVT among the standard cells, taps and fill aside
set slvt_cap 35.0
proc slvt_share {} {
    global block
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
            continue
        }
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
    return [expr {100.0 * $slvt / $cells}]
}
