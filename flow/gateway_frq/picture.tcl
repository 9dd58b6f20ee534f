source [file dirname [info script]]/setup.tcl

# Cells are drawn only where they span a few pixels, so the die is drawn at 0.1 um a pixel and then scaled
# down to 1200 pixels across.
set stage $::env(STAGE)
read_db $build_dir/$stage.odb
set ::env(QT_QPA_PLATFORM) offscreen
set full $build_dir/${stage}_full.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $full
exec convert $full -resize 1200x $build_dir/${stage}_layout.png
file delete $full
