# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model was seen to lose at FF against
# sign-off's timing of the extracted layout (specification, four-carrier block). The scan input ports lose up
# to 21.8 ps from the placement estimate, over their long nets from the south-west corner, and are left to the
# route repair, whose global routes read them within 0.1 ps of sign-off. The tree margin follows the other
# classes.
set hold_margin_tree 13.0           ;# ps, placement parasitics, a coefficient SRAM write input
set hold_margin_route 12.2          ;# ps, global-route parasitics, a coefficient SRAM write input
set hold_margin_eco 3.1             ;# ps, extracted parasitics, a delay-line write input
