source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/3_place.def

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal4 Metal5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -width 480 $flow_dir/3_place.png
