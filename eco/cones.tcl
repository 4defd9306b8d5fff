source flow/settings.tcl
source flow/broadcast.tcl
source eco/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
source flow/read_kit.tcl
read_verilog $eco_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]

# a net seen through buffers, back to the net that the first other cell or port drives
proc root_net {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match $::buffer_pattern [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# the enable of each new gate, copied from the resynthesized netlist as cells between registers and ports
set channel [open $eco_dir/cones.tcl w]
foreach {gate_name registers} $eco_gates {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "cones: no $gate_name in the resynthesized netlist"
  }
  set ids [dict create]
  set cells {}
  set leaves {}
  set output [root_net [[$gate findITerm GATE] getNet]]
  set pending [list $output]
  dict set ids [$output getName] n0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set id [dict get $ids [$net getName]]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
      if {[llength $ports] != 1} {
        error "cones: $gate_name reaches [$net getName], which no cell or single input drives"
      }
      lappend leaves [list $id port [lindex $ports 0]]
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
      regsub {\$.*} [$inst getName] "" register
      lappend leaves [list $id register $register [[$driver getMTerm] getName]]
      continue
    }
    if {[[$inst getMaster] isBlock] || $master eq $clock_gate_cell} {
      error "cones: $gate_name reaches [$inst getName] ($master)"
    }
    set pins [list [[$driver getMTerm] getName] $id]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set input [root_net [$iterm getNet]]
      if {![dict exists $ids [$input getName]]} {
        dict set ids [$input getName] n[dict size $ids]
        lappend pending $input
      }
      lappend pins [[$iterm getMTerm] getName] [dict get $ids [$input getName]]
    }
    lappend cells [list $master $pins]
  }
  puts $channel [list dict set eco_cones $gate_name [dict create cells $cells leaves $leaves]]
  puts "cones: $gate_name enable of [llength $cells] cells from [llength $leaves] registers and ports"
}
close $channel
