source $::env(FLOW_ROOT)/flow/views_setup.tcl
source $::env(FLOW_ROOT)/flow/names.tcl

# One corner a session. With more loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${block_top}_$corner -cell_name $block_top $::env(VIEWS_OUT)
