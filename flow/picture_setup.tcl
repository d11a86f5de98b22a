source $::env(FLOW_ROOT)/flow/settings.tcl
source $::env(FLOW_ROOT)/flow/names.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

# The picture takes the die with a strip below it for two lines of caption.
set picture_area [list -2.0 -12.0 [expr {$die_x1 + 2.0}] [expr {$die_y1 + 2.0}]]
set caption_lines {-4.0 -9.0}

# Highlights and labels are drawn only by a running GUI, so the view is set up inside one, offscreen. A
# failed step ends the session with an error instead of leaving the GUI waiting.
proc draw_in_gui {script} {
  file delete -force $::env(PICTURE_PNG)
  uplevel #0 [list gui::show "if {\[catch {$script} message\]} {puts \"picture: \$message\"; set ::picture_failed 1}" false]
  if {[info exists ::picture_failed] || ![file exists $::env(PICTURE_PNG)]} {
    puts "picture: no $::env(PICTURE_PNG)"
    exit 1
  }
  puts "picture: wrote $::env(PICTURE_PNG)"
}
