Ring channel routing study
==========================

The top's placement meets timing but does not route in the 11.88 um ring
channel. Each trial below changes one thing on a scratch copy of the flow,
rebuilds what that change touches (the partition through its routed views
where the partition changes) and is judged by global routing of the placed
top. No trial reached zero overflow, so detailed routing of the top was not
run. The RTL is that of the committed tree, with three injection points per
bus and the placement regions of run 007.

Where the overflow is
---------------------

The base placement (clk_ring +73.6 ps, clk_agent +192.8 ps) overflows by
298,094 track-gcells with a flat 30% reserve on M2 to M7 and by 267,935 with
the reserves of the top's configuration (M2 0.30, M3 and M4 0.20, M5 to M7
0.15). With no reserve at all it still overflows by 195,902, and then almost
all of it is horizontal:

::

   M2     436463    175441    40.20%    11 /  0 / 65006
   M4     422249    209709    49.66%     9 /  0 / 65388
   M6     310358    156837    50.53%     5 /  0 / 64839
   M7    2236771    416378    18.62%     0 /  2 /   208

The vertical overflow of the earlier runs (M7 16,647 with the flat 30%) is
the reserve itself, on layers that have room. The horizontal overflow lies
along the whole ring channel, worst at the two groups of result pins
(x = 60 to 90 um and 150 to 190 um). Over the partitions M1 to M6 are
blocked, so the only horizontal tracks at any x inside the array are the
channel's M2, M4 and M6 and the thin strips at the die's north and south
edges. In 11.88 um that is about 264 M2 tracks (one in seven sits on a rail),
247 on M4 and about 163 on M6 after the supply straps: 674 tracks, or about
520 after the configured reserves.

Nets that cross each vertical cut of the ring channel, counted from the
bounding boxes of the placed pins:

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
x (um)        40    70    80   100   130   160   180   200   230
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
base         799  1284  1401  1282   933  1525  1417  1168   672
east pins    596   579   716   879   860   870   789   546   572
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====

At x = 160 um the largest groups are gates of the injection and select logic
without a register of their own (246), the dispatch registers (142), the
lookup requests to banks 1 and 3 (229), their local results (163) and the bus
between the agent's injection point and its neighbours (179). At x = 80 um
the lookup requests and local results of banks 0 and 2 make up 335 of 1,401.
So the demand is two to three times the channel's tracks, and the local pin
access of a channel that is 58 to 70% full (the regions) adds to it.

The measurement was checked as well:

- The partition's abstract blocks M1 to M6 over exactly its outline and
  leaves M7 free, so the channel edges keep their tracks and M7 is open over
  the partitions.
- The pins of u_bank0 and u_bank2 lie on the top's M5 tracks. All 547 signal
  pins of u_bank1 and u_bank3, which are mirrored in x, lie 12 nm (a quarter
  of the M5 pitch) off them, because the east column starts at 137.484 um.
  Global routing does not see this, but detailed routing will. Placing the
  east column at 137.472 um (vertical channel 11.976 um) puts them on
  track.

Trials
------

1. Reserves that follow the use of each layer: M2 0.30 for pin access, M3
   0.15, M4 0.10, and 0.05 on M5 to M7, which only lose tracks to vias in the
   channels and carry no cells over the partitions.
2. M6 over the partitions. The partition keeps M6 free of its own signals in
   a strip along its pin edge (a routing obstruction on M6 after its grid is
   built), and its abstract blocks M6 only outside the strip. Its M6 supply
   straps stay there as pins, so the top keeps about 89% of the strip's M6
   tracks. A 25 um strip adds about 690 horizontal tracks beside the ring
   channel, a 50 um strip about 1,380.
3. Partition pins on the inner edge. The lookup, local result, CSR, stop
   number, reset and scan pins of the partition go in the 40 um of its east
   edge next to the pin edge, which faces the vertical channel in every
   orientation. The cw and ccw result pins stay on the north edge.
4. Lower density. A target density of 0.50 instead of 0.62, and separately
   one site of padding on each side of every cell.

Results
-------

