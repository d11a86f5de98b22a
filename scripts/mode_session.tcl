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
