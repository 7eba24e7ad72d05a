Coupling in the partition's strip
=================================

Review row A1.4 left open the coupling between the top's wires in a
partition's M6 strip and the partition's own wiring below them. Neither
extraction sees it. The top is extracted with the partition as its abstract,
and the partition with nothing above its own metal. This run bounds that
coupling on the signed-off layouts of run 018 (commit 964d698) for the strip
of u_bank0, which runs along the ring channel and holds wire of 643 top nets.
Counted on M6 alone the four strips carry 659 (u_bank0), 714, 637 and 650 top
nets, so u_bank0's strip is typical. The command was
``make strip-coupling COUPLING_RUN=<run 018's build folder> ANALYSIS_CPUS=<three CPUs>``
(``scripts/strip_coupling.py``), which took about 15 minutes.

Flat model
----------

The script writes two flat DEFs, one in each level's frame. Each holds the
whole layout of its own level and the other level's wires inside u_bank0's
outline, moved by the instance's placement. The other level's signal nets
keep their names behind a prefix and have no pins, and its supply wires join
the level's own VDD and VSS. Both levels are then extracted alone and flat,
and each level's nets are compared with their own extraction alone.

.. list-table::
   :header-rows: 1

   * - Held in the flat model
     - Left out
   * - every signal wire of both levels inside u_bank0's outline (M1 to M6 of
       the partition, M1 to M7 of the top)
     - wires of either level within 0.2 um of the outline, which keeps the
       top's wires off the partition pins' shapes, and so the coupling across
       the outline, such as channel wires beside the partition's edge wiring
   * - both supply grids: the partition's M1/M2 rails and M5/M6 straps, and
       the top's M7 to M9 straps
     - fill, which neither layout has
   * - the partition's nets outside the strip and the top's nets outside the
       outline, as they are
     - the strips of u_bank1 to u_bank3, which are placed mirrored (the script
       handles an unrotated instance only)

The extraction is OpenROAD's, with the platform's ``rcx_patterns.rules`` and
the via resistances of its ``setRC.tcl``, as sign-off runs it. Each level
alone with sign-off's settings repeats sign-off's SPEF line for line apart
from the date, and the script checks this net by net on every run. Sign-off's
settings ground every coupling under 0.1 fF and lose part of it on the way.
With every coupling kept the top's nets carry up to 1.55 fF more (4,417 nets
over 0.1 fF) and the partition's up to 0.81 fF (1,113 nets). Most couplings to
the other level are that small, so the comparison keeps every coupling in
both the alone and the flat extraction.

Capacitance and wire delay
--------------------------

A net counts as in the strip when any of its wire lies in the strip. Of these
nets, 543 top nets and 2,437 partition nets couple to the other level, and the
figures below are taken over them. The added capacitance is that of the flat
extraction less that of the level alone, and the wire delay is the Elmore delay
from the driver to the slowest load without pin capacitance.

=====================================  ==========  ========  ========  ========
Per coupled net                        median      90%       99%       largest
=====================================  ==========  ========  ========  ========
top: added capacitance (fF)            0.23        0.92      2.21      3.11
top: of it, to partition wires (fF)    0.22        0.76      1.77      2.52
top: added share of the net            1.3%        5.2%      11.2%     16.3%
top: wire delay added (ps)             0.22        1.06      3.34      5.59
top: the same, coupling doubled (ps)   0.38        1.79      5.62      10.06
partition: added capacitance (fF)      0.05        0.28      0.91      2.39
partition: of it, to top wires (fF)    0.03        0.19      0.54      1.56
partition: added share of the net      3.3%        11.0%     30.1%     54.4%
partition: wire delay added (ps)       0.01        0.14      0.59      3.39
partition: coupling doubled (ps)       0.01        0.20      0.85      5.71
=====================================  ==========  ========  ========  ========

The largest top net, ``input_net3896``, goes from 19.08 fF alone to 22.19 fF
flat, 2.52 fF of it to the partition's wires, and its wire delay from 19.0 ps
to 23.6 ps (27.3 ps with that coupling doubled). The rest of the added
capacitance comes from the partition's M6 straps beside the top's wires,
which the top's extraction never sees. Top nets outside the strip move by
0.08 fF at most. Partition nets outside the strip move by up to 1.16 fF
(3,213 nets over 0.001 fF), all of it to ground. These are partition nets with
long M6 wires under the top's M7 straps, which cross the whole partition, and
the partition's extraction does not see those straps either. That change is
outside row A1.4, but it is in the partition's timing below.

