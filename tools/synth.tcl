lassign $argv out_dir top num_carriers metal_rev threads
set rtl_files [lrange $argv 5 end]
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
# NUM_CARRIERS and the metal revision stay at the RTL's own values unless given.
set parameters {}
if {$num_carriers ne "default"} {
    set parameters [list -parameter NUM_CARRIERS=$num_carriers]
}
# The metal revision is a macro, since lateen_dfe4 takes it through lateen_dfe's default.
if {$metal_rev ne "default"} {
    lappend parameters -define LATEEN_METAL_REV=$metal_rev
}
read_rtl -top $top {*}$parameters {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff constraints/flow.sdc

# METAL REVISION
# The tie pairs of ID[15:8] and the nets they drive are kept as written. Without this the open cell of each
# pair goes, and the bit's net may be folded into the logic that reads it, which a metal edit can't undo.
set revision_cells [get_cells *u_metal_rev.g_bit*.u_tie_*]
set revision_nets [get_nets *u_mgmt.metal_revision*]
puts "metal revision: [llength $revision_cells] tie cells, [llength $revision_nets] nets kept"
if {[llength $revision_cells] != 16 || [llength $revision_nets] != 8} {
    error "metal revision: expected 16 tie cells and 8 nets"
}
set_dont_touch $revision_cells
set_dont_touch $revision_nets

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
