source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} \
  $corner]
set view ${design}_${mode}_$corner

read_db $flow_dir/final.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# constraints without the port drivers
# the final SDC drives every input from the slow library's buffer, and the model would add that buffer's delay
# to each arc at every corner, so the driver is left to the integrator's own SDC
set final_sdc [dict get [list func $flow_dir/final.sdc shift $handoff_dir/work/final_shift.sdc] $mode]
set sdc_file $handoff_dir/work/$view.sdc
file mkdir [file dirname $sdc_file]
set source_channel [open $final_sdc]
set target_channel [open $sdc_file w]
foreach line [split [read $source_channel] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target_channel $line
  }
}
close $source_channel
close $target_channel
read_sdc $sdc_file

read_spef $handoff_dir/${design}_$corner.spef

write_timing_model -library_name $view -cell_name $design $handoff_dir/$view.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
