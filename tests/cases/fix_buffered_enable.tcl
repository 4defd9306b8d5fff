# a buffer between stage 2 of the reset synchronizer and the port enable's gate, placed on the first such gate
set case_stage2 [[[$block findInst {u_reset_sync.stage2_q$_DFF_P_}] findITerm Q] getNet]
set case_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] case_enable_buffer]
set case_net [odb::dbNet_create $block case_enable_net]
foreach iterm [$case_stage2 getITerms] {
  if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
    $case_buffer setLocation {*}[[$iterm getInst] getLocation]
    $iterm disconnect
    $iterm connect $case_net
  }
}
$case_buffer setPlacementStatus PLACED
[$case_buffer findITerm A] connect $case_stage2
[$case_buffer findITerm X] connect $case_net
