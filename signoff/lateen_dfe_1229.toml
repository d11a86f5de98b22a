# The 1,228.80 MHz grade of the block: the same layout as signoff/lateen_dfe.toml, at the period it is closed at.
# This configuration lists the crossings itself, because the included locked limits hold none.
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "conv_rst_n", "mgmt_rst_n"]
to = ["u_rst_dsp.stage", "u_rst_conv.stage", "u_rst_mgmt.stage"]
reason = "reset pins assert asynchronously and release through each domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["test_trigger"]
to = ["u_ctrl_dsp.u_trigger_sync.stage", "u_ctrl_conv.u_trigger_sync.stage", "u_ctrl_mgmt.u_trigger_sync.stage"]
reason = "capture trigger from the test controller, asynchronous to every functional clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_mgmt.req_toggle", "u_dsp_regs.ack_toggle", "u_dsp_regs.event_toggle", "u_mgmt.event_ack_toggle", "u_rx_overflow.toggle", "u_tx_back.u_underflow.toggle"]
reason = "handshake and event toggles, one level change per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_dsp.stage", "u_rst_conv.stage", "u_mgmt.req_reset", "u_dsp_regs.reset_history", "u_rx_fifo.wr_busy", "u_rx_fifo.wr_hold", "u_rx_fifo.rd_busy", "u_rx_fifo.rd_hold", "u_tx_fifo.wr_busy", "u_tx_fifo.wr_hold", "u_tx_fifo.rd_busy", "u_tx_fifo.rd_hold"]
reason = "reset state of one domain, seen as a level by the other"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_gated.g_word[*].stored", "u_tx_fifo.g_gated.g_word[*].stored"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_mgmt.req_op", "u_mgmt.req_address", "u_mgmt.req_data"]
reason = "request fields held stable from before the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_dsp_regs.ack_status", "u_dsp_regs.ack_data", "u_dsp_regs.event_carrier", "u_dsp_regs.event_presets", "u_dsp_regs.event_active_half"]
reason = "answer and event fields held stable from before their toggle until the other side has taken them"
