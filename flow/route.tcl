source $::env(FLOW_ROOT)/flow/setup.tcl

# SETTINGS
set route_slack_share 0.05
set fill_cells {}
# Each flavour's cells sit in their own implant, so every flavour needs its own fillers.
foreach vt $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

open_stage 3_cts.odb
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Any overflow stops the stage here, before the long detailed route.
route_globally -congestion_report_file 4_congestion.rpt -verbose

constrain_with global_routing
repair_design
set hold_options {}
run_hook hold_options
repair_timing -setup -hold -hold_margin $hold_margin_route {*}$hold_options
detailed_placement
global_route -start_incremental
global_route -end_incremental

# TIMING GATE
# Detailed routing only starts on a layout within the placement target of every clock.
estimate_parasitics -global_routing
foreach clock {dsp_clk conv_clk mgmt_clk} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -path_group $clock] 0]
  set slack [get_property $path slack]
  set period [get_property [get_clocks $clock] period]
  puts [format "route: %s WNS %.1f ps at global route" $clock $slack]
  if {$slack < -$route_slack_share * $period} {
    error "route: $clock misses by [format %.1f [expr {-$slack}]] ps, over [expr {100 * $route_slack_share}]% of its period"
  }
}
report_worst_slack -min

# DETAILED ROUTE
filler_placement $fill_cells
global_connect
detailed_route -output_drc 4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1

write_db 4_route.odb
write_def 4_route.def
