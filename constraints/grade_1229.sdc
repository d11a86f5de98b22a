# SPEED GRADE 1,228.80 MHz
# dsp_clk at ten times 122.88 MHz: 40 cycles per carrier output. The setup uncertainty is 3% of the period.
# The layout is closed at this grade, and a session that reads no grade file gets it.
set dsp_clk_period 813.80
set dsp_clk_setup_uncertainty 24.41
