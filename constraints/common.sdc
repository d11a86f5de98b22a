# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {dsp_clk conv_clk mgmt_clk scan_clk conv_in_*}]
set_load 10.0 [all_outputs]
set_load 4.0 [get_ports conv_out_*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# RESETS
# A zero delay on the domain clock only gives the timer a start at each reset pin. The bounds below
# take its place.
set_input_delay 0.0 -clock dsp_clk [get_ports dsp_rst_n]
set_input_delay 0.0 -clock conv_clk [get_ports conv_rst_n]
set_input_delay 0.0 -clock mgmt_clk [get_ports mgmt_rst_n]
# Each reset asserts asynchronously and is released through its own synchronizer, so only its delay is bounded.
set_max_delay -ignore_clock_latency -from [get_ports dsp_rst_n] $dsp_clk_period
# Removal is met by the synchronizer, which releases on its own clock.
set_false_path -hold -from [get_ports dsp_rst_n]
# The same bound, one conv_clk period, for the converter domain reset.
set_max_delay -ignore_clock_latency -from [get_ports conv_rst_n] 2034.50
# Removal is met by the converter domain synchronizer.
set_false_path -hold -from [get_ports conv_rst_n]
# One mgmt_clk period. It also covers the path through the synchronizer's clear to mgmt_in_tready.
set_max_delay -ignore_clock_latency -from [get_ports mgmt_rst_n] 4000.0
# Removal is met by the management domain synchronizer.
set_false_path -hold -from [get_ports mgmt_rst_n]

# CAPTURE TRIGGER
# The trigger is asynchronous to every functional clock. The zero delay on dsp_clk only gives the timer a
# start at the pin, and the bound below takes its place.
set_input_delay 0.0 -clock dsp_clk [get_ports test_trigger]
# The trigger is synchronized in each controller, so it is bounded like a crossing into the fastest clock.
set_max_delay -ignore_clock_latency -from [get_ports test_trigger] $dsp_clk_period
# The trigger synchronizers need no hold check.
set_false_path -hold -from [get_ports test_trigger]

# CLOCK CROSSINGS
# The rx FIFO pointers and the handshake toggles are synchronized, so the bound is the faster period.
set_max_delay -ignore_clock_latency -from [get_clocks conv_clk] -to [get_clocks dsp_clk] $dsp_clk_period
# Asynchronous crossing, so no hold check from conv_clk to dsp_clk.
set_false_path -hold -from [get_clocks conv_clk] -to [get_clocks dsp_clk]
# The tx FIFO pointers and status bits into the converter domain, bounded by the dsp_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks conv_clk] $dsp_clk_period
# Asynchronous crossing, so no hold check from dsp_clk to conv_clk.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks conv_clk]
# Management requests and held data into the dsp domain, bounded by the dsp_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk] $dsp_clk_period
# Asynchronous crossing, so no hold check from mgmt_clk to dsp_clk.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks dsp_clk]
# Acknowledges and read data back to the management unit, bounded by the dsp_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk] $dsp_clk_period
# Asynchronous crossing, so no hold check from dsp_clk to mgmt_clk.
set_false_path -hold -from [get_clocks dsp_clk] -to [get_clocks mgmt_clk]
# Converter domain status to the management unit, bounded by the conv_clk period.
set_max_delay -ignore_clock_latency -from [get_clocks conv_clk] -to [get_clocks mgmt_clk] 2034.50
# Asynchronous crossing, so no hold check from conv_clk to mgmt_clk.
set_false_path -hold -from [get_clocks conv_clk] -to [get_clocks mgmt_clk]
