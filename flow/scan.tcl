# Follows a clock pin back through gates and buffers to the controller that drives it.
proc clock_domain {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp [released_name {u_ctrl_(dsp|conv|mgmt)\\?[./]}] [$inst getName] -> domain]} {
      return $domain
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc is_scan_exempt {inst} {
  return [regexp [released_name {u_(ctrl|rst)_(dsp|conv|mgmt)\\?[./]}] [$inst getName]]
}

# SWAP
# The scan flop has two pins more, so the cell is rebuilt under its own name rather than swapped in place.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  if {$group ne "NULL"} {
    $group addInst $flop
  }
}

# DFFHQNxN and SDFHxN share CLK, D and QN, so every functional connection keeps its polarity.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $name -> size vt]} {
      continue
    }
    if {[is_scan_exempt $inst]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster SDFHx4_ASAP7_75t_$vt]
    }
    replace_flop $inst $scan_master
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept left in controllers and synchronizers"
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFHQx* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  if {$plain > 0} {
    error "scan: $plain DFFHQ flops have no scan twin of the same polarity"
  }
}

# STITCH
proc find_port {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  return $bterm
}

proc port_centre {port_name} {
  set box [[lindex [[find_port $port_name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index and distance in microns of the member nearest a point. With skip_first_stages, a synchronizer's first
# stage is passed over, since it must not close a chain.
proc nearest_flop {members point {skip_first_stages 0}} {
  lassign $point x y
  set best -1
  set best_distance 1e18
  set index 0
  foreach item $members {
    lassign $item flop_x flop_y inst
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance && !($skip_first_stages && [regexp {sync.*stage[^0-9]*0([^0-9]|$)} [$inst getName]])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Chains run in snake order through vertical slices of their domain, so each link stays short.
proc stitch_scan_chains {chain_counts chain_file} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
      error "scan: [$inst getName] has no clock from a controller"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst]
  }

  set se_net [[find_port test_se] getNet]
  set chain 0
  set out [open $chain_file w]
  foreach {domain count} $chain_counts {
    set members [dict get $flops $domain]

    # CHAIN ENDS
    # A domain with flops near the test pins starts and ends each of its chains there, so every port net is
    # short and the placement's estimate of its hold stands. The long links go between flops, where the
    # whole scan period is free.
    set firsts {}
    set lasts {}
    if {[lindex [nearest_flop $members [port_centre "test_si\[$chain\]"]] 1] <= $::scan_end_reach} {
      for {set part 0} {$part < $count} {incr part} {
        set index [lindex [nearest_flop $members [port_centre "test_si\[[expr {$chain + $part}]\]"]] 0]
        lappend firsts [lindex $members $index 2]
        set members [lreplace $members $index $index]
        set index [lindex [nearest_flop $members [port_centre "test_so\[[expr {$chain + $part}]\]"] 1] 0]
        lappend lasts [lindex $members $index 2]
        set members [lreplace $members $index $index]
      }
    }

    set members [lsort -real -index 0 $members]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
      set slice [lrange $members [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      set slice_x0 [lindex $slice 0 0]
      set slice_x1 [lindex $slice end 0]
      set lane_width [expr {max(1, ($slice_x1 - $slice_x0 + 1) / 4)}]
      set ordered {}
      foreach item $slice {
        lassign $item x y inst
        set lane [expr {($x - $slice_x0) / $lane_width}]
        set key [expr {$lane % 2 ? -$y : $y}]
        lappend ordered [list $lane $key $inst]
      }
      set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]

      # A synchronizer's first stage must not close a chain.
      set last [lindex $ordered end]
      if {[regexp {sync.*stage[^0-9]*0([^0-9]|$)} [[lindex $last 2] getName]]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
          if {![regexp {sync.*stage[^0-9]*0([^0-9]|$)} [[lindex $ordered $index 2] getName]]} {
            set item [lindex $ordered $index]
            set ordered [lreplace $ordered $index $index]
            lappend ordered $item
            break
          }
        }
      }

      if {[llength $firsts] > 0} {
        set ordered [concat [list [list 0 0 [lindex $firsts $part]]] $ordered [list [list 0 0 [lindex $lasts $part]]]]
      }

      set in_term [find_port "test_si\[$chain\]"]
      set link [$in_term getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_in_$chain"]
        $in_term connect $link
      }
      set names {}
      foreach item $ordered {
        set inst [lindex $item 2]
        [$inst findITerm SI] connect $link
        [$inst findITerm SE] connect $se_net
        set qn [$inst findITerm QN]
        set link [$qn getNet]
        if {$link eq "NULL"} {
          set link [odb::dbNet_create $block "scan_link_[$inst getId]"]
          $qn connect $link
        }
        lappend names [$inst getName]
      }

      # The scan output's tie cell goes, and the port joins the last flop's output net.
      set out_term [find_port "test_so\[$chain\]"]
      set old_net [$out_term getNet]
      $out_term disconnect
      if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          if {[string match TIELO* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
      $out_term connect $link

      puts $out "chain $chain domain $domain length [llength $names] in test_si\[$chain\] out test_so\[$chain\]"
      foreach name $names {
        puts $out "  $name"
      }
      puts "scan: chain $chain in $domain, [llength $names] flops"
      incr chain
    }
  }
  close $out
}
