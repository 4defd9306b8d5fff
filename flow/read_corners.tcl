set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
