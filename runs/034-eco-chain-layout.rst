ECO top with the copy chains: routed and signed off
====================================================

The ECO top with the fourth RTL change (the copy chains of ``eco/rtl4.patch``)
is laid out in the column floorplan of run 033 (``eco/eco.mk``:
``CHAIN_COLUMNS_skua_rs=8.64``), with the scripts of commit 6e6c106. This run
read why that top's routing failed at the mouth of the vertical channel below
the ring channel, tried two placement fixes, and closed the routing in the
finishing stage. All runs at five threads; the partition is run 029's layout,
rebuilt byte for byte (``final.def`` md5 607f6d3a3df3fb82b24e6a624dc1711c).


Why the mouth of the channel was crowded
----------------------------------------

The south partitions' east-edge pins end 51 um below the ring channel
(y = 120 um), where the partitions' M6 strip ends. Below that, every wire in
the vertical channel runs on the channel's own M3, M5 and M7 tracks
(11.95 um). The global routes of this top ran short of vertical tracks there
(congestion 1,166 in the channel between y = 100 and 140 um), which the same
flow on run 032's top, laid out again from commit 88dd248 in this run, does
not show (0 there; 4,423 and 4,242 at the crossing of the channels, y = 160
to 200 um).

The nets that cross y = 115 um in the channel (650) are mostly flits from the
banks' result ports to the local result buffers (``g_results[*].u_local_buffer``)
and back: 201 nets run from the four banks' ``result_local_flit`` pins, all
within 16 um of the ring channel, to local buffers south of the mouth. On run
032's top those buffers stood beside their ports (banks 0 and 1 between y =
120 and 160 um, banks 2 and 3 between 160 and 240 um), and the south end of
the channel held bus logic. With the chains, that bus logic stands in the
columns, the south end held less (142 to 158 um2 of cells in each 20 um of
channel at global routing, against 178 to 191 on run 032's top), and global
placement drew the local buffers down into the room (273 um2 of them below
y = 110 um, against 30 um2 on run 032's top).


Placement fixes tried, and not kept
-----------------------------------

Each was judged at global routing and by the router's violations after its
fifth pass (1,540 on the kept layout, which ended its routing with 22):

=======================================  ==========================================  ===========
Change                                   Global routes                               Fifth pass
=======================================  ==========================================  ===========
regions holding each pair of banks'      overflow 24,671 tracks (6,405 before);      not run
local buffers beside their result ports  setup -160.6 ps at SS after repair; the
                                         dispatch (113 um2) and the agent queue
                                         moved south in their place
cell density held to 45% south of the    no congestion at the mouth; crossing of     3,489
mouth                                    the channels 5,724 (4,242 before)
the same at 35%                          overflow 7,300 tracks; crossing 5,941       26,479
45%, with the pin-end density back to    crossing 6,925                              11,529
45% (30% in run 033)
55%, pin-end density 45%                 crossing 9,282                              4,904
=======================================  ==========================================  ===========

The channel has no room for the local buffers north of the mouth as well as
the dispatch, the agent queues and the staging entries that the crossing
holds, so the layout keeps run 033's floorplan and its crowded mouth, and the
routing is closed by the stages after the router.


Stages
------

===========  ==================================================================
Stage        Result
===========  ==================================================================
route        22 router violations (15 at the mouth, 7 where top wires meet
             the partitions' edges); +26.8 ps setup at SS, -13.5 ps hold at FF
             on the extraction
eco          40 buffers and 725 hold buffers; 52 violations after its routing
hold         69 cells; router calls left 12, 12, 2 and 2 violations; before
             it, on sign-off's kind of extraction, +28.0 ps setup at SS and
             -12.6 ps hold at FF; after it, on the layout tool's, +23.1 ps
             and +10.1 ps
final        the two violations' three named nets (77 to 101 um between their
             pins) with the nets under 15 um of the cells within 3 um, 102
             nets, routed again: no violation after one call; slew on the
             rerouted layout: 23 misses, 50 cells added or resized, 3 then 0
             violations; 3 misses, 4 cells, 0 violations; then none;
             +25.3 ps setup at SS, +9.6 ps hold at FF on the layout tool's
             extraction
===========  ==================================================================

The finishing stage before commit 6e6c106 routed again every net of the cells
within 2 um of the hold stage's violations (617 nets) and left 1,954
violations after six calls. That layout is the one that ``make signoff`` from
commit 5d2de32 signed off and failed (router violations, LVS shorts, DRC). Its
slew repair also routed detoured nets again alone, which on this layout came
back with 5 violations in each of six calls; the repair's buffers and resizing
converged instead. Between router calls the nets named in a few leftover
violations are routed again from scratch; with many, the next call goes on
from its wires, since ripping up the nets of 1,357 violations left 3,282. The
frozen levels leave no violation after their hold stage, and both rebuilt
byte for byte with the new finishing stage (top ``final.def`` md5
21c36ebb44cb63503c11c4eb9cbdc644).


Sign-off
--------

``signoff run signoff/eco/skua_rs.toml --record`` on the final layout (before
the die area row was added to ``signoff/pending``)::

  PASS  routing      6 of 6 items passed        (0 violations, 0 shorts, 0 opens)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  FAIL  goals        7 of 8 items passed
          fail die_area_um2/max: 1.0065e+05 (at most 96400)
  SIGNOFF FAIL skua_rs-eco (not signed off): 30 passed; failed: goals;
  not applicable: antenna, faults, record

Setup +27.4 ps at SS (``ring_ccw_in_flit[23]`` to ``u_ccw_bus.listed_here[0]``),
hold +10.6 ps at FF, worst slew 0.318 ns (at most 0.32), clock slew 33.1 ps at
TT, ring port registers within 11.7 ps of their mean at SS, IR drop 1.52%
(10.6 mV), 194.6 mW with the partitions, mutants 28 of 30 and 20 of 20,
coverage 99.4% of lines and 98.5% of branches, 24,508 cells at synthesis. The
record's figures for ``skua_rs-eco`` in ``runs/signoff.csv`` are this run's.
The die area goal stands as a miss in ``signoff/pending``. With that row in
place, a second full run on the same layout gives::

  FAIL  goals        7 of 8 items passed
          fail die_area_um2/max: 1.0065e+05 (at most 96400) [open: ...]
  PASS  record       21 of 21 items passed
  SIGNOFF OPEN skua_rs-eco (not signed off): 31 passed; open: goals;
  not applicable: antenna, faults

The release bars (``--release``) were not run.

The partition (run 029's layout rebuilt byte for byte) gives SIGNOFF PASS with
``signoff/eco/filter_bank.toml`` on the current sources (31 passed; setup
+100.1 ps at SS, hold +13.7 ps at FF).

The own scripts on this layout (``make eco-TARGET``): flat timing through the
hierarchy +7.9 ps setup at SS and +8.0 ps hold at FF in both modes (PASS; run
032's top read -0.1 ps hold at ``scan_out[1]``); ring clock insertion 351.1 to
436.9 ps, skew 85.9 ps, port registers 11.5 ps (PASS); hand-off views equal
sign-off's slack in all 24 figures; scan shift, reset check, reset structure
and its bad inputs, and the strip check pass; hold buffers 1,515 at the top,
64 of them from the hold stage. The floorplan check fails on utilization
(40.7% at the floorplan against 53 +- 2%), RC correlation reads 36.3% of nets
within 10% at the top and 43.0% in the partition, and the stage margins miss
on 25 endpoints at placement (worst ``u_cw_bus.bounce_marks[1]``, 344.7 ps
against 280) and 1 after the tree (``u_ring_to_agent_queue.write_stored[76]``,
252.4 ps against 245); each stands in ``signoff/pending``.


Left open
---------

- The die area (100,652 um2 against at most 96,400), the 53% starting
  utilization (40.7%) and the 1.4:1 shape (1.27:1) are missed; the floorplans
  of run 033 that met them did not route, and no other was tried here. The top
  with the chains is therefore not signed off.
- The mouth of the vertical channel stays crowded: the closure rests on the
  finishing stage's ECO, and a change before routing may need it again.
- RC correlation and the top's stage margins miss as above.
- ``make signoff`` as a whole was not run from a clean checkout; each ECO level
  was built and signed off with its make targets, and the frozen levels were
  rebuilt byte for byte.
