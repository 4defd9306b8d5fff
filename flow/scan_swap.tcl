set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet $scan_enable_port]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# odb refuses to swap masters whose pin lists differ, so each flop is made anew under its own name
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm $scan_enable_pin] connect $scan_enable_net
}
puts "scan: [llength $flops] flops swapped for their scan twins"
