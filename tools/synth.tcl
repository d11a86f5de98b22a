lassign $argv out_dir top num_carriers threads
set rtl_files [lrange $argv 4 end]
set_thread_count $threads

source [file join [file dirname [info script]] synth_cells.tcl]

# PHYSICAL VIEWS
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [glob $lef_dir/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef]
read_lef -library [list $lef_dir/fakeram7_64x256.lef $lef_dir/fakeram7_256x32.lef]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# RESETS
set_reset_inputs {dsp_rst_n conv_rst_n mgmt_rst_n}

# DESIGN
# NUM_CARRIERS stays at the RTL's own value unless a count is given.
set parameters {}
if {$num_carriers ne "default"} {
    set parameters [list -parameter NUM_CARRIERS=$num_carriers]
}
read_rtl -top $top {*}$parameters {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results
report_cell_usage -flat
foreach clock {dsp_clk conv_clk mgmt_clk scan_clk} {
    report_checks -group_path_count 3 -path_delay max -format end -to [get_clocks $clock]
}
report_checks -path_count 5 -path_delay max
report_wns -max
report_tns -max
report_wns -min

# VT SHARE
# The tool's own leakage price keeps SLVT near 11% of cells here. The run fails if a change pushes it past
# the specification's 28%.
set netlist [open $out_dir/$top.v]
set text [read $netlist]
close $netlist
set total [regexp -all {\n\s*\S+_ASAP7_75t_(?:R|L|SL)\s} $text]
set slvt [regexp -all {\n\s*\S+_ASAP7_75t_SL\s} $text]
set share [expr {100.0 * $slvt / $total}]
puts [format "vt share: %d of %d cells SLVT (%.1f%%)" $slvt $total $share]
if {$share > 28.0} {
    error "SLVT share $share% is over the 28% limit"
}
