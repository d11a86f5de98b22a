lassign $argv out_file trigger_stages sdc_file threads
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# The libraries and cell rules of the block, so the controller maps to the cells it gets there.
source [file join [file dirname [info script]] synth_cells.tcl]

# DESIGN
read_rtl -top lateen_clock_controller -parameter TRIGGER_STAGES=$trigger_stages {*}$rtl_files
link_design lateen_clock_controller
read_sdc $sdc_file

synthesize
write_netlist -flat $out_file
report_results
report_cell_usage -flat
