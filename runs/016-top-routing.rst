Top routing with M6 strips and east-edge pins
=============================================

Run 013 left the top overflowing global routing by 268,000 track-gcells in
the 12 um ring channel. This run changed the floorplan of both levels, one
step at a time, and judged each step by the first global route of the placed
and clock-tree-built top (``make skua_rs-grt``, eight threads). The partition
was rebuilt through its views for every change of its own. The protocol RTL
of commits 5b219dc and 6e81b04 came in during the run; the steps marked with
a star were measured with it.

Global routing
--------------

Overflow is the router's total in track-gcells after its congestion rounds.

=============================================================  =========
Step                                                           Overflow
=============================================================  =========
floorplan of run 015 (run 013's reserves)                        267,935
50 um M6 strip in each partition along its pin edge               41,843
reserves M3 0.15, M4 0.10, M5 to M7 0.05 (M2 stays 0.30)          24,854
result pins on the outer part of the north edge, the rest at
its inner end; ring channel regions sized by their cell area      13,536
lookup, local result, register and static pins on the east
edge, 80 um span                                                   4,631
same, ordered lookup, local, register from the corner             10,442
east-edge span 140 um, no order                                    3,785
south pins within 15 um of the vertical channel                    3,604
top density 0.50 instead of 0.62                                   6,303
local result buffers in regions north and south of the ring
channel                                                           51,217
\* local results' destination mask rebuilt in the top              1,804
\* partitions moved onto the top's tracks                             648
=============================================================  =========

The steps in rows 6, 9 and 10 made things worse and were taken back. The
ordered pins put all 476 lookup pins next to the dispatch at the crossing of
the channels. The lower density and the local regions pushed the agent
queue's staging logic out of its place and crossed the vertical channel with
its wires. Where the overflow stood at the end of row 8 (the vertical channel
at y = 118 um, at 147% of what detailed routing can fill), the congestion
report named the nets between the partitions' local result pins, the local
result buffers and the arbiter. Each local result carries the own stop's
32-bit mask, which the top now rebuilds from the stop number instead of
storing it (commit 3743950), and that took 128 wires out of that spot.

The partition routes with the strip: final setup +103.1 ps (SS) and hold
+14.0 ps (FF) with the current RTL, no global routing overflow and no router
violations. Its view leaves the strip out of the M6 obstruction only after a
check that no partition signal wire lies in it; on a layout routed without
the strip that check stopped the view with 6,698 wire points in the strip.

Repairs on global routes
------------------------

Once the first global route passed (1,388 track-gcells, all within the
physical tracks), the repairs on the global routes inserted 12,580 buffers,
5,744 of them on nets that the router's repair judged too slow for the noise
of the partition wires under them. No limit of the design asks for that
repair; with it turned off (tools/) the same step inserts 482 buffers.

Hold then failed by up to 86 ps on the paths from the partitions' result
ports into the top's result buffers:

::

   u_bank3/result_local_flit[35] (filter_bank)     164.1  296.7
   g_results[3].u_local_buffer...stored[34]/D             311.0
   clock network delay (propagated)                       392.1
   slack (VIOLATED)                                       -79.6

The top's register clocks arrive 80 to 100 ps later on global routes than on
the estimated wires that the tree was balanced on (median 417 ps to 518 ps
at SS), while the partitions' clock pins move by 34 ps (190 to 224 ps). The
tree's long leaf nets in the vertical channel grow most: the gated clocks of
the local result buffer entries span 143 um and their capacitance doubled
(24 fF to 47 fF). Repairing that hold took about 6,000 buffers and the
incremental route then stopped on congestion. Hold is therefore repaired
only after the tree, and the top's global-route stage leaves it open.

Tried on the tree without gain: rebalancing on the global routes (skew 167.0
to 166.9 ps), sink clusters of 15 um (median 553 to 628 ps), ignoring the
partitions' insertion delay in the balance (hold -64 ps already at the tree),
a scaled clock wire estimate (no effect: the tree builder prices wires by
layer) and a placement region for the local result buffers (worse overflow).

Not checked
-----------

Detailed routing and sign-off of the top follow in the next record. The
hold misses of this run are open. The strip's effect on the partition's RC
correlation and stage margins was not measured.
