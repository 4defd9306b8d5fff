if {$argc != 2} {
  puts "usage: tclsh scan_order.tcl NETLIST ORDER_FILE"
  exit 2
}
lassign $argv netlist order_path

# cells that pass scan data from A to X, and inverters, which pass it inverted from A to Y
set followed {sg13g2_buf_* sg13g2_dlygate*}
set inverters {sg13g2_inv_*}
set data_pin SCD
set flop_output Q
set in_port scan_in
set out_port scan_out
# the kit's output pin names, which are never loads
set output_pins {X Y Q Q_N L_HI L_LO GCLK}

proc fail {message} {
  puts "scan_order: $message"
  puts "scan_order: FAIL"
  exit 1
}

proc inverter {master} {
  foreach pattern $::inverters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc followed {master} {
  foreach pattern $::followed {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# expected order
if {[catch {open $order_path} file]} {
  fail "cannot read $order_path"
}
set expected [dict create]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set words [split [regsub -all {\s+} [string trim $line] " "] " "]
  if {[lindex $words 0] ne "chain" || ![string is digit -strict [lindex $words 1]] || [llength $words] < 3} {
    fail "$order_path line $line_number is not \"chain N FLOP..\""
  }
  set chain [scan [lindex $words 1] %d]
  if {[dict exists $expected $chain]} {
    fail "$order_path lists chain $chain twice"
  }
  dict set expected $chain [string map {\\ {}} [lrange $words 2 end]]
}
close $file
set chains [dict size $expected]
if {$chains == 0} {
  fail "$order_path lists no chain"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $expected $chain]} {
    fail "$order_path lists $chains chains but not chain $chain"
  }
}

# netlist tokens
if {[catch {open $netlist} file]} {
  fail "cannot read $netlist"
}
set text [read $file]
close $file
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|[0-9]+|\S} $text]
unset text
set count [llength $tokens]
set at 0

proc token {} {
  global tokens at count netlist
  if {$at >= $count} {
    fail "$netlist ends inside a statement"
  }
  set word [lindex $tokens $at]
  incr at
  return $word
}

proc expect {word} {
  set found [token]
  if {$found ne $word} {
    fail "$::netlist: \"$word\" expected, \"$found\" found near token $::at"
  }
}

proc identifier {word} {
  if {[string index $word 0] eq "\\"} {
    return [string range $word 1 end]
  }
  if {![regexp {^[A-Za-z_]} $word]} {
    fail "$::netlist: name expected, \"$word\" found near token $::at"
  }
  return $word
}

