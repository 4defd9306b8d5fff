source flow/settings.tcl
source flow/broadcast.tcl
source flow/clock_arrival.tcl

set clock_port_name clk_core
set clock_gate_cell sg13g2_slgcp_1
set gate_clock_pin CLK
set gate_test_pin SCE

# registers left on the free clock: reason, then the register names (glob) that it covers
set ungated_reasons {
  {reset synchronizer, must clock while the reset is asserted} {
    u_reset_sync.stage*_q
  }
  {strobe, enable or valid bit, loads every cycle} {
    u_parser.cell_entry_q u_parser.filter_entry_q u_parser.list_end_q u_parser.timing_first_q
    u_parser.timing_second_q u_parser.sample_q u_parser.slot_start_q u_parser.slot_end_q u_parser.framing_error_q
    u_capture.write_q u_snapshot.read_q u_snapshot.replay_valid_q
    u_seq.wake_start_q u_seq.report_empty_q u_seq.code_prepare_q u_seq.read_enable_q u_seq.code_load_q
    u_seq.code_step_q u_seq.acc_en_q u_energy.e0_valid_q u_energy.e1_write_q u_energy.e1_store_q
    u_energy.written_valid_q u_energy.peak_valid_q u_ecio.entry_valid_q u_dsp_tx.wake_done_q
  }
  {read pipeline field, loads every cycle beside its valid bit} {
    u_snapshot.read_bank_q u_snapshot.read_align_q u_snapshot.replay_bank_q u_snapshot.replay_align_q
  }
  {state or counter, loads every cycle while its unit works} {
    u_parser.state_q u_parser.tready_q u_parser.count_q u_capture.lane_q u_seq.cycle_q u_seq.read_word_q
    u_codegen.bit_q u_corr_array.head_offset_q
  }
  {one to four control bits, a gate would save little} {
    u_parser.long_slot_q u_parser.mismatch_q u_parser.error_q u_seq.running_q u_seq.cell_active_q
    u_seq.symbol_q u_seq.last_q u_codegen.busy_q u_corr_array.head_valid_q u_corr_array.restart_q
    u_dsp_tx.tvalid_q u_dsp_tx.first_q u_rank.report_q
  }
}

# layout judged, base (release 1.0), eco (releases 1.1 and 2.0) or lp (release 2.1)
# The clock gate ECO moves these three registers behind gates of their own, so their rows hold for the base
# layout alone. Release 2.1's delay line has no input register and so no valid bit for it, and its dump strobe
# and the strobe's copies are clocked only when the strobe changes. A listed row that matches no register fails.
set gating_layout base
if {[info exists ::env(GATING_LAYOUT)]} {
  set gating_layout $::env(GATING_LAYOUT)
}
if {$gating_layout ni {base eco lp}} {
  puts "clock_gating: GATING_LAYOUT is '$gating_layout', base, eco or lp expected"
  puts "clock_gating: FAIL"
  exit 1
}
if {$gating_layout ne "lp"} {
  lappend ungated_reasons {strobe, enable or valid bit, loads every cycle} {u_delay_line.word_valid_q u_seq.dump_q}
}
if {$gating_layout eq "base"} {
  lappend ungated_reasons \
    {not gated in the RTL, though it loads only on cell list words} {u_parser.named_q} \
    {not gated in the RTL, though it loads only on a wake start, an insertion or a pop} {u_rank.valid_q} \
    {not gated in the RTL, though it steps only once in four samples} {u_capture.word_q}
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/read_kit.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

# the port or cell that drives a net through buffers and inverters, and the number of inverters passed
proc net_source {net} {
  set inverters 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list unconnected "" $inverters]
    }
    if {[dict exists $seen [$net getName]]} {
      return [list loop [$net getName] $inverters]
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list undriven [$net getName] $inverters]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list cell [$inst getName] $inverters]
    }
    incr inverters [is_inverter $inst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [list undriven [$inst getName] $inverters]
    }
    set net [$input getNet]
  }
}

# clock gates: free clock at CLK, scan_en at SCE
set gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set name [$inst getName]
  dict set gates $name 0
  lassign [net_source [[$inst findITerm $gate_clock_pin] getNet]] kind source inverters
  if {$kind ne "port" || $source ne $clock_port_name || $inverters % 2} {
    fail "clock gate $name takes its clock from $kind $source through $inverters inverters"
  }
  lassign [net_source [[$inst findITerm $gate_test_pin] getNet]] kind source inverters
  if {$kind ne "port" || $source ne $scan_enable_port || $inverters % 2} {
    fail "clock gate $name takes its test enable from $kind $source through $inverters inverters"
  }
}
if {[dict size $gates] == 0} {
  fail "no $clock_gate_cell in the layout"
}

