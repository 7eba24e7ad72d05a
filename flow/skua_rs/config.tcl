# outline: the partitions and channels fix the width, and the strips north and
# south of the array give the rest of the area at the target utilization
set target_utilization 0.53
set core_margin 2.16
set channel_width 12.0
set north_share 0.6
set partition_master filter_bank
set regfile_master fakeregfile_64x64
set macro_halo 1.08

# taps and pins
set tap_distance 25
set ring_pin_margin 1.0

# placement and scan; chains 0 to 3 run on through the partitions
set place_density 0.62
set scan_chains {clk_ring {0 1 2 3} clk_agent {4} clk_reg {5}}
set scan_blocks {clk_ring {u_bank0 u_bank1 u_bank2 u_bank3}}
