###############################################################################
# Created by write_sdc
###############################################################################
current_design lateen_dfe
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name dsp_clk -period 813.8000 [get_ports {dsp_clk}]
set_clock_uncertainty -setup 24.4100 dsp_clk
set_clock_uncertainty -hold 8.0000 dsp_clk
set_propagated_clock [get_clocks {dsp_clk}]
create_clock -name conv_clk -period 2034.5000 [get_ports {conv_clk}]
set_clock_uncertainty -setup 61.0400 conv_clk
set_clock_uncertainty -hold 8.0000 conv_clk
set_propagated_clock [get_clocks {conv_clk}]
create_clock -name mgmt_clk -period 4000.0000 [get_ports {mgmt_clk}]
set_clock_uncertainty -setup 120.0000 mgmt_clk
set_clock_uncertainty -hold 8.0000 mgmt_clk
set_propagated_clock [get_clocks {mgmt_clk}]
create_clock -name scan_clk -period 10000.0000 [get_ports {scan_clk}]
set_clock_uncertainty -setup 300.0000 scan_clk
set_clock_uncertainty -hold 8.0000 scan_clk
set_propagated_clock [get_clocks {scan_clk}]
set_input_delay 0.0000 -clock [get_clocks {conv_clk}] -add_delay [get_ports {conv_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -add_delay [get_ports {dsp_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {mgmt_clk}] -add_delay [get_ports {mgmt_rst_n}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[0]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[0]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[1]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[1]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[2]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[2]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[3]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[3]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[4]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[4]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[5]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[5]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[6]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[6]}]
set_input_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[7]}]
set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_si[7]}]
set_input_delay 0.0000 -clock [get_clocks {dsp_clk}] -add_delay [get_ports {test_trigger}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_i[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {conv_out_q[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_in_tready}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tlast}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -add_delay [get_ports {mgmt_out_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[0]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[0]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[1]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[1]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[2]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[2]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[3]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[3]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[4]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[4]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[5]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[5]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[6]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[6]}]
set_output_delay 0.0000 -clock [get_clocks {scan_clk}] -min -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[7]}]
set_output_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_tx_fifo.wr_gray[4]$_DFFE_PP_/CLK}] [get_ports {test_so[7]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {conv_clk}]\
    -to [get_clocks {dsp_clk}] 813.8000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {conv_clk}]\
    -to [get_clocks {mgmt_clk}] 2034.5000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {dsp_clk}]\
    -to [get_clocks {conv_clk}] 813.8000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {dsp_clk}]\
    -to [get_clocks {mgmt_clk}] 813.8000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {mgmt_clk}]\
    -to [get_clocks {dsp_clk}] 813.8000
set_max_delay -ignore_clock_latency\
    -from [get_ports {conv_rst_n}] 2034.5000
set_max_delay -ignore_clock_latency\
    -from [get_ports {mgmt_rst_n}] 4000.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {dsp_rst_n}]\
           [get_ports {test_trigger}]] 813.8000
set_false_path -hold\
    -from [get_clocks {conv_clk}]\
    -to [get_clocks {mgmt_clk}]
set_false_path -hold\
    -from [list [get_clocks {conv_clk}]\
           [get_clocks {mgmt_clk}]]\
    -to [get_clocks {dsp_clk}]
set_false_path -hold\
    -from [get_clocks {dsp_clk}]\
    -to [list [get_clocks {conv_clk}]\
           [get_clocks {mgmt_clk}]]
set_false_path -hold\
    -from [list [get_ports {conv_rst_n}]\
           [get_ports {dsp_rst_n}]\
           [get_ports {mgmt_rst_n}]\
           [get_ports {test_trigger}]]
