proc is_register {inst} {
  global scan_twins
  set master [[$inst getMaster] getName]
  expr {[dict exists $scan_twins $master] || $master in [dict values $scan_twins]}
}

proc is_inverter {inst} {
  global inverter_pattern
  string match $inverter_pattern [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  global buffer_pattern
  expr {[string match $buffer_pattern [[$inst getMaster] getName]] || [is_inverter $inst]}
}

proc in_target {inst} {
  global broadcast_target
  set name [$inst getName]
  expr {[string match "${broadcast_target}.*" $name] || [string match "${broadcast_target}/*" $name]}
}

# the clock and the scan pins carry no broadcast
proc signal_inputs {inst} {
  global clock_pin scan_enable_pin scan_data_pin
  set found {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni [list $clock_pin $scan_enable_pin $scan_data_pin]} {
      lappend found $iterm
    }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# registers outside the target whose data reach the target's named cells (registers and clock gates) through logic
proc broadcast_registers {block} {
  set pending {}
  foreach inst [$block getInsts] {
    if {[in_target $inst]} {
      lappend pending {*}[signal_inputs $inst]
    }
  }
  set seen [dict create]
  set found [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      if {![in_target $inst]} {
        dict set found [$inst getName] $inst
      }
      continue
    }
    lappend pending {*}[signal_inputs $inst]
  }
  dict values $found
}

# sink pins that a net reaches through buffers and inverters, each with its parity, and the repeaters passed
proc sinks_through_repeaters {net} {
  set sinks {}
  set repeaters {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        foreach output [output_nets $inst] {
          lappend nets [list $output [expr {$parity ^ [is_inverter $inst]}]]
        }
      } else {
        lappend sinks [list $iterm $parity]
      }
    }
  }
  list $sinks $repeaters
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc sink_count {inst} {
  set count 0
  foreach net [output_nets $inst] {
    incr count [llength [lindex [sinks_through_repeaters $net] 0]]
  }
  return $count
}

proc remove_repeaters {repeaters} {
  foreach repeater [lsort -unique $repeaters] {
    set nets [output_nets $repeater]
    odb::dbInst_destroy $repeater
    foreach net $nets {
      if {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $net
      }
    }
  }
}
