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

if {$failures > 0} {
  puts "handoff: $failures checks failed"
  exit 1
}
