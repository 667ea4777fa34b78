# Layout picture

source flow/setup.tcl
read_physical
read_def $build/$::env(IMAGE_STAGE).def

# Take resolution and file from the caller where given
set resolution $image_resolution
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
set image $build/$::env(IMAGE_STAGE).png
if {[info exists ::env(IMAGE_OUT)]} {
    set image $::env(IMAGE_OUT)
}

save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image
