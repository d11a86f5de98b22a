set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set path_counts [dict create max $::env(REPORT_SETUP_PATHS) min $::env(REPORT_HOLD_PATHS)]
set session_netlist $::env(REPORT_NETLIST)
set session_spef $::env(REPORT_SPEF)
source [file join [file dirname [info script]] mode_session.tcl]

# PATH SPLIT
# The first level of an instance name behind the block's prefix is its unit. Cells that synthesis or the
# layout added at the top have no level.
proc unit_of {name} {
    regsub [released_name ""] $name "" name
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc instance_name {pin} {
    set instance [$pin instance]
    if {$instance eq "NULL"} {
        return ""
    }
    return [get_full_name $instance]
}

# Splits a path's data delay, from the launching clock pin to the endpoint, into SRAM access, cells and
# wire, and counts the cells between the launching register and the endpoint.
proc split_path {path_end side} {
    set points [get_property $path_end points]
    set first_pin [get_property [lindex $points 0] pin]
    set first_arrival [get_property [lindex $points 0] arrival]
    set start [instance_name $first_pin]
    set sram 0.0
    set cells 0.0
    set wire 0.0

    if {$start eq ""} {
        set start_unit port
        set base $first_arrival
    } elseif {[get_property $first_pin is_register_clock]} {
        set start_unit [unit_of $start]
        set base $first_arrival
    } else {
        set start_unit [unit_of $start]
        set clock_pin [get_pins -of_objects [get_cells $start] -filter "is_register_clock == 1"]
        if {[llength $clock_pin] != 1} {
            error "report timing: $start has [llength $clock_pin] clock pins"
        }
        set base [get_property $clock_pin arrival_${side}_rise]
        set launch [expr {$first_arrival - $base}]
        # A bound with -ignore_clock_latency starts at the clock edge, not at the pin's arrival.
        if {$launch < 0.0 && [$path_end is_path_delay]} {
            set base 0.0
            set launch $first_arrival
        }
        if {$launch < 0.0 || $launch > 1000.0} {
            error "report timing: launch delay of $launch ps at $start"
        }
        if {[string match fakeram7_* [get_property [get_cells $start] ref_name]]} {
            set sram $launch
        } else {
            set cells $launch
        }
    }

    set previous_instance $start
    set previous_arrival $first_arrival
    set passed {}
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set instance [instance_name $pin]
        set delay [expr {$arrival - $previous_arrival}]
        if {$instance ne "" && $instance eq $previous_instance} {
            set cells [expr {$cells + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
        if {$instance ne "" && $instance ne $start} {
            lappend passed $instance
        }
        set previous_instance $instance
        set previous_arrival $arrival
    }
    set end [instance_name $pin]
    set end_unit [expr {$end eq "" ? "port" : [unit_of $end]}]
    set depth [llength [lsearch -all -inline -not -exact [lsort -unique $passed] $end]]
    set total [expr {$previous_arrival - $base}]
    if {abs($sram + $cells + $wire - $total) > 0.01} {
        error "report timing: split of [get_full_name $pin] adds to [expr {$sram + $cells + $wire}] ps, not $total"
    }
    return [list $start_unit $end_unit $depth $sram $cells $wire $total]
}

# REPORT
set out [open $::env(REPORT_OUT) w]
puts $out [join [list session $mode $corner] \t]
foreach side {max min} check {setup hold} {
    set count [dict get $path_counts $side]
    set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
    set failing [lmap path_end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 1000000 \
        -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
    set violating [llength [lsort -unique $failing]]
    puts $out [join [list summary $check [format %.2f $worst] [format %.2f $tns] $violating] \t]

    # The worst path of each endpoint, over every path group, so one endpoint may come from two groups.
    set ends [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set seen {}
    set rank 0
    foreach path_end $ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {$endpoint in $seen || $rank >= $count} {
            continue
        }
        lappend seen $endpoint
        incr rank
        set slack [get_property $path_end slack]
        if {$rank == 1 && abs($slack - $worst) > 0.01} {
            error "report timing: worst $check path $slack ps, worst slack $worst ps"
        }
        set startpoint [get_full_name [get_property $path_end startpoint]]
        set fields [list path $check $rank [format %.2f $slack] [$path_end path_group_name] $startpoint $endpoint]
        foreach value [split_path $path_end $side] {
            lappend fields [expr {[string is double -strict $value] && ![string is integer -strict $value] \
                ? [format %.2f $value] : $value}]
        }
        puts $out [join $fields \t]
    }
}
puts $out [join [list done $mode $corner] \t]
close $out
puts "REPORT TIMING DONE $mode $corner"
