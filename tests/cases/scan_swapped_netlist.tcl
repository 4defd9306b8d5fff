# the first and the last scan data connections of the netlist trade places, which joins two chains' halves; spare
# flops, whose scan data is tied low, are passed over
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set found {}
foreach {match name} [regexp -all -indices -inline {\n\s*sg13g2_sdf\S*\s+(\\\S+|\S+)\s*\([^;]*\);} $text] {
  if {[string match spare_* [string trimleft [string range $text {*}$name] \\]]} {
    continue
  }
  set statement [string range $text {*}$match]
  if {[regexp -indices {\.SCD\(([^()]*)\)} $statement -> data]} {
    lappend found [lmap index $data {expr {[lindex $match 0] + $index}}]
  }
}
if {[llength $found] < 2} {
  puts stderr "scan_swapped_netlist: fewer than two scan data connections in $source"
  exit 1
}
lassign [lindex $found 0] first_start first_end
lassign [lindex $found end] last_start last_end
set first [string range $text $first_start $first_end]
set last [string range $text $last_start $last_end]
set text [string replace $text $last_start $last_end $first]
set text [string replace $text $first_start $first_end $last]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "scan_swapped_netlist: SCD($first) and SCD($last) swapped"
