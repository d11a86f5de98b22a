# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model was seen to lose at FF against the
# extracted layout. The first layout lost up to 11.8 ps from global routes to sign-off's timing (test_si[1])
# and 8.8 ps from the router's extraction to sign-off (test_si[0]), both on scan input ports (specification,
# four-carrier block).
set hold_margin_tree 19.2           ;# ps, placement parasitics
set hold_margin_route 11.8          ;# ps, global-route parasitics
set hold_margin_eco 8.8             ;# ps, extracted parasitics
