ECO top: reset trees kept from the tree stage on, and the outline
=================================================================

Run 034's ECO top (the copy chains of ``eco/rtl4.patch``, column floorplan of
run 033) missed the die area goal and the 53% starting utilization, and lost
setup slack from placement to sign-off on 25 endpoints beyond the placement
margin. This run read the cause of each. The top was laid out again from its
placement (unchanged, ``place.def`` md5 cfae89f2445d689b1a4c6eccf917fe57)
with the scripts of commit abf3a52; the partition is run 029's layout. All
layout runs at five threads.


Stage margins: the ring reset's tree
------------------------------------

All 25 placement misses of run 034 lay on the ring reset: 20 were
``u_cw_bus.bounce_marks[*]/D`` and 5 ``u_cw_bus.head[*]``/``held[*]``, whose
worst path at sign-off starts at ``u_reset_control.u_ring.stage2``. Placement
timed that reset through INVx3, INVx6 and two BUFx12f (265 ps to
``bounce_marks[1]/D``, +619.7 ps slack). The tree stage's setup repair removed
483 buffers and rebuilt 848 cones, among them the two BUFx12f of this tree,
so that its branches ran through INVx4 and a BUFx5 (67 and 81 ps); the eco
stage then sized one inverter of the tree from INVx4 to INVx1 and hung a
BUFx2 on a branch. At sign-off the reset reached ``bounce_marks[1]/D`` 268 ps
later in its cells than placement had timed, and the slack was +275.0 ps, a
loss of 344.7 ps against the 280 ps allowed (placement margin 265 ps plus
15 ps). The tree stage alone took 130 ps of it.

The tree stage now marks the nets and buffers from each reset synchronizer's
output to its loads do-not-touch before it builds the clock tree, so that no
later repair changes them (``flow/skua_rs/reset_trees.tcl``, set for the ECO
top with ``KEEP_RESET_TREES_skua_rs=1`` in ``eco/eco.mk``; commit 6c913e8).
On this top that is 73 nets and 70 buffers before 1,093 loads. On the same
placement the tree stage loses 32 ps at ``bounce_marks[1]/D`` and ends at
+10.1 ps setup at SS (+2.3 ps on run 034).

======================================  ==================  ==================
``make stage-margins-skua_rs``          run 034             run 035
======================================  ==================  ==================
placement, endpoints over 280 ps        25, worst 344.7 ps  3, worst 292.4 ps
tree, endpoints over 245 ps             1, worst 252.4 ps   1, worst 252.2 ps
======================================  ==================  ==================

The three left at placement are ``u_register_block.increment[12]`` and
``[13]`` (292.4 and 285.4 ps, from ``u_ring_to_agent_queue.parity_error``,
wire 89 to 105 ps and cells 143 to 166 ps more than placement saw) and
``u_home_dispatch.lookup_request1[86]`` (280.4 ps). The one after the tree is
``g_results[3].u_local_buffer.g_entry[2].stored[35]`` (252.2 ps), on the way
from ``u_bank3``'s local result port, which took two hold buffers after the
tree. The release's top had 17 and 2 over. The item stays in
``signoff/pending`` with these figures.


Stages
------

===========  ==================================================================
Stage        Result
===========  ==================================================================
tree         +10.1 ps setup at SS after repair (run 034: +2.3)
global route no gcell edge short after repair (5,056 tracks over 115%, 5,966
             on run 034); -31.4 ps at SS after the last incremental route
route        0 router violations after its passes; +5.9 ps setup at SS on
             the extraction
eco          0 violations after its last routing; +33.6 ps setup at SS on the
             layout tool's extraction
hold         +6.8 ps setup at SS on sign-off's kind of extraction before it;
             setup repaired to +20.0 ps, then 71 hold buffers; one router
             call, no violation; +18.5 ps setup at SS and +10.0 ps hold at FF
final        no leftover violation and no slew miss; nothing to do
===========  ==================================================================

