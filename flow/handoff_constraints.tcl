source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

# as the final stage writes the func mode's: both corners loaded, the tree built, no parasitics yet
read_db $flow_dir/final.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

file mkdir $handoff_dir/work
write_sdc $handoff_dir/work/final_$mode.sdc
