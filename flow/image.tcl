source [file join [file dirname [info script]] setup.tcl]

read_db $::env(IMAGE_ODB)
save_image -resolution 0.15 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} $::env(IMAGE_PNG)