Timing
------

Each level was timed in functional mode with four extractions: sign-off's,
the level alone with every coupling kept, the flat extraction as it stands,
and the bound. The bound grounds each coupling to the other level at the
node where it sits. Data nets take twice its value for setup at SS and none
of it for hold at FF. Clock nets take twice or none in two separate sessions,
and each endpoint takes the worse of the two. Both corners read one
extraction, as sign-off does. The loss is the alone slack less the bound,
over the 2,000 worst endpoints through nets that couple to the other level.

===========================  =========  =====  =====  =====  ==============
Worst slack (ps)             sign-off   alone  flat   bound  largest loss
===========================  =========  =====  =====  =====  ==============
top, setup, SS               44.1       42.0   41.1   40.0   17.1
top, hold, FF                8.3        8.4    8.4    8.4    0.5
partition, setup, SS         98.0       98.6   99.8   97.2   18.1
partition, hold, FF          12.6       12.7   12.8   12.8   2.2
===========================  =========  =====  =====  =====  ==============

The worst setup path of each level runs through the strip. With sign-off's
SPEF the timer of these sessions gives the top +44.1 ps at SS against
sign-off's +44.5 ps, and the other three figures exactly. The partition's flat
setup is better than alone because its clock root (``clknet_0_clk_ring``)
gains 2.0 fF in the strip, which delays every capture clock a little. The
bound with clock nets at none of the coupling removes that.

The largest losses lie on paths with slack to spare. At the top,
``g_results[2].u_local_buffer.g_entry[1].stored[42]`` loses 17.1 ps from
+503.9 ps, and 26 endpoints lose more than 10 ps. Among endpoints under
+100 ps the largest loss is 5.3 ps (``u_ccw_bus.out_flit[76]``, +67.3 to
+62.1 ps). In the partition the result ports lose up to 18.1 ps
(``result_cw_flit[86]``, +124.1 to +106.0 ps against the port budget), and
hold loses at most 2.2 ps (``u_result.g_port[1].mask[8]``, +32.5 to
+30.2 ps).

What it means
-------------

On run 018 the strip coupling is within the margins that the layouts already
hold. With the coupling doubled the worst setup slack falls by 2.0 ps at the
top and 1.4 ps in the partition, and no compared endpoint loses more than
2.2 ps of hold slack. Every figure stays positive, so sign-off's pass
stands, and no margin needs to be added to the flow for this layout. Per net,
the partition's wires can add about 16% to a top net in the strip and 10 ps to
its wire delay, and the worst single path loses 18 ps. A later layout whose
critical paths run through the strip could lose that much where sign-off
sees nothing, so ``make strip-coupling`` is to be run on every signed-off
layout.

Not covered
-----------

- The strips of u_bank1 to u_bank3 were not modelled. They are placed
  mirrored, which the script does not handle, and carry about as many top
  wires.
- Coupling across the partition's outline is left out (0.2 um on each side of
  it).
- The top was timed with the partition's Liberty view from its extraction
  alone, and the flat timing through the hierarchy was not repeated. A
  partition port's change shows in the partition's figures only.
- Shift mode and the TT corner were not timed.
- The clock bound gives every clock net one factor. A launch branch at twice
  the coupling with its capture branch at none is not covered. The largest
  spread of a clock net's wire delay in the strip is 1.88 ps, on the
  partition's clock root, which launch and capture share.
- The factors bound the delay only. Noise and glitches on the victims were
  not analysed.
- The top's M7 straps over the partitions add up to 1.16 fF to partition nets
  outside the strip, which no level's extraction sees. It is included in the
  partition's timing above, for u_bank0 only.
- Sign-off's extraction drops part of every coupling under 0.1 fF, which
  costs the top 2.1 ps of setup slack when it is kept (44.1 against 42.0 ps).
  No sign-off setting was changed.
