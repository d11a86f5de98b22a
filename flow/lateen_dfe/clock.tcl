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
set sram_feed_buffer ""             ;# no cell beside the tree, so each SRAM buffer hangs on its tree net
set sram_feed_delay 0.0
