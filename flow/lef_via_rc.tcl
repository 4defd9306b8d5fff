source $::platform_dir/setRC.tcl

# cut resistances of the technology LEF, which sign-off's extraction takes
# the platform's settings carry a tenth of them, which flatters every path through a via
set channel [open $::tech_lef]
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
  error "no cut resistance in $::tech_lef"
}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
