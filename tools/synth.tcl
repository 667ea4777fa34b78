# Synthesis script

set top $::env(DESIGN)
set out $::env(OUT_DIR)
set libdir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# Read standard cells at SS, LVT first
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $libdir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read macros and hardened blocks last
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $libdir/$macro.lib
}
foreach view $::env(BLOCK_LIBS) {
    read_liberty $view
}

# Bar cells without a scan twin and those the platform bars
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers so equivalence and signoff can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
foreach block $::env(BLACKBOXES) {
    read_rtl -blackbox $block
}
read_rtl -top $top {*}$files

read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out/synth_stages

# Write netlist and reports
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area >> $out/synth_cells.rpt
report_checks -path_count 10 > $out/synth_timing.rpt
puts "synthesis of $top done"
