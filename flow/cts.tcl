# Clock tree

source flow/setup.tcl
open_stage place $timing_corners
set block [ord::get_db_block]

# Read constraints, wire models, layers and barred cells
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# Take the SRAM clock pins off their nets, so that the tree builder gives them no macro tree of their own
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}} {
        continue
    }
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            set root [[$iterm getNet] getName]
            lappend iterms $iterm
            $iterm disconnect
        }
    }
    dict set sram_clocks [$inst getName] [list $root $iterms]
}
puts "clock: [dict size $sram_clocks] SRAMs taken off the clock nets for the tree"

# Build the trees from LVT buffers
build_clock_trees $clock_max_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $build/cts_tree.rpt

# Find the net at the root of a clock net, through the tree's buffers
proc clock_root {net} {
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return [$net getName]
}

# Return the centre of a box in database units
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the leaf nets of the register tree with the place of their driver
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [center [[$driver getInst] getBBox]] x y
    dict set leaves [$net getName] [list $net [clock_root $net] $x $y]
}

# Give each SRAM a clock buffer of its own, fed from the branch of the nearest leaf of the register tree.
# The SRAM clock pins load a net as much as a leaf's registers together, so they take the strongest buffer.
set dbu [$block getDefUnits]
dict for {name entry} $sram_clocks {
    lassign $entry root iterms
    lassign [center [[lindex $iterms 0] getBBox]] pin_x pin_y
    set nearest ""
    set best 1e18
    dict for {net_name leaf} $leaves {
        lassign $leaf net leaf_root x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_root eq $root && $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the $root tree near $name"
    }
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set branch [$iterm getNet]
        }
    }
    foreach iterm $iterms {
        $iterm connect $branch
    }
    set pins [lmap iterm $iterms { get_pins $name/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins \
        -location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_sram -net_name clknet_sram
    puts [format "clock: %s on its own buffer from %s" $name [$branch getName]]
}

# Time both modes against the built tree, and even it out for the SRAM loads
set ::clock_tree_built 1
read_modes $timing_corners
estimate_parasitics -placement
report_clock_latency -include_internal_latency -corner SS > $build/cts_skew.rpt
even_clock_trees $clock_max_skew
estimate_parasitics -placement
report_clock_latency -include_internal_latency -corner SS >> $build/cts_skew.rpt

# Read a block's late clock insertion delay from its slow view, at the slew on its clock pin
proc view_insertion {block port slew} {
    set handle [open $::env(BLOCKS_DIR)/$block/views/${block}_SS.lib]
    set text [read $handle]
    close $handle
    set start [string first "max_clock_tree_path" $text [string first "pin(\"$port\")" $text]]
    regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template] $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set index 1
    while {$index < [llength $slews] - 1 && [lindex $slews $index] < $slew} {
        incr index
    }
    lassign [lrange $slews [expr {$index - 1}] $index] low high
    lassign [lrange $values [expr {$index - 1}] $index] below above
    expr {$below + ($above - $below) * ($slew - $low) / ($high - $low)}
}

# Find the mean late clock arrival at the level's own registers
proc mean_register_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$sum / $count}
}

# Delay each block's clock pins until its registers, as its view gives them, meet the level's own.
# The tree builder puts the blocks at the depth of its leaves, which clocks their registers early. A buffer
# goes in whenever it brings the block nearer the target, since a block left most of a step early put the
# port registers of both levels 34 ps apart at SS.
foreach clock [all_clocks] {
    set port [get_name $clock]
    set target [mean_register_latency $port]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $blocks} {
            continue
        }
        set pin [get_pins [$inst getName]/$port]
        set added 0
        while {1} {
            set arrival [get_property $pin arrival_max_rise]
            set inside [expr {$arrival + [view_insertion $master $port [get_property $pin slew_max]]}]
            if {$target - $inside < $block_clock_step / 2.0 || $added >= 10} {
                break
            }
            insert_buffer -buffer_cell $block_clock_buffer -load_pins $pin -buffer_name clkdelay -net_name clknet_delay
            estimate_parasitics -placement
            incr added
        }
        puts [format "clock: %s/%s registers at %.1f ps against %.1f ps, %d delay buffers" [$inst getName] $port \
            $inside $target $added]
    }
}

# Repair setup with the margin that the clock raise needs, then hold at every corner in both modes.
# The port budgets refer to the register nearest the mean clock arrival, which the repairs can change,
# so the constraints are read again and hold is repaired once more against the new reference.
repair_timing -setup -setup_margin $setup_margin
repair_early_hold $early_hold_margin
read_constraints
estimate_parasitics -placement
repair_early_hold $early_hold_margin
detailed_placement
check_placement -verbose

# Report timing, clocks and area
estimate_parasitics -placement
report_stage_timing cts $timing_corners
foreach corner $timing_corners {
    report_clock_skew -include_internal_latency -corner $corner >> $build/cts_skew.rpt
    report_clock_latency -include_internal_latency -corner $corner >> $build/cts_skew.rpt
}
report_design_area
report_design_area > $build/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt

save_stage cts
write_def $build/cts.def
