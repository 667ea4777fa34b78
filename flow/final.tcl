# Final database and netlist

source flow/setup.tcl
open_stage route

write_def $build/final.def
write_verilog $build/final.v
save_stage final
