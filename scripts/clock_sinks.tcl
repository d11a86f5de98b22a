# CLOCK ARRIVALS
# In capture the scan gates are held closed by case analysis, which the timer does not carry through the
# gate cell. Their clock arcs are cut so that every sink is timed from its functional clock.
if {$mode eq "capture"} {
    set_disable_timing -from CLK -to GCLK [get_cells -hierarchical ${instance_prefix}u_ctrl_*.u_scan_gate.u_icg]
}
sta::find_timing_cmd 1

# The worst late path to a pin of the tree, rising where there is one. The timer's path objects go stale as
# later queries are made, so callers ask again rather than keep them.
proc clock_path {pin} {
    set vertex [lindex [$pin vertices] end]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
    }
    return $path
}

# {clock latency_ps transition} of a pin, or nothing where no clock reaches it. The kit's ICG adds
# conditional arcs for the falling edge alone. With the enable tied by case analysis, OpenSTA keeps only
# those, and a pin behind the gate sees no rising edge. Such a pin is timed on the falling edge, less half
# the period. The clock comes from the path's tag, which the Tcl interface gives only as text.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] end]
    set transition rise
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        set transition fall
        set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
    }
    if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]} {
        return {}
    }
    set latency [expr {[$path arrival] * 1e12}]
    if {$edge eq "v"} {
        set latency [expr {$latency - [get_property [get_clocks $clock] period] / 2.0}]
    }
    return [list $clock $latency $transition]
}
