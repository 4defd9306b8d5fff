source flow/settings.tcl
source flow/location.tcl
source flow/broadcast.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set rows {}
foreach register [broadcast_registers $block] {
  lappend rows [list [$register getName] [sink_count $register]]
}
set over 0
puts [format "%-60s %6s  %s" register sinks status]
foreach row [lsort -integer -decreasing -index 1 $rows] {
  lassign $row name count
  set status pass
  if {$count > $broadcast_limit} {
    set status FAIL
    incr over
  }
  puts [format "%-60s %6d  %s" $name $count $status]
}
if {![llength $rows]} {
  puts "fanout: no register drives into $broadcast_target"
  exit 1
}
puts "fanout: [llength $rows] registers drive into $broadcast_target, $over above $broadcast_limit sink pins"
exit [expr {$over > 0}]
