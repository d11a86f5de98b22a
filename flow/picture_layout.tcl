source $::env(FLOW_ROOT)/flow/picture_setup.tcl

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [string map {\\ {}} [$inst getName]]
  }
}
puts "picture: [llength $macros] macros: [join [lsort $macros] {, }]"
if {[llength $macros] == 0} {
  puts "picture: no macro in $::env(PICTURE_DEF)"
  exit 1
}

# LAYER COLOURS
# The metals are dimmed so that the macro names, which the GUI draws in yellow, stay readable over the routes.
# M1 to M3 and the vias are left out, since at this scale their short wires only add noise and double the
# size of the file.
set metal_colours {M4 #2c6a34 M5 #7c5a1c M6 #5a3a7c M7 #1c6a6a}
set hidden_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && ![dict exists $metal_colours [$layer getName]]} {
    lappend hidden_layers [$layer getName]
  }
}
set legend_colours {M4 #6ac872 M5 #e0b050 M6 #b080e0 M7 #50d0d0}
set caption "$block_top routed layout, signal routes on M4 to M7 (M1 to M3, vias and the power grid hidden). Generated from [file tail $::env(PICTURE_DEF)] by make $::env(PICTURE_TARGET)."

draw_in_gui {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Labels" visible true
  foreach layer $hidden_layers {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach {layer colour} $metal_colours {
    gui::set_display_controls "Layers/$layer" color $colour
  }

  add_label -position [list 1.0 [lindex $caption_lines 0]] -anchor "left center" -color white -size 14 $caption
  set x 1.0
  foreach {layer colour} $legend_colours {
    add_label -position [list $x [lindex $caption_lines 1]] -anchor "left center" -color $colour -size 14 $layer
    set x [expr {$x + 8.0}]
  }
  save_image -area $picture_area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
}
