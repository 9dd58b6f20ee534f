source [file dirname [info script]]/setup.tcl

# routed partition without its supply nets, north edge up
read_db $::env(PICTURE_SOURCE)
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
