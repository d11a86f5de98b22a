set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set session_netlist $::env(CLOCK_NETLIST)
set session_spef $::env(CLOCK_SPEF)
source [file join [file dirname [info script]] mode_session.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

# SINKS
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set pins [concat [get_pins -hierarchical -filter "is_register_clock == 1"] [get_pins -of_objects $memories -filter "name == clk"]]
set sinks [dict create]
foreach pin [lsort -unique $pins] {
    set name [get_full_name $pin]
    if {[string match ${instance_prefix}u_ctrl_* $name]} {
        continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    lassign $arrival clock latency
    dict lappend sinks $clock [list $latency $name $pin]
}

# SEGMENTS
# The controller runs from the port to its clock combiner's output and the trunk over the flow's own
# repeaters. Every buffer of the tree builder is a level of its own, counted from the root buffer and again
# behind a block clock gate. A cell arc counts to the segment of its cell, a wire to that of its driver, and
# the last wire, into the sink's pin, is the leaf.
proc segment_label {instance domain} {
    upvar level level gated_level gated_level
    set name [get_full_name $instance]
    if {$name eq "" || [string match ${::instance_prefix}u_ctrl_* $name]} {
        return controller
    }
    if {[string match ${domain}_trunk_buf* $name]} {
        return trunk
    }
    if {[string match sram_feedbuf* $name]} {
        return "SRAM feed"
    }
    if {[string match sram_clkbuf* $name]} {
        return "SRAM buffer"
    }
    if {[string match ICG* [get_property $instance ref_name]]} {
        set gated_level 0
        return "clock gate"
    }
    if {$gated_level >= 0} {
        incr gated_level
        return "gated level $gated_level"
    }
    incr level
    return [expr {$level == 0 ? "root buffer" : "level $level"}]
}

proc fanout {pin} {
    return [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
}

# Returns a list of segments {label cell_ps wire_ps arrival_ps cells fanout} from the port to the sink.
proc split_path {sink_pin domain} {
    set path_pins [lreverse [[clock_path $sink_pin] pins]]
    set level -1
    set gated_level -1
    set labels {}
    set segments [dict create]
    set label_of [dict create]
    set previous ""
    set previous_arrival 0.0
    set last [expr {[llength $path_pins] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set pin [lindex $path_pins $index]
        set arrival [lindex [clock_arrival $pin] 1]
        if {$arrival eq ""} {
            error "clock split: no arrival at [get_full_name $pin]"
        }
        set delay [expr {$arrival - $previous_arrival}]
        set instance [$pin instance]
        if {$previous eq ""} {
            set label controller
            set part wire
        } elseif {$instance ne "NULL" && [$previous instance] eq $instance} {
            set label [segment_label $instance $domain]
            dict set label_of [get_full_name $instance] $label
            set part cell
        } else {
            if {![sta::parasitics_annotated $previous [sta::cmd_scene]]} {
                error "clock split: no parasitics on the net that [get_full_name $previous] drives"
            }
            set driver [expr {[$previous instance] eq "NULL" ? "" : [get_full_name [$previous instance]]}]
            if {$index == $last} {
                set label leaf
            } elseif {[dict exists $label_of $driver]} {
                set label [dict get $label_of $driver]
            } else {
                set label controller
            }
            set part wire
        }
        if {![dict exists $segments $label]} {
            lappend labels $label
            dict set segments $label [dict create cell 0.0 wire 0.0 arrival 0.0 cells {} fanout 0]
        }
        dict set segments $label $part [expr {[dict get $segments $label $part] + $delay}]
        dict set segments $label arrival $arrival
        if {$part eq "cell"} {
            dict set segments $label cells [concat [dict get $segments $label cells] [list [get_full_name $instance]]]
            dict set segments $label fanout [fanout $pin]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [lmap label $labels {
        set segment [dict get $segments $label]
        list $label [dict get $segment cell] [dict get $segment wire] [dict get $segment arrival] \
            [dict get $segment cells] [dict get $segment fanout]
    }]
}

# SPLIT OF THE LATEST AND EARLIEST SINK
# One summary line a sink (controller, trunk and the fan-out behind it), then one line a segment, with the
# arrival at the segment's end and the fan-out of its last cell.
puts [format "%-8s %-3s %-9s %-8s %7s %13s %13s %13s  %s" mode corner clock sink total \
    "controller" "trunk" "fan-out" "trunk buffers, fan-out cells, sink"]
set segment_lines {}
foreach clock {dsp_clk conv_clk} {
    if {![dict exists $sinks $clock]} {
        puts "CLOCK SPLIT FAIL $clock reaches no sink"
        exit 1
    }
    set domain [lindex [split $clock _] 0]
    set ordered [lsort -real -index 0 [dict get $sinks $clock]]
    foreach {kind entry} [list latest [lindex $ordered end] earliest [lindex $ordered 0]] {
        lassign $entry total sink sink_pin
        set segments [split_path $sink_pin $domain]
        set sums [dict create controller {0.0 0.0 0} trunk {0.0 0.0 0} fanout {0.0 0.0 0}]
        foreach segment $segments {
            lassign $segment label cell wire arrival cells fanout
            set stage [expr {$label in {controller trunk} ? $label : "fanout"}]
            lassign [dict get $sums $stage] stage_cell stage_wire stage_count
            dict set sums $stage [list [expr {$stage_cell + $cell}] [expr {$stage_wire + $wire}] \
                [expr {$stage_count + [llength $cells]}]]
            set last_cell [expr {[llength $cells] > 0 ? [lindex $cells end] : "-"}]
            lappend segment_lines [format "segment %-8s %-3s %-9s %-8s %-15s %6.1f %6.1f %6.1f %7.1f %3s  %s" \
                $mode $corner $clock $kind $label $cell $wire [expr {$cell + $wire}] $arrival \
                [expr {[llength $cells] > 0 ? $fanout : ""}] $last_cell]
        }
        set columns [lmap stage {controller trunk fanout} {
            lassign [dict get $sums $stage] cell wire
            format "%5.1f + %5.1f" $cell $wire
        }]
        puts [format "%-8s %-3s %-9s %-8s %7.1f %s  %d, %d, %s" $mode $corner $clock $kind $total [join $columns " "] \
            [lindex [dict get $sums trunk] 2] [lindex [dict get $sums fanout] 2] $sink]
    }
}
puts "stage figures are cells + wire, in ps"
puts [format "segment %-8s %-3s %-9s %-8s %-15s %6s %6s %6s %7s %3s  %s" mode corner clock sink segment \
    cells wire sum "at end" fo "last cell"]
puts [join $segment_lines \n]

# SRAM CLOCK PINS
# Each SRAM is meant to be clocked 30 to 50 ps ahead of the mean register arrival of its clock. Its own
# buffer hangs on a tree net, directly or behind a feed buffer, and that net's driver and load count are given.
foreach clock [lsort [dict keys $sinks]] {
    set sum 0.0
    set count 0
    set memories {}
    foreach entry [dict get $sinks $clock] {
        lassign $entry arrival name pin
        if {[string match */clk $name]} {
            lappend memories [list $name $arrival $pin]
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    foreach memory [lsort -index 0 $memories] {
        lassign $memory name arrival pin
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
        set feed [get_pins -of_objects $buffer -filter "direction == input"]
        set feed_driver [get_pins -of_objects [get_nets -of_objects $feed] -filter "direction == output"]
        if {[string match sram_feedbuf* [get_full_name [get_cells -of_objects $feed_driver]]]} {
            set feed [get_pins -of_objects [get_cells -of_objects $feed_driver] -filter "direction == input"]
            set feed_driver [get_pins -of_objects [get_nets -of_objects $feed] -filter "direction == output"]
        }
        puts [format "sram %-8s %-3s %-9s %-40s %6.1f ps, %5.1f ps ahead of the mean register arrival %.1f ps, fed from %s with %d loads" \
            $mode $corner $clock $name $arrival [expr {$mean - $arrival}] $mean [get_full_name $feed_driver] [fanout $feed_driver]]
    }
}
puts "CLOCK SPLIT DONE $mode $corner"
