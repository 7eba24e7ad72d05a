# outline: the partitions and channels fix the width, and the strips north and
# south of the array give the rest of the area at the target utilization
set target_utilization 0.53
set channel_width 12.0
set north_share 0.6
set partition_master filter_bank
set regfile_master fakeregfile_64x64
set macro_halo 0.54

# margins in um: 2.16 is a whole number of rows and of M4 tracks, 4.32 and
# 5.184 whole numbers of sites and of M5 tracks. The wide margins carry the
# wires of the ring and agent ports from their pins to the channels.
set margin_south 2.16
set margin_north 4.32
set margin_side 5.184

# taps and pins
set tap_distance 25
set ring_pin_reach 15.0
set pin_spacing 2
set agent_pin_reach 30.0
set south_pin_reach 15.0

# placement regions: the cell density they are sized for, and the fanout
# from which a net counts as a broadcast control
set region_density 0.55
set broadcast_fanout 16

# the end of the south partitions' east-edge pin span in the vertical
# channel, measured from the ring channel, and the cell density held there
set pin_span_end 51.0
set pin_end_reach 12.0
set pin_end_density 45

# placement and scan; chains 0 to 3 run on through the partitions
set place_density 0.62
set place_setup_margin 0

# placement pays the tree's share of every ring path in its clock uncertainty,
# the specification's 28 ps and 50 ps for the tree's skew and on-chip
# variation (median loss of the register class from placement to the tree,
# 50 ps in run 018 and 54 ps in run 022), and clock gates are clocked ahead
# of their registers by what their enables lost beyond that (run 022)
set place_setup_uncertainty {clk_ring {28 50}}
set gate_clock_advance 65
set scan_chains {clk_ring {0 1 2 3} clk_agent {4} clk_reg {5}}
set scan_blocks {clk_ring {u_bank0 u_bank1 u_bank2 u_bank3}}

# clock tree and repair, in ps except the root's inset from the core's west
# edge in um
set hung_clock_pins {fakeregfile_64x64 {wclk rclk}}
set regfile_clock_buffer BUFx12f_ASAP7_75t_L
set root_inset 1.0
set cts_max_skew 30
set setup_margin 10
set hold_margin 12

# the global routes put the top's register clocks 50 to 90 ps late, where the
# tree stage's estimate matches the extracted clock within a few ps
# (runs/020), so hold is not repaired on them; the eco stage repairs what is
# left on the extracted routes
set grt_hold_repair 0

# the top's global routes stay 2,000 to 4,000 track-gcells over the adjusted
# capacity, all within the physical tracks (the reserves of M2 to M4 are for
# pin access), and detailed routing takes that up; see runs/017
set grt_allow_congestion 1

# the top's detailed routing may end with violations (runs/017, 018); the
# layout still goes to GDS and sign-off so that every miss is known
set route_violations_allowed 1

# setup slack that the repair on the routed top aims for, in ps
set eco_setup_margin 5

# clock buffers in front of the partitions' clock pins, added at the tree
# stage until the paths from their result ports meet hold at the fast corner
# by the margin (runs/020: the routed result paths came out up to 34 ps worse
# than this estimate)
set partition_clock_buffer BUFx4_ASAP7_75t_L
set partition_clock_stages_max 8
set partition_offset_margin 35
set port_buffer BUFx4_ASAP7_75t_L

# detailed routing keeps to its guides' layers, which the estimate assumes.
# Once the late long nets were held to M6 and M7 at global routing, this cost
# 43 ps of setup against routing by slack on the same guides, and the routed
# repair ended 20 ps better (runs/024).
set route_guide_layers 1

# routing
set route_adjustments {M2 0.30 M3 0.15 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# capacity taken from global routes at the crossing of the channels, and
# how far along each channel it reaches
set crossing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15}
set crossing_route_reach 8.0

# nets over 50 um that miss setup at the first global route are held to M6
# and M7, where routing by slack moved such nets in run 022
set critical_slack 0.0
set critical_length 50.0
set critical_layers M6-M7