# the clock at every register and SRAM clock pin
set flops 0
set latches 0
set gated 0
set spares 0
set free_groups [dict create]
set memories {}
set level_sensitive [lmap cell [all_registers -cells -level_sensitive] {get_full_name $cell}]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[string match $spare_pattern $name]} {
    incr spares
    continue
  }
  lassign [net_source [$iterm getNet]] kind source inverters
  if {$kind eq "cell" && [dict exists $gates $source]} {
    set clock "gate $source"
  } elseif {$kind eq "port" && $source eq $clock_port_name} {
    set clock free
  } else {
    fail "[get_full_name $pin] is clocked from $kind $source"
    continue
  }
  if {$inverters % 2} {
    fail "[get_full_name $pin] takes an inverted clock"
  }

  if {[[$inst getMaster] isBlock]} {
    lappend memories [list [get_full_name $pin] $clock]
    continue
  }
  if {[get_full_name [get_property $pin instance]] in $level_sensitive} {
    incr latches
  } else {
    incr flops
  }
  if {$clock ne "free"} {
    incr gated
    dict incr gates $source
    continue
  }

  # group: bit indices, synthesis suffixes and clone numbers dropped
  set group [string map {\\ ""} $name]
  set group [lindex [split $group "\$"] 0]
  regsub -all {\[[0-9]+\]} $group "" group
  regsub {_clone[0-9]+$} $group "" group
  if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $group]} {
    fail "register name $name not understood"
    continue
  }
  dict incr free_groups $group
}

set registers [expr {$flops + $latches}]
if {$registers == 0} {
  fail "no flop or latch"
}
set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {[llength $memories] != $macros} {
  fail "[llength $memories] SRAM clock pins found for $macros SRAMs"
}
dict for {name count} $gates {
  if {$count == 0 && ![llength [lsearch -all -index 1 $memories "gate $name"]]} {
    fail "clock gate $name clocks no register"
  }
}

# reasons for the free groups
set rows {}
set listed_hits [dict create]
dict for {group count} $free_groups {
  set reason ""
  foreach {text patterns} $ungated_reasons {
    foreach pattern $patterns {
      if {[string match $pattern $group]} {
        set reason $text
        dict incr listed_hits $pattern $count
        break
      }
    }
    if {$reason ne ""} {
      break
    }
  }
  if {$reason eq ""} {
    set reason "FAIL no reason listed"
    fail "$group is on the free clock with no reason listed ($count [expr {$count == 1 ? "flop" : "flops"}])"
  }
  lappend rows [list $group $count $reason]
}
foreach {text patterns} $ungated_reasons {
  foreach pattern $patterns {
    if {![dict exists $listed_hits $pattern]} {
      fail "$pattern is listed on the free clock but matches no register there"
    }
  }
}

set free [expr {$registers - $gated}]
set share [expr {$registers ? 100.0 * $gated / $registers : 0.0}]
puts "clock gating of $clock_port_name in [file tail $::env(LAYOUT_DEF)] ($gating_layout layout), through buffers and\
  inverters"
puts ""
puts [format "%-34s %6d" "flops" $flops]
puts [format "%-34s %6d" "latches" $latches]
puts [format "%-34s %6d  %.2f%%" "behind a clock gate" $gated $share]
puts [format "%-34s %6d  %.2f%%" "on the free clock" $free [expr {100.0 - $share}]]
puts [format "%-34s %6d  test enable $scan_enable_port" "clock gates ($clock_gate_cell)" [dict size $gates]]
puts [format "%-34s %6d" "spare flops ($spare_pattern), left out" $spares]
puts ""
puts [format "%-44s %6s  %s" "register on the free clock" flops reason]
foreach row [lsort -index 0 $rows] {
  puts [format "%-44s %6d  %s" {*}$row]
}
puts ""
puts [format "%-44s %s" "SRAM clock pin" clock]
foreach memory [lsort -index 0 $memories] {
  puts [format "%-44s %s" {*}$memory]
}
if {![llength $memories]} {
  puts "none"
}

if {[llength $failures]} {
  puts ""
  set shown 50
  foreach message [lrange $failures 0 $shown-1] {
    puts "FAIL $message"
  }
  if {[llength $failures] > $shown} {
    puts "FAIL and [expr {[llength $failures] - $shown}] more"
  }
  puts "clock_gating: FAIL"
  exit 1
}
puts ""
puts "clock_gating: pass, [format %.2f $share]% of $registers flops behind a clock gate"
exit 0