# one net, a bit of a bus or a constant, which connects nothing
proc net {} {
  set word [token]
  if {[regexp {^[0-9]+'} $word]} {
    return ""
  }
  set name [identifier $word]
  if {[lindex $::tokens $::at] eq "\["} {
    incr ::at
    set bit [token]
    expect "\]"
    append name "\[$bit\]"
  }
  return $name
}

# a pin's connection, a list of nets with the most significant bit first
proc connection {} {
  if {[lindex $::tokens $::at] eq ")"} {
    return {}
  }
  if {[lindex $::tokens $::at] ne "\{"} {
    return [list [net]]
  }
  incr ::at
  set nets {}
  while 1 {
    lappend nets [net]
    set word [token]
    if {$word eq "\}"} {
      return $nets
    }
    if {$word ne ","} {
      fail "$::netlist: \",\" or \"\}\" expected, \"$word\" found near token $::at"
    }
  }
}

proc alias {net} {
  while {[dict exists $::aliases $net]} {
    set net [dict get $::aliases $net]
  }
  return $net
}

# instances and their connections
set masters [dict create]
set outputs [dict create]
set loads [dict create]
set aliases [dict create]
while {$at < $count} {
  set word [token]
  switch -- $word {
    module - input - output - inout - wire - supply0 - supply1 {
      while {[token] ne ";"} {}
    }
    endmodule {}
    assign {
      set left [net]
      expect =
      set right [net]
      expect ";"
      if {$left ne "" && $right ne ""} {
        dict set aliases $left $right
      }
    }
    default {
      set master $word
      set inst [identifier [token]]
      dict set masters $inst $master
      expect (
      while {[lindex $tokens $at] ne ")"} {
        expect .
        set pin [token]
        expect (
        set nets [connection]
        expect )
        set width [llength $nets]
        foreach net $nets {
          incr width -1
          if {$net eq ""} {
            continue
          }
          set name [expr {[llength $nets] > 1 ? "$pin\[$width\]" : $pin}]
          if {($pin eq "X" && [followed $master]) || ($pin eq "Y" && [inverter $master]) || $pin eq $flop_output} {
            dict set outputs $inst $net
          } elseif {$pin ni $output_pins} {
            dict lappend loads $net [list $inst $name]
          }
        }
        if {[lindex $tokens $at] eq ","} {
          incr at
        }
      }
      expect )
      expect ";"
    }
  }
}
unset tokens
if {[dict size $masters] == 0} {
  fail "$netlist holds no instance"
}

# assigned nets take the loads of their aliases
dict for {net target} $aliases {
  if {[dict exists $loads $net]} {
    foreach load [dict get $loads $net] {
      dict lappend loads [alias $target] $load
    }
  }
}
dict for {inst net} $outputs {
  dict set outputs $inst [alias $net]
}

# scan_out bits by the net that reaches them
set port_bits [dict create]
foreach net [concat [dict keys $loads] [dict keys $aliases] [dict values $outputs]] {
  if {[regexp "^$out_port\\\[(\[0-9\]+)\\\]\$" $net -> bit]} {
    set net [alias $net]
    if {![dict exists $port_bits $net] || $bit ni [dict get $port_bits $net]} {
      dict lappend port_bits $net $bit
    }
  }
}

# the next scan data pin or scan_out port behind a net, through followed cells and inverters; repair may put an
# inverter pair into a scan path, and a load reached through an odd number of inverters is a fault
proc successor {net} {
  set queue [list [list [alias $net] 0]]
  set seen [dict create]
  set flops {}
  set ports {}
  set others {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    if {[dict exists $seen $item]} {
      continue
    }
    dict set seen $item 1
    if {[dict exists $::port_bits $net]} {
      foreach bit [dict get $::port_bits $net] {
        if {$parity} {
          lappend others "$::out_port\[$bit\] inverted"
        } else {
          lappend ports $bit
        }
      }
    }
    if {![dict exists $::loads $net]} {
      continue
    }
    foreach load [dict get $::loads $net] {
      lassign $load inst pin
      set master [dict get $::masters $inst]
      if {$pin eq $::data_pin} {
        if {$parity} {
          lappend others "$master $inst/$pin inverted"
        } else {
          lappend flops $inst
        }
      } elseif {$pin eq "A" && ([followed $master] || [inverter $master])} {
        if {[dict exists $::outputs $inst]} {
          lappend queue [list [dict get $::outputs $inst] [expr {$parity ^ [inverter $master]}]]
        }
      } else {
        lappend others "$master $inst/$pin"
      }
    }
  }
  return [list $flops $ports $others]
}

# trace and compare
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set want [dict get $expected $chain]
  set traced {}
  set problem ""
  set net "$in_port\[$chain\]"
  if {![dict exists $loads [alias $net]]} {
    set problem "$net drives nothing"
  }
  while {$problem eq ""} {
    lassign [successor $net] flops ports others
    set after [expr {[llength $traced] ? "after [lindex $traced end]" : "from $in_port\[$chain\]"}]
    if {[llength $flops] + [llength $ports] > 1} {
      set problem "the chain forks $after into [join [concat $flops [lmap bit $ports {string cat $out_port\[$bit\]}]] {, }]"
    } elseif {[llength $ports]} {
      if {[lindex $ports 0] != $chain} {
        set problem "the chain ends $after at $out_port\[[lindex $ports 0]\]"
      }
      break
    } elseif {[llength $flops] == 0} {
      set problem "the chain stops $after, where only [join [lrange $others 0 2] {, }] load it"
      if {[llength $others] == 0} {
        set problem "the chain stops $after, which loads nothing"
      }
    } else {
      set flop [lindex $flops 0]
      if {$flop in $traced} {
        set problem "the chain returns to $flop $after"
      } elseif {![dict exists $outputs $flop]} {
        lappend traced $flop
        set problem "the chain stops at $flop, whose $flop_output is unconnected"
      } else {
        lappend traced $flop
        set net [dict get $outputs $flop]
      }
    }
  }

  # the first position where the netlist and the order file disagree
  set position 0
  foreach flop $traced {
    if {$position >= [llength $want] || $flop ne [lindex $want $position]} {
      break
    }
    incr position
  }
  if {$position < [llength $traced] || ($problem eq "" && $position < [llength $want])} {
    set found [expr {$position < [llength $traced] ? [lindex $traced $position] : "the end of the chain"}]
    set listed [expr {$position < [llength $want] ? [lindex $want $position] : "the end of the chain"}]
    puts "chain $chain: position [expr {$position + 1}] holds $found in the netlist and $listed in the order file"
    incr failed
  } elseif {$problem ne ""} {
    puts "chain $chain: $problem, after [llength $traced] of [llength $want] flops in order"
    incr failed
  } else {
    puts "chain $chain: [llength $traced] flops in order from $in_port\[$chain\] to $out_port\[$chain\]"
  }
}
if {[dict exists $loads [alias "$in_port\[$chains\]"]]} {
  puts "scan_order: $netlist has $in_port\[$chains\], which $order_path does not list"
  incr failed
}

puts "scan_order: followed [join $followed {, }] from A to X, and [join $inverters {, }] from A to Y in pairs"
if {$failed} {
  fail "$failed of $chains chains differ from $order_path"
}
puts "scan_order: every chain follows $order_path"