With the hold stage of commit 6c913e8, which repaired setup only when it was
negative, the same layout left the stage at +3.0 ps setup at SS; its sign-off
read +4.7 ps and flat timing through the hierarchy -12.6 ps at
``ring_ccw_in_flit[27]`` to ``u_ccw_bus.listed_other[3]``. The hold stage now
repairs setup up to 25 ps whenever it is under that (commit abf3a52): flat
timing reads the ring ports' paths 15.6 to 19.5 ps worse than the top's own
sign-off (runs 034 and 035). The frozen top reaches the stage with +67.0 ps
and is not repaired. The repair stops at +20 ps: the input net of
``ring_ccw_in_flit[27]`` carries two hold buffers from the eco stage
(``hold13550``, ``hold15836``) on its way to the ingress register, whose hold
at FF needs them, and to the bank compares. Aimed at 35 ps, and again with
the repair allowed more area, it stopped at +20.2 and +19.8 ps and the stage
ended lower (+16.8 and +18.0 ps); neither was kept. Flat timing reads -0.5 ps
on the kept layout (below).

The eco stage added more hold buffers than on run 034: 2,304 at the top in
all (1,515 on run 034), 1,193 of them on scan links (540).


The outline
-----------

The top's own cells and macros at the floorplan are 5,695 um2 (40.7% of the
13,990 um2 of core outside the partitions, the floorplan check of run 034 and
this run). The frozen top had 4,203 um2, 53.0% of 7,931 um2. With the width
set by the partitions and the 12 um channels, a die of 96,400 um2 leaves about
9,714 um2 of free core, which holds about 5,340 um2 at 55%: the top would need
about 355 um2 less at 55%, and about 550 um2 less at 53%. At the floorplan a
flop is a scan flop (SDFHx1, 0.3645 um2).

