set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
source $::env(FLOW_ROOT)/flow/names.tcl

# LIBRARIES
source [file join [file dirname [info script]] corner_libraries.tcl]

# DESIGN
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "capture"} {
    set_disable_timing -from CLK -to GCLK [get_cells -hierarchical ${instance_prefix}u_ctrl_*.u_scan_gate.u_icg]
}
sta::find_timing_cmd 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A pin behind a clock gate held open by case analysis sees only the falling edge, so its arrival is taken
# from that edge, less half the period, as in the clock tree check.
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] end]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set shift 0.0
    if {$path eq "NULL"} {
        set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
        if {$path eq "NULL"} {
            error "clock split: no arrival at [get_full_name $pin]"
        }
        regexp {(\S+) [v^] \(clock prop\)} [$path tag] -> clock
        set shift [expr {[get_property [get_clocks $clock] period] / 2.0}]
    }
    return [expr {[$path arrival] * 1e12 - $shift}]
}

# Stages by the instance that drives a wire or holds a cell arc. The controller ends at its clock combiner,
# the trunk at the tree builder's root buffer.
proc stage_of {pin domain} {
    set instance [$pin instance]
    if {$instance eq "NULL" || [get_full_name $instance] eq "" || [string match ${::instance_prefix}u_ctrl_* [get_full_name $instance]]} {
        return controller
    }
    if {[string match ${domain}_trunk_buf* [get_full_name $instance]]} {
        return trunk
    }
    return fanout
}

# SINKS
# The timer's path objects go stale as later queries are made, so a sink keeps its pin and its worst path is
# asked for again when it is split.
proc sink_path {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        set path [sta::vertex_worst_arrival_path_rf $vertex fall max]
    }
    return $path
}

set memories [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set pins [concat [get_pins -hierarchical -filter "is_register_clock == 1"] [get_pins -of_objects $memories -filter "name == clk"]]
set sinks [dict create]
foreach pin [lsort -unique $pins] {
    set name [get_full_name $pin]
    if {[string match ${instance_prefix}u_ctrl_* $name]} {
        continue
    }
    set path [sink_path $pin]
    if {$path eq "NULL" || ![regexp {(\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
        continue
    }
    dict lappend sinks $clock [list [pin_arrival $pin] $name $pin]
}

# SPLIT OF THE LATEST AND EARLIEST SINK
# A cell arc counts to the stage of its cell, a wire to the stage of its driver.
puts [format "%-8s %-3s %-9s %-8s %7s %13s %13s %13s  %s" mode corner clock sink total \
    "controller" "trunk" "fan-out" "trunk buffers, fan-out cells, sink"]
foreach clock {dsp_clk conv_clk} {
    if {![dict exists $sinks $clock]} {
        puts "CLOCK SPLIT FAIL $clock reaches no sink"
        exit 1
    }
    set domain [lindex [split $clock _] 0]
    set ordered [lsort -real -index 0 [dict get $sinks $clock]]
    foreach {label entry} [list latest [lindex $ordered end] earliest [lindex $ordered 0]] {
        lassign $entry total sink sink_pin
        set path [sink_path $sink_pin]
        set sums [dict create controller {0.0 0.0} trunk {0.0 0.0} fanout {0.0 0.0}]
        set counts [dict create controller 0 trunk 0 fanout 0]
        set previous ""
        set previous_arrival 0.0
        foreach pin [lreverse [$path pins]] {
            set arrival [pin_arrival $pin]
            set delay [expr {$arrival - $previous_arrival}]
            if {$previous eq ""} {
                dict set sums controller [list 0.0 $arrival]
            } elseif {[$pin instance] ne "NULL" && [$previous instance] eq [$pin instance]} {
                set stage [stage_of $pin $domain]
                lassign [dict get $sums $stage] cell wire
                dict set sums $stage [list [expr {$cell + $delay}] $wire]
                dict incr counts $stage
            } else {
                set stage [stage_of $previous $domain]
                lassign [dict get $sums $stage] cell wire
                dict set sums $stage [list $cell [expr {$wire + $delay}]]
            }
            set previous $pin
            set previous_arrival $arrival
        }
        set columns {}
        set check 0.0
        foreach stage {controller trunk fanout} {
            lassign [dict get $sums $stage] cell wire
            lappend columns [format "%5.1f + %5.1f" $cell $wire]
            set check [expr {$check + $cell + $wire}]
        }
        if {abs($check - $total) > 0.5} {
            puts [format "CLOCK SPLIT FAIL %s stages add to %.1f ps, sink arrival %.1f ps" $clock $check $total]
            exit 1
        }
        puts [format "%-8s %-3s %-9s %-8s %7.1f %s  %d, %d, %s" $mode $corner $clock $label $total [join $columns " "] \
            [dict get $counts trunk] [dict get $counts fanout] $sink]
    }
}
puts "stage figures are cells + wire, in ps"

# SRAM CLOCK PINS
# Each SRAM is meant to be clocked 30 to 50 ps ahead of the mean register arrival of its clock.
foreach clock [lsort [dict keys $sinks]] {
    set sum 0.0
    set count 0
    set memories {}
    foreach entry [dict get $sinks $clock] {
        lassign $entry arrival name
        if {[string match */clk $name]} {
            lappend memories [list $name $arrival]
        } else {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    foreach memory [lsort -index 0 $memories] {
        lassign $memory name arrival
        set mean [expr {$sum / $count}]
        puts [format "sram %-8s %-3s %-9s %-40s %6.1f ps, %5.1f ps ahead of the mean register arrival %.1f ps" \
            $mode $corner $clock $name $arrival [expr {$mean - $arrival}] $mean]
    }
}
puts "CLOCK SPLIT DONE $mode $corner"
