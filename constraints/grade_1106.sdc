# SPEED GRADE 1,105.92 MHz
# dsp_clk at nine times 122.88 MHz: 36 cycles per carrier output. The setup uncertainty is 3% of the period.
# A configuration of this grade reads this file ahead of each mode's file.
set dsp_clk_period 904.22
set dsp_clk_setup_uncertainty 27.13
