source $::env(FLOW_ROOT)/flow/setup.tcl

# SETTINGS
set macro_power {fakeram7_64x256 9e-3 fakeram7_256x32 5e-3}   ;# W

open_stage 4_route.odb

# HAND-OFF VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_db 5_final.odb
write_def 5_final.def
write_verilog 5_final.v

# GDS
set lef_files_for_gds [lindex $lef_files 0]
foreach vt $vt_flavours {
  lappend lef_files_for_gds $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files_for_gds $platform_dir/lef/$master.lef
}
set cell_gds_files [lmap vt $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec $::env(KLAYOUT) -zz -r $::env(FLOW_ROOT)/flow/gds_merge.py \
  -rd def_file=[file normalize 5_final.def] \
  -rd gds_file=[file normalize 5_final.gds] \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=$lef_files_for_gds \
  -rd cell_gds_files=$cell_gds_files >@ stdout 2>@ stderr

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef 5_final.spef
constrain_with 5_final.spef
write_sdc 5_final.sdc
puts "\nSLACK AFTER EXTRACTION"
foreach clock {dsp_clk conv_clk mgmt_clk scan_clk} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -path_group $clock] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast -path_group $clock] 0] slack]
  puts [format "%-9s setup WNS %8.1f ps at slow, hold WNS %8.1f ps at fast" $clock $setup $hold]
}
report_tns
report_clock_skew -setup -corner slow
report_clock_latency -clock {dsp_clk conv_clk mgmt_clk}
report_check_types -max_slew -max_capacitance -violators
report_design_area

# IR DROP
# The SRAMs draw the specification's power whatever their views say, and the block is fed at its M9 straps.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
  }
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type FULL -voltage_file 5_final_ir_$net.csv
}
