source flow/settings.tcl
read_db $flow_dir/1_floorplan.odb
source flow/read_kit.tcl

# supply nets
foreach pattern $cell_power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $cell_ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
foreach pattern $macro_power_pins {
  add_global_connection -net $power_net -pin_pattern $pattern -power
}
foreach pattern $macro_ground_pins {
  add_global_connection -net $ground_net -pin_pattern $pattern -ground
}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid with the rails and the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $core_strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width -pitch $core_strap_pitch \
  -offset $core_strap_offset
add_pdn_connect -grid core -layers [list $rail_layer $core_strap_layer]

# sram grid across the macros' Metal4 supply pins
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && [string match $macro_pattern [$master getName]]} {
      lappend sram_masters [$master getName]
    }
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $core_strap_layer]

pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $flow_dir/2_pdn.odb
