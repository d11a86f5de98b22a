source $::env(FLOW_ROOT)/flow/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]

# NAND2x1_ASAP7_75t_R and NAND2xp5_ASAP7_75t_L share the function NAND2 and its pin names.
proc function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_[RLS]+$} [$master getName] ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A load on a scan link: a flop's SI, a chain output, or a buffer whose own loads are all such.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
  }
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    return 0
  }
  set net [[output_iterm $inst] getNet]
  foreach bterm [$net getBTerms] {
    if {![string match test_so* [$bterm getName]]} {
      return 0
    }
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# FREE SPARES
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.*)spare_g([0-9]+)_([A-Za-z]+)[0-9]*$} [$inst getName] match prefix group kind] || $kind eq "tie"} {
    continue
  }
  set tie NULL
  set tie_cell [$block findInst ${prefix}spare_g${group}_tie]
  if {$tie_cell ne "NULL"} {
    set tie [[output_iterm $tie_cell] getNet]
  }
  if {$tie eq "NULL"} {
    continue
  }
  set tie [$tie getName]
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne $tie)} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $group [list $kind [function [$inst getMaster]] $inst $tie]
  }
}
if {[dict size $spares] == 0} {
  error "trial patch: the layout has no free spares"
}

# The free spare of a group with the given kind (flop, nand) or function (NAND2).
proc spare_of {group wanted} {
  foreach entry [dict get $::spares $group] {
    lassign $entry kind function inst
    if {$wanted in [list $kind $function]} {
      return $inst
    }
  }
  return NULL
}

# REGISTER AND GATE
# A management register whose D comes from one gate of a function that the spares offer, with that gate
# driving nothing else. Synchronizer stages and handshake toggles are left alone, as the crossing check
# names them.
set flop_function ""
foreach group [dict keys $spares] {
  set flop [spare_of $group flop]
  if {$flop ne "NULL"} {
    set flop_function [function [$flop getMaster]]
    break
  }
}
set gate_functions {}
dict for {group entries} $spares {
  foreach entry $entries {
    lassign $entry kind function
    if {$kind ni {flop gate buf inv} && $function ni $gate_functions} {
      lappend gate_functions $function
    }
  }
}
set best {}
foreach register [$block getInsts] {
  if {![regexp [released_name {u_mgmt\.}] [$register getName]] || [regexp {sync|toggle|stage|req_|ack_|event_}\
      [$register getName]] || [function [$register getMaster]] ne $flop_function} {
    continue
  }
  set d_net [[$register findITerm D] getNet]
  set driver [$d_net getFirstOutput]
  if {$driver eq "NULL" || [llength [$d_net getITerms]] != 2 || [llength [$d_net getBTerms]] > 0} {
    continue
  }
  set gate [$driver getInst]
  set kind [function [$gate getMaster]]
  if {$kind ni $gate_functions} {
    continue
  }
  set q_net [[output_iterm $register] getNet]
  if {$q_net eq "NULL" || [llength [$q_net getBTerms]] > 0} {
    continue
  }
  set functional {}
  foreach load [$q_net getITerms] {
    if {[$load isInputSignal] && ![scan_only $load]} {
      lappend functional $load
    }
  }
  if {[llength $functional] == 0} {
    continue
  }
  foreach group [dict keys $spares] {
    set spare_flop [spare_of $group flop]
    set spare_gate [spare_of $group $kind]
    if {$spare_flop eq "NULL" || $spare_gate eq "NULL"} {
      continue
    }
    set score [expr {[distance $register $spare_flop] + [distance $gate $spare_gate]}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $register $gate $group $spare_flop $spare_gate $functional]
    }
  }
}
if {$best eq ""} {
  error "trial patch: no management register with a spare flop and a spare gate of its D gate's function"
}
lassign $best score register gate group spare_flop spare_gate functional
puts [format "trial patch: %s and its D gate %s from group %s, %.1f um apart in all" [$register getName] \
  [$gate getName] $group [expr {$score / double([$block getDbUnitsPerMicron])}]]

