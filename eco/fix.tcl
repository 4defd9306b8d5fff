source flow/settings.tcl
source flow/broadcast.tcl
source flow/location.tcl
source eco/settings.tcl
source eco/common.tcl

read_db $eco_dir/0_base.odb
source flow/read_corners.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_file
lef_cut_resistances
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $eco_dir/reports
set summary [open $eco_dir/reports/change.rpt w]

# start state
remove_fillers
hold_cells
record_pins

if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

global_route -start_incremental

# registers by their RTL name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    regsub {\$.*} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "fix: no register $name in the layout"
  }
  dict get $::registers $name
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "fix: [$inst getName]/$pin has no net"
  }
  return $net
}

# a new gate at the given point, with its inputs on the nets given and its output on a new net of its own name
set added {}
proc add_gate {master name output inputs point} {
  global block db added
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "fix: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "fix: could not create $name"
  }
  $inst setLocation {*}[lmap value $point {expr {int($value)}}]
  $inst setPlacementStatus PLACED
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $output] connect $net
  lappend added $inst
  return $net
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Ec/Io scale
# The entry register takes the old sum plus 8, so that its constant 25 becomes 33. For every value of the peak and
# slot power registers the old sum lies from -199 to 217, so bits 9 and 8 are equal except in the zero code, -512
# (bits 9 and 8 read 10), which passes unchanged. Adding 8 then clears bits 9 and 8 where bits 7 to 3 carry out and
# keeps them elsewhere, which leaves the two late bits one gate from their flops. Bits 2 to 0 keep their nets.
set flops {}
set bit_nets {}
for {set bit 0} {$bit < 10} {incr bit} {
  set flop [register u_ecio.entry_ecio_q\[$bit\]]
  lappend flops [list $flop {*}[centre $flop]]
  lappend bit_nets [[$flop findITerm D] getNet]
}
set point [group_centre $flops]
lassign [lrange $bit_nets 3 9] d3 d4 d5 d6 d7 d8 d9
set zero_code [add_gate sg13g2_nor2b_1 u_ecio.eco_zero_code Y [list A $d8 B_N $d9] $point]
set carry5 [add_gate sg13g2_and2_1 u_ecio.eco_carry5 X [list A $d3 B $d4] $point]
set carry6 [add_gate sg13g2_and3_1 u_ecio.eco_carry6 X [list A $d3 B $d4 C $d5] $point]
set carry7 [add_gate sg13g2_and4_1 u_ecio.eco_carry7 X [list A $d3 B $d4 C $d5 D $d6] $point]
set keep_high [add_gate sg13g2_nand2_1 u_ecio.eco_keep_high Y [list A $carry7 B $d7] $point]
set sums [list \
  [add_gate sg13g2_nor2_1 u_ecio.eco_sum3 Y [list A $d3 B $zero_code] $point] \
  [add_gate sg13g2_xor2_1 u_ecio.eco_sum4 X [list A $d4 B $d3] $point] \
  [add_gate sg13g2_xor2_1 u_ecio.eco_sum5 X [list A $d5 B $carry5] $point] \
  [add_gate sg13g2_xor2_1 u_ecio.eco_sum6 X [list A $d6 B $carry6] $point] \
  [add_gate sg13g2_xor2_1 u_ecio.eco_sum7 X [list A $d7 B $carry7] $point] \
  [add_gate sg13g2_and2_1 u_ecio.eco_sum8 X [list A $d8 B $keep_high] $point] \
  [add_gate sg13g2_and2_1 u_ecio.eco_sum9 X [list A $d9 B $keep_high] $point]]
foreach item [lrange $flops 3 9] net $sums {
  move_load [[lindex $item 0] findITerm D] $net
}
note "ecio: entry_ecio_q\[9:3\] take the sum plus 8 through [llength $added] new gates"

# port enable
# The ports open only while stages 2, 3 and 4 of the reset synchronizer are all high. Every load of stage 2 other
# than a register is the enable logic of the two port registers, and moves to the new gate's output.
set stages [lmap stage {2 3 4} {register u_reset_sync.stage${stage}_q}]
lassign [lmap inst $stages {output_net $inst Q}] stage2 stage3 stage4
set loads {}
foreach iterm [$stage2 getITerms] {
  if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
    if {[is_repeater [$iterm getInst]]} {
      error "fix: stage 2 of the reset synchronizer drives [[$iterm getInst] getName], a repeater"
    }
    lappend loads $iterm
  }
}
if {![llength $loads]} {
  error "fix: stage 2 of the reset synchronizer drives no enable logic"
}
set point [group_centre [lmap iterm $loads {list $iterm {*}[iterm_location $iterm]}]]
set enable [add_gate sg13g2_and3_1 u_reset_sync.eco_port_enable X [list A $stage2 B $stage3 C $stage4] $point]
foreach iterm $loads {
  move_load $iterm $enable
}
note "port enable: [llength $loads] loads of stage 2 ([join [lmap iterm $loads {[$iterm getInst] getName}] {, }]) take stages 2 to 4 through one gate"

# legal places for the new cells alone, then routing of every net whose pins changed
legalize
global_route -end_incremental
route_changes change

set antenna 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name] && $inst ni $added} {
    incr antenna
  }
}
finish_layout
note "cells added: [llength $added] gates, $antenna antenna cells"
write_views 1_change
close $summary
