# SPARE CELLS
# Groups of spare cells on a grid over the standard-cell area, placed into free sites once the tree and its hold
# repair are legal. The mix, pitch and group count stand in the block's ECO file.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

# STANDARD-CELL AREA
# The core less the SRAMs with their keep-outs and the controllers' fence.
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_keepout}] [expr {[$box yMin] / double($dbu) - $macro_keepout}] \
      [expr {[$box xMax] / double($dbu) + $macro_keepout}] [expr {[$box yMax] / double($dbu) + $macro_keepout}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc is_blocked {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
      return 1
    }
  }
  return 0
}

# GRID
# A grid cell with standard-cell area, sampled every micron, holds one group at the free sample nearest the
# centre of its free area. Slivers under 5% of a cell are left to the neighbours.
lassign $core_box x0 y0 x1 y1
set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
set step_x [expr {($x1 - $x0) / $columns}]
set step_y [expr {($y1 - $y0) / $rows}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set free {}
    set count 0
    for {set y [expr {$y0 + $row * $step_y + 0.5}]} {$y < $y0 + ($row + 1) * $step_y} {set y [expr {$y + 1.0}]} {
      for {set x [expr {$x0 + $column * $step_x + 0.5}]} {$x < $x0 + ($column + 1) * $step_x} {set x [expr {$x + 1.0}]} {
        incr count
        if {![is_blocked $x $y $x $y $blocked]} {
          lappend free [list $x $y]
        }
      }
    }
    if {$count == 0 || [llength $free] < 0.05 * $count} {
      continue
    }
    set mean_x [expr {[tcl::mathop::+ {*}[lmap point $free {lindex $point 0}]] / [llength $free]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap point $free {lindex $point 1}]] / [llength $free]}]
    set best {}
    set best_distance 1e12
    foreach point $free {
      lassign $point x y
      set distance [expr {($x - $mean_x) ** 2 + ($y - $mean_y) ** 2}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    lappend points $best
  }
}
puts [format "spares: grid %d x %d of %.2f x %.2f um, %d groups" $columns $rows $step_x $step_y [llength $points]]
if {[llength $points] != $spare_groups} {
  error "spares: the grid holds [llength $points] groups, the ECO file expects $spare_groups"
}

# FREE SITES
# The occupied spans of every row. Each spare takes the free site nearest its group's point, one cell after
# the other, so no other cell moves.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set blocked_dbu [lmap box $blocked {lmap value $box {expr {round($value * $dbu)}}}]
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list $row [$box xMin] [$box xMax]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach y [dict keys $taken] {
  dict set taken $y [lsort -integer -index 0 [dict get $taken $y]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Puts a cell on the free site whose centre is nearest the point (in dbu), and returns that distance in um.
proc place_near {inst target_x target_y} {
  global rows_at taken site_width row_height blocked_dbu dbu
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_distance 1e18
  set by_distance [lsort -real -index 1 [lmap y [dict keys $rows_at] {list $y [expr {abs($y + $row_height / 2.0 - $target_y)}]}]]
  foreach entry $by_distance {
    lassign $entry y dy
    if {$dy >= $best_distance} {
      break
    }
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach row_entry [dict get $rows_at $y] {
      lassign $row_entry row row_x0 row_x1
      set start $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        lassign $span span_x0 span_x1
        set gap_x1 [expr {min($span_x0, $row_x1)}]
        set low [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site_width))) * $site_width}]
        set high [expr {$row_x0 + int(floor(($gap_x1 - $width - $row_x0) / double($site_width))) * $site_width}]
        if {$low <= $high} {
          set x [expr {$row_x0 + round(($target_x - $width / 2.0 - $row_x0) / double($site_width)) * $site_width}]
          set x [expr {min(max($x, $low), $high)}]
          set distance [expr {hypot($x + $width / 2.0 - $target_x, $y + $row_height / 2.0 - $target_y)}]
          if {$distance < $best_distance && ![is_blocked [expr {$x + 1}] [expr {$y + 1}] [expr {$x + $width - 1}] \
                [expr {$y + $row_height - 1}] $blocked_dbu]} {
            set best_distance $distance
            set best [list $x $y $row]
          }
        }
        set start [expr {max($start, $span_x1)}]
        if {$start >= $row_x1} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $best x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict set taken $y [lsort -integer -index 0 [concat [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] \
    [list [list $x [expr {$x + $width}]]]]]
  return [expr {$best_distance / $dbu}]
}

# GROUPS
# One TIELO a group ties every input of its spares, the clock pins included, and every output stays open. The
# tie goes nearest the point, then the cells from the widest down. The tie net must not take the tie cell's
# name: the SPEF reader would take its inner nodes for pins of the cell and leave it without parasitics.
set totals [dict create]
foreach {function master count} $spare_mix {
  dict incr totals $function $count
}

set db [ord::get_db]
set spares {}
set tie_nets {}
set farthest 0.0
set group 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_g${group}_tie]
  set tie_net [odb::dbNet_create $block spare_g${group}_tie_net]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  lappend tie_nets $tie_net
  set members [list $tie]

  set copies [dict create]
  foreach {function master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set suffix ""
      if {[dict get $totals $function] > 1} {
        dict incr copies $function
        set suffix [expr {[dict get $copies $function] - 1}]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_g${group}_$function$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set ordered [concat [list $tie] [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} [lrange $members 1 end]]]
  foreach inst $ordered {
    set distance [place_near $inst [expr {$x * $dbu}] [expr {$y * $dbu}]]
    set farthest [expr {max($farthest, $distance)}]
    lappend spares $inst
  }
  incr group
}

# CHECKS AND MARKS
# The spares keep their place and cells through every later repair.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    error "spares: $name moved while the spares were placed"
  }
}
set area 0.0
foreach inst $spares {
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
check_placement -verbose

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [dict exists $before [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "spares: %d cells in %d groups, %.1f um2 (%.2f%% of the other cells' %.1f um2), each at most %.1f um from its group's point" \
  [llength $spares] $group $area [expr {100 * $area / $cell_area}] $cell_area $farthest]
