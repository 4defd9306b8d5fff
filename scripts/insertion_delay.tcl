source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl
source flow/clock_arrival.tcl

# corner of the libraries and the parasitics
set corner slow
if {[info exists ::env(LAYOUT_CORNER)] && $::env(LAYOUT_CORNER) ne ""} {
  set corner $::env(LAYOUT_CORNER)
}
set corner_libs [dict create \
  slow $slow_libs \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  puts "insertion_delay: LAYOUT_CORNER is '$corner', slow, typ or fast expected"
  puts "insertion_delay: FAIL"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# The SRAM clock pins may lead the flops' mean by up to 0.5 ns, which the read path takes, and trail it never.
set sram_lead_max 0.5
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# a clock that reaches its sinks through no buffer or inverter has no tree yet
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
  puts "insertion_delay: no port clk_core"
  exit 1
}
lassign [sinks_through_repeaters [$clock_port getNet]] clock_sinks clock_repeaters
if {![llength $clock_repeaters]} {
  puts "insertion_delay: FAIL, no clock tree on clk_core ([llength $clock_sinks] pins hang on the port's net)"
  exit 1
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted ([file tail $::env(LAYOUT_SPEF)])"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# late arrival of the rising edge at every flop and SRAM clock pin
set insertion_limit 2.7
set flops {}
set memories {}
set untimed {}
set spares 0
foreach pin [all_registers -clock_pins] {
  if {[string match $spare_pattern [get_full_name [get_property $pin instance]]]} {
    incr spares
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  if {[string match $macro_pattern [get_property [get_property $pin instance] ref_name]]} {
    lappend memories [list [get_full_name $pin] $arrival]
  } else {
    lappend flops $arrival
  }
}
if {![llength $flops]} {
  puts "insertion_delay: FAIL, no flop clock pin has an arrival"
  exit 1
}

set flop_max [tcl::mathfunc::max {*}$flops]
set flop_min [tcl::mathfunc::min {*}$flops]
set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
set all [concat $flops [lmap memory $memories {lindex $memory 1}]]
set latest [tcl::mathfunc::max {*}$all]
set earliest [tcl::mathfunc::min {*}$all]

puts "clock insertion delay at the $corner corner, propagated clock, late derate, $parasitics"
puts ""
puts [format "%-44s %6s %10s %10s" sinks count "max (ns)" "min (ns)"]
puts [format "%-44s %6d %10.3f %10.3f   mean %.3f" flops [llength $flops] $flop_max $flop_min $flop_mean]
foreach memory [lsort -index 0 $memories] {
  lassign $memory name arrival
  puts [format "%-44s %6d %10.3f %10.3f" $name 1 $arrival $arrival]
}
puts [format "%-44s %6d %10s %10s" "spare flops ($spare_pattern), left out" $spares - -]
puts ""
puts [format "max %.3f ns, min %.3f ns, skew %.3f ns, limit %.1f ns" $latest $earliest [expr {$latest - $earliest}] \
  $insertion_limit]
foreach memory [lsort -index 0 $memories] {
  lassign $memory name arrival
  puts [format "%-44s leads the flops' mean by %.3f ns (%.3f to %.3f)" $name [expr {$flop_mean - $arrival}] \
    [expr {$flop_min - $arrival}] [expr {$flop_max - $arrival}]]
}

set failures 0
foreach memory $memories {
  lassign $memory name arrival
  set lead [expr {$flop_mean - $arrival}]
  if {$lead < 0.0 || $lead > $sram_lead_max} {
    puts [format "%s leads the flops' mean by %.3f ns, outside 0 to %.1f ns" $name $lead $sram_lead_max]
    incr failures
  }
}

# A layout that must drop into a chip built for an earlier release keeps that release's mean arrival.
if {[info exists clock_arrival_reference] && [dict exists $clock_arrival_reference $corner]} {
  set reference [dict get $clock_arrival_reference $corner]
  set move [expr {$flop_mean - $reference}]
  puts [format "flops' mean %.3f ns against the reference %.3f ns, a move of %+.3f ns, limit %.2f ns" $flop_mean \
    $reference $move $clock_arrival_tolerance]
  if {abs($move) > $clock_arrival_tolerance} {
    puts [format "mean arrival moves by %+.3f ns, more than %.2f ns" $move $clock_arrival_tolerance]
    incr failures
  }
}
if {[llength $untimed]} {
  puts "[llength $untimed] clock pins have no arrival, first [lindex $untimed 0]"
  incr failures
}
if {[llength $memories] != [llength [get_cells -quiet -filter "ref_name =~ $macro_pattern"]]} {
  puts "[llength $memories] SRAM clock pins timed, [llength [get_cells -quiet -filter "ref_name =~ $macro_pattern"]] SRAMs"
  incr failures
}
if {$corner eq "slow" && $latest > $insertion_limit} {
  puts [format "insertion delay %.3f ns is above %.1f ns" $latest $insertion_limit]
  incr failures
}
if {$failures} {
  puts "insertion_delay: FAIL"
  exit 1
}
puts "insertion_delay: pass"
exit 0
