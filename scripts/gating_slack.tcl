set mode $::env(GATING_MODE)
set corner $::env(GATING_CORNER)
set session_netlist $::env(GATING_NETLIST)
set session_spef $::env(GATING_SPEF)
source [file join [file dirname [info script]] mode_session.tcl]

# GATE ENABLES
# The block clock gates' enable pins; the controllers' own gates are timed with the rest. A free spare gate
# has its enable tied and gates nothing, so it is left out; a spare gate in use counts like any other.
set free_spares [free_spares]
set enables {}
set spare_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[dict exists $free_spares [get_full_name $gate]]} {
        incr spare_gates
    } elseif {![string match ${instance_prefix}u_ctrl_* [get_full_name $gate]]} {
        lappend enables [get_pins -of_objects $gate -filter "name == ENA"]
    }
}
if {[llength $enables] == 0} {
    puts "GATING SLACK FAIL no block clock gate"
    exit 1
}

# WORST SLACK
# Setup is read at every corner and hold too, so one session gives both.
foreach side {max min} check {setup hold} {
    set path_end [lindex [find_timing_paths -to $enables -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        puts "GATING SLACK FAIL no $check path to a gate enable"
        exit 1
    }
    puts [format "gating %-7s %-3s %-5s %8.1f ps  %s -> %s" $mode $corner $check [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts "gates [llength $enables], $spare_gates free spare gates left out"
puts [format "dsp_clk period %.2f ps" [get_property [get_clocks dsp_clk] period]]
puts "GATING SLACK DONE $mode $corner"
