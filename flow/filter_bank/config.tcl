# outline
set target_utilization 0.53
set aspect_ratio 1.4

# the outline was sized at 53% at the RTL freeze (2162 sites by 605 rows,
# run 018) and holds from then on, so that later netlists keep the top's
# floorplan
set frozen_core {2162 605}

# 2.16 um is a multiple of both the row height and the M4 pitch, so the SRAMs
# sit on the core's corner with their M4 pins on tracks
set core_margin 2.16
set macro_halo 2.0
set sram_master fakeram_256x128

# taps and pins
set tap_distance 25
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin_inset 6.0
set pin_edge_margin 2.0

# east-edge pins within 48 um of the north corner: in the north-east
# partition the top's register files stand against that edge from about
# 51 um above the ring channel, and leave no room to reach a pin there
set inner_pin_offset 4.0
set inner_pin_span 44.0

# placement and scan
set place_density 0.62

# repair_design keeps this share (percent) of the slew and load limits in hand
# until global routing, whose longer wires otherwise make it buffer long nets
# and size their drivers down after the stages whose margins were counted
# (run 024: a register-port net into the partitions lost 160 ps that way)
set early_design_margin 20

# placement pays the tree's share of every path in its clock uncertainty, the
# specification's 28 ps and 50 ps for the tree's skew and on-chip variation,
# and repairs setup with a further margin; together they cover the largest
# loss of any endpoint from placement to sign-off with some 20 ps to spare
# (183.1 and 255.0 ps on the first and second passes of run 024, the second
# on SRAM data inputs that took hold buffers after placement)
set place_setup_uncertainty {clk_ring {28 50}}
set place_setup_margin 210
set scan_chains {clk_ring {0 1 2 3}}
set scan_blocks {}

# clock tree and repair, in ps
set macro_clock_pin clk
set cts_max_skew 30

# until the trial tree stands, clock gates are clocked ahead of their
# registers by the median lead that the tree gives them (53 to 115 ps,
# median 82, after the tree of run 012)
set gate_clock_advance 80

# repair after the tree holds back the largest loss of any endpoint from the
# tree to sign-off (96.0 and 114.0 ps on the first and second passes of
# run 024)
set setup_margin 115
set hold_margin 15
set grt_hold_repair 1

# routing; M6 in a strip along the pin edge carries the top's horizontal
# wires over the partition, so the partition routes no signal there
set top_strip 50.0
# pins are reached on M1 and M2, so the lower layers keep the most in hand
set route_adjustments {M2 0.25 M3 0.15 M4 0.15 M5 0.10 M6 0.10}

# with the fitted layer table the repair's last incremental route can leave
# a few gcell edges a track over the adjusted capacity, all with free
# physical tracks, which detailed routing takes up
set grt_allow_congestion 1

# detailed routing keeps to its guides' layers, which the estimate assumes;
# the partition's slack allows it (run 022: 22 ps of flow setup slack)
set route_guide_layers 1
set port_buffer BUFx4_ASAP7_75t_L
