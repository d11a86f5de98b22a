#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))

from check_floorplan import (UTILIZATION_TOLERANCE, core_box, read_def, read_lef_masters,  # noqa: E402
                             read_settings, start_utilization)

# A copy of the floorplan DEF with unplaced flops added until its starting utilization lies just outside the
# bound, above the target, by a tenth of a point more than the tolerance.
MASTER = "DFFHQNx1_ASAP7_75t_R"
MARGIN = 0.001

parser = argparse.ArgumentParser(description="Writes a floorplan DEF whose utilization misses the bound.")
parser.add_argument("--platform", required=True)
parser.add_argument("--settings", required=True, nargs="+")
parser.add_argument("--floorplan", required=True)
parser.add_argument("out")
args = parser.parse_args()

masters = read_lef_masters(args.platform)
design = read_def(args.floorplan)
target = float(read_settings(args.settings)["start_utilization"])
x0, y0, x1, y1 = core_box(design)
width, height = masters[MASTER]["size"]
missing = target + UTILIZATION_TOLERANCE + MARGIN - start_utilization(design, masters)
count = max(1, math.ceil(missing * (x1 - x0) * (y1 - y0) / (width * height)))

with open(args.floorplan) as handle:
    text = handle.read()
header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
added = "".join(f"    - utilization_extra_{index} {MASTER} ;\n" for index in range(count))
text = (text[:header.start()] + f"COMPONENTS {int(header.group(1)) + count} ;\n" + added
        + text[header.end() + 1:])
with open(args.out, "w") as handle:
    handle.write(text)
print(f"{count} {MASTER} added, utilization {start_utilization(read_def(args.out), masters):.4f} "
      f"against {target:.3f}")
