# the first and the last scan data connections of the netlist trade places, which joins two chains' halves
lassign $argv source target
set file [open $source]
set text [read $file]
close $file

set found [regexp -all -indices -inline {\.SCD\(([^()]*)\)} $text]
if {[llength $found] < 4} {
  puts stderr "scan_swapped_netlist: fewer than two scan data connections in $source"
  exit 1
}
lassign [lindex $found 1] first_start first_end
lassign [lindex $found end] last_start last_end
set first [string range $text $first_start $first_end]
set last [string range $text $last_start $last_end]
set text [string replace $text $last_start $last_end $first]
set text [string replace $text $first_start $first_end $last]

set file [open $target w]
puts -nonewline $file $text
close $file
puts "scan_swapped_netlist: SCD($first) and SCD($last) swapped"