Synthesis of the ECO top (run 034's netlist, the same RTL): each ring bus has
1,437 flops against 250 in the frozen top. A bus's chains hold, for each of
its 64 slot positions, the 7-bit bank (448 flops), the 6-bit next position
(384), held, head and tail flags (192) and the registered compare (64), with
128 clock gates; the rule needs the bank, the next position and the three
flags, 16 bits a position. The run 033 record puts the chains with their
cones at about 690 um2 a bus.

Cuts of the top's own cells read from the RTL and the specification; none was
made:

=========================================  =========  ==========================================
Cut                                        um2        Why not
=========================================  =========  ==========================================
compare the port's bank in the cycle, not  54         the compares in the cycle missed placement
a cycle ahead (64 compare registers and                by 188 ps (run 033)
10 gathering registers a bus)
rebuild the home field (7 bits) at the     92         rests on every bank flit carrying a line
result buffers' heads, as the constant                 of its own bank, which nothing checks; a
bits are                                               flit with another home would change
two entries in the local result buffers    114        ``RESULT_BUFFER_DEPTH`` is also the
(78 bits x 4 banks)                                    partition's credit count for every port
                                                       (``bank_result.sv``), so the partition
                                                       changes
two entries in the ring result buffers     321        two entries limit a bank to 0.4 lookups a
(110 bits x 2 x 4)                                     cycle, 1.6 a stop, under the 1,995 per
                                                       1,000 cycles (specification section
                                                       Result buffer depth)
=========================================  =========  ==========================================

The first three come to about 260 um2, short of the 355 um2 at 55%, and the
fourth breaks the throughput target. No floorplan that meets the goal was
laid out in this run, and the die area goal, the 53% utilization and the
1.4:1 shape stay missed (``signoff/pending``).


Sign-off
--------

``signoff run signoff/eco/skua_rs.toml --record`` on the final layout
(``final.def`` md5 65c943b23daa12132b11971a22e2fa58)::

  PASS  routing      6 of 6 items passed        (0 violations)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        7 of 8 items passed
          fail die_area_um2/max: 1.0065e+05 (at most 96400) [open: ...]
  SIGNOFF OPEN skua_rs-eco (not signed off): 30 passed; open: goals;
  not applicable: antenna, faults, record

Setup +16.2 ps at SS, hold +10.1 ps at FF, worst slew 0.297 ns (at most
0.32), clock slew 34.4 ps, ring port registers within 11.4 ps of their mean,
IR drop 1.52% (10.6 mV), 194.6 mW with the partitions, mutants 28 of 30 and
20 of 20, coverage 99.4% of lines and 98.5% of branches, cell area
5,627 um2, 24,508 cells at synthesis. The record's figures for
``skua_rs-eco`` in ``runs/signoff.csv`` are this run's (commit 32450c3).
The release bars (``--release``) were not run to the end on this top: with
the die area goal open it cannot pass them, and a run started at four jobs
was stopped after its first checks to leave the machine to ``make signoff``.

The own scripts on this layout (``make eco-TARGET``): flat timing through the
hierarchy -0.5 ps setup at SS in func mode (FAIL; ``ring_ccw_in_flit[27]`` to
``u_ccw_bus.listed_other[0]`` and ``[3]``, -0.5 and -0.2 ps) and +10.2 ps hold
at FF; ring clock insertion 349.1 to 447.5 ps, skew 98.4 ps, port registers
11.7 ps (PASS); hand-off views equal sign-off's slack in all 24 figures; scan
check, reset check and strip check pass; RC correlation 0.366 of nets within
10% (FAIL); stage margins as above (FAIL); the floorplan check fails on
utilization (40.7%). Flat timing's miss, the stage margins, RC correlation,
the die area and the utilization stand in ``signoff/pending``.

In flat timing the port's input budget counts from a mean clock arrival of
432.1 ps (the constraints' ``at_mean_arrival``, reported through bank 0's
clock tree), and ``listed_other[0]`` is clocked at 356.6 ps; the top's own
sign-off clocks that register at 385.3 ps. The difference between the two
timings on these paths was not traced further.


``make signoff`` from a clean checkout
--------------------------------------

``make signoff`` (with the four steps at a time of commit b30fff0) was
started at 11:41 on a clean checkout of commit 32450c3, in its own build
folder, at five threads. By the time this record was written (14:24):

- the frozen partition and top were rebuilt byte for byte (``final.def`` md5
  d782c5932a12e9301b4a3426e40d9dcf and 21c36ebb44cb63503c11c4eb9cbdc644), and
  the ECO's partition and top equal the layouts above (607f6d3a3df3fb82b24e6a624dc1711c
  and 65c943b23daa12132b11971a22e2fa58);
- the partitions' sign-off runs gave SIGNOFF PASS (frozen, 29 passed) and
  SIGNOFF PASS (ECO, 30 passed);
- the tops' sign-off runs gave SIGNOFF PASS (frozen, 30 passed) and SIGNOFF
  OPEN (ECO, 30 passed, open: goals, the die area as above);
- of the own scripts, the frozen levels' had run up to the stage margins and
  the ECO's had started; the failed steps listed by then were
  ``rc-correlation-filter_bank``, ``rc-correlation-skua_rs``, the ECO top's
  ``place.check`` and the frozen top's ``stage-margins-skua_rs``, each one
  listed in ``signoff/pending`` before this run.

``make signoff`` did not end within the session, so its own scripts were not
reached there and its result as a whole is not known; the figures of the own
scripts above are from this run's build of the same layout. ``.ci/run`` on a
clean clone of commit 76ba946 with an empty environment passed.


Left open
---------

- The die area (100,652 um2 against at most 96,400), the 53% starting
  utilization (40.7%) and the 1.4:1 shape (1.27:1): no cut found of the top's
  own cells that keeps the partitions, the targets and the bank-order rule is
  large enough.
- The stage margins: 3 endpoints over at placement and 1 after the tree, within
  the release's 17 and 2.
- Flat timing through the hierarchy: -0.5 ps setup at SS on two ring port
  paths (above).
- RC correlation: 0.366 of nets within 10% at the top.
