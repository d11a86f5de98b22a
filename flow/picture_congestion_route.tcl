source $::env(FLOW_ROOT)/flow/setup.tcl

open_stage $::env(PICTURE_CTS_ODB)

# GLOBAL ROUTE
# The routing stage's own global route, on the tree stage's database.
route_globally -verbose

# GCELL USAGE
# One line per gcell and layer that has tracks or wires, in database units and tracks.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set tech [$block getTech]
lassign [lmap name [split $signal_layers -] {[$tech findLayer $name] getRoutingLevel}] bottom_level top_level
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom_level && [$layer getRoutingLevel] <= $top_level} {
    lappend layers $layer
  }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set out [open $::env(PICTURE_CONGESTION) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
set capacity_total 0
set usage_total 0
set overflow_total 0
foreach layer $layers {
  set name [$layer getName]
  for {set x 0} {$x < [llength $grid_x]} {incr x} {
    for {set y 0} {$y < [llength $grid_y]} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      if {$capacity > 0 || $usage > 0} {
        puts $out "$name $x $y $capacity $usage"
        set capacity_total [expr {$capacity_total + $capacity}]
        set usage_total [expr {$usage_total + $usage}]
        set overflow_total [expr {$overflow_total + max(0, $usage - $capacity)}]
      }
    }
  }
}
close $out
puts [format "congestion: %d x %d gcells on %s, usage %.0f of %.0f tracks (%.2f%%), overflow %.0f tracks" \
  [llength $grid_x] [llength $grid_y] [join [lmap layer $layers {$layer getName}] ,] $usage_total $capacity_total \
  [expr {100.0 * $usage_total / $capacity_total}] $overflow_total]
