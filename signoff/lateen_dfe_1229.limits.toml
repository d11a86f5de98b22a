# Speed grade lateen_dfe_1229: the three-carrier block with dsp_clk at 1,228.80 MHz (ten times 122.88 MHz,
# 40 dsp_clk cycles per carrier output, 32 of them busy). conv_clk, mgmt_clk, scan_clk, the port budgets and
# every other bar are those of the 1,105.92 MHz block. Setup uncertainty is 3% of the period.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x32 = 5.0, fakeram7_64x256 = 9.0 }

[[timing.clock]]
name = ["dsp_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 0.81380
uncertainty_ns = [0.008, 0.02441]

[[timing.clock]]
name = ["conv_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = ["mgmt_clk*"]
modes = ["func", "shift", "capture"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["conv_in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.814]

[[timing.port]]
name = ["conv_out_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.814]

[[timing.port]]
name = ["mgmt_in_*", "mgmt_out_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["test_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["conv_in_*", "*_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["conv_out_*"]
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_conv_cycle"
min = 1.0

# The speed grade keeps the block's outline budget, so that it drops into the same place in the chip:
# the RTL-freeze outline at 54% starting utilization, twice as wide as tall (die 238.68 x 121.50 um = 28,999.6 um2).
[[goal]]
figure = "die_area_um2"
max = 29000.0
