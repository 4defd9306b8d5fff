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
set east_ly 0
if {[info exists profile_channel]} {
  # stacked in the south-east corner, each facing north, the lower one into a channel of rows
  set y [expr {$core_ly + $macro_halo}]
  set stack_width 0
  foreach name $south_east_macros {
    set inst [find_macro $macros $name]
    put_macro $inst [expr {$x - [macro_width $inst]}] $y MX
    set y [expr {$y + [macro_height $inst] + $profile_channel}]
    set stack_width [expr {max($stack_width, [macro_width $inst])}]
    set east_ly [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo}]
  }
  set x [expr {$x - $stack_width - 2 * $macro_halo}]
} else {
  foreach name [lreverse $south_east_macros] {
    set inst [find_macro $macros $name]
    set x [expr {$x - [macro_width $inst]}]
    put_macro $inst $x [expr {$core_ly + $macro_halo}] MX
    set x [expr {$x - 2 * $macro_halo}]
  }
}
set gap_lx [expr {[[$south_west getBBox] xMax] / double($dbu) + $macro_halo}]
set gap_ux [expr {$x + $macro_halo}]
puts [format "floorplan: south pin gap %.2f um between halos" [expr {$gap_ux - $gap_lx}]]

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set free_area [expr {$core_width * $core_height}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_lx)}]
  set ly [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_ly)}]
  set ux [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_ux)}]
  set uy [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_uy)}]
  create_blockage -region [list $lx $ly $ux $uy] -inst [$inst getName]
  set free_area [expr {$free_area - ($ux - $lx) * ($uy - $ly)}]
  lappend keepouts [list $lx $ly $ux $uy]
}

# a slot of rows between two halos that is narrower than a channel takes no cells, since the macros on both
# sides block Metal1 to Metal4 and its cells would sit far from their logic
if {[info exists macro_min_channel]} {
  foreach first $keepouts {
    foreach second $keepouts {
      lassign $first lx1 ly1 ux1 uy1
      lassign $second lx2 ly2 ux2 uy2
      set gap_x [expr {$lx2 - $ux1}]
      set gap_y [expr {$ly2 - $uy1}]
      set slot {}
      if {$gap_x > 0 && $gap_x < $macro_min_channel && min($uy1, $uy2) > max($ly1, $ly2)} {
        set slot [list $ux1 [expr {max($ly1, $ly2)}] $lx2 [expr {min($uy1, $uy2)}]]
      } elseif {$gap_y > 0 && $gap_y < $macro_min_channel && min($ux1, $ux2) > max($lx1, $lx2)} {
        set slot [list [expr {max($lx1, $lx2)}] $uy1 [expr {min($ux1, $ux2)}] $ly2]
      }
      if {[llength $slot]} {
        create_blockage -region $slot
        lassign $slot lx ly ux uy
        set free_area [expr {$free_area - ($ux - $lx) * ($uy - $ly)}]
        puts [format "floorplan: slot of %.2f um between halos blocked" [expr {max($gap_x, $gap_y)}]]
      }
    }
  }
}
puts [format "floorplan: free area %.0f um2, synthesized cells fill %.1f%% of it" $free_area \
  [expr {100.0 * $cell_area / $free_area}]]

# pins by edge
set band_ly [expr {$core_ly + 2 * $macro_halo + [macro_height $south_west]}]
set band_uy [expr {$core_uy - 2 * $macro_halo - [macro_height $north_west]}]
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[snap $band_ly]-[snap $band_uy]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[snap [expr {max($band_ly, $east_ly)}]]-[snap $band_uy]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:[snap $gap_lx]-[snap $gap_ux]
# a layout that must keep an earlier release's pins takes their positions from its settings
if {[info exists pin_positions]} {
  foreach position $pin_positions {
    lassign $position name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  }
  puts "floorplan: [llength $pin_positions] pins at the positions that the settings give"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_distance
}

# scan flops
source flow/scan_swap.tcl

write_db $flow_dir/1_floorplan.odb
