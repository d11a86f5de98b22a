# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model was seen to lose at FF against
# sign-off's timing of the extracted layout, over test ports, SRAM inputs, crossings, scan links and data
# (specification, hold margins).
set hold_margin_tree 11.7           ;# ps, placement parasitics, an SRAM write input
set hold_margin_route 10.0          ;# ps, global-route parasitics, a scan link
set hold_margin_eco 3.3             ;# ps, extracted parasitics, a data input
