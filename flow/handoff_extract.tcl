source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set spef_file $handoff_dir/${design}_$corner.spef

# every corner takes the kit's nominal rules, and the slow and fast corners scale the capacitance by 1.12 and
# 0.88, as the sign-off command's parasitics do
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} $corner]

read_db $flow_dir/final.odb

# cut resistances of the technology LEF
# the database holds the via resistances that the flow's layer RC settings left there, a tenth of the LEF's
set channel [open $tech_lef]
set layer {}
set cut 0
set cut_resistances [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER (\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
    dict set cut_resistances $layer $ohms
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $layer} {
    set layer {}
    set cut 0
  }
}
close $channel
if {[dict size $cut_resistances] == 0} {
  error "extract: no cut resistance in $tech_lef"
}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
puts "extract: cut resistances $cut_resistances"

extract_parasitics -ext_model_file $extraction_rules
write_spef $spef_file.raw

# corner scale of the capacitance, in the SPEF's own unit
set channel [open $spef_file.raw]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "extract: no *C_UNIT 1 PF in $spef_file.raw"
}
set channel [open $spef_file w]
puts -nonewline $channel $text
close $channel
file delete $spef_file.raw
puts "extract: $spef_file with capacitance scaled by $capacitance_scale"
