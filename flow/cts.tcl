source $::env(FLOW_ROOT)/flow/setup.tcl

open_stage 2_place.odb
set_dont_use $dont_use_cells
# Clock wires are estimated on M5, whose resistance is near that of the M6 and M7 trunks.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# CONTROLLER OUTPUTS
proc controller_output {domain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [released_name "u_ctrl_${domain}\\\\?\[./\]"] [$inst getName]] && [string match OR* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  error "cts: no clock combiner in u_ctrl_$domain"
}

proc sink_centre {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [sink_centre_of $loads]
}

proc sink_centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count [llength $iterms]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# SRAM CLOCK PINS
# The SRAMs leave the tree while it is built and join it afterwards on buffers of their own, so they can be clocked early.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# TRUNKS
# A trunk is a chain of root buffers along fixed points. Its last net takes over every load of the controller output.
create_ndr -name clock_trunk -width {M6:0.064 M7:0.064} -spacing {M6:0.064 M7:0.064}

proc build_trunk {source_net points prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_root_buffer]
  set loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set net $source_net
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master ${prefix}_buf$index]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: trunk $prefix with $index buffers, [llength $loads] loads moved to [$net getName]"
  return $net
}

# The first buffer stands at the controller, since the clock combiner is too weak to drive the trunk.
# Repeaters follow at even spacing, no more than step microns apart, along the south strip and then north.
# The route ends at the root, where the tree builder puts its own root buffer, so the trunk needs none there.
proc trunk_points {source_net y0 x1 y1 step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[[$source_net getFirstOutput] getInst] getLocation] start_x start_y
  set x0 [expr {$start_x / double($dbu)}]
  set points [list [list $x0 [expr {$start_y / double($dbu)}]]]
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / $step)))}]
  for {set k 1} {$k < $segments} {incr k} {
    set d [expr {$k * $length / $segments}]
    if {$d <= $run} {
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $d : -$d)}] $y0]
    } else {
      set rise [expr {$d - $run}]
      lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]]
    }
  }
  return $points
}

set strip_y [expr {$core_y0 + $south_strip_height / 2}]
set tree_nets {}

set dsp_source [controller_output dsp]
lassign [sink_centre $dsp_source] root_x root_y
lappend tree_nets [build_trunk $dsp_source [trunk_points $dsp_source $strip_y $root_x $root_y $trunk_step] dsp_trunk]

set conv_source [controller_output conv]
lassign [sink_centre $conv_source] root_x root_y
lappend tree_nets [build_trunk $conv_source [trunk_points $conv_source $strip_y $root_x $root_y $trunk_step] conv_trunk]

lappend tree_nets [controller_output mgmt]

# CONTROLLER FLOPS AND SCAN CLOCK
# The trigger synchronizer and pulse register of each controller run on the raw pin, and scan_clk meets the
# three scan gates directly. A buffer of their own keeps these loads off the pin net, which sign-off takes for
# a clock with no tree, or for a port with no buffer.
set controller_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach {port loads} {dsp_clk flops conv_clk flops mgmt_clk flops scan_clk all} {
  set pin_net [$block findNet $port]
  set load_pins {}
  foreach iterm [$pin_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ($loads eq "all" || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      lappend load_pins $iterm
    }
  }
  if {[llength $load_pins] == 0} {
    continue
  }
  lassign [sink_centre_of $load_pins] centre_x centre_y
  set buffer [odb::dbInst_create $block $controller_buffer_master ${port}_ctrl_buf]
  $buffer setLocation [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $pin_net
  set net [odb::dbNet_create $block ${port}_ctrl]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $load_pins {
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: [llength $load_pins] loads of $port on their own buffer"
}

# BLOCK CLOCK GATES
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![regexp [released_name u_ctrl_] [$inst getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend gated_nets $gated
    }
  }
}

# CLOCK TREE
# The small trees behind the block clock gates are built first. The main trees, built next, then count the delay
# behind each gate and balance the gated registers against the free ones. Built in one pass, every gate was
# taken for a plain sink and its registers came up to 160 ps late.
set cts_options {}
run_hook cts_options
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size {*}$cts_options
}
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size {*}$cts_options
puts "cts: [llength $gated_nets] gated nets, then [llength $tree_nets] main nets"

# SCAN ORDER
# The chains are ordered again on the built tree, ahead of the SRAM hookup and of any hold repair, so that no
# repair pads a link that is about to go. The placement order stays in its own file, paired with the placed
# netlist.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_ROOT)/flow/scan.tcl
source $::env(FLOW_ROOT)/flow/scan_order.tcl
reorder_scan_chains scan_chains.txt scan_chains_final.txt $scan_order_tolerance

