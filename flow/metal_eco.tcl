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

# Free, used or bad, as scripts/spares.py classifies a spare, with the reason for a bad one. A used spare
# drives something, and every input is on a net of its own kind: off the rails, off other groups' tie
# nets, and a clock pin off its tie net.
proc spare_state {inst} {
  lassign [spare_group $inst] group tie
  regexp {^(.*)spare_g[0-9]+_} [$inst getName] match prefix
  if {$tie ne "${prefix}spare_g${group}_tie_net"} {
    return [list bad "group $group has no tie cell on net ${prefix}spare_g${group}_tie_net"]
  }
  set loaded 0
  set inputs 0
  set tied 0
  set clocks_tied {}
  set problems {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    incr inputs
    if {$net eq "NULL"} {
      lappend problems "$pin unconnected"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      lappend problems "$pin on rail [$net getName]"
    } elseif {[$net getName] eq $tie} {
      incr tied
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend clocks_tied $pin
      }
    } elseif {[regexp {spare_g[0-9]+_tie_net$} [$net getName]] && [$net getFirstOutput] ne "NULL"
              && [regexp {spare_g[0-9]+_tie$} [[[$net getFirstOutput] getInst] getName]]} {
      lappend problems "$pin on another group's tie net [$net getName]"
    }
  }
  if {!$loaded && $tied == $inputs && [llength $problems] == 0} {
    return [list free ""]
  }
  if {!$loaded} {
    lappend problems "no output load, yet not every input on its tie net"
    return [list bad [join $problems ", "]]
  }
  if {[llength $clocks_tied] > 0} {
    lappend problems "drives logic with [join $clocks_tied] still tied"
  }
  if {[llength $problems] > 0} {
    return [list bad [join $problems ", "]]
  }
  return [list used ""]
}

# CLOCK TREE NETS
# Every net that carries a clock: marked CLOCK, or feeding a clock pin, and every net above such a net
# through buffers and inverters.
proc clock_tree_nets {block} {
  set found [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {$clock} {
        break
      }
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      dict set found [$net getName] 1
      lappend pending $net
    }
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB|CKBUF|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set above [input_net [$driver getInst]]
    if {$above ne "NULL" && ![dict exists $found [$above getName]]} {
      dict set found [$above getName] 1
      lappend pending $above
    }
  }
  return $found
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

