# ONE MODE AT ONE CORNER
# The final netlist with its SPEF, the mode's own constraints and propagated clocks, for the corner in
# $corner (SS, FF or TT) alone. The caller sets mode, corner, session_netlist and session_spef.
source $::env(FLOW_ROOT)/flow/names.tcl
source [file join [file dirname [info script]] corner_libraries.tcl]
read_verilog $session_netlist
link_design $block_top
read_spef $session_spef
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# FREE SPARES
# The names of the spares that spares.py finds free in the session's netlist, as a dict for lookup.
proc free_spares {} {
  set names [dict create]
  foreach name [exec python3 [file join $::session_scripts spares.py] free --netlist $::session_netlist \
      --top $::block_top --platform $::env(FLOW_HOME)/platforms/asap7] {
    dict set names $name 1
  }
  return $names
}
set session_scripts [file dirname [info script]]
