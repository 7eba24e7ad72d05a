set target_utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
set channel_width 12.0
set macro_halo 1.08
set north_share 0.6
set tap_distance 25
set partition_master filter_bank
set regfile_master fakeregfile_64x64
set ring_pin_margin 1.0
set place_density 0.62
set scan_chains {clk_ring {0 1 2 3} clk_agent {4} clk_reg {5}}
