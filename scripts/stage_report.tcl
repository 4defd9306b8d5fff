source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/read_kit.tcl
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# the constraints' port budgets follow the tree once ::clock_tree_built is set, so it is set only where a tree
# exists
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL"} {
  puts "stage_report: no port clk_core"
  exit 1
}
lassign [sinks_through_repeaters [$clock_port getNet]] clock_sinks clock_repeaters
set ::clock_tree_built [expr {[llength $clock_repeaters] > 0}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# parasitics
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
  set parasitics "extracted ([file tail $::env(LAYOUT_SPEF)])"
} else {
  source $rc_file
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set stages {
  E1 {u_energy.ring_q*/D u_energy.g_ring*/D u_energy.e1_*/D}
  read {u_energy.prof_rdata_q*/D}
  E2 {u_energy.u_prof*.u_sram/A_DIN*}
}

set period [get_property [get_clocks clk_core] period]
set spread_limit [expr {0.2 * $period}]
puts "energy path at the slow corner, [expr {$::clock_tree_built ? "propagated" : "ideal"}] clock, $parasitics"
puts ""
puts [format "%-6s %10s %12s  %s" stage endpoints "slack (ns)" "worst endpoint"]

set failures 0
set slacks {}
foreach {stage patterns} $stages {
  set pins [get_pins -quiet $patterns]
  set worst ""
  set worst_pin ""
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    puts [format "%-6s %10s %12s  %s" $stage "[llength $pins]" - "no timed endpoint for $patterns"]
    incr failures
    continue
  }
  puts [format "%-6s %10s %+12.3f  %s" $stage "$timed/[llength $pins]" $worst $worst_pin]
  lappend slacks $worst
}

if {[llength $slacks] == [llength $stages] / 2} {
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  puts ""
  puts [format "spread %.3f ns, limit %.3f ns (20%% of %.3f ns)" $spread $spread_limit $period]
  if {$spread > $spread_limit} {
    incr failures
  }
}

if {$failures} {
  puts "stage_report: FAIL"
  exit 1
}
puts "stage_report: pass"
exit 0
