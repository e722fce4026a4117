source flow/config.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets cover everything above the rails, so they are left out of both pictures.
set plain {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -width 1000 {*}$plain $::env(PICTURE_PNG)
save_image -width 1000 {*}$plain -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  [file rootname $::env(PICTURE_PNG)]_congestion.png
