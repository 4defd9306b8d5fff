source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set modes $::env(HANDOFF_MODES)
set corners $::env(HANDOFF_CORNERS)
set failures 0

proc fail {message} {
  global failures
  puts "handoff: FAIL $message"
  incr failures
}

# die and ports of the layout
set channel [open $flow_dir/final.def]
set def_ports {}
set supply_ports {}
set in_pins 0
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die_width [expr {($x1 - $x0) / double($dbu)}]
    set die_height [expr {($y1 - $y0) / double($dbu)}]
    continue
  }
  if {[string match "PINS *" $line]} {
    set in_pins 1
    continue
  }
  if {$in_pins && [regexp {^END PINS} $line]} {
    break
  }
  if {$in_pins && [regexp {^\s*- (\S+) \+ NET} $line -> port]} {
    lappend def_ports $port
  }
  if {$in_pins && [regexp {^\s*- (\S+) .*\+ USE (POWER|GROUND)} $line -> port]} {
    lappend supply_ports $port
  }
}
close $channel
if {![info exists die_width] || [llength $def_ports] == 0} {
  fail "no die area or ports in $flow_dir/final.def"
  exit 1
}

# abstract
set lef_file $handoff_dir/$design.lef
set channel [open $lef_file]
set pin_layers [dict create]
set pin {}
set obstruction_layers {}
set in_obstruction 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*SIZE (\S+) BY (\S+) ;} $line -> lef_width lef_height]} {
    continue
  }
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    dict set pin_layers $pin {}
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
    continue
  }
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$in_obstruction} {
      lappend obstruction_layers $layer
    } elseif {$pin ne {}} {
      dict lappend pin_layers $pin $layer
    }
    continue
  }
  if {$pin ne {} && [regexp "^\\s*END [string map {\[ \\\[ \] \\\]} $pin]\\s*$" $line]} {
    set pin {}
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
}
close $channel

if {![info exists lef_width]} {
  fail "$lef_file has no SIZE"
} elseif {abs($lef_width - $die_width) > $manufacturing_grid / 2 || abs($lef_height - $die_height) > $manufacturing_grid / 2} {
  fail "$lef_file SIZE $lef_width x $lef_height um, die $die_width x $die_height um"
}
set missing [lmap port $def_ports {expr {[dict exists $pin_layers $port] ? [continue] : $port}}]
if {[llength $missing] > 0} {
  fail "[llength $missing] ports without a PIN in $lef_file: [lrange $missing 0 9]"
}
set extra [lmap port [dict keys $pin_layers] {expr {$port in $def_ports ? [continue] : $port}}]
if {[llength $extra] > 0} {
  fail "[llength $extra] PINs in $lef_file that the layout lacks: [lrange $extra 0 9]"
}
set signal_pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
dict for {port layers} $pin_layers {
  set allowed [expr {$port in $supply_ports ? [list $core_strap_layer] : $signal_pin_layers}]
  if {[llength $layers] == 0} {
    fail "PIN $port has no shape"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $allowed} {
      fail "PIN $port on $layer, expected [join $allowed { or }]"
    }
  }
}
if {[llength $obstruction_layers] == 0} {
  fail "$lef_file has no obstructions"
}
if {$failures == 0} {
  puts [format "handoff: %s SIZE %.3f x %.3f um equals the die, %d ports, %d PINs, supplies %s on %s, OBS on %s" \
    [file tail $lef_file] $lef_width $lef_height [llength $def_ports] [dict size $pin_layers] [join $supply_ports /] \
    $core_strap_layer [join [lsort -unique $obstruction_layers] " "]]
}

# antenna figures
# the abstract is read into the database and written out again, so the figures checked are those that the
# chip's antenna check gets, and they must equal the gate and diffusion areas on each port's net in the layout
set cell_figures [dict create]
foreach lef $cell_lefs {
  set channel [open $lef]
  set macro {}
  set pin {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO (\S+)} $line -> macro]} {
      dict set cell_figures $macro class {}
    } elseif {[regexp {^\s*CLASS (.*) ;} $line -> class] && $pin eq {}} {
      dict set cell_figures $macro class $class
    } elseif {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      dict set cell_figures $macro $pin {direction {} gate 0.0 diffusion 0.0}
    } elseif {$pin ne {} && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
      dict set cell_figures $macro $pin direction $direction
    } elseif {$pin ne {} && [regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
      set key [expr {$kind eq "GATE" ? "gate" : "diffusion"}]
      dict set cell_figures $macro $pin $key [expr {[dict get $cell_figures $macro $pin $key] + $area}]
    } elseif {$pin ne {} && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin {}
    }
  }
  close $channel
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lef_file
read_def $flow_dir/final.def
set readback_file $handoff_dir/work/abstract_readback.lef
file mkdir [file dirname $readback_file]
odb::write_lef [[ord::get_db] findLib [file rootname [file tail $lef_file]]] $readback_file

set read_figures [dict create]
set channel [open $readback_file]
set in_macro 0
set pin {}
while {[gets $channel line] >= 0} {
  if {[regexp "^\\s*MACRO $design\\s*$" $line]} {
    set in_macro 1
  } elseif {$in_macro && [regexp {^\s*PIN (\S+)} $line -> pin]} {
    dict set read_figures $pin {}
  } elseif {$pin ne {} && [regexp {^\s*ANTENNA(GATE|DIFF)AREA (\S+)} $line -> kind area]} {
    dict set read_figures $pin [expr {$kind eq "GATE" ? "gate" : "diffusion"}] $area
  } elseif {$pin ne {} && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
    set pin {}
  }
}
close $channel

