ECO: make signoff from a clean checkout of 3142e0f, and the outline's remaining cuts
====================================================================================

This run made no new layout. It ran ``make signoff`` as a whole from a clean
checkout of commit 3142e0f, the last commit that changes a script, view or
limit (run 036's hold stage, hand-off views and ``signoff/pending``; the
commits after it change only this record, the README, ``runs/runs.csv`` and
the reason text of the die area row of ``signoff/pending``, with which a
partial sign-off of the ECO top (``--only design,bench,size,placement,goals``)
gives the goals OPEN as before, on the die area alone), in a build folder of
its own at five threads, 20:11 to 23:03 on 2026-12-28 (a clean run of
``.ci/run`` went beside its last half hour). It also studied the two groups of
the top's registers that run 036 had not studied for a cut of the outline: the
staging buffer in front of the agent queue and the home dispatch's lookup
registers. No RTL was changed.


make signoff
------------

The four layouts came out byte for byte as in run 036 (``final.def`` md5):

=======================  ================================  ===============
Layout                   ``final.def`` md5                 as in
=======================  ================================  ===============
frozen ``filter_bank``   d782c5932a12e9301b4a3426e40d9dcf  runs 024 to 036
frozen ``skua_rs``       21c36ebb44cb63503c11c4eb9cbdc644  runs 026 to 036
ECO ``filter_bank``      607f6d3a3df3fb82b24e6a624dc1711c  runs 029 to 036
ECO ``skua_rs``          bd9d387aef9fdb8c67324013318139b9  run 036
=======================  ================================  ===============

Sign-off, by the verdict lines of the run's output:

=======================  ================================  =========  =========
Level                    Verdict                           setup, SS  hold, FF
=======================  ================================  =========  =========
frozen ``filter_bank``   SIGNOFF PASS (29 passed)          +72.5 ps   +14.3 ps
ECO ``filter_bank``      SIGNOFF PASS (30 passed)          +100.1 ps  +13.7 ps
frozen ``skua_rs``       SIGNOFF PASS (30 passed)          +72.3 ps   +10.8 ps
ECO ``skua_rs``          SIGNOFF OPEN (30 passed; open:    +23.8 ps   +10.1 ps
                         goals, the die area 100,652 um2
                         against at most 96,400)
=======================  ================================  =========  =========

The own scripts on the ECO gave run 036's figures: flat timing through the
hierarchy +5.7 ps setup at SS (func, ``clk_ring``) and +10.2 ps hold at FF;
the ring clock 349.1 to 447.6 ps, skew 98.5 ps, port registers within
11.7 ps of their mean; the hand-off check 0.0 ps from sign-off's slack in
every mode and corner; stage margins 2 endpoints over at placement
(``u_register_block.increment[12]``, 292.2 ps against 280 ps) and 1 after
the tree (``g_results[3].u_local_buffer.g_entry[2].stored[35]``, 251.9 ps
against 245 ps).

Failed steps (``build/signoff.failed``)::

  rc-correlation-filter_bank
  rc-correlation-skua_rs
  eco build/eco/skua_rs/place.check
  stage-margins-skua_rs
  eco rc-correlation-filter_bank
  eco rc-correlation-skua_rs
  eco stage-margins-skua_rs

These are the seven failed steps of run 036's clean run of be6d0e0, each
listed in ``signoff/pending``: RC correlation at all four layouts, the stage
margins of both tops, and the ECO top's floorplan check (40.7% against
53 +- 2%). Every other step passed, the ECO's flat timing among them.
``--release`` was not run again here; run 036 ran it on the same ECO top
(SIGNOFF FAIL on the die area goal alone, 31 checks passed).


The outline's remaining cuts
----------------------------

The die area goal (at most 96,400 um2) needs about 355 um2 less of the top's
own cells at 55% starting utilization, and about 550 um2 less at 53% (run 035
record). Run 036 listed the top's registers by group; its record left the
staging buffer and the home dispatch unstudied. Both were read in the ECO's
RTL (``build/eco/src``, the patches of ``eco/`` on the frozen sources) and
counted in this run's synthesis of the ECO top
(``build/eco/skua_rs/synth/registers.tsv``), at 0.3645 um2 a scan flop:

- The staging buffer holds 3 entries of 112 bits (336 flops, 122 um2). In
  one cycle it can take the clockwise copy, the counter-clockwise copy and a
  local result, so 3 entries are the fewest that keep a copy from being
  passed on while the agent queue has room. A copy keeps every field of its
  flit for the agent, the destination mask of a back-invalidation to several
  stops included, and a local result shares the entries, so no bit of an
  entry is constant or can be rebuilt at the head. No cut.
- The home dispatch registers two lookup requests of 58 bits for each bank
  (464 flops, 169 um2), the partitions' registered input. A request that
  reaches a bank carries the own stop as its home (5 bits), the bank's own
  number (2 bits) and opcode bit 3 clear, so 8 bits of each of the 8
  registers could be rebuilt from the stop number and constants: at most
  64 flops, about 23 um2, and then the partition's input pins of those bits
  are driven from ties and from the stop number.

With the four cuts of the run 035 record (about 260 um2), the cuts found
that keep the partitions' outline, pins and credits, the targets and the
bank-order rule come to about 283 um2, short of the 355 um2 that the goal
needs at 55% and of the 550 um2 at 53%. The copy chains (793 um2 of
registers, run 036 record) keep a bank and a next position at every slot
position, since a copy passed on again keeps its position and the order of a
bank's copies is not the order of their positions. The outline item stays
open with the figures of run 036: die 281.772 x 357.21 um (100,652 um2),
40.7% at the floorplan, 1.27:1.

