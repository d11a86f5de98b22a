source $::env(FLOW_ROOT)/flow/setup.tcl

set database $::env(PATH_CLASSES_ODB)
set corner $::env(PATH_CLASSES_CORNER)
set out_path $::env(PATH_CLASSES_OUT)

proc refuse {message} {
  puts "path classes: $message"
  exit 1
}

# DATABASE
if {![file isfile $database] || ![file readable $database]} {
  refuse "cannot read $database"
}
if {[catch {read_db $database} message]} {
  refuse "$database does not load: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  refuse "$database holds no block"
}
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
# Clock wires as the tree stage estimates them.
set_wire_rc -clock -layer M5

# CLOCK MODEL
# Before the tree every register of a domain hangs on the few nets of its controller and clock gates; after it
# no net carries more than a cluster. A placed database is timed with ideal clocks, a built tree propagated.
set sinks_per_net [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict incr sinks_per_net [[$clock_pin getNet] getName]
  }
}
if {[dict size $sinks_per_net] == 0} {
  refuse "$database has no clocked register"
}
set largest_net [tcl::mathfunc::max {*}[dict values $sinks_per_net]]
set tree_sink_limit 200
if {$largest_net > $tree_sink_limit} {
  set clocks ideal
  estimate_parasitics -placement
  read_sdc $::env(FLOW_SDC)
} else {
  set clocks propagated
  constrain_with placement
}
puts "path classes: largest register clock net $largest_net sinks, clocks $clocks"

# PATHS AT THE CORNER
# One path per endpoint, its worst, for every endpoint that dsp_clk captures.
if {[llength [get_clocks -quiet dsp_clk]] == 0} {
  refuse "the constraints define no dsp_clk"
}
if {[catch {find_timing_paths -path_delay max -corner $corner -path_group dsp_clk \
               -group_path_count 1000000 -endpoint_path_count 1} paths]} {
  refuse "no dsp_clk paths at corner $corner: $paths"
}
if {[llength $paths] == 0} {
  refuse "no dsp_clk endpoint at corner $corner"
}

proc pin_kind {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL"} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name $instance]]
  if {$inst eq "NULL"} {
    refuse "no instance [get_full_name $instance] in the database"
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master isSequential]} {
    return register
  }
  return [$master getName]
}

set out [open $out_path w]
puts $out [join [list session $database $corner $clocks [format %.2f [get_property [get_clocks dsp_clk] period]]] \t]
foreach clock {conv_clk mgmt_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    refuse "the constraints define no $clock"
  }
  set worst [lindex [find_timing_paths -path_delay max -corner $corner -path_group $clock] 0]
  if {$worst eq ""} {
    refuse "no $clock path at corner $corner"
  }
  puts $out [join [list wns $clock [format %.2f [get_property $worst slack]]] \t]
}

# The logic depth counts the cells that a path passes between its two registers.
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_instance [$start instance]
  set end_instance [$end instance]
  set passed {}
  foreach point [get_property $path points] {
    set instance [[get_property $point pin] instance]
    if {$instance ne "NULL" && $instance ne $start_instance && $instance ne $end_instance} {
      lappend passed [get_full_name $instance]
    }
  }
  puts $out [join [list path [get_full_name $end] [get_full_name $start] [format %.2f [get_property $path slack]] \
    [llength [lsort -unique $passed]] [pin_kind $start] [pin_kind $end]] \t]
}
puts $out [join [list done [llength $paths]] \t]
close $out
puts "path classes: [llength $paths] dsp_clk endpoints at $corner written to $out_path"
