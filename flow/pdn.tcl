# Power grid

source flow/setup.tcl
open_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "mod_slice"} {

    # Rails and straps, with the M5 and M6 straps as the block's supply pins
    define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    # Drop the M5 straps onto every macro's M4 supply pins
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_connect -grid macros -layers {M4 M5}

} else {

    # Rails, straps over the top's own rows, and the M8 and M9 mesh
    define_pdn_grid -name core -voltage_domains CORE -pins {M9}
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset 1.0
    # M8 and M9 mesh at the deck's widest straps and closest spacing, the rails alternating. M9 puts a
    # strap of each rail 1.667 um either side of each bump column, so that every 16 um pad covers two
    # straps of its rail; the bump columns stand on the slices' centre column, where the drop analysis
    # draws each slice's current.
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set core_x [expr {[$core xMin] / double($dbu)}]
    set m9_pitch [expr {2 * ($mesh_width + $m9_gap)}]
    set m9_offset [expr {fmod($bump_column_x - $mesh_width / 2.0 - $m9_gap / 2.0 - $core_x, $m9_pitch)}]
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $m8_gap \
        -pitch [expr {2 * ($mesh_width + $m8_gap)}] -offset $m8_offset -nets {VDD VSS}
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $m9_gap \
        -pitch $m9_pitch -offset $m9_offset -nets {VDD VSS}

    # Find the north-east macros
    set macro_west 1e9
    set macro_south 1e9
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in {fakeram7_64x256 fakeregfile_128x64}} {
            set box [$inst getBBox]
            set macro_west [expr {min($macro_west, ([$box xMin] - [$core xMin]) / double($dbu))}]
            set macro_south [expr {min($macro_south, ([$box yMin] - [$core yMin]) / double($dbu))}]
        }
    }
    set core_width [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]

    # Put M6 and M7 straps halfway between the regular ones over the north-east macros. A counter macro
    # draws a sixth of the top's power through 8 x 34 um, and the vias from M5 up to M7 there set its drop.
    set band_y [expr {(floor(($macro_south - 0.513) / $strap_pitch - 0.5) + 0.5) * $strap_pitch + 0.513}]
    set band_x [expr {(floor(($macro_west - 1.0) / $m7_pitch - 0.5) + 0.5) * $m7_pitch + 1.0}]
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $band_y \
        -number_of_straps [expr {int(($core_height - $band_y - 0.672) / $strap_pitch) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $m7_pitch -offset $band_x \
        -number_of_straps [expr {int(($core_width - $band_x - 1.28) / $m7_pitch) + 1}]

    # Connect the layers; the wider via pitch keeps the cut spacing rules above M6
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

    # Reach the slices' M6 pins from the M7 straps
    define_pdn_grid -name slices -voltage_domains CORE -macro -cells {mod_slice} \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

    # Feed each slice's pin straps at its centre column with M7 straps of both rails, alternating.
    # The drop analysis draws a block's current at the point of each pin strap nearest the block's centre.
    set centres {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "mod_slice"} {
            set box [$inst getBBox]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
    set gap 0.192
    set step [expr {$slice_feed_width + $gap}]
    # The innermost pair puts VDD west of the centre and VSS east of it
    set nets [expr {$slice_feed_pairs % 2 ? {VDD VSS} : {VSS VDD}}]
    foreach centre [lsort -real -unique $centres] {
        add_pdn_stripe -grid core -layer M7 -width $slice_feed_width -spacing $gap -pitch [expr {2 * $step}] \
            -offset [expr {$centre - ($slice_feed_pairs - 0.5) * $step - $core_x}] \
            -number_of_straps $slice_feed_pairs -nets $nets
    }

    # Drop the M5 straps onto the SRAMs' M4 supply pins
    define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_128x64} \
        -halo [list $halo_x $halo_y $halo_x $halo_y]
    add_pdn_connect -grid macros -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
