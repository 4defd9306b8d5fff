# two flops that follow each other directly in a chain trade places, so every chain keeps its length
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# each flop's scan data connection and its output net
set flops {}
set data_at [dict create]
set by_data [dict create]
set output_of [dict create]
foreach {match name} [regexp -all -indices -inline {\n\s*sg13g2_sdf\S*\s+(\\\S+|\S+)\s*\([^;]*\);} $text] {
  set name [string range $text {*}$name]
  set statement [string range $text {*}$match]
  if {![regexp -indices {\.SCD\(([^()]*)\)} $statement -> data] || ![regexp {\.Q\(([^()]*)\)} $statement -> output]} {
    continue
  }
  set start [expr {[lindex $match 0] + [lindex $data 0]}]
  set end [expr {[lindex $match 0] + [lindex $data 1]}]
  set data [string trim [string range $text $start $end]]
  lappend flops $name
  dict set data_at $name [list $start $end]
  dict lappend by_data $data $name
  dict set output_of $name [string trim $output]
}

# first and second, each loaded by exactly one scan data pin and with no cell between
set pair {}
foreach first $flops {
  set first_output [dict get $output_of $first]
  if {![dict exists $by_data $first_output] || [llength [dict get $by_data $first_output]] != 1} {
    continue
  }
  set second [lindex [dict get $by_data $first_output] 0]
  set second_output [dict get $output_of $second]
  if {![dict exists $by_data $second_output] || [llength [dict get $by_data $second_output]] != 1} {
    continue
  }
  set pair [list $first $second [lindex [dict get $by_data $second_output] 0]]
  break
}
if {$pair eq ""} {
  puts stderr "scan_reordered_netlist: no two flops in $source follow each other directly"
  exit 1
}
lassign $pair first second third

# before, first, second, third becomes before, second, first, third
set before [string range $text {*}[dict get $data_at $first]]
set edits [list $first " [dict get $output_of $second] " $second $before $third " [dict get $output_of $first] "]
set edits [lsort -stride 2 -decreasing -command {apply {{a b} {
  expr {[lindex [dict get $::data_at $a] 0] - [lindex [dict get $::data_at $b] 0]}
}}} $edits]
foreach {name connection} $edits {
  set text [string replace $text {*}[dict get $data_at $name] $connection]
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "scan_reordered_netlist: [string trimleft $first \\] and [string trimleft $second \\] trade places ahead of [string trimleft $third \\]"