# SRAMS ON THE TREE
# Each SRAM gets a buffer of its own at its clock pin, fed from the tree net nearby whose arrival puts the
# pin sram_clock_advance ahead of the mean register arrival. Hanging the pins on tree nets directly slowed
# the register clusters on those nets.
estimate_parasitics -placement

set tree_drivers {}
set pending [list [lindex $tree_nets 0]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      lappend tree_drivers $inst
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

proc mean_register_arrival {domain} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [clock_domain [$inst findITerm CLK]] eq $domain} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

lassign $sram_clock_advance least_advance most_advance
set target [expr {[mean_register_arrival dsp] - ($least_advance + $most_advance) / 2.0 - $sram_buffer_delay - $sram_feed_delay}]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
set index 0
foreach {iterm old_net} $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e12
  foreach inst $tree_drivers {
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $sram_feed_reach} {
      continue
    }
    # A micron of feed wire adds about 0.15 ps at the slow corner.
    set arrival [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] + 0.15 * $distance}]
    set cost [expr {abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $inst
    }
  }
  if {$best eq ""} {
    $iterm connect $old_net
    puts "cts: no tree buffer within reach of [[$iterm getInst] getName]"
    continue
  }
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clkbuf$index]
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clk$index]
  $net setSigType CLOCK
  # The way from the tree to the SRAM's buffer can be long. Hung on a tree net, its wire slows every register
  # below that net, which was balanced without it. A feed buffer beside the tree buffer takes that wire off the
  # net, and the SRAM's own buffer stays at the pin, where the placement estimate of its arrival holds.
  set hook $buffer
  if {$sram_feed_buffer ne ""} {
    set hook [odb::dbInst_create $block [[ord::get_db] findMaster $sram_feed_buffer] sram_feedbuf$index]
    $hook setLocation {*}[$best getLocation]
    $hook setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block sram_feed$index]
    $feed_net setSigType CLOCK
    [$hook findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
  }
  [$hook findITerm A] connect [[$best findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_buffers $buffer $iterm $hook
  incr index
}

# A buffer whose SRAM is still too late moves one tree level up, a few times at most.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set mean [mean_register_arrival dsp]
  set moved 0
  foreach {buffer iterm hook} $sram_buffers {
    set advance [expr {$mean - [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]}]
    set feed [[$hook findITerm A] getNet]
    set parent [[$feed getFirstOutput] getInst]
    if {$advance < $least_advance && [lsearch -exact $tree_drivers $parent] >= 0} {
      set upper [[$parent findITerm A] getNet]
      [$hook findITerm A] disconnect
      [$hook findITerm A] connect $upper
      # A feed buffer follows its new tree buffer, so its long wire stays off the tree net.
      if {$hook ne $buffer} {
        $hook setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
      }
      incr moved
    }
  }
  if {$moved == 0} {
    break
  }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins on buffers of their own"

# TIMING REPAIR
# The SDC is read again once the tree exists, so that port delays count from the mean clock arrival.
constrain_with placement
set hold_options {}
run_hook hold_options
repair_timing -setup -hold -hold_margin $hold_margin_tree {*}$hold_options
detailed_placement
check_placement -verbose

# SRAM BUFFER SIZES
# Tree levels lie about 45 ps apart, so the size of each SRAM's own buffer sets where in the window it lands.
estimate_parasitics -placement
set mean [mean_register_arrival dsp]
set middle [expr {($least_advance + $most_advance) / 2.0}]
foreach {buffer iterm hook} $sram_buffers {
  set pin [get_pins [[$iterm getInst] getName]/clk]
  set best_master ""
  set best_error 1e12
  foreach name $sram_clock_buffer_sizes {
    set master [[ord::get_db] findMaster $name]
    $buffer swapMaster $master
    set error [expr {abs($mean - [get_property $pin arrival_max_rise] - $middle)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  $buffer swapMaster $best_master
}
detailed_placement

source $::env(FLOW_ROOT)/flow/spares.tcl

write_db 3_cts.odb
write_def 3_cts.def

# REPORTS AT THE SLOW CORNER
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
puts "\nSRAM CLOCK ARRIVAL"
set mean [mean_register_arrival dsp]
puts [format "dsp registers: mean clock arrival %.1f ps" $mean]
foreach {iterm old_net} $sram_clocks {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/clk] arrival_max_rise]
  puts [format "%-40s %.1f ps, %.1f ps before the registers" [[$iterm getInst] getName] $arrival [expr {$mean - $arrival}]]
}
report_clock_latency -clock {dsp_clk conv_clk mgmt_clk}

report_design_area
