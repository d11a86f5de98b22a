source $::env(FLOW_ROOT)/flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design $block_top
read_sdc $::env(FLOW_SDC)
set_wire_model

# METAL REVISION
# The tie pairs of ID[15:8] and the bit nets stay as synthesis left them. Without dont_touch the placement's
# repair took each TIELO and the inverter behind it for a TIEHI and removed both, and a metal edit would find
# no pair to move the bit between.
set block [ord::get_db_block]
set revision_ties 0
foreach inst [$block getInsts] {
  if {[regexp [released_name {u_mgmt\\?[./]u_metal_rev\\?[./]}] [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_ties
  }
}
if {$revision_ties != 16} {
  error "floorplan: $revision_ties tie cells of the metal revision, not 16"
}

# CORE SIZE
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
lassign $core_size core_width core_height
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is off the row and site grid"
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMS BY INSTANCE
# Every SRAM of the netlist must have a site in the block's floorplan settings, and every site an SRAM.
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
set sites [dict create]
foreach {name site orientation} $sram_sites {
  set full_name $instance_prefix$name
  if {![dict exists $macros $full_name]} {
    error "floorplan: no SRAM $full_name in the netlist"
  }
  if {![regexp {^(dline_west|dline_east|power_map|coef_[0-9]+)$} $site] || [dict exists $sites $site]} {
    error "floorplan: site $site of $full_name is unknown or taken"
  }
  dict set sites $site [list [dict get $macros $full_name] $orientation]
  dict unset macros $full_name
}
if {[dict size $macros] > 0} {
  error "floorplan: no site for [dict keys $macros]"
}

proc site_master_size {site} {
  set master [[lindex [dict get $::sites $site] 0] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc put_macro {site x y} {
  lassign [dict get $::sites $site] inst orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# DELAY LINES
# Both stand flush with the north edge, across the pre-add channel.
lassign [site_master_size dline_west] dline_width dline_height
set dline_y [snap_down [expr {$core_y1 - $dline_height}] $core_y0 $row_height]
put_macro dline_west $core_x0 $dline_y
set dline1_x [expr {$core_x0 + $dline_width + $dline_channel}]
put_macro dline_east $dline1_x $dline_y

# COEFFICIENT SRAMS
# Slots go in pairs from the west edge under the delay lines.
lassign [site_master_size power_map] word_width word_height
set column_budget [expr {$dline_height + $word_height + $south_strip_height + 2 * $macro_keepout}]
if {$core_height < $column_budget} {
  error "floorplan: core lower than the coefficient column of [format %.1f $column_budget] um"
}
set pair_pitch [expr {2 * $word_width + $coef_pair_channel + $coef_pair_gap}]
set coef_y [snap_down [expr {$dline_y - $macro_keepout - $word_height}] $core_y0 $row_height]
foreach site [lsort -dictionary [dict keys $sites coef_*]] {
  set slot [string range $site 5 end]
  set x [expr {$core_x0 + ($slot / 2) * $pair_pitch + ($slot % 2) * ($word_width + $coef_pair_channel)}]
  put_macro $site $x $coef_y
  if {$x + $word_width > $core_x1 - $conv_strip_width} {
    error "floorplan: coefficient SRAMs reach into the conversion strip"
  }
}

# POWER MAP
# The scanner takes its samples from the rx FIFO at the strip's west side, so it sits between the strip
# and the power map, which turns its pins east to it.
set pmap_x [snap_down [expr {$core_x1 - $conv_strip_width - $scanner_width - $word_width}] $core_x0 $site_width]
set pmap_y [snap_down [expr {$core_y0 + $south_strip_height + $macro_keepout + $row_height}] $core_y0 $row_height]
put_macro power_map $pmap_x $pmap_y

# CONTROLLERS AND RESET SYNCHRONIZERS
# A fence at the west end of the south strip keeps them next to the clock and reset pins.
lassign $control_box bx0 by0 bx1 by1
set region [odb::dbRegion_create $block control]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
  [expr {round(($core_x0 + $bx0) * $dbu)}] [expr {round(($core_y0 + $by0) * $dbu)}] \
  [expr {round(($core_x0 + $bx1) * $dbu)}] [expr {round(($core_y0 + $by1) * $dbu)}]
set group [odb::dbGroup_create $region control]
set fenced 0
foreach inst [$block getInsts] {
  if {[regexp [released_name {u_(ctrl|rst)_(dsp|conv|mgmt)\\?[./]}] [$inst getName]]} {
    $group addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced cells fenced for the clock controllers and reset synchronizers"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# PINS
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set southwest {}
foreach pattern {*_clk *_rst_n test_*} {
  set southwest [concat $southwest [port_names $pattern]]
}
set half_y [expr {$core_y0 + $core_height / 2}]
set mgmt_x0 [expr {$core_x0 + [lindex $mgmt_pin_span 0] * $core_width}]
set mgmt_x1 [expr {$core_x0 + [lindex $mgmt_pin_span 1] * $core_width}]
if {[info exists pin_map]} {
  # A block with a pin map keeps those pins exactly, so that the part drops into the place of the release
  # the map was written from. Every signal port must be in it.
  source $pin_map
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "floorplan: [llength $unplaced] ports not in the pin map $pin_map: [lrange $unplaced 0 9]"
  }
  puts "floorplan: [llength [[ord::get_db_block] getBTerms]] ports, signal pins from $pin_map"
} else {
  set_io_pin_constraint -pin_names $southwest -region bottom:$core_x0-[expr {$core_x0 + 30}]
  set_io_pin_constraint -pin_names [port_names conv_in_*] -region right:$core_y0-$half_y
  set_io_pin_constraint -pin_names [port_names conv_out_*] -region right:$half_y-$core_y1
  set_io_pin_constraint -pin_names [concat [port_names mgmt_in_*] [port_names mgmt_out_*]] -region top:$mgmt_x0-$mgmt_x1
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN FLOPS
source $::env(FLOW_ROOT)/flow/scan.tcl
swap_scan_flops

# POWER GRID
source $::env(FLOW_ROOT)/flow/pdn.tcl

report_design_area
write_db 1_floorplan.odb
write_def 1_floorplan.def
