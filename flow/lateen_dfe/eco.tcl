# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model was seen to lose at FF against the
# extracted layout, over test ports, SRAM inputs, crossings and scan links (specification, hold margins).
set hold_margin_tree 19.2           ;# ps, placement parasitics
set hold_margin_route 10.7          ;# ps, global-route parasitics
set hold_margin_eco 0.6             ;# ps, extracted parasitics
