# The 1,228.80 MHz grade of the block: the same layout as signoff/lateen_dfe.toml, at the period it is closed at.
# The crossings stand in the included limits.
include = "signoff/lateen_dfe_1229.limits.toml"
design = "designs/lateen_dfe_1229.json"

[files]
synth = "build/synth/lateen_dfe.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1229.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1229.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_1229.sdc", "constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Hand-off views: each committed file against the one that make release-views (make views) builds.
[[rebuilt]]
committed = "release/views/lateen_dfe.lef"
built = "build/views/lateen_dfe.lef"

[[rebuilt]]
committed = "release/views/lateen_dfe_*.lib"
built = "build/views/lateen_dfe_*.lib"

[[rebuilt]]
committed = "release/views/lateen_dfe_1229_*.sdc"
built = "build/views/lateen_dfe_1229_*.sdc"

[[rebuilt]]
committed = "release/views/lateen_dfe_scan_chains.txt"
built = "build/views/lateen_dfe_scan_chains.txt"

[[rebuilt]]
committed = "release/views/lateen_dfe_spares.txt"
built = "build/views/lateen_dfe_spares.txt"

# The netlist, GDS, SPEF and final DEF are judged by their SHA-256, since they are built and never committed.
[[rebuilt]]
committed = "release/views/lateen_dfe.sha256"
built = "build/views/lateen_dfe.sha256"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"
