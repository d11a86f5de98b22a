#!/usr/bin/env python3
import argparse
import re

# A small placed block that breaks each floorplan rule: a square outline, delay lines that turn their
# pins away from each other, a coefficient SRAM in the south strip, wide keep-outs, management pins on
# the south edge, an empty SRAM-sized site left as a blockage and one scan chain that runs from dsp into conv.
UNITS = 1000
DIE = (0, 0, 120000, 110000)
CORE = (2160, 2160, 117840, 107840)

# Another block's twin carries its top module and the prefix in front of every instance name.
parser = argparse.ArgumentParser(description="Writes a placed DEF that breaks every floorplan rule.")
parser.add_argument("out")
parser.add_argument("--top", default="lateen_dfe")
parser.add_argument("--prefix", default="", help="block's prefix in front of the released names")
args = parser.parse_args()
prefix = args.prefix.replace(".", "/")

lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", f"DESIGN {args.top} ;",
         f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {DIE[0]} {DIE[1]} ) ( {DIE[2]} {DIE[3]} ) ;"]

# ROWS
row = 0
for y in range(CORE[1], CORE[3], 270):
    sites = (CORE[2] - CORE[0]) // 54
    if 60000 <= y < 107000:
        sites = (2160 + 5000 - CORE[0]) // 54
    lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE[0]} {y} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP 54 0 ;")
    row += 1

components = [
    ("u_dline0/u_macro", "fakeram7_64x256", 12160, 60000, "N"),
    ("u_dline1/u_macro", "fakeram7_64x256", 75410, 60000, "N"),
    ("u_coef0/u_macro", "fakeram7_256x32", 2160, 3000, "N"),
    ("u_coef1/u_macro", "fakeram7_256x32", 30000, 15000, "FN"),
    ("u_coef2/u_macro", "fakeram7_256x32", 50000, 15000, "FN"),
    ("u_coef3/u_macro", "fakeram7_256x32", 70000, 15000, "N"),
    ("u_pmap/u_macro", "fakeram7_256x32", 100000, 15000, "N"),
    ("u_ctrl_dsp/u_combine/u_or", "OR2x2_ASAP7_75t_R", 5000, 2160, "N"),
    ("u_ctrl_conv/u_combine/u_or", "OR2x2_ASAP7_75t_R", 6000, 2160, "N"),
    ("u_lane0/state_reg[0]", "SDFHx1_ASAP7_75t_R", 40000, 40000, "N"),
    ("u_lane0/state_reg[1]", "SDFHx1_ASAP7_75t_R", 42000, 40000, "N"),
    ("u_rx_front/state_reg[0]", "SDFHx1_ASAP7_75t_R", 100000, 40000, "N"),
]
lines.append(f"COMPONENTS {len(components)} ;")
for name, master, x, y, orientation in components:
    status = "FIXED" if master.startswith("fakeram") else "PLACED"
    lines.append(f"    - {prefix}{name} {master} + {status} ( {x} {y} ) {orientation} ;")
lines.append("END COMPONENTS")

pins = [("dsp_clk", 3000, 0), ("conv_clk", 4000, 0), ("test_se", 5000, 0),
        ("test_si[0]", 6000, 0), ("test_so[0]", 7000, 0),
        ("conv_in_i[0]", 120000, 20000), ("conv_out_i[0]", 120000, 80000),
        ("mgmt_in_tvalid", 60000, 0)]
lines.append(f"PINS {len(pins)} ;")
for name, x, y in pins:
    lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
    lines.append(f"      + PORT + LAYER M5 ( -12 0 ) ( 12 70 ) + PLACED ( {x} {y} ) N ;")
lines.append("END PINS")

nets = [
    ("dsp_gclk", "( u_ctrl_dsp/u_combine/u_or Y ) ( u_lane0/state_reg[0] CLK ) ( u_lane0/state_reg[1] CLK )"),
    ("conv_gclk", "( u_ctrl_conv/u_combine/u_or Y ) ( u_rx_front/state_reg[0] CLK )"),
    ("test_si[0]", "( PIN test_si[0] ) ( u_lane0/state_reg[0] SI )"),
    ("link0", "( u_lane0/state_reg[0] QN ) ( u_lane0/state_reg[1] SI )"),
    ("link1", "( u_lane0/state_reg[1] QN ) ( u_rx_front/state_reg[0] SI )"),
    ("link2", "( u_rx_front/state_reg[0] QN ) ( PIN test_so[0] ) + ROUTED M8 ( 100000 40000 ) ( 7000 * )"),
]
lines.append(f"NETS {len(nets)} ;")
for name, body in nets:
    body = re.sub(r"\( (?=u_)", f"( {prefix}", body)
    lines.append(f"    - {name} {body} ;")
lines.append("END NETS")
lines += ["BLOCKAGES 1 ;", "    - PLACEMENT RECT ( 50000 55000 ) ( 60000 100000 ) ;", "END BLOCKAGES"]
lines.append("END DESIGN")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
