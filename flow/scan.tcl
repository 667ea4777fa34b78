# Scan insertion

# Return the paths of the reset synchronizers, found by their asynchronous flops
proc reset_sync_paths {block} {
    set paths {}
    foreach inst [$block getInsts] {
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
            set name [$inst getName]
            dict set paths [string range $name 0 [string last . $name]] 1
        }
    }
    dict keys $paths
}

# Get the net of a port, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, with the cells that only drove it
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# Swap every flop but the reset synchronizers' for its scan twin, in LVT, the base threshold of every register
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set excluded [reset_sync_paths $block]
    set scan_enable [port_net $block scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFFASRHQN* $master]} {
            incr kept
            continue
        }
        if {![regexp {^DFF\w*_ASAP7_75t_\w+$} $master]} {
            continue
        }
        set name [$inst getName]
        if {[string range $name 0 [string last . $name]] in $excluded} {
            incr kept
            continue
        }
        if {![regexp {^DFF(H|L)QNx(\d)_ASAP7_75t_\w+$} $master -> edge drive]} {
            error "flop $name is a $master, which has no scan twin"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L] $name]
        if {$group ne "NULL"} {
            $group addInst $twin
        }
        dict for {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, $kept reset synchronizer flops kept"
}

# Locate a cell by its center
proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order a stripe of flops row band by row band, turning at each band
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [center_of $flop] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$flop getName] $flop]
    }
    set keyed [lsort -dictionary -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }
}

# Find synchronizer second stages whose first stage is among the flops
proc second_stages {flops} {
    set first {}
    foreach flop $flops {
        if {[regexp {^(.*\.)stage1(\$.*)?$} [$flop getName] -> path]} {
            dict set first $path 1
        }
    }
    set second {}
    foreach flop $flops {
        if {[regexp {^(.*\.)stage2(\$.*)?$} [$flop getName] -> path] && [dict exists $first $path]} {
            dict set second $path $flop
        }
    }
    return $second
}

# Put each synchronizer's second stage right behind its first, so no chain ends on a first stage
proc insert_second_stages {flops second} {
    set ordered {}
    foreach flop $flops {
        lappend ordered $flop
        if {[regexp {^(.*\.)stage1(\$.*)?$} [$flop getName] -> path] && [dict exists $second $path]} {
            lappend ordered [dict get $second $path]
        }
    }
    return $ordered
}

# Connect one chain from scan_in to scan_out
proc connect_chain {block flops index} {
    set previous [port_net $block "scan_in\[$index\]"]
    set link 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_link$link"]
            $output connect $net
        }
        set previous $net
        incr link
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old
    }
    $scan_out connect $previous
}

# Stitch chains by location, each in one clock domain
proc scan_stitch_chains {chains max_length} {
    set block [ord::get_db_block]

    # Snake through bands of four rows
    set band [expr {4 * 270 * [$block getDefUnits] / 1000}]

    # Group scan flops by clock domain
    set domains {}
    set seen {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set flops {}
        foreach register [all_registers -clock $clock -cells] {
            set inst [$block findInst [get_full_name $register]]
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                error "flop [$inst getName] is clocked by two clocks"
            }
            dict set seen [$inst getName] $clock
            lappend flops $inst
        }
        if {[llength $flops]} {
            dict set domains $clock $flops
        }
    }
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
            error "flop [$inst getName] has no clock"
        }
    }

    # Give each domain the chains it needs, then the spare ones to the longest
    set counts {}
    set used 0
    dict for {clock flops} $domains {
        set need [expr {([llength $flops] + $max_length - 1) / $max_length}]
        dict set counts $clock $need
        incr used $need
    }

    # Too few ports for the flops is a plan miss, not a flow fault. Stitch longer chains anyway
    # and leave the miss to the floorplan check.
    if {$used > $chains} {
        puts "scan: WARNING the flops need $used chains of at most $max_length, and the level has $chains"
        dict for {clock flops} $domains {
            dict set counts $clock 1
        }
        set used [dict size $domains]
    }
    for {} {$used < $chains} {incr used} {
        set longest ""
        set length 0
        dict for {clock count} $counts {
            set size [llength [dict get $domains $clock]]
            set each [expr {($size + $count - 1) / $count}]
            if {$each > $length && $count < $size} {
                set longest $clock
                set length $each
            }
        }
        if {$longest eq ""} {
            break
        }
        dict incr counts $longest
    }

    # Cut each domain into stripes from west to east and chain each stripe
    set index 0
    dict for {clock flops} $domains {
        set count [dict get $counts $clock]
        set second [second_stages $flops]
        set partners [dict values $second]
        set leaders {}
        foreach flop $flops {
            if {$flop ni $partners} {
                lappend leaders $flop
            }
        }
        set keyed [lmap flop $leaders { list [lindex [center_of $flop] 0] [$flop getName] $flop }]
        set keyed [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]]
        set size [llength $keyed]
        for {set stripe 0} {$stripe < $count} {incr stripe} {
            set first [expr {$stripe * $size / $count}]
            set last [expr {($stripe + 1) * $size / $count - 1}]
            set members [lmap entry [lrange $keyed $first $last] { lindex $entry 2 }]
            set chain [insert_second_stages [serpentine $members $band] $second]
            connect_chain $block $chain $index
            puts [format "scan: chain %2d on %-9s %4d flops" $index $clock [llength $chain]]
            incr index
        }
    }
}
