# TRUNKS
# A chain of root buffers from each controller along the south strip, then north to the root.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set trunk_step 70.0                 ;# repeater pitch on the M6/M7 trunks

# TREES
# The small trees behind the block clock gates come first, so that the main trees balance the gated
# registers against the free ones.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 80
set clock_cluster_size 30

# SCAN ORDER ON THE TREE
set scan_order_tolerance 2.0        ;# ps, a link may go to a leaf this much later

# SRAM CLOCK PINS
set sram_clock_advance {30 50}      ;# ps ahead of the mean register arrival
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_buffer_sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L}
set sram_buffer_delay 44            ;# ps, with 25 fF of SRAM clock pin to drive
set sram_feed_reach 60.0
# Five SRAMs hung their feed wires, 25 to 55 um, on one tree net, whose eight clock gates then came 15 ps
# late and held the latest registers. A BUFx8 beside the tree buffer drives each way instead, and its delay
# is taken off the SRAM buffers' target arrival.
set sram_feed_buffer BUFx8_ASAP7_75t_L
set sram_feed_delay 30.0            ;# ps, the tree's BUFx8 cells at fan-out 1 to 4 at SS
