set block [ord::get_db_block]
set db [ord::get_db]

set flops {}
set synchronizer {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $scan_data_pin] ne "NULL" && [is_register $inst]} {
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
    if {[string match $synchronizer_pattern [$inst getName]]} {
      lappend synchronizer $inst
    }
  }
}

# synchronizer first stages, whose Q feeds the D of a later stage
set followers [dict create]
foreach inst $synchronizer {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $synchronizer} {
      dict set followers $inst [$load getInst]
    }
  }
}

# each chain takes a column of equal count, from west to east, and runs north on its west half and back south on
# its east half, so both of its ends lie near the south pins
set count [llength $flops]
set by_x [lsort -real -index 1 $flops]
set order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set column [lrange $by_x $first $last]
  set half [expr {[llength $column] / 2}]
  foreach item [lsort -real -index 2 [lrange $column 0 $half-1]] {
    lappend order [lindex $item 0]
  }
  foreach item [lsort -real -decreasing -index 2 [lrange $column $half end]] {
    lappend order [lindex $item 0]
  }
}

# a first stage is followed by its own second stage, so its Q gains no other load
dict for {first second} $followers {
  set order [lsearch -all -inline -not -exact $order $second]
  set at [lsearch -exact $order $first]
  set order [linsert $order $at+1 $second]
}
set ends {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  set end [expr {$chain * $count / $scan_chains - 1}]
  if {[dict exists $followers [lindex $order $end]]} {
    set before [lindex $order $end-1]
    set order [lreplace $order $end-1 $end-1]
    set order [linsert $order $end+1 $before]
  }
}

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# stitch
set scan_buffer [$db findMaster $scan_port_buffer]
set order_file [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $order $first $last]

  # names as the netlist spells them, without the database's escapes
  set names {}
  foreach inst $members {
    lappend names [string map {\\ {}} [$inst getName]]
  }
  puts $order_file "chain $chain [join $names]"

  set scan_in [$block findBTerm ${scan_in_port}\[$chain\]]
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [output_net $inst Q scan_net[$inst getId]]
  }

  # the tie that held scan_out low goes, and a buffer drives the port from the last flop
  set scan_out [$block findBTerm ${scan_out_port}\[$chain\]]
  set port_net [$scan_out getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[llength [output_nets $tie]] == 0} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer ${scan_out_port}_buffer$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign [centre [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $members] flops"
}
close $order_file