# METAL REVISION
# ID[15:8] holds the revision, and each of its bits has a TIEHI and a TIELO cell. The bit's net moves from
# its TIELO to its TIEHI.
set revision_bit [expr {$::env(TRIAL_ID_BIT) - 8}]
proc revision_tie {bit side} {
  set name "${::instance_prefix}u_mgmt.u_metal_rev.g_bit\[$bit\].u_tie_$side"
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "trial patch: no tie cell $name"
}
set revision_low [revision_tie $revision_bit low]
set revision_high [revision_tie $revision_bit high]
set bit_net [[output_iterm $revision_low] getNet]
if {$bit_net eq "NULL" || [llength [$bit_net getITerms]] < 2} {
  error "trial patch: ID bit $::env(TRIAL_ID_BIT) is not joined to [$revision_low getName]"
}

# PATCH
set patch [open $::env(TRIAL_PATCH) w]
puts $patch "# Trial ECO: metal revision 0 to 1, and [$register getName] with its D gate rebuilt from spare group $group."
puts $patch ""
puts $patch "# ID BIT $::env(TRIAL_ID_BIT)"
puts $patch "disconnect [$revision_low getName] [[[output_iterm $revision_low] getMTerm] getName]"
puts $patch "connect [$revision_high getName] [[[output_iterm $revision_high] getMTerm] getName] [$bit_net getName]"
puts $patch ""

# The spare gate takes the gate's inputs and its output net. An input that read the register reads the
# spare flop. The old gate keeps its inputs, so none floats, and only its output opens. A tie net may drive
# nothing but its own group's spares, which the spare check holds.
set q_pin [[[output_iterm $register] getMTerm] getName]
set q_old [[output_iterm $register] getNet]
set q_net eco_trial_[regsub -all {[^A-Za-z0-9]+} [$register getName] _]
puts $patch "# GATE"
puts $patch "use [$spare_gate getName]"
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal]} {
    set net [expr {[$iterm getNet] eq $q_old ? $q_net : [[$iterm getNet] getName]}]
    puts $patch "connect [$spare_gate getName] [[$iterm getMTerm] getName] $net"
  }
}
set gate_output [[[output_iterm $gate] getMTerm] getName]
set d_net [[$register findITerm D] getNet]
puts $patch "disconnect [$gate getName] $gate_output"
puts $patch "connect [$spare_gate getName] $gate_output [$d_net getName]"
puts $patch ""

# The spare flop takes the register's D, its leaf clock net and its chain slot, and drives every functional
# load and the chain's next link. The register keeps every pin but QN's loads, so none of its inputs floats,
# and it then drives only the old gate.
set scan_links {}
foreach load [$q_old getITerms] {
  if {[$load isInputSignal] && [scan_only $load]} {
    lappend scan_links $load
  }
}
if {[llength $scan_links] != 1} {
  error "trial patch: [$register getName] has [llength $scan_links] scan links from its $q_pin, not one"
}
puts $patch "# REGISTER"
puts $patch "use [$spare_flop getName]"
puts $patch "stands_for [$spare_flop getName] [$register getName]"
puts $patch "connect [$spare_flop getName] CLK [[[$register findITerm CLK] getNet] getName]"
puts $patch "connect [$spare_flop getName] D [$d_net getName]"
puts $patch "connect [$spare_flop getName] $q_pin $q_net"
foreach load $functional {
  if {[$load getInst] eq $gate} {
    continue
  }
  puts $patch "connect [[$load getInst] getName] [[$load getMTerm] getName] $q_net"
}
puts $patch ""
puts $patch "# CHAIN SLOT"
foreach pin {SE SI} {
  puts $patch "connect [$spare_flop getName] $pin [[[$register findITerm $pin] getNet] getName]"
}
foreach load $scan_links {
  puts $patch "connect [[$load getInst] getName] [[$load getMTerm] getName] $q_net"
}
close $patch
puts "trial patch: wrote $::env(TRIAL_PATCH)"
