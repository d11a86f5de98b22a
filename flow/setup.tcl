# The block's setup comes after the shared settings, so its own values take their place.
source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/names.tcl
set_thread_count $::env(THREADS)

# LIBERTY BY CORNER
set lib_dir $platform_dir/lib/NLDM
set lib_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set macro_masters {fakeram7_64x256 fakeram7_256x32}

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt $vt_flavours {
    foreach {family date} $lib_families {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # The SRAMs have only a typical view, so both corners read it.
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# LEF
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform_dir/lef/$master.lef
}

# Loads the previous stage's database with its constraints and wire model.
proc open_stage {odb} {
  read_db $odb
  read_sdc $::env(FLOW_SDC)
  set_wire_model
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc set_wire_model {} {
  source $::platform_dir/setRC.tcl
  # M8 and M9 carry no resistance in the platform, which stops power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
}

# Port delays count from a reference register near the mean clock arrival, which the SDC picks from the
# arrivals as they stand when it is read. Read before any parasitics, the register was picked on a tree
# without wires, and the scan input ports' hold at FF read about 6 ps high. A repair or report therefore
# reads the SDC once its own wire model is in place.
# The model is placement or global_routing for estimates, else a SPEF file.
proc constrain_with {model} {
  if {$model in {placement global_routing}} {
    estimate_parasitics -$model
  } else {
    read_spef $model
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# Sources the tool's own additions for a step, where the project keeps any.
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# Global route with the clock trunks kept on their layers. The route stage and the hold margin measurement
# share it, so both see the same routes.
proc route_globally {args} {
  set ::trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend ::trunk_nets [$net getName]
    }
  }
  puts "route: [llength $::trunk_nets] trunk nets for $::trunk_layers"
  # OpenROAD has no layer range for single nets, so the trunks go to a hook of the router's own.
  run_hook route_trunks
  set_global_routing_layer_adjustment $::signal_layers $::global_route_adjustment
  global_route {*}$args
}
