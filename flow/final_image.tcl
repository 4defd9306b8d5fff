source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $flow_dir/final.def

save_image -width 960 $flow_dir/final.png
