source $::env(FLOW_ROOT)/flow/setup.tcl

# START
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ECO_START)
read_sdc $::env(FLOW_SDC)
set_wire_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc refuse {message} {
  puts "metal eco: refused: $message"
  exit 1
}

# A name may be given as the DEF writes it, with escaped brackets, or plain.
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# SPARES
# The group of a spare and the net of its group's tie cell, which is named after the cell where the tie
# cell has no net.
proc spare_group {inst} {
  if {![regexp {^(.*)spare_g([0-9]+)_[A-Za-z0-9]+$} [$inst getName] match prefix group]} {
    return {}
  }
  set tie ${prefix}spare_g${group}_tie
  set tie_cell [find_inst $tie]
  if {$tie_cell ne "NULL"} {
    foreach iterm [$tie_cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set tie [[$iterm getNet] getName]
      }
    }
  }
  return [list $group $tie]
}

# Why a spare is not free, or nothing while it is: no output may have a load and every input must be on
# its own group's tie net.
proc spare_in_use {inst} {
  lassign [spare_group $inst] group tie
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          return "its $pin drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        return "its $pin drives a port"
      }
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      set on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
      return "its $pin is on $on, not on $tie"
    }
  }
  return ""
}

# CLOCK BRANCHES
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The first cell above a clock net that is neither a buffer nor an inverter (a clock gate, a controller or
# the port), with the count of inverters on the way mod 2.
proc clock_branch {net} {
  set inverted 0
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      return [list "port [join $ports]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INV} $master]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      return [list [$inst getName] $inverted]
    }
    set net [input_net $inst]
  }
  return [list "none" $inverted]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Why a net cannot clock a spare that stands for the register, or nothing when it can.
proc clock_refusal {net register} {
  set name [$net getName]
  if {[regexp {sram_(clk|feed)} $name]} {
    return "$name is an SRAM clock net"
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return "$name clocks the SRAM [[$iterm getInst] getName]"
    }
    if {[$iterm isInputSignal] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set leaf 1
    }
  }
  if {!$leaf} {
    return "$name clocks no register, so it is no leaf net"
  }
  set register_pin [clock_pin $register]
  if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL"} {
    return "[$register getName] has no clock"
  }
  set wanted [clock_branch [$register_pin getNet]]
  set found [clock_branch $net]
  if {$wanted ne $found} {
    return "$name comes from [lindex $found 0] (inverted [lindex $found 1]), [$register getName] from [lindex $wanted 0] (inverted [lindex $wanted 1])"
  }
  return ""
}

# PATCH
set edits {}
set used [dict create]
set stands_for [dict create]
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set arity [dict create use 2 connect 4 disconnect 3 stands_for 3]
  set command [lindex $words 0]
  if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command]} {
    refuse "line $number does not read: $line"
  }
  set inst [find_inst [lindex $words 1]]
  if {$inst eq "NULL" && $command eq "use"} {
    refuse "line $number: [lindex $words 1] is not a free spare, no such cell"
  } elseif {$inst eq "NULL"} {
    refuse "line $number: no cell [lindex $words 1]"
  }
  switch $command {
    use {
      if {[spare_group $inst] eq ""} {
        refuse "line $number: [$inst getName] is not a spare"
      }
      set reason [spare_in_use $inst]
      if {$reason ne ""} {
        refuse "line $number: [$inst getName] is not a free spare, $reason"
      }
      dict set used [$inst getName] $number
    }
    stands_for {
      set register [find_inst [lindex $words 2]]
      if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
        refuse "line $number: no register [lindex $words 2]"
      }
      dict set stands_for [$inst getName] $register
    }
    default {
      set iterm [$inst findITerm [lindex $words 2]]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        refuse "line $number: [$inst getName] has no signal pin [lindex $words 2]"
      }
      set master [$inst getMaster]
      if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        refuse "line $number: [$inst getName] is a [$master getName], not logic"
      }
      lappend edits [list $number $command $inst $iterm [lindex $words 3]]
    }
  }
}
close $handle

# Spares are edited only once taken by a use line, and a taken spare flop or clock gate is clocked only
# from a leaf net of the branch of the register it stands for.
foreach edit $edits {
  lassign $edit number command inst iterm net_name
  set name [$inst getName]
  if {[spare_group $inst] ne "" && ![dict exists $used $name]} {
    refuse "line $number: $name is a spare that no use line takes"
  }
  set net [find_net $net_name]
  if {$command eq "connect" && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp {spare_g[0-9]+_tie$} [$driver getName]] && [lindex [spare_group $inst] 1] ne $net_name} {
      refuse "line $number: $net_name is a spare tie net, which drives only its own group's spares"
    }
  }
  if {$command ne "connect" || ![dict exists $used $name] || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  if {![dict exists $stands_for $name]} {
    refuse "line $number: the clock of $name needs a stands_for line"
  }
  if {$net eq "NULL"} {
    refuse "line $number: $net_name is a new net, not a leaf net of the clock tree"
  }
  set reason [clock_refusal $net [dict get $stands_for $name]]
  if {$reason ne ""} {
    refuse "line $number: $name may not be clocked from $net_name, $reason"
  }
}
if {[llength $edits] == 0} {
  refuse "the patch moves no pin"
}
puts "metal eco: [llength $edits] edits, [dict size $used] spares taken"

# EDITS
global_route -start_incremental
set touched [dict create]
set created {}
foreach edit $edits {
  lassign $edit number command inst iterm net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isSpecial]} {
      refuse "line $number: [$inst getName]/[[$iterm getMTerm] getName] is on the supply net [$old getName]"
    }
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  if {$command eq "connect"} {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      lappend created $net_name
    } elseif {[$net isSpecial]} {
      refuse "line $number: $net_name is a supply net"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Every touched net keeps one driver for its loads. One left without pins is removed.
set removed {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$drivers > 1} {
    refuse "$name would have $drivers drivers"
  }
  if {$loads > 0 && $drivers == 0} {
    refuse "$name would have $loads loads and no driver"
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed $name
  }
}
puts "metal eco: [dict size $touched] nets touched, [llength $created] new ([join $created]), [llength $removed] emptied ([join $removed])"

# REROUTE
# Only the touched nets lose their wires. Every other net keeps its wires, and no cell or fill moves.
set torn 0
set touched_file [open touched_nets.txt w]
dict for {name net} $touched {
  puts $touched_file $name
  if {$name in $removed} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr torn
  }
}
close $touched_file
puts "metal eco: wires of $torn nets torn up"
global_route -end_incremental

# The router may shift a neighbouring net's pin access to make room for the new wires (seen on lateen_dfe's
# trial). Every other net's wires are therefore marked fixed while it runs, and marked routed again after.
set fixed {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
    $net setWireType FIXED
    lappend fixed $net
  }
}
detailed_route -output_drc 4_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
foreach net $fixed {
  $net setWireType ROUTED
}
if {[file size 4_route_drc.rpt] > 0} {
  error "metal eco: the reroute left violations, see 4_route_drc.rpt"
}

# CHECKS
run_hook eco_checks
puts "metal eco: rerouted with no router violations"

write_db 4_route.odb
write_def 4_route.def