set_false_path\
    -to [list [get_ports {conv_out_i[0]}]\
           [get_ports {conv_out_i[10]}]\
           [get_ports {conv_out_i[11]}]\
           [get_ports {conv_out_i[12]}]\
           [get_ports {conv_out_i[13]}]\
           [get_ports {conv_out_i[14]}]\
           [get_ports {conv_out_i[15]}]\
           [get_ports {conv_out_i[1]}]\
           [get_ports {conv_out_i[2]}]\
           [get_ports {conv_out_i[3]}]\
           [get_ports {conv_out_i[4]}]\
           [get_ports {conv_out_i[5]}]\
           [get_ports {conv_out_i[6]}]\
           [get_ports {conv_out_i[7]}]\
           [get_ports {conv_out_i[8]}]\
           [get_ports {conv_out_i[9]}]\
           [get_ports {conv_out_q[0]}]\
           [get_ports {conv_out_q[10]}]\
           [get_ports {conv_out_q[11]}]\
           [get_ports {conv_out_q[12]}]\
           [get_ports {conv_out_q[13]}]\
           [get_ports {conv_out_q[14]}]\
           [get_ports {conv_out_q[15]}]\
           [get_ports {conv_out_q[1]}]\
           [get_ports {conv_out_q[2]}]\
           [get_ports {conv_out_q[3]}]\
           [get_ports {conv_out_q[4]}]\
           [get_ports {conv_out_q[5]}]\
           [get_ports {conv_out_q[6]}]\
           [get_ports {conv_out_q[7]}]\
           [get_ports {conv_out_q[8]}]\
           [get_ports {conv_out_q[9]}]\
           [get_ports {mgmt_in_tready}]\
           [get_ports {mgmt_out_tdata[0]}]\
           [get_ports {mgmt_out_tdata[10]}]\
           [get_ports {mgmt_out_tdata[11]}]\
           [get_ports {mgmt_out_tdata[12]}]\
           [get_ports {mgmt_out_tdata[13]}]\
           [get_ports {mgmt_out_tdata[14]}]\
           [get_ports {mgmt_out_tdata[15]}]\
           [get_ports {mgmt_out_tdata[16]}]\
           [get_ports {mgmt_out_tdata[17]}]\
           [get_ports {mgmt_out_tdata[18]}]\
           [get_ports {mgmt_out_tdata[19]}]\
           [get_ports {mgmt_out_tdata[1]}]\
           [get_ports {mgmt_out_tdata[20]}]\
           [get_ports {mgmt_out_tdata[21]}]\
           [get_ports {mgmt_out_tdata[22]}]\
           [get_ports {mgmt_out_tdata[23]}]\
           [get_ports {mgmt_out_tdata[24]}]\
           [get_ports {mgmt_out_tdata[25]}]\
           [get_ports {mgmt_out_tdata[26]}]\
           [get_ports {mgmt_out_tdata[27]}]\
           [get_ports {mgmt_out_tdata[28]}]\
           [get_ports {mgmt_out_tdata[29]}]\
           [get_ports {mgmt_out_tdata[2]}]\
           [get_ports {mgmt_out_tdata[30]}]\
           [get_ports {mgmt_out_tdata[31]}]\
           [get_ports {mgmt_out_tdata[3]}]\
           [get_ports {mgmt_out_tdata[4]}]\
           [get_ports {mgmt_out_tdata[5]}]\
           [get_ports {mgmt_out_tdata[6]}]\
           [get_ports {mgmt_out_tdata[7]}]\
           [get_ports {mgmt_out_tdata[8]}]\
           [get_ports {mgmt_out_tdata[9]}]\
           [get_ports {mgmt_out_tlast}]\
           [get_ports {mgmt_out_tvalid}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {mgmt_in_tready}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tlast}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tvalid}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[15]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[14]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[13]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[12]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[11]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[10]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[9]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[8]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[7]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[6]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[5]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[4]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[3]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[2]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[1]}]
