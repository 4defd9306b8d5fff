set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]

# new clock gates: gate instance, then the registers that move behind it
set eco_gates {
  u_parser.u_gate_named.u_icg u_parser.named_q
  u_rank.u_gate_valid.u_icg u_rank.valid_q
  u_capture.u_gate_word.u_icg u_capture.word_q
}
set clock_gate_cell sg13g2_slgcp_1
set clock_leaf_buffer sg13g2_buf_4
set clock_gate_buffer sg13g2_buf_8
set clock_fanout 8

# the gated flops must land within this of the other flops' mean arrival at the slow corner
set arrival_tolerance 0.1
# taps are sought among the tree's nets driven within this distance of the gate, in um
set tap_radius 250

# spare cells: kind and master, then the cluster grid over the logic band and one cluster in the south pin gap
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
set spare_band {200 1010}
set spare_extra {{872 110}}
set spare_reach 155

# repair
# release 1.0 was signed off with 0.073 ns of hold slack at the fast corner, and the change keeps that margin
set eco_setup_margin 0.05
set eco_hold_margin 0.07
