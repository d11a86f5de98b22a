# HOLD MARGINS
# Each repair aims past zero by the most hold slack that its wire model lost at FF against sign-off's timing
# on the last measured layout, over test ports, SRAM inputs, crossings, scan links and data. A loss past its
# margin raises the margin.
set hold_margin_tree 15.2           ;# ps, placement parasitics, a scan link (run 026)
set hold_margin_route 10.0          ;# ps, global-route parasitics, a scan link (release 1.2's layout)
set hold_margin_eco 3.3             ;# ps, extracted parasitics, a data input (release 1.2's layout)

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