# The nets from a clock net up to its branch, the net itself first.
proc clock_path {net} {
  set path {}
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    lappend path $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(INV|BUF|HB|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [input_net [$driver getInst]]
  }
  return $path
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

# Why a net cannot clock a spare that stands for the register, or nothing when it can. The register's branch
# is given where it was read before the edits.
proc clock_refusal {net register {wanted {}}} {
  set name [$net getName]
  foreach above [clock_path $net] {
    if {[regexp {sram_(clk|feed)} [$above getName]]} {
      return "[$above getName] is an SRAM clock net"
    }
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
  if {$wanted eq ""} {
    set register_pin [clock_pin $register]
    if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL"} {
      return "[$register getName] has no clock"
    }
    set wanted [clock_branch [$register_pin getNet]]
  }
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
set clock_as [dict create]
set builds [dict create]
set inserted [dict create]
set clock_edits [dict create]
set handle [open $::env(ECO_PATCH)]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set arity [dict create use 2 connect 4 disconnect 3 stands_for 3 clock_as 3 builds 3 chain_insert 3 clock_edit 2]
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
    clock_edit {
      dict set clock_edits [$inst getName] $number
    }
    stands_for - clock_as {
      set register [find_inst [lindex $words 2]]
      if {$register eq "NULL" || ![[$register getMaster] isSequential]} {
        refuse "line $number: no register [lindex $words 2]"
      }
      dict set $command [$inst getName] $register
    }
    builds {
      dict set builds [$inst getName] [lindex $words 2]
    }
    chain_insert {
      set flop [find_inst [lindex $words 2]]
      if {$flop eq "NULL" || [$flop findITerm SI] eq "NULL"} {
        refuse "line $number: no scan flop [lindex $words 2]"
      }
      dict set inserted [$inst getName] [$flop getName]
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
# from a leaf net of the branch of the register it stands for. A spare flop that builds a register new at
# this revision names a released register of its branch by clock_as, and takes that register's own leaf net.
dict for {name register} $clock_as {
  if {[dict exists $stands_for $name]} {
    refuse "$name has both a stands_for and a clock_as line"
  }
  if {![dict exists $builds $name]} {
    refuse "$name is clocked as [$register getName] but no builds line names the register it builds"
  }
}
dict for {name register} $builds {
  if {![dict exists $clock_as $name]} {
    refuse "$name builds $register but has no clock_as line"
  }
}
set owners [dict merge $stands_for $clock_as]
set wanted_leaf [dict create]
dict for {name register} $clock_as {
  set register_pin [clock_pin $register]
  if {$register_pin eq "NULL" || [$register_pin getNet] eq "NULL"} {
    refuse "$name is clocked as [$register getName], which has no clock"
  }
  dict set wanted_leaf $name [[$register_pin getNet] getName]
}
set wanted_branch [dict create]
dict for {name register} $owners {
  set register_pin [clock_pin $register]
  if {$register_pin ne "NULL" && [$register_pin getNet] ne "NULL"} {
    dict set wanted_branch $name [clock_branch [$register_pin getNet]]
  }
}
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
  if {![dict exists $owners $name]} {
    refuse "line $number: the clock of $name needs a stands_for or clock_as line"
  }
  if {$net eq "NULL"} {
    refuse "line $number: $net_name is a new net, not a leaf net of the clock tree"
  }
  set reason [clock_refusal $net [dict get $owners $name]]
  if {$reason ne ""} {
    refuse "line $number: $name may not be clocked from $net_name, $reason"
  }
  if {[dict exists $clock_as $name]} {
    set register [dict get $clock_as $name]
    set leaf [[clock_pin $register] getNet]
    if {$leaf eq "NULL" || [$leaf getName] ne [$net getName]} {
      refuse "line $number: $name is clocked as [$register getName], so it takes that register's leaf net, not $net_name"
    }
  }
}
# A cell that drives a clock-tree net is edited only where a clock_edit line names it, since moving one pin
# there can carry a whole leaf onto another branch.
set clock_nets [clock_tree_nets $block]
foreach edit $edits {
  lassign $edit number command inst
  if {[dict exists $clock_edits [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      refuse "line $number: [$inst getName] drives the clock-tree net [$net getName], and no clock_edit line names it"
    }
  }
}

# Every taken spare flop or clock gate needs a stands_for line and a new clock.
dict for {name number} $used {
  set clock [clock_pin [find_inst $name]]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $owners $name]} {
    refuse "line $number: $name needs a stands_for or clock_as line"
  }
  set clocked 0
  foreach edit $edits {
    if {[lindex $edit 1] eq "connect" && [lindex $edit 3] eq $clock} {
      set clocked 1
    }
  }
  if {!$clocked} {
    refuse "line $number: $name has no connect line for its [[$clock getMTerm] getName], which stays on its tie net"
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

# CHECKS AFTER THE EDITS
# The clock rule again, on the nets as the patch leaves them, against each register's branch as released.
dict for {name register} $owners {
  set clock [clock_pin [find_inst $name]]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    refuse "$name stands for [$register getName] and has no clock after the edits"
  }
  set wanted [expr {[dict exists $wanted_branch $name] ? [dict get $wanted_branch $name] : ""}]
  set reason [clock_refusal [$clock getNet] $register $wanted]
  if {$reason ne ""} {
    refuse "after the edits $name is clocked from [[$clock getNet] getName], $reason"
  }
  if {[dict exists $clock_as $name] && [[$clock getNet] getName] ne [dict get $wanted_leaf $name]} {
    refuse "after the edits $name is clocked from [[$clock getNet] getName], not from [dict get $wanted_leaf $name], the leaf net of [$register getName]"
  }
}

# Every taken spare must now be a used spare.
dict for {name number} $used {
  lassign [spare_state [find_inst $name]] state reason
  if {$state eq "free"} {
    refuse "line $number: $name is taken but still free, its output drives nothing"
  } elseif {$state ne "used"} {
    refuse "line $number: $name is half wired after the edits: $reason"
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

# SCAN CHAINS
# Each chain is traced back from its test_so port through QN to SI, across buffers and inverters on the
# links, to its test_si port. The chains must keep their ports and lengths, and a flop may differ from the
# start's list only where a spare has taken its register's slot.
proc link_source {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {$net eq "NULL"} {
      return [list fault "an open link"]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list fault "net [$net getName] has no driver"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "QN" && [$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB[1-4]|INV|CKINVDC)} $master]} {
      return [list fault "net [$net getName] is driven by [$inst getName] ($master), no buffer or inverter"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list fault "more than 64 cells on one link"]
}

if {![info exists ::env(ECO_CHAINS)] || ![file readable $::env(ECO_CHAINS)]} {
  refuse "no chain list of the start layout (ECO_CHAINS)"
}
set released {}
set handle [open $::env(ECO_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain ([0-9]+) domain \S+ length ([0-9]+) in (\S+) out (\S+)$} $line match chain length port_in port_out]} {
    lappend released [list $line $chain $length $port_in $port_out {}]
  } elseif {[regexp {^  (\S+)$} $line match flop] && [llength $released] > 0} {
    lset released end 5 [concat [lindex $released end 5] [list $flop]]
  } else {
    refuse "$::env(ECO_CHAINS) holds a line that is no chain line: $line"
  }
}
close $handle

set replaced [dict create]
dict for {name register} $stands_for {
  dict set replaced [$register getName] $name
}

# A chain may grow by exactly the insertions that chain_insert lines list, each right after its flop.
set after [dict create]
dict for {spare flop} $inserted {
  dict lappend after $flop $spare
}
set placed [dict create]
set traced {}
set slots {}
set insertions {}
foreach entry $released {
  lassign $entry header chain length port_in port_out flops
  set expected {}
  foreach old $flops {
    lappend expected [expr {[dict exists $replaced $old] ? [dict get $replaced $old] : $old}]
    if {[dict exists $after $old]} {
      foreach spare [dict get $after $old] {
        lappend expected $spare
        dict set placed $spare $chain
      }
    }
  }
  set port [$block findBTerm $port_out]
  if {$port eq "NULL"} {
    refuse "chain $chain: no port $port_out"
  }
  set order {}
  lassign [link_source [$port getNet]] kind source
  while {$kind eq "flop" && [llength $order] <= [llength $expected] + 1} {
    set order [linsert $order 0 [$source getName]]
    lassign [link_source [[$source findITerm SI] getNet]] kind source
  }
  if {$kind eq "fault"} {
    refuse "chain $chain cannot be traced after [llength $order] flops from $port_out: $source"
  }
  if {$kind ne "port" || $source ne $port_in} {
    refuse "chain $chain reaches [expr {$kind eq "port" ? $source : "no port"}] from $port_out, not $port_in"
  }
  foreach want $expected new $order {
    if {$want eq $new} {
      continue
    }
    if {[dict exists $stands_for $want] && $new eq [[dict get $stands_for $want] getName]} {
      refuse "$want stands for $new but takes no chain slot"
    }
    if {$new ne "" && [spare_group [find_inst $new]] ne "" && ![dict exists $inserted $new] && ![dict exists $owners $new]} {
      refuse "chain $chain holds the spare $new where the start's list has $want, an insertion that no chain_insert line lists"
    }
    if {$new ne "" && [dict exists $owners $new] && ![dict exists $inserted $new] && ![dict exists $stands_for $new]} {
      refuse "chain $chain holds $new where the start's list has $want, an insertion that no chain_insert line lists"
    }
    refuse "chain $chain holds [expr {$new eq "" ? "no flop" : $new}] where the start's list with the patch's insertions has [expr {$want eq "" ? "no flop" : $want}]"
  }
  foreach old $flops {
    if {[dict exists $replaced $old]} {
      lappend slots "[dict get $replaced $old] for $old in chain $chain"
    }
  }

  # Each inserted flop sits between two flops of its own leaf net, so that its links keep the hold that the
  # chain order was built for.
  for {set position 0} {$position < [llength $order]} {incr position} {
    set spare [lindex $order $position]
    if {![dict exists $inserted $spare]} {
      continue
    }
    set leaf [[clock_pin [find_inst $spare]] getNet]
    set leaf [expr {$leaf eq "NULL" ? "none" : [$leaf getName]}]
    foreach neighbour [list [lindex $order [expr {$position - 1}]] [lindex $order [expr {$position + 1}]]] {
      if {$neighbour eq ""} {
        continue
      }
      set other [[clock_pin [find_inst $neighbour]] getNet]
      set other [expr {$other eq "NULL" ? "none" : [$other getName]}]
      if {$other ne $leaf} {
        refuse "chain $chain: $spare on leaf $leaf is inserted beside $neighbour on leaf $other, not between two flops of its own leaf"
      }
    }
    lappend insertions "$spare after [lindex $order [expr {$position - 1}]] in chain $chain"
  }
  regsub { length [0-9]+ } $header " length [llength $order] " header
  lappend traced $header {*}[lmap flop $order {string cat "  " $flop}]
}
dict for {spare flop} $inserted {
  if {![dict exists $placed $spare]} {
    refuse "no chain of the start's list holds $flop, after which $spare is to be inserted"
  }
}
dict for {name register} $owners {
  if {[[find_inst $name] findITerm SI] ne "NULL" && [lsearch -exact $traced "  $name"] < 0} {
    refuse "$name stands for [$register getName] but takes no chain slot"
  }
}
puts "metal eco: [llength $released] chains traced from test_so to test_si, [llength $slots] slots taken by spares\
  ([join $slots {, }]), [llength $insertions] flops inserted ([join $insertions {, }])"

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
set handle [open scan_chains_final.txt w]
puts $handle [join $traced "\n"]
close $handle
