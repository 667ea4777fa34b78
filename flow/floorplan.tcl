# Floorplan

source flow/setup.tcl
source flow/scan.tcl

# Read the synthesized netlist
read_physical
read_libraries $corner
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Round to the site and row grid
proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# Measure masters in microns
proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc size_of {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Return the instances of a master, sorted by name
proc macros_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Fix a macro near a place, with its pins moved onto the routing tracks
proc place_macro_at {inst x y orient} {
    global dbu block
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

    # Start an SRAM on a vertical M5 track, so that the vias up from its west pins stay clear of its supply stripes
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}} {
        set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
        set origin [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $origin}]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$origin + ($x - $origin) / $pitch * $pitch}] $y
    }
    $inst setPlacementStatus FIRM
    lassign [lmap value [$inst getLocation] { expr {$value / double($dbu)} }] x y
    puts [format "macro %-40s %-24s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
    list $x $y
}


# Strip the bit index from a port name
proc base_name {port} {
    regsub {\[\d+\]$} $port {}
}

proc bit_index {port} {
    if {[regexp {\[(\d+)\]$} $port -> index]} {
        return $index
    }
    return -1
}

# Collect the ports of buses and scalars in bit order
proc ports_of {names} {
    global block
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {[base_name $port] eq $name} {
                lappend bits [list [bit_index $port] $port]
            }
        }
        if {![llength $bits]} {
            error "no port named $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ports [lindex $bit 1]
        }
    }
    return $ports
}

