# HOLD MARGINS
# Each repair aims past zero by its wire model's hold loss at FF against sign-off's timing. The loss moves by
# up to 6 ps from one layout to the next (release 1.3's and two trial layouts of 1.4), so each margin stands
# above the largest loss seen on any of them.
set hold_margin_tree 16.5           ;# ps, placement parasitics, largest loss 15.2 (a scan link, release 1.3)
set hold_margin_route 13.0          ;# ps, global-route parasitics, largest loss 11.5 (a crossing, 1.4 trial)
set hold_margin_eco 5.5             ;# ps, extracted parasitics, largest loss 4.8 (an SRAM input, 1.4 trial)

# SPARE CELLS
# From scripts/spare_mix.py on the placed netlist of release 1.3's layout: two cells of each function (the
# buffers in the netlist's two most used drives), and the rest of 1.5% of the placed cell area by the netlist's
# own counts, 3.50 um2 a group. The pitch keeps every cell within about 20 um of a group's centre.
set spare_pitch 23                  ;# um
set spare_groups 46
set spare_tie TIELOx1_ASAP7_75t_L
set spare_mix {
  flop  SDFHx1_ASAP7_75t_R       3
  gate  ICGx2_ASAP7_75t_R        2
  nand  NAND2x1_ASAP7_75t_R      2
  nor   NOR2x1_ASAP7_75t_R       2
  inv   INVx1_ASAP7_75t_R        3
  aoi   AOI21x1_ASAP7_75t_R      2
  oai   OAI22x1_ASAP7_75t_R      2
  xor   XOR2x2_ASAP7_75t_R       2
  xnor  XNOR2x2_ASAP7_75t_R      2
  buf   BUFx2_ASAP7_75t_R        1
  buf   BUFx3_ASAP7_75t_R        1
}
