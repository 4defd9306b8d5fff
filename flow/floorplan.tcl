source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/read_kit.tcl

read_verilog $synth_dir/$design.v
link_design $design
read_sdc constraints/func.sdc
source $rc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# starting utilization of this netlist in the frozen outline
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[string match $macro_pattern [$master getName]]} {
      lappend macros $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_area core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area

# tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros by master and wrapper name
proc find_macro {macros name} {
  set found {}
  foreach inst $macros {
    if {[string match "*${name}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  return [lindex $found 0]
}

proc snap {value} {
  global manufacturing_grid
  expr {round($value / $manufacturing_grid) * $manufacturing_grid}
}

proc put_macro {inst x y orientation} {
  global dbu
  $inst setOrient $orientation
  $inst setLocation [expr {round([snap $x] * $dbu)}] [expr {round([snap $y] * $dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  global dbu
  expr {double([[$inst getMaster] getWidth]) / $dbu}
}

proc macro_height {inst} {
  global dbu
  expr {double([[$inst getMaster] getHeight]) / $dbu}
}

# north row, pins facing south into the core
set north_west [find_macro $macros [lindex $north_macros 0]]
set north_east [find_macro $macros [lindex $north_macros 1]]
put_macro $north_west [expr {$core_lx + $macro_halo}] \
  [expr {$core_uy - $macro_halo - [macro_height $north_west]}] R0
put_macro $north_east [expr {$core_ux - $macro_halo - [macro_width $north_east]}] \
  [expr {$core_uy - $macro_halo - [macro_height $north_east]}] R0

# south row, pins facing north, with the pin gap between the snapshot and profile macros
set south_west [find_macro $macros [lindex $south_west_macros 0]]
put_macro $south_west [expr {$core_lx + $macro_halo}] [expr {$core_ly + $macro_halo}] MX
set x [expr {$core_ux - $macro_halo}]
foreach name [lreverse $south_east_macros] {
  set inst [find_macro $macros $name]
  set x [expr {$x - [macro_width $inst]}]
  put_macro $inst $x [expr {$core_ly + $macro_halo}] MX
  set x [expr {$x - 2 * $macro_halo}]
}
set gap_lx [expr {[[$south_west getBBox] xMax] / double($dbu) + $macro_halo}]
set gap_ux [expr {$x + $macro_halo}]
puts [format "floorplan: south pin gap %.2f um between halos" [expr {$gap_ux - $gap_lx}]]

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_lx)}]
  set ly [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_ly)}]
  set ux [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_ux)}]
  set uy [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_uy)}]
  create_blockage -region [list $lx $ly $ux $uy] -inst [$inst getName]
}

# pins by edge
set band_ly [expr {$core_ly + 2 * $macro_halo + [macro_height $south_west]}]
set band_uy [expr {$core_uy - 2 * $macro_halo - [macro_height $north_west]}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[snap $band_ly]-[snap $band_uy]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[snap $band_ly]-[snap $band_uy]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:[snap $gap_lx]-[snap $gap_ux]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance

# scan flops
source flow/scan_swap.tcl

write_db $flow_dir/1_floorplan.odb
