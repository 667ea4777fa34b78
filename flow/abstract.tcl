# Block views

source flow/setup.tcl
open_stage place
file mkdir $build/abstract

# Read constraints without port drivers, which would count into every arc of the view
read_sdc $::env(VIEWS_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
}
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
puts [format "views of %s at %s done in %.1f s" $design $corner [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
