source $::env(FLOW_ROOT)/flow/picture_setup.tcl

set domain $::env(PICTURE_DOMAIN)
set controller ${instance_prefix}u_ctrl_$domain

# CONTROLLER OUTPUT
set root NULL
foreach inst [$block getInsts] {
  if {[regexp [released_name "u_ctrl_${domain}\\\\?\[./\]"] [$inst getName]] && [string match OR* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm Y] getNet]
  }
}
if {$root eq "NULL"} {
  puts "picture: no clock combiner in $controller"
  exit 1
}

# TREE
# Buffers, inverters and clock gates carry the clock on, and every other load is a sink. The nets are sorted
# into the trunk (the controller output and the nets on the trunk rule), SRAM feeds, branches that drive
# further buffers, and leaves that reach registers only.
set clock_pins {BUF A INV A HB A ICG CLK}
set sink_count 0
set sram_count 0
set tree_buffers {}

set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set rule [$net getNonDefaultRule]
  if {$net eq $root || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
    set kind($net) trunk
  } else {
    set kind($net) leaf
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    set carries 0
    if {[regexp {^(BUF|INV|HB|ICG)} [$master getName] match family]} {
      set carries [expr {[[$iterm getMTerm] getName] eq [dict get $clock_pins $family] && $output ne "NULL"}]
    }
    if {$carries} {
      lappend pending $output
      lappend tree_buffers $inst $output
      if {$kind($net) eq "leaf"} {
        set kind($net) branch
      }
    } elseif {[$master isBlock]} {
      incr sram_count
      if {$kind($net) ne "trunk"} {
        set kind($net) sram
      }
    } else {
      incr sink_count
    }
  }
}

foreach group {trunk branch sram leaf} {
  set nets($group) {}
  set buffers($group) {}
}
foreach net [array names kind] {
  lappend nets($kind($net)) [$net getName]
}
foreach {inst output} $tree_buffers {
  lappend buffers($kind($output)) [$inst getName]
}
# Buffers that drive leaves are drawn with the branches.
set buffers(branch) [concat $buffers(branch) $buffers(leaf)]

set net_count [array size kind]
set buffer_count [expr {[llength $tree_buffers] / 2}]
puts [format "picture: %s_clk from net %s: %d nets, %d buffers (%d on the trunk, %d feeding SRAMs), %d register sinks, %d SRAM sinks" \
  $domain [$root getName] $net_count $buffer_count [llength $buffers(trunk)] [llength $buffers(sram)] $sink_count $sram_count]
if {$sink_count == 0 || [llength $buffers(trunk)] == 0} {
  puts "picture: the tree of ${domain}_clk has no trunk or reaches no register"
  exit 1
}

# VIEW
# Later highlight groups are drawn over earlier ones, so the leaves go first and the trunk last.
proc inst_centre {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set controller_xy [inst_centre [[[$root getFirstOutput] getInst] getName]]

set caption [format "%s_clk clock tree: %d buffers, %d nets, %d register and %d SRAM clock pins. Generated from %s by make %s." \
  $domain $buffer_count $net_count $sink_count $sram_count [file tail $::env(PICTURE_DEF)] $::env(PICTURE_TARGET)]
set legend [list "controller output and trunk" red "branch nets and buffers" yellow "leaf nets to registers" green]
if {$sram_count > 0} {
  lappend legend "SRAM clock buffers and feeds" cyan
}

draw_in_gui {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rows/*" visible true

  foreach {group highlight} {leaf 5 branch 1 sram 2 trunk 4} {
    foreach net $nets($group) {
      gui::highlight_net $net $highlight
    }
  }
  foreach {group highlight} {branch 1 sram 2 trunk 4} {
    foreach inst $buffers($group) {
      gui::highlight_inst $inst $highlight
    }
  }

  add_label -position $controller_xy -anchor "top left" -color white -size 14 $controller
  set index 0
  foreach inst $buffers(trunk) {
    add_label -position [inst_centre $inst] -anchor [expr {$index % 2 ? "top left" : "bottom left"}] -color red -size 12 $inst
    incr index
  }

  add_label -position [list 1.0 [lindex $caption_lines 0]] -anchor "left center" -color white -size 14 $caption
  set x 1.0
  foreach {text colour} $legend {
    add_label -position [list $x [lindex $caption_lines 1]] -anchor "left center" -color $colour -size 14 $text
    set x [expr {$x + 55.0}]
  }
  save_image -area $picture_area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
}
