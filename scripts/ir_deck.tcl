# Supply network of one net, with a given workload

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give the power-only layers the sheet resistance of M7, since the kit's database leaves them at zero
set sheet [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} { [$tech findLayer $layer] setResistance $sheet }

# Hold every supply net at its voltage
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS) }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# Take each instance's power from the workload, whose names carry no escapes
set names [dict create]
foreach inst [$block getInsts] { dict set names [string map {\\ {}} [$inst getName]] [$inst getName] }
set powers [open $::env(IR_POWERS)]
set count 0
while {[gets $powers line] >= 0} {
    lassign [split $line "\t"] name watts
    if {![dict exists $names $name]} { error "instance $name of the workload is not in the layout" }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
    incr count
}
close $powers
puts "ir_deck: $count instance powers"

# List the hardened blocks' outlines for the landing nodes
set outlines [open $::env(IR_BLOCKS) w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        puts $outlines [join [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
}
close $outlines

# Solve the net at its sources and write its network
analyze_power_grid -net $::env(IR_NET) -vsrc $::env(IR_VSRC) -voltage_file $::env(IR_VOLTAGES)
write_pg_spice -net $::env(IR_NET) -vsrc $::env(IR_VSRC) $::env(IR_DECK)
