set target_utilization 0.53
set aspect_ratio 1.4
set core_margin 2.16
set macro_halo 2.0
set tap_distance 25
set sram_master fakeram_256x128
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin_inset 6.0
set place_density 0.62
set scan_chains {clk_ring {0 1 2 3}}
