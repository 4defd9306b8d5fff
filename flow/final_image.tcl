source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/final.def

# macros, cells and the upper wiring; the lower layers only blur a picture this small
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
save_image -width 480 $flow_dir/final.png
