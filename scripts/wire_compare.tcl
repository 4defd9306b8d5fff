# routed wire and extracted capacitance of a final layout by unit and by net class, and two such layouts compared

set buffer_masters {^sg13g2_(buf|inv|dlygate)}
set sram_master {^RM_IHPSG13_}
set clock_gate_master {^sg13g2_slgcp}
set scan_pins {SCD SCE}

# total capacitance of each net, in pF
proc read_spef_caps {file} {
  set caps [dict create]
  set names [dict create]
  set channel [open $file]
  set unit 1.0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value scale]} {
      set unit [expr {$value * [dict get {FF 1e-3 PF 1.0} [string toupper $scale]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
      dict set names "*$index" $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net cap]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set caps [string map {\\ {}} $net] [expr {$cap * $unit}]
    }
  }
  close $channel
  if {[dict size $caps] == 0} {
    error "wire_compare: $file holds no net"
  }
  return $caps
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return top
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the register or gate behind buffers and inverters
proc source_of {net} {
  global buffer_masters
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list port [$net getName] ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $buffer_masters $master]} {
      return [list inst [$inst getName] $master]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list inst [$inst getName] $master]
    }
    set net $input
  }
  return [list inst [$inst getName] $master]
}

proc class_of {net source} {
  global sram_master clock_gate_master scan_pins
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  lassign $source kind name master
  if {[regexp $clock_gate_master $master] || ($kind eq "port" && $name eq "clk_core")} {
    return clock
  }
  set driver [driver_of $net]
  set loads 0
  set chain 0
  set enable 0
  set array 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp $sram_master [[$inst getMaster] getName]]} {
      return sram
    }
    incr loads
    switch [[$iterm getMTerm] getName] {
      SCD {incr chain}
      SCE {incr enable}
    }
    if {[string match u_corr_array* [string map {\\ {}} [$inst getName]]]} {
      incr array
    }
  }
  if {$driver ne "" && [regexp $sram_master [[[$driver getInst] getMaster] getName]]} {
    return sram
  }
  if {$loads > 0 && $chain == $loads} {
    return "scan chain"
  }
  if {($loads > 0 && $enable == $loads) || ($kind eq "port" && $name eq "scan_en")} {
    return "scan enable"
  }
  if {$kind eq "port" && [string match scan_* $name]} {
    return "scan chain"
  }
  set unit [unit_of $name]
  if {$unit eq "u_delay_line"} {
    return "delay line"
  }
  if {$array > 0 && $unit ne "u_corr_array"} {
    return broadcast
  }
  return other
}

proc span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}

# one layout: totals by class and unit
if {![info exists ::env(WIRE_COMPARE)]} {
  read_db $::env(WIRE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set caps [read_spef_caps $::env(WIRE_SPEF)]

  # unit of every cell: registers, macros and gates by name, logic and buffers by the first named cell they feed
  set labels [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set unit [unit_of [$inst getName]]
    if {$unit ne "top"} {
      dict set labels $inst $unit
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
      lappend open $inst
    }
  }
  for {set sweep 0} {$sweep < 40 && [llength $open] > 0} {incr sweep} {
    set left {}
    foreach inst $open {
      set found ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[dict exists $labels [$load getInst]]} {
            set found [dict get $labels [$load getInst]]
            break
          }
        }
      }
      if {$found eq ""} {
        lappend left $inst
      } else {
        dict set labels $inst $found
      }
    }
    if {[llength $left] == [llength $open]} {
      break
    }
    set open $left
  }

  set totals [dict create]
  set missing 0
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [expr {[$wire getLength] / double($dbu)}]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set name [string map {\\ {}} [$net getName]]
    if {[dict exists $caps $name]} {
      set cap [dict get $caps $name]
    } else {
      set cap 0.0
      incr missing
    }
    set source [source_of $net]
    set class [class_of $net $source]
    set driver [driver_of $net]
    if {$class eq "clock"} {
      set unit clock_tree
    } elseif {$driver ne "" && [dict exists $labels [$driver getInst]]} {
      set unit [dict get $labels [$driver getInst]]
    } else {
      set unit ports
    }
    # register outputs: span with and without the scan loads
    if {$driver ne "" && [[$driver getInst] findITerm SCD] ne "NULL"} {
      set points {}
      set functional {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y]
        if {[[$iterm getMTerm] getName] ni $scan_pins} {
          lappend functional [list $x $y]
        }
      }
      set key [list registers $unit]
      if {![dict exists $totals $key]} {
        dict set totals $key {0.0 0.0 0}
      }
      lassign [dict get $totals $key] sum_all sum_functional nets
      dict set totals $key [list [expr {$sum_all + [span_of $points] / $dbu}] \
        [expr {$sum_functional + [span_of $functional] / $dbu}] [incr nets]]
    }
    foreach key [list [list class $class] [list unit $unit] {all all}] {
      if {![dict exists $totals $key]} {
        dict set totals $key {0.0 0.0 0}
        dict set totals [list span {*}$key] {0.0 0.0 0}
      }
      lassign [dict get $totals $key] sum_length sum_cap nets
      dict set totals $key [list [expr {$sum_length + $length}] [expr {$sum_cap + $cap}] [incr nets]]
      lassign [dict get $totals [list span {*}$key]] sum_span sum_length
      dict set totals [list span {*}$key] [list [expr {$sum_span + $span}] [expr {$sum_length + $length}] 0]
    }
  }
  if {$missing > 0} {
    error "wire_compare: $missing routed nets have no capacitance in $::env(WIRE_SPEF)"
  }
  # cell count and spread of each unit: mean distance of its cells from their centre
  set members [dict create]
  dict for {inst unit} $labels {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend members $unit [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  dict for {unit points} $members {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $count}]
    set spread [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {
      expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]] / $count}]
    dict set totals [list cells $unit] [list $count $spread 0]
  }

  set channel [open $::env(WIRE_OUT) w]
  dict for {key value} $totals {
    if {[lindex $key 0] eq "span"} {
      set key [list span "[lindex $key 1]:[lindex $key 2]"]
    }
    puts $channel [join [concat $key $value] "\t"]
  }
  close $channel
  puts "wire_compare: [dict get $totals {all all}] (um, pF, nets) in $::env(WIRE_OUT)"
  exit
}

