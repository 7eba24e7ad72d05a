Partition clock tree, routing and views
=======================================

The partition was taken from placement to GDS with the stages that follow
placement: clock tree and repair, global routing and repair, detailed
routing, fill and the final database, the GDS merge and the views for the
top. Slow (SS) and fast (FF) Liberty are loaded together in every stage from
the clock tree on, and the fakeram's single view serves both. The tree is
built with BUFx4 to BUFx12f and a BUFx16f root, a skew bound of 30 ps, and
clock wires priced at M5. The SRAM clock pins come off the net before the
tree is built. The constraints are read again once the tree stands, so that
the port budgets count from its mean arrival, and setup and hold are repaired
at both corners with 10 ps of setup margin and 15 ps of hold margin. The
hold margin leaves room for flat timing at the top, which on this kit reads
hold inside a block 4 to 6 ps worse than the block alone.

The RTL is that of the bank after the write-data fix (the SRAM is written
from a drain buffer of flops) at PUT_ENTRIES = 28, with the parity fix of
the shared read: 24,582 cells and 6,416 flops after synthesis.

SRAM clock and clock slew
-------------------------

The first routed layout hung each SRAM clock pin straight on the nearest
ungated leaf net. The pin loads 25 fF, and two SRAMs landed on one leaf of
24 registers, so the sign-off clock check failed at the typical corner:

::

   fail slew/func/TT: 87.618 ps (at most 60), u_compare.result_old_word[36]$_DFF_P_/CLK; 35 of 6416 pins over

Each SRAM now gets a buffer of the leaf buffer's size beside its clock pin,
fed from the net above the nearest ungated leaf. The SRAMs are then clocked
at the registers' depth, which also halved the hold that the tree left
before repair (slow corner -52.3 to -22.3 ps) and cut the hold buffers.

Port buffers
------------

Five inputs reached logic with no buffer (csr_req, lookup_valid[1:0],
result_cw_credit, result_ccw_credit), which the electrical check refuses.
Every input but the clock and scan_en now gets a BUFx4 ahead of the tree
when its only load is not already a buffer.

Global routing
--------------

With the platform's flat 25% on every layer, global routing ended with 5
gcell edges over their adjusted capacity (10 after the repair), around
(68, 133) um in the logic north of the SRAMs. These edges still had free tracks, and the
router reports them only as a note (GRT-9010), so the log hook now stops a
stage on that note. The adjustment now follows the use of each layer. M2
keeps 25% for pin access, M3 and M4 15%, and M5 and M6 10%, since they only
lose tracks to vias. A trial at 30%, 20% and 15% passed on one netlist and
left 3 to 13 edges over on the next, and a lower placement density (0.56
for 0.62) did not clear them either. The detailed router also used to route
globally again, which gave a different result with 8 edges over. It now
reads the guides that the global route stage wrote, so the overflow judged
there is the one that detailed routing starts from. Overflow is zero, and
the router ends with no violation after 6 iterations (4,918 markers after
the first).

Results
-------

Slack in ps from the flow's own reports, worst setup and hold over all
endpoints, as the flow measured it at each stage:

==============================  =========  ========  =========  ========
Stage                           SS setup   SS hold   FF setup   FF hold
==============================  =========  ========  =========  ========
Placement (ideal clock)         72.8
Tree, before repair             51.8       -23.0     173.8      -23.3
Tree, repaired                  54.3       31.0      172.9      15.0
Global route, before repair     41.2       30.5      163.3      10.2
Global route, repaired          43.2       30.4      161.8      15.0
Routed, extracted               47.9       22.7      168.5      11.1
==============================  =========  ========  =========  ========

No stage had failing endpoints after its repair (TNS 0). The tree builder
reported 241 to 258 ps of insertion at SS and 17 ps of skew, with 464 clock
buffers. Hold repair added 3,849 buffers after the tree and 317 at global
routing. The equivalence check drops 3,137 instances of the final netlist
that nothing reads while scan_en is 0, so most of these buffers sit on the
scan path. Utilization is 57% after routing. The stages took 11 s
(synthesis), 2 s (floorplan), 1 s (grid), 13 s (placement), 24 s (tree),
18 s (global routing), 43 s (detailed routing) and 11 s (fill and final),
and the stream, the picture, the three views and the two equivalence checks
about a minute and a half more.

The final netlist and the placed netlist were each proved equal to the RTL
(scan_en held at 0, scan_out off both designs, the four SRAMs compared at
their pins). The check was seen to fail once, with one AND2 of the final
netlist changed to an OR2 (not equivalent, exit 1).

Sign-off
--------

The full sign-off (``signoff run signoff/filter_bank.toml -j 4 --record``,
44 minutes at -j 4 on a shared machine) passed every check but gatesim:

::

   PASS  structure    7 of 7 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 504 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  routing      6 of 6 items passed, 1658 s
   PASS  clocks       10 of 10 items passed, 1930 s
   OPEN  gatesim      0 of 24 items passed, 2248 s
           fail synth/test=workload: fails from seed2, ones: BENCH FAIL with 2 errors, after:
           ERROR cycle 1: agent port active during reset: agent_out_valid 0 agent_in_ready 1
   PASS  drc          3 of 3 items passed, 2352 s
   PASS  mutants      2 of 2 items passed, 2635 s
   SIGNOFF OPEN filter_bank (not signed off): 26 passed; open: gatesim

All 24 gatesim runs fail the same way, from the random start seed2 and from
all ones. The top testbench judges the agent ports and the ring egress at
the first clock edges after power-up, before the reset synchronizers have
acted. The partition's netlist is simulated inside the top's RTL and is not
involved, and the equivalence checks with the synthesized netlist and the
RTL pass. The check is listed in ``signoff/pending`` until the bench or the
top's reset is changed. An earlier full run also failed structure, on 36
result flit bits that the result format fixes (opcode bit 3, snoop count bit
5 and payload bits 21:12) and the 24 upper bits of csr_wdata that no bank
register reads. These are listed under ``[[allow]]`` now.

==========================  ======================================
Sign-off figure             Value
==========================  ======================================
Setup slack                 +54.9 ps (SS), +145.0 (TT), +170.0 (FF)
Hold slack                  +23.7 ps (SS), +16.2 (TT), +12.0 (FF)
Clock latency (mean)        227 ps (SS), 170 (TT), 138 (FF)
Clock skew                  17.6 ps
Port register skew          6.1 ps
Clock pin slew (TT)         29.3 ps (limit 60)
Utilization                 56.7% (30,756 placed cells)
Router violations           0
DRC, LVS                    0 markers judged, 7 of 7 items
Static drop                 0.46% (limit 1.0%)
Power                       37.8 mW, 32.0 mW of it the SRAMs
==========================  ======================================

Not checked here: flat timing with the top (the top is not routed yet), and
the partition's Liberty views against the layout, which sign-off does not
judge. The views were written, one corner a session, but only read back by
the top's clock tree trial.
