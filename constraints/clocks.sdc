# SPEED GRADE
# The dsp_clk period and its setup uncertainty come from the grade's own file, which a sign-off configuration
# reads ahead of each mode. A session that has read none takes the grade that DSP_GRADE names in its
# environment (the block's build grade, from make), else the faster one, at which lateen_dfe is closed.
if {![info exists dsp_clk_period]} {
  set dsp_clk_grade 1229
  if {[info exists ::env(DSP_GRADE)]} {
    set dsp_clk_grade $::env(DSP_GRADE)
  }
  source [file join [file dirname [info script]] grade_$dsp_clk_grade.sdc]
}

# FUNCTIONAL CLOCKS
create_clock -name dsp_clk -period $dsp_clk_period [get_ports dsp_clk]
set_clock_uncertainty -setup $dsp_clk_setup_uncertainty [get_clocks dsp_clk]
set_clock_uncertainty -hold 8.0 [get_clocks dsp_clk]

# 491.52 MHz is 2034.505 ps. The period is rounded down to stay within the specification's 2.0345 ns.
create_clock -name conv_clk -period 2034.50 [get_ports conv_clk]
set_clock_uncertainty -setup 61.04 [get_clocks conv_clk]
set_clock_uncertainty -hold 8.0 [get_clocks conv_clk]

create_clock -name mgmt_clk -period 4000.0 [get_ports mgmt_clk]
set_clock_uncertainty -setup 120.0 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8.0 [get_clocks mgmt_clk]
