set argv [lassign $argv out_dir sdc_file threads]
set rtl_files $argv
source flow/settings.tcl
file mkdir $out_dir

set_thread_count $threads
read_liberty {*}$slow_libs
set_dont_use -quiet $synth_dont_use
read_lef -tech $tech_lef
read_lef {*}$cell_lefs

read_rtl -top $design -ignore_assertions {*}$rtl_files

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constants
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v

# cell counts
set total 0
set logic 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  incr total
  set area [get_property $cell area]
  if {[get_property $cell is_macro]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || $master in $tie_cells} { continue }
  incr logic
}
set summary [format "cells %d\nlogic_cells %d\ncell_area_um2 %.1f\nmacro_area_um2 %.1f" $total $logic $cell_area $macro_area]
puts $summary
set stream [open $out_dir/counts.txt w]
puts $stream $summary
close $stream