Overflow is in track-gcells, wire from the global routes, and slack from the
placed top at SS with ideal clocks after setup repair.

=====================================  =========  ========  ========  ==========
Placement and reserves                 Overflow   Wire um   clk_ring  clk_agent
=====================================  =========  ========  ========  ==========
base, flat 0.30                        298,094    793,822   +73.6     +192.8
base, configured reserves              267,935    810,599
1: reserves by layer                   246,183    826,545
base, no reserve (not a setting)       195,902    855,865
2: M6 strip 25 um, configured          137,737    810,969   +90.2     +180.4
2: M6 strip 25 um, reserves by layer   101,534    817,769
3: pins on the east edge, configured   167,856    720,525   +115.6    +192.0
3: pins on the east edge, by layer     141,786    722,777
4: density 0.50                        249,576    804,430   +71.0     +180.0
4: padding one site                    247,853    834,704   +87.1     +203.3
2 and 3, strip 25 um, by layer          56,887    712,330   +71.0     +173.8
2, strip 50 um, by layer                35,145    829,110   +66.1     +193.0
2 and 3, strip 50 um, by layer          34,734    729,602   +99.5     +188.5
=====================================  =========  ========  ========  ==========

The layer reserves take 8% off and change nothing in kind. The placer raises
any density target under 0.70 to 0.70 for the two regions that hold the ring
logic (the committed 0.62 as well), so a lower target or padding only spreads
the cells outside them and gains 7%. Moving cells into the north and south
strips would put them 170 um from the buses they serve.

The M6 strip takes 59% off the overflow at 25 um and 86% at 50 um, against
the same reserves without it. What remains with the 50 um strip lies in the
ring channel on M2 (13,054), on M6 in the strips (4,714) and on M7 (7,229,
twice as much as without the strip), where the wires climb from the channel
to the strips. The partition routes with either strip: no router
violations, and its extracted slack stays within 2 ps of the partition
without a strip.

=====================  ===========  ===========  ===========  ==========
Partition              SS setup ps  SS hold ps   FF hold ps   Violations
=====================  ===========  ===========  ===========  ==========
as committed           50.9         23.7         12.0         0
M6 strip 25 um         50.6         23.4         11.5         0
M6 strip 50 um         52.4         23.6         11.9         0
pins on the east edge  47.5         26.9         11.9         0
strip 25 um and east   54.9         28.8         11.9         0
strip 50 um and east   50.2         30.0         10.6         0
=====================  ===========  ===========  ===========  ==========

Pins on the east edge take 11% off the wire and bring the worst cut of the
ring channel from 1,525 to 879 nets, but the overflow moves to the vertical
channel at the inner corner. The two partitions of a row put about 320
pins each into the same 12 um channel over 40 um, and the dispatch and local
result buffers are placed there as well. The tightest gcells, at
(138, 164) um, ask for 17 times what detailed routing can fill.

Conclusion
----------

Within the 12 um channels the top does not route with any one of these
changes. The M6 strip is the only change that adds the horizontal tracks the
data flow needs, and with pins on the inner edge as well it comes closest.
With a 50 um strip and the inner pins together the overflow is 34,734 (19,318
horizontal, 15,416 vertical), and the ring channel itself carries little of
it. What remains sits at the inner corners, as vertical overflow in the
vertical channel beside the inner pins and as horizontal overflow in the M6
strips next to them. The tightest gcells, at (122, 164) um, ask for 3.8 times
what detailed routing can fill. Spreading the inner pins over more of the
east edge, so that fewer of them meet at each corner, is the next trial.
Within 12 um the top can therefore come near routing only with a strip of
about 50 um rather than the 25 um first assumed, together with the inner
pins. The strip changes the floorplan rule that the top crosses the
partitions on M7 only. The requirement itself (M1 to M6 in the partitions, M1
to M7 at the top) is kept.

Not checked
-----------

No trial was taken to detailed routing, clock tree or sign-off. The counts
of the congestion map cover the worst 20,000 gcells only. The partitions
with an M6 strip or inner pins were routed and extracted, but not signed off.
The pin offset of the mirrored partitions was measured, not mended. None of
the trial changes is in the flow.
