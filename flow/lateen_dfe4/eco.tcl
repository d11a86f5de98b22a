# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model lost at FF against sign-off's timing
# on the last measured layout. A loss past its margin raises the margin. The scan input ports lose up to
# 21.8 ps from the placement estimate, over their long nets from the south-west corner, and are left to the
# route repair, whose global routes read them within 3 ps of sign-off, so the tree margin follows the other
# classes.
set hold_margin_tree 13.0           ;# ps, placement parasitics, a coefficient SRAM write input (run 022's layout)
set hold_margin_route 14.4          ;# ps, global-route parasitics, a coefficient SRAM write input (run 027)
set hold_margin_eco 3.8             ;# ps, extracted parasitics, the same input (run 027)
