# OUTLINE
# The core of release 1.3 stands as numbers, so that a netlist grown by a few cells keeps the die.
set core_size {247.32 123.66}       ;# um, width and height
set start_utilization 0.54          ;# expected on the synthesized netlist
set core_margin 2.16                ;# die edge to core, one M4 and row grid step

# PIN MAP
# Release 1.4's pins as numbers, written from its LEF by scripts/pin_map.py, so that a rebuilt block keeps
# its footprint and pin map.
set pin_map [file join $block_dir pins.tcl]

# CHANNELS AND STRIPS
set macro_keepout 2.0
set south_strip_height 10.0
set conv_strip_width 40.0
set dline_channel 30.0
set coef_pair_channel 14.0
set coef_pair_gap 6.0
set scanner_width 20.0

# SRAMS
# Instance behind the block's prefix, site and orientation. The pins sit on the west edge in R0, so MY
# turns them east. The delay lines face each other across the pre-add channel, the coefficient SRAMs stand
# in facing pairs under them, one slot for each carrier, and the power map faces the scanner.
set sram_sites {
  u_engine.u_dline0.u_macro         dline_west  MY
  u_engine.u_dline1.u_macro         dline_east  R0
  u_engine.g_coef[0].u_coef.u_macro coef_0      MY
  u_engine.g_coef[1].u_coef.u_macro coef_1      R0
  u_engine.g_coef[2].u_coef.u_macro coef_2      MY
  u_engine.g_coef[3].u_coef.u_macro coef_3      R0
  u_scanner.u_pmap.u_macro          power_map   MY
}

# CONTROLLER FENCE
set control_box {0.0 0.0 24.0 9.0}  ;# controllers and reset synchronizers, from the core's south-west corner

# TAPS
set tap_distance 25

# PINS
# The wider engine and carrier paths push the management unit east, to 70 to 81% of the width on the first
# layout. Its pins follow it up to the conversion strip.
set mgmt_pin_span {0.60 0.83}       ;# share of the core width
