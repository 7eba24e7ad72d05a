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
hold margin leaves room for flat timing at the top, which read hold inside a
block 4 to 6 ps worse than the block alone.

The RTL is that of the bank after the write-data fix (the SRAM is written
from a drain buffer of flops) at PUT_ENTRIES = 28: 24,650 cells and 6,416
flops after synthesis.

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
(68, 133) um in the PUT logic. These edges still had free tracks, but the
flow takes any overflow as a stop. The adjustment now follows the use of
each layer. M2 keeps 30% for pin access, M3 and M4 20%, and M5 and M6 15%,
since they only lose tracks to vias. Overflow is then zero before and after
the repair, and the router ends with no violation after 6 iterations.

Results
-------

Slack in ps from the flow's own reports, worst setup and hold over all
endpoints, as the flow measured it at each stage:

==============================  =========  ========  =========  ========
Stage                           SS setup   SS hold   FF setup   FF hold
==============================  =========  ========  =========  ========
Placement (ideal clock)         76.9
Tree, before repair             46.0       -22.3     170.4      -20.4
Tree, repaired                  45.9       32.2      170.4      15.0
Global route, before repair     -7.6       16.4      173.5      0.3
Global route, repaired          48.0       33.4      165.5      15.0
Routed, extracted               49.8       29.7      170.0      13.0
==============================  =========  ========  =========  ========

No stage had failing endpoints after its repair (TNS 0). The tree builder
reported 224 to 247 ps of insertion at SS and 23 ps of skew, with 492 clock
buffers. Hold repair added 4,169 buffers after the tree and 433 at global
routing. The equivalence check drops 4,848 instances of the final netlist
that nothing reads while scan_en is 0, so most of these buffers sit on the
scan path. The stages took 11 s
(synthesis), 2 s (floorplan), 1 s (grid), 17 s (placement), 21 s (tree),
16 s (global routing), 28 s (detailed routing) and 8 s (fill and final),
and the stream, the picture, the three views and the equivalence check
about a minute more.

The final netlist and the placed netlist were each proved equal to the RTL
(scan_en held at 0, scan_out off both designs, the four SRAMs compared at
their pins). The check was seen to fail once, with one AND2 of the final
netlist changed to an OR2 (not equivalent, exit 1).

Sign-off
--------

SIGNOFF_EXCERPT
