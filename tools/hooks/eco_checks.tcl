# The whole layout is counted again after the reroute, beside the reroute's own report, and its wiring is
# checked for opens, dead ends and rings.
detailed_route -check_only -output_drc 4_route_check.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
if {[file size 4_route_check.rpt] > 0} {
  error "metal eco: the layout has router violations, see 4_route_check.rpt"
}
set faults [check_wiring]
if {$faults > 0} {
  error "metal eco: $faults wiring faults"
}
puts "metal eco: no router violations over the layout, no wiring faults"
