lassign $argv out_dir module parameters threads
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# CELL CHOICE
# The rules of synth.tcl, so the unit maps to the cells it gets in the block.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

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
