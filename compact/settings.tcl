# the compact derivative: release 1.1's RTL in a smaller outline, laid out afresh with the flow's scripts

# floorplan
# frozen from the derivative's synthesis (581,158.8 um2 of cells and 609,747.0 um2 of macros) at 1.5:1 and 63.84%
# starting utilization, 295 rows by 3,485 sites; the margins are release 1.0's
set die_area {0 0 1692.96 1137.78}
set core_area {10.08 11.34 1682.88 1126.44}
# the profile macros stand one above the other in the south-east corner, 100 um apart: two halos and 60 um of
# rows for the lower macro's pins, its read registers, hold buffers and tie cells
set profile_channel 100.0
# the north macros stand about 64 um apart, which leaves a slot of rows too narrow for logic
set macro_min_channel 50.0

# timing with the technology LEF's cut resistances, as sign-off extracts
set rc_file flow/lef_via_rc.tcl

# placement
set place_density 0.70

# spare cells, after scan stitching and tie repair
set spare_kinds {
  inv sg13g2_inv_1
  buf sg13g2_buf_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  dff sg13g2_sdfrbp_1
}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_columns 8
set spare_rows 4
set spare_gap_columns 2
set spare_reach 155