# Place one pin on an edge at a distance along it
proc place_pin_beside {port edge layer along} {
    global die_width die_height
    switch $edge {
        west  { set location [list 0 $along] }
        east  { set location [list $die_width $along] }
        north { set location [list $along $die_height] }
        south { set location [list $along 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Spread pins evenly along one edge between two offsets
proc place_edge_pins {edge layer ports from to} {
    set count [llength $ports]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        place_pin_beside $port $edge $layer [expr {$from + ($index + 0.5) * $step}]
        incr index
    }
    puts [format "pins %-5s %4d on %s, %.3f um apart" $edge $count $layer $step]
}

# Keep the cells of some patterns inside a box
proc fence {name patterns box} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts [format "fence %-13s %5d cells in %s" $name $members [lmap value $box { format %.1f $value }]]
}

# Sum the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [area_of $inst]}]
}

if {$design eq "mod_slice"} {

    # Size the die to the aspect, around the core that the synthesized area needs
    set core_area [expr {$cell_area / $utilization}]
    set sum [expr {2 * $core_margin * ($die_aspect + 1)}]
    set root [expr {sqrt($sum ** 2 - 4 * $die_aspect * (4 * $core_margin ** 2 - $core_area))}]
    set die_height [snap [expr {($sum + $root) / (2 * $die_aspect)}] $row_height]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set core_width [snap [expr {$die_aspect * $die_height - 2 * $core_margin}] $site_width]

} else {

    # Stack the slices in a column and size the die twice as tall as wide
    set slices [macros_of mod_slice]
    lassign [size_of [lindex $slices 0]] slice_width slice_height
    set stack_height [expr {4 * $slice_height + 3 * $channel + $north_band + 2 * $core_margin}]
    set row_width [expr {$west_strip + $slice_width + $min_east_column + 2 * $core_margin}]
    set die_height [expr {ceil(max($stack_height, 2 * $row_width) / 0.54) * 0.54}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set core_width [expr {$die_height / 2 - 2 * $core_margin}]
    set east_column [expr {$core_width - $west_strip - $slice_width}]
    set north_band_height [expr {$core_height - 4 * $slice_height - 3 * $channel}]
    if {$east_column < $min_east_column} {
        error "east column of $east_column um is narrower than $min_east_column um"
    }
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "die %.3f x %.3f um" $die_width $die_height]
if {$design ne "mod_slice"} {
    puts [format "east column %.3f um, north band %.3f um" $east_column $north_band_height]
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
puts [format "synthesized area %.1f um2, core %.3f x %.3f um, utilization %.1f %%" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# Make the die, rows and tracks
suppress_message PPL 70
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

if {$design eq "mod_slice"} {

    # Place the threshold tables side by side on the south edge, east of the west band
    set x [expr {$core_llx + $west_band}]
    foreach table [macros_of fakeram_256x64] {
        lassign [size_of $table] width height
        place_macro_at $table [snap $x $site_width] $core_lly R0
        set x [expr {$x + $width + $table_gap}]
    }
    set tables_east $x

    # Place the descriptor macros in two columns on the east edge, pins facing west
    set banks [macros_of fakeregfile_128x64]
    lassign [size_of [lindex $banks 0]] width height
    set east_x [snap_down [expr {$core_urx - $width}] $site_width]
    set west_x [snap_down [expr {$east_x - $width - $column_gap}] $site_width]
    set north_y [snap_down [expr {$core_ury - $height}] $row_height]
    set spots [list [list $west_x $north_y] [list $east_x $north_y] \
                   [list $west_x $core_lly] [list $east_x $core_lly]]
    foreach macro $banks spot $spots {
        place_macro_at $macro {*}$spot R0
    }

    # Place pins by edge in bit order, the ring between the tables and the descriptor macros
    set edge_span(west) [list $core_lly $core_ury]
    set edge_span(east) [list $core_lly $core_ury]
    set edge_span(north) [list $tables_east [expr {$west_x - $column_gap}]]
    set edge_span(south) $edge_span(north)
    foreach edge {west east north south} {
        set ports [ports_of $pin_ports($edge)]
        lassign $edge_span($edge) from to
        if {$edge in {west east}} {
            set ports [lreverse $ports]
        }
        place_edge_pins $edge $pin_layer($edge) $ports $from $to
    }

} else {

    # Stack the slices from the south, with a strip of rows along the west edge for the port buffers
    set y $core_lly
    foreach slice [lreverse $slices] {
        place_macro_at $slice [snap [expr {$core_llx + $west_strip}] $site_width] [snap $y $row_height] R0
        set y [expr {$y + $slice_height + $channel}]
    }

    # Put the template macros in the north-east corner and the counters west of them, all pins facing west
    set x $core_urx
    set gap 0.0
    set macro_south $core_ury
    foreach macro [concat [lreverse [macros_of fakeram7_64x256]] [lreverse [macros_of fakeregfile_128x64]]] {
        lassign [size_of $macro] width height
        lassign [place_macro_at $macro [snap_down [expr {$x - $gap - $width}] $site_width] \
                     [snap_down [expr {$core_ury - $height}] $row_height] R0] x y
        set macro_south [expr {min($macro_south, $y)}]
        set gap [expr {[[$macro getMaster] getName] eq "fakeram7_64x256" ? $template_gap : $counter_gap}]
    }
    set west_macro $x

    # Keep cells out of a strip in front of the counters' pins, which face the crowded north band.
    # The blockage is soft, because the row-end caps of the halo lie under it.
    foreach macro [macros_of fakeregfile_128x64] {
        set box [$macro getBBox]
        set keepout [odb::dbBlockage_create $block [expr {[$box xMin] - round($pin_keepout * $dbu)}] [$box yMin] \
                         [$box xMin] [$box yMax]]
        $keepout setSoft
    }

    # Place each pipe's pins straight west of its slice's pins
    set placed 0
    foreach slice $slices {
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [base_name [[$iterm getMTerm] getName]] ni $slice_west_ports} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set box [$iterm getBBox]
                set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                place_pin_beside [$bterm getName] west $pin_layer(west) $along
                incr placed
            }
        }
    }
    puts "pins west  $placed beside the slices"

    # Bring clk_core in at the north end of the trunk between the slice column and the east column
    set slice_east [expr {$core_llx + $west_strip + $slice_width}]
    set trunk_x [snap [expr {$slice_east + $halo_x + $link_region_width / 2.0}] $site_width]
    place_pin_beside clk_core north $pin_layer(north) $trunk_x
    puts [format "pins clk_core on the north edge at x %.3f" $trunk_x]

    # Place the other north pins west of the macros, and egress on the east edge below them
    set edge_span(north) [list $core_llx [expr {$west_macro - $halo_x}]]
    set edge_span(east) [list [expr {$core_ury - $egress_share * $core_height}] [expr {$macro_south - $halo_y}]]
    set pin_ports(north) [lsearch -all -inline -not -exact $pin_ports(north) clk_core]
    foreach edge {north east} {
        set ports [ports_of $pin_ports($edge)]
        lassign $edge_span($edge) from to
        if {$edge eq "east"} {
            set ports [lreverse $ports]
        }
        place_edge_pins $edge $pin_layer($edge) $ports $from $to
    }

    # Fence each slice's first link stage beside the slice's east edge
    set link_x [expr {$core_llx + $west_strip + $slice_width + $halo_x}]
    foreach slice $slices {
        regexp {(\d+)$} [$slice getName] -> pipe
        set box [$slice getBBox]
        fence link${pipe}_first "u_link${pipe}_first.*" [list $link_x [expr {[$box yMin] / double($dbu)}] \
            [expr {$link_x + $link_region_width}] [expr {[$box yMax] / double($dbu)}]]
    }

    # Fence the egress output register along the egress pins, leaving its ready register free,
    # because that one stalls the whole header pipeline
    set band_south [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu) + $halo_y}]
    fence egress "u_egress_output.egr_*" [list [expr {$core_urx - $egress_region_width}] [lindex $edge_span(east) 0] \
                                          $core_urx [expr {min([lindex $edge_span(east) 1], $band_south)}]]
}

# Cut rows around macros and insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Swap flops for scan flops
scan_swap_flops

save_stage floorplan
