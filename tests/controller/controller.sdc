create_clock -name func_clk -period 813.80 [get_ports func_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]
set_clock_groups -asynchronous -group func_clk -group scan_clk
