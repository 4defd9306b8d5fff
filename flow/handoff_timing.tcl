source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C} \
  $corner]

read_db $flow_dir/final.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# constraints without the port drivers
# the final SDC drives every input from the slow library's buffer, and the model would add that buffer's delay
# to each arc at every corner, so the driver is left to the integrator's own SDC
set sdc_file $handoff_dir/work/${design}_$corner.sdc
file mkdir [file dirname $sdc_file]
set source_channel [open $flow_dir/final.sdc]
set target_channel [open $sdc_file w]
foreach line [split [read $source_channel] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target_channel $line
  }
}
close $source_channel
close $target_channel
read_sdc $sdc_file

# parasitics
# the flow extracts once, with the kit's single rule file, so every corner reads the final SPEF
read_spef $flow_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/${design}_$corner.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
