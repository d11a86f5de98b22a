include = "signoff/lateen_dfe4.limits.toml"
design = "designs/lateen_dfe4.json"

[files]
synth = "build/lateen_dfe4/synth/lateen_dfe4.v"
def = "build/lateen_dfe4/flow/5_final.def"
gds = "build/lateen_dfe4/flow/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1106.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1106.sdc", "constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_1106.sdc", "constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Hand-off views: each committed file against the one that make release-views (make views) builds.
[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4.lef"
built = "build/lateen_dfe4/views/lateen_dfe4.lef"

[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4_*.lib"
built = "build/lateen_dfe4/views/lateen_dfe4_*.lib"

[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4_*.sdc"
built = "build/lateen_dfe4/views/lateen_dfe4_*.sdc"

[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4_scan_chains.txt"
built = "build/lateen_dfe4/views/lateen_dfe4_scan_chains.txt"

[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4_spares.txt"
built = "build/lateen_dfe4/views/lateen_dfe4_spares.txt"

# The netlist, GDS, SPEF and final DEF are judged by their SHA-256, since they are built and never committed.
[[rebuilt]]
committed = "release/lateen_dfe4/views/lateen_dfe4.sha256"
built = "build/lateen_dfe4/views/lateen_dfe4.sha256"

[[inserted]]
hold = { test_se = 0 }
ports = ["test_si*", "test_so*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["dsp_rst_n", "conv_rst_n", "mgmt_rst_n"]
to = ["u_dfe.u_rst_dsp.stage", "u_dfe.u_rst_conv.stage", "u_dfe.u_rst_mgmt.stage"]
reason = "reset pins assert asynchronously and release through each domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["test_trigger"]
to = ["u_dfe.u_ctrl_dsp.u_trigger_sync.stage", "u_dfe.u_ctrl_conv.u_trigger_sync.stage", "u_dfe.u_ctrl_mgmt.u_trigger_sync.stage"]
reason = "capture trigger from the test controller, asynchronous to every functional clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_dfe.u_rx_fifo.wr_gray", "u_dfe.u_rx_fifo.rd_gray", "u_dfe.u_tx_fifo.wr_gray", "u_dfe.u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_dfe.u_mgmt.req_toggle", "u_dfe.u_dsp_regs.ack_toggle", "u_dfe.u_dsp_regs.event_toggle", "u_dfe.u_mgmt.event_ack_toggle", "u_dfe.u_rx_overflow.toggle", "u_dfe.u_tx_back.u_underflow.toggle"]
reason = "handshake and event toggles, one level change per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_dfe.u_rst_dsp.stage", "u_dfe.u_rst_conv.stage", "u_dfe.u_mgmt.req_reset", "u_dfe.u_dsp_regs.reset_history", "u_dfe.u_rx_fifo.wr_busy", "u_dfe.u_rx_fifo.wr_hold", "u_dfe.u_rx_fifo.rd_busy", "u_dfe.u_rx_fifo.rd_hold", "u_dfe.u_tx_fifo.wr_busy", "u_dfe.u_tx_fifo.wr_hold", "u_dfe.u_tx_fifo.rd_busy", "u_dfe.u_tx_fifo.rd_hold"]
reason = "reset state of one domain, seen as a level by the other"

[[crossing]]
scheme = "qualified"
from = ["u_dfe.u_rx_fifo.g_gated.g_word[*].stored", "u_dfe.u_tx_fifo.g_gated.g_word[*].stored"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_dfe.u_mgmt.req_op", "u_dfe.u_mgmt.req_address", "u_dfe.u_mgmt.req_data"]
reason = "request fields held stable from before the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_dfe.u_dsp_regs.ack_status", "u_dfe.u_dsp_regs.ack_data", "u_dfe.u_dsp_regs.event_carrier", "u_dfe.u_dsp_regs.event_presets", "u_dfe.u_dsp_regs.event_active_half"]
reason = "answer and event fields held stable from before their toggle until the other side has taken them"
