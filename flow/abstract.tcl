# Block views

source flow/setup.tcl
set view_stage $::env(VIEW_STAGE)
set views $build/$::env(VIEW_DIR)
open_stage $view_stage
file mkdir $views

# Read constraints without port drivers, which would count into every arc of the view
if {$view_stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
if {$view_stage eq "place"} {
    estimate_parasitics -placement
} else {
    extract_for_timing $platform/rcx_patterns.rules
}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "views of %s at %s from %s done in %.1f s" $design $corner $view_stage \
    [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
