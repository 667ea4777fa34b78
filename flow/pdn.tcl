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
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 2.0 -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4.0}]

    # Add a second pair between the mesh lines, over the whole core or only over the north-east macros
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_block] getDefUnits]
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
    set mesh_west [expr {$dense_mesh_everywhere ? 0.0 : $macro_west}]
    set mesh_south [expr {$dense_mesh_everywhere ? 0.0 : $macro_south}]
    # Take every pair that fits inside the core, so that the band above the last M8 line of the mesh gets one too
    set first_x [expr {(floor($mesh_west / $mesh_pitch) + 0.75) * $mesh_pitch}]
    set first_y [expr {(floor($mesh_south / $mesh_pitch) + 0.75) * $mesh_pitch}]
    set pair [expr {2 * $dense_mesh_width + 2.0}]
    add_pdn_stripe -grid core -layer M8 -width $dense_mesh_width -spacing 2.0 -pitch $mesh_pitch -offset $first_y \
        -number_of_straps [expr {int(ceil(($core_height - $first_y - $pair) / $mesh_pitch))}]
    add_pdn_stripe -grid core -layer M9 -width $dense_mesh_width -spacing 2.0 -pitch $mesh_pitch -offset $first_x \
        -number_of_straps [expr {int(ceil(($core_width - $first_x - $pair) / $mesh_pitch))}]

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

    # Feed each slice's pin straps at its centre column, one M7 strap of each rail either side of it.
    # The drop analysis draws a block's current at the point of each pin strap nearest the block's centre.
    if {$slice_feed_width > 0} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne "mod_slice"} { continue }
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set gap 0.192
            set vdd_centre [expr {$centre - $gap / 2.0 - $slice_feed_width / 2.0 - [$core xMin] / double($dbu)}]
            add_pdn_stripe -grid core -layer M7 -width $slice_feed_width -spacing $gap \
                -pitch [expr {2 * ($slice_feed_width + $gap)}] -offset $vdd_centre -number_of_straps 1 -nets {VDD VSS}
        }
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
