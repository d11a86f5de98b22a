# FF alone, as sign-off times it. With both corners loaded, an input delay's reference register is read at
# another arrival.
set corner FF
set mode $::env(HOLD_MODE)
set session_netlist $::env(HOLD_NETLIST)
set session_spef $::env(HOLD_SPEF)
source [file join [file dirname [info script]] mode_session.tcl]

# WORST HOLD PATHS TO EACH ENDPOINT
# HOLD_ENDPOINT_NETS adds the scan inputs that each named net drives.
set endpoints $::env(HOLD_ENDPOINTS)
if {[info exists ::env(HOLD_ENDPOINT_NETS)]} {
  foreach net_name $::env(HOLD_ENDPOINT_NETS) {
    set loads [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
    set scan_loads {}
    foreach pin $loads {
      if {[string match */SI [get_full_name $pin]]} {
        lappend scan_loads [get_full_name $pin]
      }
    }
    if {[llength $scan_loads] == 0} {
      error "hold endpoint: net $net_name drives no scan input"
    }
    lappend endpoints {*}$scan_loads
  }
}
foreach end $endpoints {
  set paths [find_timing_paths -path_delay min -to [get_pins $end] -group_path_count 1]
  if {[llength $paths] == 0} {
    error "hold endpoint: no path to $end"
  }
  foreach path $paths {
    puts [format "hold endpoint: %s %s FF %.2f ps" $mode $end [get_property $path slack]]
  }
  report_checks -path_delay min -to [get_pins $end] -format full_clock_expanded -digits 2
}