set_load -pin_load 4.0000 [get_ports {conv_out_i[0]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[15]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[14]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[13]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[12]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[11]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[10]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[9]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[8]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[7]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[6]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[5]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[4]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[3]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[2]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[1]}]
set_load -pin_load 4.0000 [get_ports {conv_out_q[0]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[31]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[30]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[29]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[28]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[27]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[26]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[25]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[24]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[23]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[22]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[21]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[20]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[19]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[18]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[17]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[16]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[15]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[14]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[13]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[12]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[11]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[10]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[9]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[8]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[7]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[6]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[5]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[4]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[3]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[2]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[1]}]
set_load -pin_load 10.0000 [get_ports {mgmt_out_tdata[0]}]
set_load -pin_load 10.0000 [get_ports {test_so[7]}]
set_load -pin_load 10.0000 [get_ports {test_so[6]}]
set_load -pin_load 10.0000 [get_ports {test_so[5]}]
set_load -pin_load 10.0000 [get_ports {test_so[4]}]
set_load -pin_load 10.0000 [get_ports {test_so[3]}]
set_load -pin_load 10.0000 [get_ports {test_so[2]}]
set_load -pin_load 10.0000 [get_ports {test_so[1]}]
set_load -pin_load 10.0000 [get_ports {test_so[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {dsp_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tlast}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tvalid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_out_tready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_rst_n}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_se}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_trigger}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_i[0]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[15]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[14]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[13]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[12]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[11]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[10]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[9]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[7]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[6]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[5]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[4]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[3]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[2]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[1]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {conv_in_q[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[31]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[30]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[29]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[28]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[27]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[26]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[25]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[24]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[23]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[22]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[21]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[20]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[19]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[18]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[17]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[16]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[15]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[14]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[13]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[12]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[11]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[10]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[9]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[8]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {mgmt_in_tdata[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[7]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[6]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[5]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[4]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[3]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[2]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[1]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_si[0]}]
set_case_analysis 0 [get_ports {conv_in_i[0]}]
set_case_analysis 0 [get_ports {conv_in_i[10]}]
set_case_analysis 0 [get_ports {conv_in_i[11]}]
set_case_analysis 0 [get_ports {conv_in_i[12]}]
set_case_analysis 0 [get_ports {conv_in_i[13]}]
set_case_analysis 0 [get_ports {conv_in_i[14]}]
set_case_analysis 0 [get_ports {conv_in_i[15]}]
set_case_analysis 0 [get_ports {conv_in_i[1]}]
set_case_analysis 0 [get_ports {conv_in_i[2]}]
set_case_analysis 0 [get_ports {conv_in_i[3]}]
set_case_analysis 0 [get_ports {conv_in_i[4]}]
set_case_analysis 0 [get_ports {conv_in_i[5]}]
set_case_analysis 0 [get_ports {conv_in_i[6]}]
set_case_analysis 0 [get_ports {conv_in_i[7]}]
set_case_analysis 0 [get_ports {conv_in_i[8]}]
set_case_analysis 0 [get_ports {conv_in_i[9]}]
set_case_analysis 0 [get_ports {conv_in_q[0]}]
set_case_analysis 0 [get_ports {conv_in_q[10]}]
set_case_analysis 0 [get_ports {conv_in_q[11]}]
set_case_analysis 0 [get_ports {conv_in_q[12]}]
set_case_analysis 0 [get_ports {conv_in_q[13]}]
set_case_analysis 0 [get_ports {conv_in_q[14]}]
set_case_analysis 0 [get_ports {conv_in_q[15]}]
set_case_analysis 0 [get_ports {conv_in_q[1]}]
set_case_analysis 0 [get_ports {conv_in_q[2]}]
set_case_analysis 0 [get_ports {conv_in_q[3]}]
set_case_analysis 0 [get_ports {conv_in_q[4]}]
set_case_analysis 0 [get_ports {conv_in_q[5]}]
set_case_analysis 0 [get_ports {conv_in_q[6]}]
set_case_analysis 0 [get_ports {conv_in_q[7]}]
set_case_analysis 0 [get_ports {conv_in_q[8]}]
set_case_analysis 0 [get_ports {conv_in_q[9]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[0]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[10]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[11]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[12]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[13]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[14]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[15]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[16]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[17]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[18]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[19]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[1]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[20]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[21]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[22]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[23]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[24]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[25]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[26]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[27]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[28]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[29]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[2]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[30]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[31]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[3]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[4]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[5]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[6]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[7]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[8]}]
set_case_analysis 0 [get_ports {mgmt_in_tdata[9]}]
set_case_analysis 0 [get_ports {mgmt_in_tlast}]
set_case_analysis 0 [get_ports {mgmt_in_tvalid}]
set_case_analysis 0 [get_ports {mgmt_out_tready}]
set_case_analysis 1 [get_ports {test_mode}]
set_case_analysis 1 [get_ports {test_se}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x32/fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]
###############################################################################
# Design Rules
###############################################################################
