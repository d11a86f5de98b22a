set mode $::env(HOLD_TRACE_MODE)
set corner FF
source $::env(FLOW_ROOT)/flow/names.tcl
set started [clock seconds]

# LIBRARIES
source [file join [file dirname [info script]] corner_libraries.tcl]

# DESIGN
# The merged mode is the layout's own constraints, with test_mode and test_se free.
set sdc_files {func func shift shift capture capture merged flow}
if {![dict exists $sdc_files $mode]} {
    puts "HOLD TRACE FAIL unknown mode $mode"
    exit 1
}
read_verilog $::env(HOLD_TRACE_NETLIST)
link_design $block_top
read_spef $::env(HOLD_TRACE_SPEF)
set clock_tree_built 1
read_sdc constraints/[dict get $sdc_files $mode].sdc
set_propagated_clock [all_clocks]

# The scan gates are held closed by case analysis in capture, which the timer does not carry through the gate
# cell. Their clock arcs are cut, as in the clock check, so that every sink is timed from its functional clock.
if {$mode eq "capture"} {
    set_disable_timing -from CLK -to GCLK [get_cells -hierarchical ${instance_prefix}u_ctrl_*.u_scan_gate.u_icg]
}
puts "loaded in [expr {[clock seconds] - $started}] s"

# HOLD CHAINS
# A chain starts at a hold buffer that no other hold buffer drives, and every load past it that is not a hold
# buffer is one of its final loads, with the count of buffers on the way.
set buffer_names [dict create]
foreach buffer [get_cells hold*] {
    dict set buffer_names [get_full_name $buffer] 1
}
if {[dict size $buffer_names] == 0} {
    puts "HOLD TRACE FAIL no hold buffer in $::env(HOLD_TRACE_NETLIST)"
    exit 1
}

set chain_loads {}
set head_inputs [dict create]
foreach name [dict keys $buffer_names] {
    set buffer [get_cells $name]
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    set fed_by_buffer 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        if {[dict exists $buffer_names [get_full_name [get_cells -of_objects $driver]]]} {
            set fed_by_buffer 1
        }
    }
    if {$fed_by_buffer} {
        continue
    }
    dict set head_inputs $name [get_full_name $input]
    set pending [list [list $buffer 1]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] cell length
        set pending [lrange $pending 1 end]
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $pin]
            if {[dict exists $buffer_names [get_full_name $load_cell]]} {
                lappend pending [list $load_cell [expr {$length + 1}]]
            } else {
                lappend chain_loads [list $pin $name $length]
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend chain_loads [list [[sta::top_instance] find_pin [get_name $port]] $name $length]
        }
    }
}
puts "hold buffers [dict size $buffer_names], chains [dict size $head_inputs], final loads [llength $chain_loads]"

# WORST HOLD PATH AT EACH LOAD
# Loads on registers, memories, clock gates and ports end paths, and one search finds the worst path to each
# in every clock group, so the count of each group must cover every load. A load on logic ends no path and is
# timed by the paths through it, one search each.
set endpoint_pins {}
set through_pins {}
foreach load $chain_loads {
    set pin [lindex $load 0]
    if {[$pin is_top_level_port]
        || [regexp {^(SDF|DFF|ASYNC_DFF|ICG|fakeram7_)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend endpoint_pins $pin
    } else {
        lappend through_pins $pin
    }
}

set worst [dict create]
proc keep_worst {pin_name path_end} {
    global worst
    if {![dict exists $worst $pin_name] || [$path_end slack] < [[dict get $worst $pin_name] slack]} {
        dict set worst $pin_name $path_end
    }
}

set search_started [clock seconds]
set path_ends [find_timing_paths -path_delay min -to $endpoint_pins -endpoint_path_count 1 \
    -group_path_count [llength $endpoint_pins]]
foreach path_end $path_ends {
    keep_worst [get_full_name [$path_end pin]] $path_end
}
puts "[llength $endpoint_pins] load pins ending paths: [llength $path_ends] paths in\
    [expr {[clock seconds] - $search_started}] s"
set search_started [clock seconds]
foreach pin $through_pins {
    foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1] {
        keep_worst [get_full_name $pin] $path_end
    }
}
puts "[llength $through_pins] load pins on logic in [expr {[clock seconds] - $search_started}] s"

# CLOCK BRANCHES
# From a clock pin up the tree: the net on the pin (the leaf), the first block clock gate above it and the
# controller that drives the tree (the domain). A walk that reaches a port ahead of a controller names the port.
set branches [dict create]
proc branch {clock_pin} {
    global branches
    set net [get_nets -of_objects $clock_pin]
    set leaf [get_full_name $net]
    if {[dict exists $branches $leaf]} {
        return [dict get $branches $leaf]
    }
    set gate none
    set domain none
    for {set step 0} {$step < 200} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            set port [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {[llength $port] == 1} {
                set domain [get_full_name $port]
            }
            break
        }
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[regexp [released_name {(u_ctrl_[^.]+)\.}] $name -> controller]} {
            set domain $controller
            break
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[string match ICG* [get_property $cell ref_name]]} {
            if {$gate eq "none"} {
                set gate $name
            }
            set inputs [get_pins -of_objects $cell -filter "name == CLK"]
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [get_nets -of_objects $inputs]
    }
    dict set branches $leaf [list $leaf $gate $domain]
    return [list $leaf $gate $domain]
}

