source [file join [file dirname [info script]] setup.tcl]

set stage $::env(IMAGE_STAGE)
read_db $build_dir/$stage.odb
save_image -resolution 0.15 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} $build_dir/$stage.png
