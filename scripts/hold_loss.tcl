source $::env(FLOW_ROOT)/flow/setup.tcl
source $::env(FLOW_ROOT)/flow/scan.tcl

# DESIGN
# The final layout is timed under the layout's own constraints, with both corners loaded as the repairs had
# them, and judged at the fast corner. Each wire model reads the constraints again, as its repair does.
set slack_limit $::env(HOLD_LOSS_LIMIT)
open_stage $::env(HOLD_LOSS_ODB)
set block [ord::get_db_block]

proc endpoint_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $::slack_limit] {
    set end [get_full_name [get_property $path endpoint]]
    dict set slacks $end [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $slacks
}

# THREE WIRE MODELS
# Placement estimate, as the tree stage repairs on it. Global route, as the route stage repairs on it, after
# the detailed wires are taken off. Then the extracted SPEF.
constrain_with placement
set placed [endpoint_slacks]
puts "hold loss: [dict size $placed] endpoints under $slack_limit ps on placement parasitics"

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_globally
constrain_with global_routing
set routed [endpoint_slacks]
puts "hold loss: [dict size $routed] endpoints under $slack_limit ps on global-route parasitics"

constrain_with $::env(HOLD_LOSS_SPEF)
set extracted [endpoint_slacks]
puts "hold loss: [dict size $extracted] endpoints under $slack_limit ps on the extracted parasitics"

# CLASSES
# The endpoint's pin and the path's two ends decide the class. A path between two controller domains is a
# crossing, which in shift runs on scan_clk through two trees.
proc end_kind {pin_name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $pin_name] ne "NULL"} {
    return port
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set pin [string range $pin_name [expr {$slash + 1}] end]
  if {$inst eq "NULL"} {
    error "hold loss: no instance for $pin_name"
  }
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  return [list $pin $inst]
}

set out [open $::env(HOLD_LOSS_OUT) w]
puts $out "endpoint\tstartpoint\tclass\tplacement\tglobal_route\textracted"
foreach end [lsort -unique [concat [dict keys $placed] [dict keys $routed] [dict keys $extracted]]] {
  set start ""
  foreach model [list $extracted $routed $placed] {
    if {[dict exists $model $end]} {
      set start [lindex [dict get $model $end] 1]
      break
    }
  }
  set end_kind [end_kind $end]
  set start_kind [end_kind $start]
  if {$end_kind eq "port" || $start_kind eq "port"} {
    set class port
  } elseif {$end_kind eq "sram" || $start_kind eq "sram"} {
    set class sram
  } else {
    lassign $end_kind pin end_inst
    set start_inst [lindex $start_kind 1]
    set end_domain [clock_domain [$end_inst findITerm CLK]]
    set start_clock [$start_inst findITerm CLK]
    set start_domain [expr {$start_clock eq "NULL" ? "" : [clock_domain $start_clock]}]
    if {$pin eq "SI"} {
      set class si_link
    } elseif {$end_domain ne $start_domain} {
      set class crossing
    } else {
      set class data
    }
  }
  set figures {}
  foreach model [list $placed $routed $extracted] {
    lappend figures [expr {[dict exists $model $end] ? [format %.2f [lindex [dict get $model $end] 0]] : "over"}]
  }
  puts $out [join [concat [list $end $start $class] $figures] \t]
}
close $out
