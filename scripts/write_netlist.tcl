# Netlist of a layout

source flow/setup.tcl

# Read the layout
read_physical
read_def $::env(NETLIST_DEF)

# Leave out cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

# Write it
file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "netlist of $design written to $::env(NETLIST_OUT)"