set block [ord::get_db_block]
set antenna_failures $failures
set gate_pins 0
set diffusion_pins 0
foreach port $def_ports {
  set figures [expr {[dict exists $read_figures $port] ? [dict get $read_figures $port] : {}}]
  if {$port in $supply_ports} {
    if {[dict size $figures] > 0} {
      fail "supply PIN $port has antenna figures $figures"
    }
    continue
  }
  if {[dict size $figures] == 0} {
    fail "PIN $port has no antenna figure as read back from $lef_file"
    continue
  }
  set expected [dict create gate 0.0 diffusion 0.0]
  foreach cell_pin [[[$block findBTerm $port] getNet] getITerms] {
    set macro [[[$cell_pin getInst] getMaster] getName]
    set cell [dict get $cell_figures $macro [[$cell_pin getMTerm] getName]]
    dict set expected gate [expr {[dict get $expected gate] + [dict get $cell gate]}]
    if {[dict get $cell direction] in {OUTPUT INOUT} || [dict get $cell_figures $macro class] eq "CORE ANTENNACELL"} {
      dict set expected diffusion [expr {[dict get $expected diffusion] + [dict get $cell diffusion]}]
    }
  }
  foreach kind {gate diffusion} {
    set read [expr {[dict exists $figures $kind] ? [dict get $figures $kind] : 0.0}]
    if {abs($read - [dict get $expected $kind]) > 0.0001} {
      fail [format "PIN %s %s area %.4f um2 as read back, %.4f um2 on its net in the layout" $port $kind $read \
        [dict get $expected $kind]]
    }
  }
  incr gate_pins [dict exists $figures gate]
  incr diffusion_pins [dict exists $figures diffusion]
}
if {$failures == $antenna_failures} {
  puts [format "handoff: %s reads back with the layout's antenna figures on every signal pin (%d gate, %d diffusion areas), %s" \
    [file tail $lef_file] $gate_pins $diffusion_pins "none on [join $supply_ports /]"]
}

# timing views
set lib_files {}
foreach mode $modes {
  foreach corner $corners {
    lappend lib_files $handoff_dir/${design}_${mode}_$corner.lib
  }
}
foreach lib_file $lib_files {
  set library_name [file rootname [file tail $lib_file]]
  if {![file exists $lib_file]} {
    fail "no view $lib_file"
    continue
  }
  if {[catch {read_liberty $lib_file} message]} {
    fail "$lib_file does not read: $message"
    continue
  }
  set library [sta::find_liberty $library_name]
  if {$library eq "NULL" || [set cell [$library find_liberty_cell $design]] eq "NULL"} {
    fail "$lib_file has no cell $design in library $library_name"
    continue
  }

  set lib_ports {}
  set outputs {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      lappend lib_ports [$bit bus_name]
      if {[sta::liberty_port_direction $bit] eq "output"} {
        lappend outputs [$bit bus_name]
      }
    }
  }
  $iterator finish

  set lib_failures $failures
  set missing [lmap port $def_ports {expr {$port in $lib_ports ? [continue] : $port}}]
  if {[llength $missing] > 0} {
    fail "[llength $missing] ports missing from $lib_file: [lrange $missing 0 9]"
  }
  set clocked {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set role] eq "Reg Clk to Q"} {
      lappend clocked [[$arc_set to] bus_name]
    }
  }
  set unclocked [lmap port $outputs {expr {$port in $clocked ? [continue] : $port}}]
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] outputs without a clock-to-output arc in $lib_file: [lrange $unclocked 0 9]"
  }
  if {$failures > $lib_failures} {
    continue
  }
  puts [format "handoff: %s reads back, %d ports, %d outputs, %d with a clock-to-output arc" \
    [file tail $lib_file] [llength $lib_ports] [llength $outputs] [llength [lsort -unique $clocked]]]
}

# parasitics
# nets with a driver and no load carry no wire, so the extraction leaves them out
set capacitances [dict create]
foreach corner $corners {
  set spef_file $handoff_dir/${design}_$corner.spef
  if {![file exists $spef_file]} {
    fail "no parasitics $spef_file"
    continue
  }
  if {[catch {read_spef -name $corner $spef_file} message]} {
    fail "$spef_file does not read: $message"
    continue
  }
  with_output_to_variable annotation [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation report for $spef_file"
    continue
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin_name]} {
      set net [get_nets -quiet -of_objects [get_pins $pin_name]]
      if {$net eq ""} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $pin_name
      }
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "$spef_file leaves [llength $loaded] loaded drivers and $partial partly unannotated: [lrange $loaded 0 9]"
    continue
  }

  set channel [open $spef_file]
  set unit {}
  set nets 0
  set total 0.0
  while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    } elseif {[regexp {^\*C_UNIT (\S+) (PF|FF)} $line -> value name]} {
      set unit [expr {$value * ($name eq "PF" ? 1.0 : 0.001)}]
    }
  }
  close $channel
  if {$unit eq ""} {
    fail "$spef_file has no *C_UNIT in PF or FF"
    continue
  }
  set total [expr {$total * $unit}]
  dict set capacitances $corner $total
  puts [format "handoff: %s reads back, %d nets, %.3f pF in all (unit %g pF), %d unloaded drivers without parasitics" \
    [file tail $spef_file] $nets $total $unit $unannotated]
}

# wire capacitance by corner
if {[dict size $capacitances] == [llength $corners]} {
  set ordered [lsort -real [dict values $capacitances]]
  if {[dict values $capacitances] ne [lreverse $ordered] || [llength [lsort -unique $ordered]] < [llength $ordered]} {
    set totals [dict map {corner total} $capacitances {format %.3f $total}]
    fail "wire capacitance does not fall from the slow to the fast corner: $totals pF"
  }
} else {
  fail "wire capacitance of [dict size $capacitances] of [llength $corners] corners, no comparison"
}

if {$failures > 0} {
  puts "handoff: $failures checks failed"
  exit 1
}
