# Stage setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
source flow/$design.tcl

set stage_start [clock milliseconds]

# Read cell and macro views of the corner
proc read_libraries {corner} {
    global platform blocks
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
        }
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        read_liberty $::env(BLOCKS_DIR)/$block/abstract/${block}_$corner.lib
    }
}

# Read technology, cells, macros and blocks
proc read_physical {} {
    global platform blocks
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef $::env(BLOCKS_DIR)/$block/abstract/$block.lef
    }
}

# Open the previous stage
proc open_stage {name} {
    global build corner
    read_libraries $corner
    read_db $build/$name.odb
}

# Save this stage
proc save_stage {name} {
    global build stage_start
    write_db $build/$name.odb
    puts [format "stage %s done in %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}
