# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set trunk_layers M6-M7
set global_route_adjustment 0.3

# CELLS AND SCAN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set scan_chains {dsp 5 conv 2 mgmt 1}
set scan_end_reach 40.0             ;# um, test pins to a domain's nearest flop for chains that start and end there

# BLOCK
# The block's own decisions for each stage come after the shared settings.
set block_dir [file dirname $::env(BLOCK_SETUP)]
foreach name {setup floorplan clock eco} {
  source [file join $block_dir $name.tcl]
}
