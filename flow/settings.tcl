# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {R L SL}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# FLOORPLAN
set start_utilization 0.54
set aspect_ratio 0.5                ;# height over width
set core_margin 2.16                ;# die edge to core, one M4 and row grid step
set macro_keepout 2.0
set south_strip_height 10.0
set conv_strip_width 40.0
set dline_channel 30.0
set coef_pair_channel 14.0
set coef_pair_gap 6.0
set scanner_width 20.0
set tap_distance 25
set control_box {0.0 0.0 24.0 9.0}  ;# controllers and reset synchronizers, from the core's south-west corner

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set mgmt_pin_span {0.545 0.818}     ;# share of the core width, over the management unit

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set trunk_layers M6-M7
set global_route_adjustment 0.3

# CELLS AND SCAN
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set scan_chains {dsp 5 conv 2 mgmt 1}

# HOLD REPAIR
# Each repair aims past zero by the most hold slack that its wire model was seen to lose at FF against the
# extracted layout, over test ports, SRAM inputs, crossings and scan links (specification, hold margins).
set hold_margin_tree 19.2           ;# ps, placement parasitics
set hold_margin_route 10.7          ;# ps, global-route parasitics
set hold_margin_eco 0.6             ;# ps, extracted parasitics
