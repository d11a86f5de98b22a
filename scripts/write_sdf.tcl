set corner $::env(SDF_CORNER)
source $::env(FLOW_ROOT)/flow/names.tcl

# LIBRARIES
# One corner alone, so every delay in the file is that corner's.
source [file join [file dirname [info script]] corner_libraries.tcl]

# DESIGN
read_verilog $::env(SDF_NETLIST)
link_design $block_top
read_spef $::env(SDF_SPEF)

# A SPEF from another netlist leaves nets without parasitics, whose delays would be those of a bare pin.
# Outputs that drive nothing (adder carries, unused SRAM bits) have none by right.
sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set bare 0
puts [join [lsearch -all -inline [split $report "\n"] Found*] "\n"]
foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        incr bare
        puts "no such pin: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr bare
        puts "no parasitics: $name"
    }
}
if {![regexp {Found \d+ unannotated drivers} $report] || $bare > 0} {
    puts "SDF FAIL: $bare loaded nets without parasitics"
    exit 1
}

# CONSTRAINTS
# Clocks are propagated so that the slews along the trees are real, and the OCV derates are taken off,
# because the file carries the corner's own delays.
source constraints/clocks.sdc
source constraints/scan_clock.sdc
source constraints/common.sdc
unset_timing_derate
set_propagated_clock [all_clocks]

# SDF
write_sdf -divider . -digits 3 -no_timestamp $::env(SDF_FILE)
puts "SDF $corner written: $::env(SDF_FILE)"