# Early latency of one clock edge at a clock pin, from the timer's clock paths there, in ps.
proc early_latency {clock_pin clock_name clock_edge} {
    set latency none
    foreach vertex [$clock_pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock edge]
                    && $clock eq $clock_name && $edge eq $clock_edge} {
                    set edge_name [expr {$edge eq "^" ? "rise" : "fall"}]
                    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge_name]) * 1e12}]
                    if {$latency eq "none" || $time < $latency} {
                        set latency $time
                    }
                }
            }
            $paths finish
        }
    }
    return $latency
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# FACTS
# One line for each final load. The chain delay is the arrival at the load less the arrival at the first
# buffer's input, both on the worst path. The skew is taken on that path's own clocks: the early latency at the
# launching clock pin and the path end's target clock delay, which is late and has no pessimism removal.
set out [open $::env(HOLD_TRACE_OUT) w]
puts $out [join {load head buffers slack_ps chain_delay_ps startpoint endpoint launch_clock capture_clock \
    launch_pin capture_pin launch_latency_ps capture_latency_ps crpr_ps launch_leaf launch_gate launch_domain \
    capture_leaf capture_gate capture_domain} "\t"]
set untimed 0
foreach load $chain_loads {
    lassign $load pin head length
    set name [get_full_name $pin]
    set facts [list $name $head $length]
    if {![dict exists $worst $name]} {
        incr untimed
        puts $out [join [concat $facts [lrepeat 17 none]] "\t"]
        continue
    }
    set path_end [dict get $worst $name]
    set head_input [dict get $head_inputs $head]
    set head_arrival ""
    set load_arrival ""
    foreach point [$path_end points] {
        set point_name [get_full_name [$point pin]]
        if {$point_name eq $head_input} {
            set head_arrival [$point arrival]
        } elseif {$point_name eq $name} {
            set load_arrival [$point arrival]
        }
    }
    if {$head_arrival eq "" || $load_arrival eq ""} {
        puts "HOLD TRACE FAIL the worst path to $name does not pass $head_input"
        exit 1
    }

    set startpoint [$path_end startpoint]
    set path_pins [[$path_end path] pins]
    set start_index [lsearch -exact $path_pins $startpoint]
    set launch_clock none
    set launch_pin none
    set launch_latency none
    set launch_branch {none none none}
    if {[$path_end source_clk] ne "NULL"} {
        set launch_clock [get_name [$path_end source_clk]]
    }
    # The path lists its pins from the endpoint back to the clock port, so the launching clock pin follows the
    # startpoint.
    set clock_pin [lindex $path_pins [expr {$start_index + 1}]]
    if {![$startpoint is_top_level_port] && $start_index >= 0 && $clock_pin ne ""} {
        if {[get_cells -of_objects $clock_pin] eq [get_cells -of_objects $startpoint]} {
            set launch_pin [get_full_name $clock_pin]
            set launch_branch [branch $clock_pin]
            if {[regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path_end path] tag] -> clock edge]} {
                set launch_latency [early_latency $clock_pin $clock $edge]
            }
            if {$launch_latency ne "none"} {
                set launch_latency [format %.2f $launch_latency]
            }
        }
    }

    set capture_clock none
    set capture_pin none
    set capture_latency none
    set capture_branch {none none none}
    if {[$path_end target_clk] ne "NULL"} {
        set capture_clock [get_name [$path_end target_clk]]
    }
    set target_path [$path_end target_clk_path]
    if {$target_path ne "NULL" && ![[$target_path pin] is_top_level_port]} {
        set capture_pin [get_full_name [$target_path pin]]
        set capture_branch [branch [$target_path pin]]
        set capture_latency [ps [$path_end target_clk_delay]]
    }

    lappend facts [ps [$path_end slack]] [ps [expr {$load_arrival - $head_arrival}]] \
        [get_full_name $startpoint] [get_full_name [$path_end pin]] $launch_clock $capture_clock \
        $launch_pin $capture_pin $launch_latency $capture_latency [ps [$path_end crpr]] \
        {*}$launch_branch {*}$capture_branch
    puts $out [join $facts "\t"]
}
close $out
puts "untimed loads $untimed"
puts "leaf nets walked [dict size $branches]"
report_worst_slack -min -digits 2
puts "HOLD TRACE DONE $mode in [expr {[clock seconds] - $started}] s"
