# ORDER BY CLOCK ARRIVAL
# Placement stitches the chains before the tree exists. Once it is built, each chain keeps its flops but is
# ordered again: flops of one leaf net stay together, and the next leaf group is the nearest one whose arrival
# at the fast corner lies within the tolerance of the latest group left. A link into a later leaf thus gains
# at most the tolerance, which the bare link's hold slack absorbs. SI has the whole scan period in shift, so
# the longer links cost nothing there.
proc read_scan_chains {chain_file} {
  set chains {}
  set in [open $chain_file]
  while {[gets $in line] >= 0} {
    if {[regexp {^chain ([0-9]+) domain (\S+) length ([0-9]+) in (\S+) out (\S+)$} $line -> index domain length port_in port_out]} {
      lappend chains [dict create index $index domain $domain length $length in $port_in out $port_out members {}]
    } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $chains] > 0} {
      dict lappend chains_members [llength $chains] $name
    } else {
      close $in
      error "scan: unreadable line in $chain_file: $line"
    }
  }
  close $in
  set result {}
  set number 0
  foreach chain $chains {
    incr number
    set members [dict get $chains_members $number]
    if {[llength $members] != [dict get $chain length]} {
      error "scan: chain [dict get $chain index] lists [llength $members] flops, not [dict get $chain length]"
    }
    dict set chain members $members
    lappend result $chain
  }
  return $result
}

# The earliest arrival over both corners is the fast corner's.
proc clock_arrival {inst} {
  if {![dict exists $::scan_arrivals $inst]} {
    dict set ::scan_arrivals $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
  }
  return [dict get $::scan_arrivals $inst]
}

proc leaf_net {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc order_chain {insts tolerance} {
  set groups [dict create]
  set latest [dict create]
  foreach inst $insts {
    set leaf [leaf_net $inst]
    set arrival [clock_arrival $inst]
    dict lappend groups $leaf $inst
    if {![dict exists $latest $leaf] || $arrival > [dict get $latest $leaf]} {
      dict set latest $leaf $arrival
    }
  }

  set ordered {}
  set previous ""
  while {[dict size $groups] > 0} {
    set highest -1e9
    dict for {leaf arrival} $latest {
      set highest [expr {max($highest, $arrival)}]
    }
    set best ""
    set best_distance 1e18
    dict for {leaf arrival} $latest {
      if {$arrival < $highest - $tolerance} {
        continue
      }
      if {$previous eq ""} {
        if {$arrival == $highest} {
          set best $leaf
        }
        continue
      }
      foreach inst [dict get $groups $leaf] {
        set gap [distance $previous $inst]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $leaf
        }
      }
    }

    # Inside a group the walk goes to the nearest flop left.
    set left [dict get $groups $best]
    while {[llength $left] > 0} {
      set pick 0
      if {$previous ne ""} {
        set pick_distance 1e18
        for {set k 0} {$k < [llength $left]} {incr k} {
          set gap [distance $previous [lindex $left $k]]
          if {$gap < $pick_distance} {
            set pick_distance $gap
            set pick $k
          }
        }
      }
      set previous [lindex $left $pick]
      lappend ordered $previous
      set left [lreplace $left $pick $pick]
    }
    dict unset groups $best
    dict unset latest $best
  }

  # A synchronizer's first stage must not close a chain.
  set last [lindex $ordered end]
  if {[regexp {sync.*stage[^0-9]*0([^0-9]|$)} [$last getName]]} {
    for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp {sync.*stage[^0-9]*0([^0-9]|$)} [[lindex $ordered $index] getName]]} {
        set inst [lindex $ordered $index]
        set ordered [lreplace $ordered $index $index]
        lappend ordered $inst
        break
      }
    }
  }
  return $ordered
}

# Links across leaves, those into a later leaf, and the link wire, for the log.
proc chain_figures {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set across 0
  set later 0
  set worst 0.0
  set wire 0
  set previous ""
  foreach inst $insts {
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $previous $inst]}]
      if {[leaf_net $previous] ne [leaf_net $inst]} {
        incr across
        set step [expr {[clock_arrival $inst] - [clock_arrival $previous]}]
        if {$step > 0} {
          incr later
          set worst [expr {max($worst, $step)}]
        }
      }
    }
    set previous $inst
  }
  return [list $across $later $worst [expr {$wire / double($dbu)}]]
}

# A net that lost its last load is removed with the buffers and inverters that only fed it.
proc remove_unloaded {net} {
  while {$net ne "NULL" && ![$net isSpecial]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 1
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
    incr ::scan_removed_repeaters
  }
  return 0
}

proc reorder_scan_chains {placed_file final_file tolerance} {
  set block [ord::get_db_block]
  set ::scan_removed_repeaters 0
  set ::scan_arrivals [dict create]
  set out [open $final_file w]
  set emptied {}
  set chains [read_scan_chains $placed_file]
  set domain_flops [dict create]
  foreach chain $chains {
    foreach name [dict get $chain members] {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        dict lappend domain_flops [dict get $chain domain] [concat [$inst getLocation] [list $inst]]
      }
    }
  }
  foreach chain $chains {
    set insts {}
    foreach name [dict get $chain members] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: $name of chain [dict get $chain index] is not in the design"
      }
      lappend insts $inst
    }
    lassign [chain_figures $insts] across_before later_before worst_before wire_before

    # The port buffers stay, and so does the last flop, because repair may have joined the scan output to a
    # functional output behind an inverter. The first flop takes over the old first flop's scan input net.
    # A chain that starts beside its test pin keeps that flop first.
    set entry [[[lindex $insts 0] findITerm SI] getNet]
    set head {}
    set nearest [nearest_flop [dict get $domain_flops [dict get $chain domain]] [port_centre [dict get $chain in]]]
    if {[lindex $nearest 1] <= $::scan_end_reach} {
      set head [lrange $insts 0 0]
      set insts [lrange $insts 1 end]
    }
    set ordered [concat $head [order_chain [lrange $insts 0 end-1] $tolerance] [lrange $insts end end]]
    set insts [concat $head $insts]
    lassign [chain_figures $ordered] across later worst wire
    set link $entry
    foreach inst $ordered {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $link} {
        $si disconnect
        lappend emptied [$old getName]
        $si connect $link
      }
      set link [[$inst findITerm QN] getNet]
    }

    puts $out "chain [dict get $chain index] domain [dict get $chain domain] length [llength $ordered] in [dict get $chain in] out [dict get $chain out]"
    foreach inst $ordered {
      puts $out "  [$inst getName]"
    }
    puts [format "scan: chain %d reordered, links across leaves %d -> %d, into a later leaf %d -> %d (worst %.1f -> %.1f ps), link wire %.0f -> %.0f um" \
      [dict get $chain index] $across_before $across $later_before $later $worst_before $worst $wire_before $wire]
  }
  close $out

  set stranded 0
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr stranded [remove_unloaded $net]
    }
  }
  if {$stranded > 0} {
    error "scan: $stranded flops lost every load of their output"
  }
  puts "scan: $::scan_removed_repeaters repeaters that fed only old links removed"
}