# two layouts side by side
proc read_totals {file} {
  set totals [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
      error "wire_compare: $file: cannot read \"$line\""
    }
    dict set totals [lrange $fields 0 1] [lrange $fields 2 3]
  }
  close $channel
  return $totals
}

lassign $::env(WIRE_COMPARE) first first_file second second_file
set before [read_totals $first_file]
set after [read_totals $second_file]
set added [expr {[lindex [dict get $after {all all}] 0] - [lindex [dict get $before {all all}] 0]}]
puts [format "%-6s %-12s %10s %10s %9s %8s %8s %8s %7s" group name "$first um" "$second um" delta "$first pF" \
  "$second pF" delta share]
set keys [lsort -unique [concat [dict keys $before] [dict keys $after]]]
foreach group {class unit all cells span registers} {
  if {$group eq "registers"} {
    puts [format "\n%-9s %-12s %12s %12s %12s %12s" group name "$first span" "$second span" "$first no scan" \
      "$second no scan"]
  } elseif {$group eq "cells"} {
    puts [format "\n%-6s %-12s %10s %10s %9s %8s %8s %8s" group name "$first" "$second" delta "$first um" \
      "$second um" delta]
  } elseif {$group eq "span"} {
    puts [format "\n%-6s %-17s %12s %12s %12s %12s %7s %7s" group name "$first span" "$second span" \
      "$first wire" "$second wire" "$first /" "$second /"]
  }
  foreach key $keys {
    if {[lindex $key 0] ne $group} {
      continue
    }
    lassign [expr {[dict exists $before $key] ? [dict get $before $key] : {0 0}}] length_a cap_a
    lassign [expr {[dict exists $after $key] ? [dict get $after $key] : {0 0}}] length_b cap_b
    if {$group eq "registers"} {
      puts [format "%-9s %-12s %12.0f %12.0f %12.0f %12.0f" {*}$key $length_a $length_b $cap_a $cap_b]
      continue
    }
    if {$group eq "span"} {
      puts [format "%-6s %-17s %12.0f %12.0f %12.0f %12.0f %7.2f %7.2f" {*}$key $length_a $length_b $cap_a $cap_b \
        [expr {$cap_a / max($length_a, 1.0)}] [expr {$cap_b / max($length_b, 1.0)}]]
      continue
    }
    if {$group eq "cells"} {
      puts [format "%-6s %-12s %10.0f %10.0f %+9.0f %8.0f %8.0f %+8.0f" {*}$key $length_a $length_b \
        [expr {$length_b - $length_a}] $cap_a $cap_b [expr {$cap_b - $cap_a}]]
      continue
    }
    puts [format "%-6s %-12s %10.0f %10.0f %+9.0f %8.2f %8.2f %+8.2f %6.1f%%" {*}$key $length_a $length_b \
      [expr {$length_b - $length_a}] $cap_a $cap_b [expr {$cap_b - $cap_a}] [expr {100.0 * ($length_b - $length_a) / $added}]]
  }
}
