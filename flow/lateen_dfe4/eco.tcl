# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model lost at FF against sign-off's timing
# on the last measured layout. A loss past its margin raises the margin. The scan input ports lose up to
# 21.8 ps from the placement estimate, over their long nets from the south-west corner, and are left to the
# route repair, whose global routes read them within 3 ps of sign-off, so the tree margin follows the other
# classes.
set hold_margin_tree 13.0           ;# ps, placement parasitics, a coefficient SRAM write input (run 022's layout)
set hold_margin_route 14.4          ;# ps, global-route parasitics, a coefficient SRAM write input (run 027)
set hold_margin_eco 3.8             ;# ps, extracted parasitics, the same input (run 027)

# SPARE CELLS
# From scripts/spare_mix.py on the placed netlist of release 1.3's layout: two cells of each function (the
# buffers in the netlist's two most used drives), and the rest of 1.5% of the placed cell area by the netlist's
# own counts, 3.91 um2 a group. The pitch keeps every cell within about 20 um of a group's centre.
set spare_pitch 23                  ;# um
set spare_groups 51
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R       4
  gate  ICGx2_ASAP7_75t_R        2
  nand  NAND2x1_ASAP7_75t_R      2
  nor   NOR2x1_ASAP7_75t_R       2
  inv   INVx1_ASAP7_75t_R        4
  aoi   AOI21x1_ASAP7_75t_R      2
  oai   OAI22x1_ASAP7_75t_R      2
  xor   XOR2x2_ASAP7_75t_R       2
  xnor  XNOR2x2_ASAP7_75t_R      2
  buf   BUFx2_ASAP7_75t_R        1
  buf   BUFx3_ASAP7_75t_R        1
}
