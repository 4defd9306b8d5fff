set block [ord::get_db_block]
set inverter_master [[ord::get_db] findMaster $clone_inverter]

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "clone: net $name exists"
  }
  return $net
}

set cloned 0
set clones 0
foreach register [broadcast_registers $block] {
  if {[sink_count $register] <= $broadcast_limit} {
    continue
  }
  incr cloned

  # the repeaters that synthesis and placement put in go, so the sinks can be shared out by place. A sink behind
  # an odd number of inverters keeps its polarity through an inverter of its group.
  set items {}
  set all_repeaters {}
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set base [expr {[[$iterm getMTerm] getName] eq "Q_N"}]
    lassign [sinks_through_repeaters [$iterm getNet]] sinks repeaters
    lappend all_repeaters {*}$repeaters
    foreach entry $sinks {
      lassign $entry sink parity
      lappend items [list [list $sink [expr {$base ^ $parity}]] {*}[iterm_location $sink]]
    }
  }
  remove_repeaters $all_repeaters
  # one pin of each group is left for the scan chain, which stitching adds to the Q net
  set groups [split_by_location $items [expr {$broadcast_limit - 1}]]

  # the register drives the first group, and a copy beside each other group drives that one
  set name [$register getName]
  set master [$register getMaster]
  set number 0
  foreach group $groups {
    if {$number == 0} {
      set driver $register
    } else {
      set driver [odb::dbInst_create $block $master ${name}_clone$number]
      foreach iterm [$register getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      incr clones
    }
    lassign [group_centre $group] x y
    if {$number > 0} {
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
    }
    set true_net [[$driver findITerm Q] getNet]
    if {$true_net eq "NULL"} {
      set true_net [new_net ${name}_q$number]
      [$driver findITerm Q] connect $true_net
    }
    set inverted_net NULL
    foreach item $group {
      lassign [lindex $item 0] sink inverted
      $sink disconnect
      if {!$inverted} {
        $sink connect $true_net
        continue
      }
      if {$inverted_net eq "NULL"} {
        set inverted_net [new_net ${name}_qn$number]
        set inverter [odb::dbInst_create $block $inverter_master ${name}_inverter$number]
        [$inverter findITerm A] connect $true_net
        [$inverter findITerm Y] connect $inverted_net
        $inverter setLocation $x $y
        $inverter setPlacementStatus PLACED
      }
      $sink connect $inverted_net
    }
    incr number
  }
}
puts "clone: $cloned registers broadcast to more than $broadcast_limit sink pins, $clones copies made"
