source $::env(FLOW_ROOT)/flow/views_setup.tcl
source $::env(FLOW_ROOT)/flow/names.tcl
package require struct::set

set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)

# ABSTRACT AND TIMING VIEWS
if {$check eq "abstract"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $views/$block_top.lef
  define_corners slow fast typical
  foreach corner {slow fast typical} {
    read_liberty -corner $corner $views/${block_top}_$corner.lib
  }

  # The small top instantiates lateen_dfe. Another block's module takes its place in a copy.
  set handle [open $::env(FLOW_ROOT)/flow/views_top.v]
  set top_text [string map [list "lateen_dfe u_block" "$block_top u_block"] [read $handle]]
  close $handle
  set handle [open $views/work/views_top.v w]
  puts -nonewline $handle $top_text
  close $handle
  read_verilog $views/work/views_top.v
  link_design views_top

  set lef_pins {}
  foreach mterm [[[ord::get_db] findMaster $block_top] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set liberty_pins [lmap pin [get_pins u_block/*] {string range [get_full_name $pin] 8 end}]
  set missing_in_liberty [lsort [struct::set difference $lef_pins $liberty_pins]]
  set missing_in_lef [lsort [struct::set difference $liberty_pins $lef_pins]]
  puts "pins: [llength $lef_pins] in the LEF, [llength $liberty_pins] in the Liberty"
  if {[llength $missing_in_liberty] || [llength $missing_in_lef]} {
    puts "pins only in the LEF: $missing_in_liberty"
    puts "pins only in the Liberty: $missing_in_lef"
    exit 1
  }

  # Clock to output at each corner, as the top sees it.
  create_clock -name mgmt_clk -period 4000.0 [get_ports mgmt_clk]
  set_propagated_clock [all_clocks]
  set_output_delay 0.0 -clock mgmt_clk [get_ports mgmt_out_tvalid]
  set arrivals [dict create]
  foreach corner {slow fast typical} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -to [get_ports mgmt_out_tvalid]] 0]
      if {$path eq ""} {
        puts "no $side path to mgmt_out_tvalid at $corner"
        exit 1
      }
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      dict set arrivals $corner $side $arrival
      puts [format "clock to mgmt_out_tvalid at %-7s %s %8.1f ps" $corner $side $arrival]
    }
  }

  # A model written with other corners loaded takes the slow delays, which would hide hold misses at the
  # top behind the fast view. Each corner's own delays must order fast, typical, slow.
  foreach side {max min} {
    if {!([dict get $arrivals fast $side] < [dict get $arrivals typical $side]
          && [dict get $arrivals typical $side] < [dict get $arrivals slow $side])} {
      puts "clock to mgmt_out_tvalid ($side) does not grow from the fast over the typical to the slow view"
      exit 1
    }
  }
}

# NETLIST WITH PARASITICS OR A MODE
if {$check in {spef sdc}} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master {fakeram7_64x256 fakeram7_256x32} {
    read_lef $platform_dir/lef/$master.lef
  }
  read_corner_liberty slow
  read_verilog $views/$block_top.v
  link_design $block_top
}

if {$check eq "spef"} {
  puts "READ SPEF"
  read_spef $views/${block_top}_typical.spef
  report_parasitic_annotation

  # Outputs that drive nothing (unused carries, spare SRAM bits) have no net to annotate.
  sta::with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set dangling 0
  set missing {}
  foreach line [split $listing \n] {
    if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr dangling
    } else {
      lappend missing $name
    }
  }
  puts "unannotated drivers: $dangling with no load, [llength $missing] with loads"
  if {[llength $missing]} {
    puts "ERROR drivers with loads and no parasitics: [lrange $missing 0 19]"
    exit 1
  }
}

if {$check eq "sdc"} {
  puts "READ SDC"
  read_sdc $views/${block_top}_$::env(VIEWS_SDC_NAME).sdc
  puts "clocks: [lmap clock [all_clocks] {get_name $clock}]"
  puts "dsp_clk: [format %.2f [get_property [get_clocks dsp_clk] period]] ps"
}
