# Layout picture

source flow/setup.tcl
read_physical
read_def $build/$::env(IMAGE_STAGE).def

save_image -resolution $image_resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$::env(IMAGE_STAGE).png
