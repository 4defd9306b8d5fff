set sram_clock_pin A_CLK
# spare cells, whose flops are tied off and never clocked, are left out of the clock figures
set spare_pattern spare_*

# latency of a clock pin at a corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in corner $corner"
  }
  expr {($early + $late) / 2}
}

proc sram_clock_pins {} {
  global sram_clock_pin
  get_pins -hierarchical */$sram_clock_pin
}

# mean, sorted arrivals and the number of spare flops left out
proc flop_mean_arrival {corner} {
  global spare_pattern
  set srams [lmap pin [sram_clock_pins] {get_full_name $pin}]
  set times {}
  set spares 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match $spare_pattern [get_full_name [get_property $pin instance]]]} {
      incr spares
    } elseif {[get_full_name $pin] ni $srams} {
      lappend times [clock_arrival $pin $corner]
    }
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lsort -real $times] $spares
}

# insertion delay of the flops, and the lead of each SRAM over their mean, at every corner
proc report_insertion {file} {
  global spare_pattern
  set channel [open $file w]
  foreach corner {slow fast} {
    lassign [flop_mean_arrival $corner] mean times spares
    puts $channel [format "%s: %d flops, insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $corner \
      [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach pin [sram_clock_pins] {
      set time [clock_arrival $pin $corner]
      puts $channel [format "%s: %s at %.3f ns, lead %.3f ns" $corner [get_full_name $pin] $time [expr {$mean - $time}]]
    }
  }
  puts $channel "spare flops ($spare_pattern) left out: $spares"
  close $channel
}
