set block [ord::get_db_block]
set db [ord::get_db]

# scan_en holds a case value in the mission constraints, where repair leaves its loads alone, so its tree is built
# here from the leaves up, grouped by place within the Liberty fan-out limit
set root [[$block findBTerm $scan_enable_port] getNet]
set buffer_master [$db findMaster $scan_enable_buffer]
lassign [sinks_through_repeaters $root] sinks repeaters
remove_repeaters $repeaters
set level {}
foreach entry $sinks {
  lassign $entry iterm inverted
  if {$inverted} {
    error "scan: [[$iterm getInst] getName] takes $scan_enable_port inverted"
  }
  $iterm disconnect
  $iterm connect $root
  lappend level [list $iterm {*}[iterm_location $iterm]]
}
set depth 0
set buffers 0
while {[llength $level] > $scan_enable_fanout} {
  incr depth
  set next {}
  set index 0
  foreach group [split_by_location $level $scan_enable_fanout] {
    incr index
    set buffer [odb::dbInst_create $block $buffer_master ${scan_enable_port}_buffer${depth}_$index]
    set net [odb::dbNet_create $block ${scan_enable_port}_tree${depth}_$index]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    lassign [group_centre $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    $input connect $root
    lappend next [list $input $x $y]
    incr buffers
  }
  set level $next
}
puts "scan: $scan_enable_port tree of $buffers buffers in $depth levels"
