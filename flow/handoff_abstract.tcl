source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)

read_db $flow_dir/final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# netlist with the fill cells, for layout-against-schematic at the top
write_verilog $handoff_dir/${design}_fill.v
