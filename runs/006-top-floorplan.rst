Top floorplan and placement repair
==================================

The top keeps the 2 x 2 array with an 11.88 um ring channel and an 11.99 um
vertical channel. Its core is 252.61 x 348.30 um (1.38:1) inside a die of
262.98 x 354.78 um, at 52.4% utilization of the area left beside the
partitions (4,095 um2 of own cells, scan flops and register files). The
strips south and north of the array are 5 and 7 rows.

Three faults of run 005 were designed out:

- The 238 ring ports of each side sat on M4 and M6 in a 10 um window. The
  west and east margins are now 5.18 um of routing without rows, and the pins
  are spread over the ring channel and 15 um on either side of it, two tracks
  apart.
- The register files face a 3.6 um gap with about 830 pins, and the placer
  filled that gap with cells. The gap now has no rows (tapcell drops row
  pieces narrower than the gap), so the M4 pins keep the gap for their way
  out.
- The ring clock enters on M7 at the south-west corner, between the M7
  straps, instead of on M5.

Placement now repairs setup after legalization, before the clock tree, with
no margin (ideal clocks, SS, 5% OCV, setup uncertainty).

::

   place clk_agent 96.1 0.0 0 634
   place clk_reg 5826.1 0.0 0 207
   place clk_ring 50.1 0.0 0 12658
   utilization 52.4% at the floorplan, 58.5% placed (target 53%, core 252.61 x 348.30 um)
   slvt_share: 2220 of 19455 cells SLVT (11.4%, limit 28%) PASS
   scan shift skua_rs: PASS (chains 0-3: 7873 to 7874 flops through u_bank0..u_bank3)

Trials
------

Two other arrangements were placed and dropped.

With the register files turned a quarter (R90) in a strip of their own along
the north edge, pins facing south, the 53% target left a vertical channel of
5.5 um, and the strip beside the register files (about 1,100 um2 that only
the agent logic needs) filled with ring logic 170 um from the ring channel.
The worst path then ran 241 um with 1,365 um of wire, and global routing got
worse.

With the result buffers of each side held in their side of the ring channel
(regions of their flops and the gates that only they and their banks drive),
the local result buffers moved away from the staging buffer and the
arbitration path from a local buffer to the staging entries missed by 947 ps.
The placer keeps every other cell out of a region, so the regions also pushed
the bus logic into the vertical channel.

Before and after
----------------

The RTL moved between these runs (the constant result bits left the result
buffers and the staging buffer gained a write register), so the rows are
comparable only in floorplan effect. Global routing was run on each
placement with a 30% reserve on M2 to M7.

=============================  ===============  ==============  =============  ===========
Run                            clk_ring WNS ps  clk_agent ps    GR overflow    GR wire um
=============================  ===============  ==============  =============  ===========
005 floorplan                  -437.9           -197.6          341,233        953,258
register files in north strip  -901.1           -26.3           452,547        1,051,802
this floorplan, no repair      -229.0           -178.6          not run        not run
result buffer regions          -946.8           -30.2           not run        not run
this floorplan, repaired       +50.1            +96.1           254,613        787,589
=============================  ===============  ==============  =============  ===========

Routing
-------

The repaired placement does not route: 26% of the die is over its global
routing capacity, up to 628%, and nearly all the overflow is horizontal in
the ring channel. The top has only M2, M4 and M6 there, about 570
horizontal tracks in 11.88 um. Counted from the placed nets' pins, 1,000 to
1,280 nets cross each vertical cut line of the channel between x = 80 and
190 um (the die centre is at 133 um). Most are result flits of all four banks
converging on the two injection muxes, lookup requests from the central
dispatch register to the banks, and the mux trees themselves. The RTL change
that lets the data follow the channel (injection points beside the banks,
dispatch registers at each bank, local results paired per side) leaves about
530 nets at the worst cut, still at the channel's limit. Detailed routing was
not started.

Not checked
-----------

The partition is read from its placement-stage abstract, so the partitions'
clock latency and their final pin timing are not in these figures. No clock
tree was built in this run.
