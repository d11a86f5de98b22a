# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model lost at FF against sign-off's timing
# on the last measured layout, over test ports, SRAM inputs, crossings, scan links and data. A loss past its
# margin raises the margin.
set hold_margin_tree 15.2           ;# ps, placement parasitics, a scan link (run 026)
set hold_margin_route 10.0          ;# ps, global-route parasitics, a scan link (release 1.2's layout)
set hold_margin_eco 3.3             ;# ps, extracted parasitics, a data input (release 1.2's layout)
