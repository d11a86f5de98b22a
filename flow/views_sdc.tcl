source $::env(FLOW_ROOT)/flow/views_setup.tcl

# CORNERS
# All three corners are loaded, so the reference register that each port budget names is the one
# nearest the mean clock arrival at every corner.
define_corners slow fast typical
foreach corner {slow fast typical} {
  read_corner_liberty $corner $corner
}

read_db $::env(VIEWS_ODB)
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# MODE
set ::clock_tree_built 1
if {$::env(VIEWS_GRADE_SDC) ne ""} {
  read_sdc $::env(VIEWS_GRADE_SDC)
}
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEWS_OUT)
