# Synthesis by unit

# Keep every module with the ports of its text, each built in place with the timing of the whole level
set_keep_hierarchy -all -in_place

source [file join [file dirname [info script]] synth.tcl]
