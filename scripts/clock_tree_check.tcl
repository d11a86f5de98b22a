set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set session_netlist $::env(CLOCK_NETLIST)
set session_spef $::env(CLOCK_SPEF)
source $::env(CLOCK_LIMITS)
source [file join [file dirname [info script]] mode_session.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set free_spares [free_spares]

# SINK ARRIVALS
# Sinks are the clock pins of registers and memories, and skew is taken over them. The block clock gates'
# clock pins stand ahead of their registers by the gate and its small tree, so they are held to the insertion
# limit alone, and their setup and hold are timed by the clock-gating checks. The controllers' own registers
# and gates run on the raw pin, ahead of the tree, and are left out.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set pins [concat [get_pins -hierarchical -filter "is_register_clock == 1"] \
    [get_pins -of_objects $memories -filter "name == clk"] [get_pins -of_objects $gates -filter "name == CLK"]]
set sinks [dict create]
set gate_sinks [dict create]
set unclocked {}
set falling 0
set spare_pins 0
foreach pin [lsort -unique $pins] {
    set name [get_full_name $pin]
    if {[string match ${instance_prefix}u_ctrl_* $name]} {
        continue
    }
    # A free spare's clock pin stays on its group's tie net, outside every tree, so it is no sink.
    if {[dict exists $free_spares [get_full_name [get_cells -of_objects $pin]]]} {
        incr spare_pins
        continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        lappend unclocked $name
        continue
    }
    lassign $arrival clock latency transition
    if {$transition eq "fall"} {
        incr falling
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict lappend gate_sinks $clock [list $latency $name]
    } else {
        dict lappend sinks $clock [list $latency $name]
    }
}

# TREE PIN SLEW
# Every pin of the tree is visited from the clock ports: the pins of each buffer, inverter, gate and combiner,
# and the clock pins of the sinks at its ends.
set tree_pins {}
set pending [get_ports {dsp_clk conv_clk mgmt_clk scan_clk}]
set visited [dict create]
while {[llength $pending] > 0} {
    set driver [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $visited $load_name]} {
            continue
        }
        dict set visited $load_name 1
        lappend tree_pins $load
        set cell [get_cells -of_objects $load]
        set ref [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|ICG|OR2)} $ref]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend tree_pins $output
                lappend pending $output
            }
        }
    }
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
}

# REPORT
set failures 0
puts [format "%-8s %-3s %-9s %6s %9s %9s %7s" mode corner clock sinks "min ps" "max ps" "skew"]
foreach clock [lsort [dict keys $sinks]] {
    set arrivals [lsort -real -index 0 [dict get $sinks $clock]]
    lassign [lindex $arrivals 0] earliest first_pin
    lassign [lindex $arrivals end] latest last_pin
    set skew [expr {$latest - $earliest}]
    set verdict ""
    if {$clock in $limited_clocks} {
        if {$latest > $insertion_limit_ps || $skew > $skew_limit_ps} {
            set verdict FAIL
            incr failures
        } else {
            set verdict ok
        }
    }
    puts [format "%-8s %-3s %-9s %6d %9.1f %9.1f %7.1f %s" $mode $corner $clock [llength $arrivals] \
        $earliest $latest $skew $verdict]
    puts "  earliest $first_pin"
    puts "  latest   $last_pin"
    if {[dict exists $gate_sinks $clock]} {
        set gate_arrivals [lsort -real -index 0 [dict get $gate_sinks $clock]]
        lassign [lindex $gate_arrivals end] gate_latest gate_pin
        set gate_verdict ""
        if {$clock in $limited_clocks} {
            set gate_verdict [expr {$gate_latest > $insertion_limit_ps ? "FAIL" : "ok"}]
            if {$gate_verdict eq "FAIL"} {
                incr failures
            }
        }
        puts [format "  gates %d, clock pins from %.1f to %.1f ps %s" [llength $gate_arrivals] \
            [lindex $gate_arrivals 0 0] $gate_latest $gate_verdict]
    }
}
foreach clock $limited_clocks {
    if {![dict exists $sinks $clock]} {
        puts "FAIL $clock reaches no sink"
        incr failures
    }
}
if {[llength $unclocked] > 0} {
    puts "FAIL [llength $unclocked] sinks have no clock arrival: [lrange $unclocked 0 5]"
    incr failures
}
puts "$falling sinks timed on the falling edge, $spare_pins clock pins of free spares left out"
puts [format "largest slew on the tree %.1f ps over %d pins, at %s (no SDC limit on clock-path slew)" \
    $worst_slew [llength $tree_pins] $worst_slew_pin]
puts [format "limits: insertion %.0f ps, skew %.0f ps on %s" $insertion_limit_ps $skew_limit_ps $limited_clocks]

if {$failures > 0} {
    puts "CLOCK CHECK FAIL $mode $corner"
    exit 1
}
puts "CLOCK CHECK PASS $mode $corner"
