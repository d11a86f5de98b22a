set block_top lateen_dfe4
set instance_prefix u_dfe.          ;# the lateen_dfe instance, in front of every released name

# FLOORPLAN
# The wider engine and carrier paths push the management unit east, to 70 to 81% of the width on the first
# layout. Its pins follow it up to the conversion strip.
set mgmt_pin_span {0.60 0.83}

# HOLD REPAIR
# The first layout lost up to 11.8 ps of hold at FF from global routes to sign-off's timing (test_si[1]) and
# 8.8 ps from the router's extraction to sign-off (test_si[0]), both on scan input ports.
set hold_margin_route 11.8          ;# ps, global-route parasitics
set hold_margin_eco 8.8             ;# ps, extracted parasitics
