source $::env(FLOW_ROOT)/flow/picture_setup.tcl

# GROUPS
# Spare cells by group, from their names, with the centre of each group.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  puts "picture: no spare cells in $::env(PICTURE_DEF)"
  exit 1
}
set centres {}
set cell_count 0
foreach group [lsort -integer [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  set members [dict get $groups $group]
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend centres $group [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  incr cell_count [llength $members]
}
puts [format "picture: %d spare cells in %d groups" $cell_count [dict size $groups]]

set caption [format "%s spare cells: %d cells in %d groups, each group labelled at its centre. Generated from %s by make %s." \
  $block_top $cell_count [dict size $groups] [file tail $::env(PICTURE_DEF)] $::env(PICTURE_TARGET)]

draw_in_gui {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rows/*" visible true

  foreach group [dict keys $groups] {
    foreach inst [dict get $groups $group] {
      gui::highlight_inst [$inst getName] 1
    }
  }
  foreach {group x y} $centres {
    add_label -position [list $x [expr {$y + 2.0}]] -anchor "bottom center" -color white -size 12 g$group
  }
  add_label -position [list 1.0 [lindex $caption_lines 0]] -anchor "left center" -color white -size 14 $caption
  add_label -position [list 1.0 [lindex $caption_lines 1]] -anchor "left center" -color yellow -size 14 "spare cells"
  save_image -area $picture_area -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_PNG)]
}
