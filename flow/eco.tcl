source $::env(FLOW_ROOT)/flow/setup.tcl

# SETTINGS
set eco_input $::env(FLOW_ECO_INPUT)
set fill_cells {}
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

open_stage $eco_input
set_dont_use $dont_use_cells
constrain_with 5_final.spef

# FILL
# The decap cells are no spacers to the placer, so fill goes by master name.
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}

# REPAIR ON EXTRACTED WIRES
# Only new and resized cells may move, so the rest of the routing stands.
set frozen {}
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen $inst
  }
}

global_route -start_incremental
set hold_options {}
run_hook hold_options
repair_timing -setup -hold -hold_margin $hold_margin_eco {*}$hold_options
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
detailed_placement

# Wires of every net on a new or resized cell are torn up, so the router redraws them.
set touched 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets redrawn"
global_route -end_incremental

detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -output_drc 4_eco_drc.rpt
filler_placement $fill_cells
global_connect

write_db 4_eco.odb
write_def 4_eco.def
