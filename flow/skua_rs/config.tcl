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
# with an ECO's copy chains the side regions also take the registers of each
# bus's copy decision, at a density that leaves the crossing of the channels
# free
set chain_side_density 0.58
set chain_density 0.55

# the end of the south partitions' east-edge pin span in the vertical
# channel, measured from the ring channel, and the cell density held there
set pin_span_end 51.0
set pin_end_reach 12.0
set pin_end_density 45
# with an ECO's copy chains the channel carries more, and the end of the pin
# span holds fewer cells
set chain_pin_end_density 30

# placement and scan; chains 0 to 3 run on through the partitions
set place_density 0.62

# repair_design keeps this share (percent) of the slew and load limits in hand
# until global routing, whose longer wires otherwise make it buffer long nets
# and size their drivers down after the stages whose margins were counted
# (run 024: a register-port net into the partitions lost 160 ps that way)
set early_design_margin 20

# placement pays the tree's share of every ring path in its clock uncertainty,
# the specification's 28 ps and 50 ps for the tree's skew and on-chip
# variation, and repairs setup with a further margin; together they cover the
# largest loss of any endpoint from placement to sign-off with some 20 ps to
# spare (237.6 and 255.6 ps on the first and second passes of run 024). Until the trial
# tree stands, clock gates are clocked ahead of their registers by the median
# lead that the tree gives them.
set place_setup_uncertainty {clk_ring {28 50}}
set place_setup_margin 215
set gate_clock_advance 65
set scan_chains {clk_ring {0 1 2 3} clk_agent {4} clk_reg {5}}
set scan_blocks {clk_ring {u_bank0 u_bank1 u_bank2 u_bank3}}

# clock tree and repair, in ps except the root's inset from the core's west
# edge in um
set hung_clock_pins {fakeregfile_64x64 {wclk rclk}}
set regfile_clock_buffer BUFx12f_ASAP7_75t_L
# the write clock comes from a level higher up than the read clock: its
# earlier edge meets the write ports' hold, where buffers on the address and
# data pins had done so and cost them setup (run 024: 986 hold buffers after
# the tree against 1,500, and 54 ps more setup at the tree stage); the read
# clock launches read data, whose hold an earlier edge would break
set regfile_clock_levels {wclk 3 rclk 2}
set root_inset 1.0
set cts_max_skew 30
set hold_margin 12

# repair after the tree holds back the largest loss of any endpoint from the
# tree to sign-off (204.2 and 225.7 ps on the first and second passes of
# run 024); the global-route stage, whose clock estimate runs late, keeps the
# small margin it had
set setup_margin 230
set grt_setup_margin 10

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

# the ring port registers are held within this of their mean at the tree
# stage's estimate; the flat check on run 022 read 30.9 ps where this
# estimate read 18.2 ps, so the target leaves that much under the 30 ps of the
# specification
set port_balance_target 12
set port_balance_rounds 6
set port_clock_buffer BUFx2_ASAP7_75t_L

# detailed routing changes layers by slack: held to its guides' layers, the
# top's result-to-bus paths lost 75 ps more from global to detailed routing
# and the routed repair left -175 ps (run 022)
set route_guide_layers 0

# routing
set route_adjustments {M2 0.30 M3 0.15 M4 0.10 M5 0.05 M6 0.05 M7 0.05}

# capacity taken from global routes at the crossing of the channels, and
# how far along each channel it reaches
set crossing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15}
set crossing_route_reach 8.0
