Scan order, the crossing of the channels and the top's grid
==========================================================

This run took up the open items of run 017 at the top: the router
violations at the crossing of the channels, the scan stitch order that failed
equivalence, and the IR drop at the register files. Layout trials ran in
scratch folders from the saved stages, at five or six threads; the final
layouts of both levels were built at five threads.

Hold buffers on scan paths
--------------------------

Placement at the crossing was close to full: after the global-route repairs
the crossing square held cells over 78% of its area and the vertical channel
60 to 76%. Of the top's 6,304 hold buffers, 4,139 ended at a scan input. The
chains are stitched by location before the tree, so consecutive flops of a
chain mostly sit on different clock leaves, and with a hold margin of 12 ps
nearly every such link took a buffer.

The chains are now re-ordered after the tree: each chain keeps its flops,
and the flops of one leaf follow each other (``flow/common/scan_reorder.tcl``).

=========================================  ==========  ==========
                                           before      after
=========================================  ==========  ==========
top: chain links between clock leaves      4,283       444
top: hold buffers inserted after the tree  4,431       2,323
top: hold buffers in all                   6,304       4,628
top: hold buffers that end at scan inputs  4,139       350
partition: chain links between leaves      4,916       594
partition: hold buffers in all             5,704       1,760
partition: final setup SS / hold FF (ps)   97.4 / 9.8  99.4 / 11.8
=========================================  ==========  ==========

The top's count after the change is that of the final layout, whose
placement also differs (see below); more of its hold buffers now sit on the
paths from the partitions' result ports into the result buffers, which the
global-route stage repairs once the partitions' clock pins are re-balanced.

The top's chains now also enter u_bank0 first and run through the four
partitions as the RTL joins them, with the top's own flops last, so that no
partition scan input differs from the synthesized netlist. The scan shift
simulation passes every chain at both levels on the routed layouts.

The crossing of the channels
----------------------------

A first detailed routing of the top with only the new scan order ended with
6,547 violations after five rounds; the count of a run depends on small
changes, and run 017 had 2,980. The router's own diagnosis was the same each
time (``DRT-9984``: the count falls too slowly; more room at the crossing).
Global routing judged all of it within the physical tracks.

Trials, judged at global route by the router's routability estimate and then
by detailed routing:

=====================================================  ===============
Trial                                                  Violations
=====================================================  ===============
cell density capped at 40% over the crossing, ring     crossing halved,
regions ending 6 um short of it                        ring halves 65 to
                                                       85% full, worse
global routes held to 40, 50, 60 and 70% of M2 to M5   1,666 after six
at the crossing                                        rounds
the same, with a routing time limit of 1,500 s         1,667 after 18
the same, with the new partition views                 global route
                                                       overflows the
                                                       crossing's edge
held to 50, 60, 75 and 85%                             66 after ten
                                                       rounds
the same shares along the pin span, or at its ends     global route
                                                       overflows
local result buffers in regions beside their banks     global route
                                                       overflows
second routing call with another seed; padding round   58 to 357; 1,557
the 66 places and rerouting; rerouting their nets      739
held to 50, 60, 75 and 85%, and cell density capped    0 after 19
at 45% in the vertical channel 39 to 63 um south of    rounds
the ring channel (kept)
=====================================================  ===============

The kept settings make the through wires climb to M6 and M7 over the
partitions' corners and leave the lower layers of the crossing to the pins
of its cells (``flow/skua_rs/route_regions.tcl``), and keep global placement
from packing the spot where the south partitions' east-edge pins end: the
local result buffers and the agent queue's staging entries sit there, and the
wires from the pins turn up the channel. With the crossing held alone, the 66
violations left all lay in that spot:

::

   [WARNING DRT-9910] 66 violations are left after 10 rounds; this layout does not close.
   [INFO DRT-9984] Why: more wires than tracks want through passages beside blocks
   (one at 132.2 165.8 um), and no way round with room was found.

The clean route missed setup by 35.2 ps at SS, on the fill control from the
clockwise slot to the counter-clockwise egress register. A repair stage on
the routed database (``flow/skua_rs/eco.tcl``) now buffers output ports left
on logic gates (``reg_ack``, which sign-off flagged) and repairs setup, hold
and limits on the extracted routes, routing each round again:

::

   [INFO RCX-0910] Routed: setup slack -35.212, total -107.376, hold slack 9.369,
   pins at or over limits 6.
   [INFO RCX-0911] Round 1 kept: setup slack 24.013, total 0.000, hold slack 9.374,
   pins at or over limits 0.
   detailed routing after the round: 0 violations

The first sign-off of the repaired top failed its structure and equivalence
items: the port's name had stayed on the net of the gate that the new buffer
reads, so the written netlist drove the port from both cells. The port now
keeps a net of its own name. That run also found three pins 2 to 8 ps over
the 320 ps slew limit that the repair's quick parasitics had passed, so the
repair now aims at 300 ps.

The top's grid
--------------

The sign-off drop of run 017 (3.68% on VDD) lay over the whole north end of
the vertical channel, not only the register files: cells there read 22 to
25 mV, the south end 2 to 3 mV. The register file stack takes the channel's
width there, and one core M7 pair crossed it, with M8 straps 21.6 um apart;
the kit's M7 has 0.4 ohm a square, so a 0.544 um strap loses 0.74 ohm a
micron. M8 and M9 now come every 10.8 um, and the register files' grid has an
M7 pair every 5.4 um joined to M6 and M8. A 2.7 um pitch took too much of the
north channel's M7, and global routing overflowed at the agent pins.

=======================  ===============  ===============
Top IR drop (sign-off)   run 017          run 018
=======================  ===============  ===============
VDD                      3.68%            1.57%
VSS                      3.16%            1.49%
=======================  ===============  ===============

The partitions count at their own run's power (37.78 mW each) in both runs.

Sign-off
--------

Both levels were signed off in full on the final layouts (``signoff run ...
--record``, 10 to 14 cores). The partition's own run had to be repeated on its
streamed GDS of the five-thread build (the same DEF as the six-thread one it
first passed on), because the top's ``levels`` item wants a run of the
partition that judged that very GDS.

::

   SIGNOFF PASS filter_bank: 27 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record
   setup_slack_func_SS_ns 0.097955   hold_slack_func_FF_ns 0.012601
   ir_drop_pct 0.518  clock_latency_ns 0.2246  clock_skew_ns 0.0226  port_skew_ns 0.0094

   top, first run on the same layout:
   PASS  routing, lvs, drc, parasitics, electrical, slack, equiv, rtl, ir, power,
         gatesim, mutants, coverage, clocks, crossings and the rest
   FAIL  levels  filter_bank: no run of its own has judged this GDS
   setup_slack_func_SS_ns 0.044463   hold_slack_func_FF_ns 0.008315
   ir_drop_pct 1.567  router_violations 0  mutants 27 of 30, 19 of 20 control

   top, after the partition's repeated run:
   SIGNOFF PASS skua_rs: 29 passed; not applicable: frozen, antenna, rebuilt,
   faults, record
   power_mw 190.42 (each partition at its run's 37.78 mW)

Not done
--------

Seeds were not varied: each trial ran once at six or five threads, and a
run's violation count moves by thousands with small changes, so the kept
settings are judged by one clean run. The cap in the vertical channel is set
only at the south end, where the local result buffers sit.
