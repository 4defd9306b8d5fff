source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set lef_file $handoff_dir/$design.lef

read_db $flow_dir/final.odb
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $lef_file.raw

# antenna figures of the cells' pins, from their LEF text: gate and diffusion areas summed over the layers
set cell_antennas [dict create]
foreach lef $cell_lefs {
  set channel [open $lef]
  set macro {}
  set pin {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO (\S+)} $line -> macro]} {
      set pin {}
    } elseif {$macro ne {} && [regexp {^\s*PIN (\S+)} $line -> pin]} {
      dict set cell_antennas $macro/$pin {gate 0.0 diffusion 0.0}
    } elseif {$pin ne {} && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+(\S+)} $line -> kind area]} {
      set key [expr {$kind eq "GATE" ? "gate" : "diffusion"}]
      dict set cell_antennas $macro/$pin $key [expr {[dict get $cell_antennas $macro/$pin $key] + $area}]
    } elseif {$pin ne {} && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin {}
    }
  }
  close $channel
}
if {[dict size $cell_antennas] == 0} {
  error "abstract: no pins read from $cell_lefs"
}

# antenna figures of the signal pins
# gate area of every cell pin on the port's net, diffusion area of its drivers and of the antenna diodes on it
set gate_areas [dict create]
set diffusion_areas [dict create]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach cell_pin [[$port getNet] getITerms] {
    set master_pin [$cell_pin getMTerm]
    set master [$master_pin getMaster]
    set key [$master getName]/[$master_pin getName]
    if {![dict exists $cell_antennas $key]} {
      error "abstract: $key is in no cell LEF"
    }
    set gate [expr {$gate + [dict get $cell_antennas $key gate]}]
    if {[$master_pin getIoType] in {OUTPUT INOUT} || [$master getType] eq "CORE_ANTENNACELL"} {
      set diffusion [expr {$diffusion + [dict get $cell_antennas $key diffusion]}]
    }
  }
  if {$gate > 0} {
    dict set gate_areas [$port getName] $gate
  }
  if {$diffusion > 0} {
    dict set diffusion_areas [$port getName] $diffusion
  }
}

# the writer's own gate and diffusion lines, if it writes any, give way to these
# a later ANTENNAMODEL statement starts its oxide's model afresh and drops a gate area read before it, so the gate
# area goes after the writer's last OXIDE1 statement where there is one
proc pin_lines {pin lines} {
  global gate_areas diffusion_areas
  set lines [lsearch -all -inline -not -regexp $lines {^\s*ANTENNA(GATE|DIFF)AREA }]
  set use [lsearch -regexp $lines {^\s*USE SIGNAL ;}]
  if {$use < 0} {
    return $lines
  }
  set model [lindex [lsearch -all -regexp $lines {^\s*ANTENNAMODEL OXIDE1 ;}] end]
  if {[dict exists $gate_areas $pin]} {
    set at [expr {$model eq "" ? $use : $model}]
    set lines [linsert $lines [incr at] [format "    ANTENNAGATEAREA %.4f ;" [dict get $gate_areas $pin]]]
  }
  if {[dict exists $diffusion_areas $pin]} {
    set lines [linsert $lines [incr use] [format "    ANTENNADIFFAREA %.4f ;" [dict get $diffusion_areas $pin]]]
  }
  return $lines
}

set source_channel [open $lef_file.raw]
set target_channel [open $lef_file w]
set pin {}
while {[gets $source_channel line] >= 0} {
  if {$pin eq {} && [regexp {^\s*PIN (\S+)} $line -> pin]} {
    set lines [list $line]
    continue
  }
  if {$pin eq {}} {
    puts $target_channel $line
    continue
  }
  lappend lines $line
  if {[regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin} {
    puts $target_channel [join [pin_lines $pin $lines] \n]
    set pin {}
  }
}
close $source_channel
close $target_channel
file delete $lef_file.raw
puts "abstract: gate area on [dict size $gate_areas] pins, diffusion area on [dict size $diffusion_areas]"

# netlist with the fill cells, for layout-against-schematic at the top
write_verilog $handoff_dir/${design}_fill.v
