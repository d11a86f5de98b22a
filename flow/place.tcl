source $::env(FLOW_ROOT)/flow/setup.tcl
source $::env(FLOW_ROOT)/flow/scan.tcl

# SETTINGS
set place_density 0.62

open_stage 1_floorplan.odb
set_dont_use $dont_use_cells

# FIRST PLACEMENT
# A quick wirelength-only pass gives the locations that order the scan chains.
global_placement -density $place_density -overflow 0.3

# SCAN CHAINS
stitch_scan_chains $scan_chains scan_chains.txt

# PORT BUFFERS
# Every switching port meets a buffer first, so the outside drive and load see one known cell.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
# The one-cycle loops (NCO phase, accumulator) start at single-drive scan flops, which only sizing recovers.
repair_timing -setup

# METAL REVISION PAIRS
# The open cell of each pair has no net to pull it, so it goes beside the joined one before legalizing.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp [released_name {u_mgmt\\?[./]u_metal_rev\\?[./]g_bit\\?\[([0-9])\\?\]\\?[./]u_tie_(high|low)$}] [$inst getName] -> bit kind]} {
    dict set revision_pairs $bit $kind $inst
  }
}
dict for {bit pair} $revision_pairs {
  set high [dict get $pair high]
  set low [dict get $pair low]
  if {[[$high findITerm H] getNet] ne "NULL" && [llength [[[$high findITerm H] getNet] getITerms]] > 1} {
    lassign [list $high $low] joined open
  } else {
    lassign [list $low $high] joined open
  }
  $open setLocation {*}[$joined getLocation]
}
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
# The stage stops on an unconstrained endpoint, an illegal macro or an unconnected supply pin, so that no such
# design is written. Constraints that match nothing are caught in the stage logs by flow.mk.
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "place: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins unconnected"
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "place: macro [$macro getName] lies outside the core"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    error "place: macro [$macro getName] is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$macro getName] is not fixed ([$macro getPlacementStatus])"
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "place: macros [$macro getName] and [$other getName] overlap"
    }
  }
}
puts "place: [llength $macros] macros legal, every supply pin connected"

write_db 2_place.odb
write_def 2_place.def

# REPORTS AT THE SLOW CORNER
estimate_parasitics -placement
puts "\nSLACK BY CLOCK"
foreach clock {dsp_clk conv_clk mgmt_clk scan_clk} {
  set worst [get_property [lindex [find_timing_paths -path_delay max -corner slow -path_group $clock] 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  puts [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
report_worst_slack -max
report_tns
report_worst_slack -min

puts "\nWORST PATHS"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -path_group dsp_clk -fields {fanout cap slew} -digits 1

puts "\nSRAM READ PATHS"
set sram_cells [get_cells -quiet -filter "ref_name =~ fakeram*" *]
report_checks -path_delay max -corner slow -from $sram_cells -digits 1

puts "\nENGINE PATHS"
set engine_stages {
  "delay-line read register"   {.*u_lane\.line[01]_q\[.*}
  "coefficient read register"  {.*u_port\.coef_word\[.*}
  "pre-add"                    {.*u_lane\..*\.preadd\[.*}
  "multiplier stage 1"         {.*u_lane\..*\.product_(low|high)\[.*}
  "multiplier stage 2"         {.*u_lane\..*\.product\[.*}
  "accumulator"                {.*u_lane\..*\.accumulator\[.*}
  "blend stage 1"              {.*u_blend\.(difference1|alpha1|active1)\[.*}
  "blend stage 2"              {.*u_blend\.(scaled2|active2)\[.*}
  "blended coefficient"        {.*u_blend\.coef\[.*}
}
foreach {stage pattern} $engine_stages {
  set ends [get_cells -quiet -regexp $pattern]
  if {[llength $ends] == 0} {
    puts [format "%-28s no registers" $stage]
    continue
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -path_group dsp_clk -to $ends] 0]
  puts [format "%-28s %5d registers  WNS %7.1f ps  from %s" $stage [llength $ends] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

puts "\nAREA"
report_design_area
report_cell_usage
