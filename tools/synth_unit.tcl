lassign $argv out_dir module parameters threads
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# The libraries and cell rules of the block, so the unit maps to the cells it gets there.
source [file join [file dirname [info script]] synth_cells.tcl]

# DESIGN
# Parameters come as one word, name=value pairs joined by commas, or "-" for none. The unit is built for
# area, because no constraints are read for a module alone.
set parameter_options {}
if {$parameters ne "-"} {
    foreach parameter [split $parameters ,] {
        lappend parameter_options -parameter $parameter
    }
}
read_rtl -top $module {*}$parameter_options {*}$rtl_files
link_design $module

synthesize -stages $out_dir/stages
write_netlist $out_dir/$module.v
report_results
