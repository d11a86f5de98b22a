kind = "block"
kit = "asap7"
# The statement of work estimates about 50,000 cells at four carriers.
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
period_ns = 0.90422
uncertainty_ns = [0.008, 0.02713]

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

# Outline of the counted four-carrier netlist: its cells and seven SRAMs at 54% starting utilization, twice as
# wide as tall, with the die ring (core 247.32 x 123.66 um, die 251.64 x 127.98 um = 32,204.9 um2).
[[goal]]
figure = "die_area_um2"
max = 32205.0
