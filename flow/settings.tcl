set design srch
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "build/synth"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl
set site CoreSite
set site_width 0.48
set row_height 3.78
set manufacturing_grid 0.005
set macro_pattern RM_IHPSG13_*
set tie_cells {sg13g2_tiehi sg13g2_tielo}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*}

# synthesis
# scan flops come from the layout's own swap, so synthesis maps plain flops only
set synth_dont_use [concat $dont_use_cells {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate*}]

# floorplan
# the outline was frozen with the RTL, at 54% starting utilization and 1.5:1, and no longer follows the netlist.
# The margins keep the core's corner on the site, row and track grids.
set die_area {0 0 1837.44 1232.28}
set core_area {10.08 11.34 1827.36 1220.94}
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_halo 20.0
set north_macros {u_snap0 u_snap1}
set south_west_macros {u_snap2}
set south_east_macros {u_prof0 u_prof1}
set west_pins {s_fe_*}
set east_pins {m_dsp_*}
set south_pins {clk_core rst_n scan_en scan_mode scan_in* scan_out*}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_distance 1.0

# routing layers
set signal_layers Metal2-Metal5
set layer_adjustment 0.3

# power grid
set power_net VDD
set ground_net VSS
set cell_power_pins {^VDD$}
set cell_ground_pins {^VSS$}
set macro_power_pins {^VDD!$ ^VDDARRAY!$}
set macro_ground_pins {^VSS!$}
set rail_layer Metal1
set rail_width 0.44
set macro_strap_layer Metal5
set macro_strap_width 2.2
set macro_strap_pitch 20.16
set macro_strap_offset 5.04
set core_strap_layer TopMetal1
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_offset 13.6

# scan
set scan_chains 16
set scan_twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set clock_pin CLK
set scan_enable_pin SCE
set scan_data_pin SCD
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set synchronizer_pattern *u_reset_sync*
set scan_port_buffer sg13g2_buf_2
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8

# placement
set place_density 0.62
set place_seed 1

# cloning
set broadcast_target u_corr_array
set broadcast_limit 32
set buffer_pattern sg13g2_buf_*
set inverter_pattern sg13g2_inv_*
set clone_inverter sg13g2_inv_2

# clock tree
# clusters of 8 keep every net of the tree within the kit's fanout limit
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set clock_cluster_diameter 120

# timing report
set report_paths 5

# a derivative layout names a settings file of its own, read after these so that its values stand
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
  source $::env(FLOW_OVERRIDES)
}
