Closure: layer table, result port, clock offset and placement allowance
=====================================================================

This run takes both levels through the flow twice with the changes listed
below, and signs off the second pass. All layouts were built at five threads
from the commits named in each section. Trials ran in scratch folders from
the saved stages of the same pass.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The partition's ``result_local_flit`` narrows to bits 79 to 0, and the
       local port registers no mask.
     - Design review, row A1.7 (an RTL change after the freeze).
   * - Every estimating stage reads the level's fitted layer table
       (``tables/rc/<level>/layer_rc.tcl``), with signal and clock wires priced
       at the layer mix that each is routed on.
     - The stages used the platform's values and priced clocks as M5.
   * - The partition's outline is held at its RTL-freeze size (2,162 sites by
       605 rows).
     - See the first pass.
   * - The partition's east-edge pins are placed in three groups.
     - See the first pass.
   * - The partition's detailed routing keeps to its guides' layers; the top's
       changes layers by slack.
     - See the first pass.
   * - The top's clock trunk is routed on M6 and M7.
     - Run 021.
   * - The partition clock pins get their offset at the tree stage, at the
       fast corner. The global-route stage no longer chains buffers in front
       of them and no longer repairs hold at the top.
     - Run 020.
   * - Placement pays 50 ps of clock uncertainty for the tree at both levels,
       and the top's clock gates are clocked 65 ps ahead at placement.
     - Stage margins of the first pass.
   * - ``rst_ring_n`` sits beside ``clk_ring`` at the south-west corner and
       ``rst_agent_n`` on the north edge.
     - The specification's pin table.

First pass
----------

The first partition run sized its outline from the smaller netlist, three
sites and a row smaller, and the top's floorplan moved with it. The top's
placement HPWL rose 12% and its global route stopped with 20 gcell edges
short of physical tracks in the south vertical channel. Holding the outline
at its frozen size brought the HPWL back to 384 mm, 5% over run 018, but the
route still stopped at the same place. The congestion report showed the
local result and lookup nets crowding the south end of the partitions'
east-edge pin span. The pin placer had bunched the lookup and ``stop_id``
pins there (65 pins in the lowest 10 um, against 54 in run 018). Placing the
pins in groups (local results next to the pin edge, then lookups, then the
register and static pins) removed the overflow:

==========================================  ===========  ================  ==========
Top global route, first pass                HPWL (mm)    Edges short of    Wire (mm)
                                                         physical tracks
==========================================  ===========  ================  ==========
partition outline re-derived                412          21                669
outline frozen                              384          20                625
outline frozen, density cap 35% over 30 um  391          380               652
outline frozen, place density 0.58          384          20                625
outline frozen, east pins in groups         373          0                 578
==========================================  ===========  ================  ==========

The density cap pushed the channel's cells into the crossing, and the lower
placement density changed nothing, so neither was kept.

With detailed routing held to its guides' layers at both levels, the
partition lost 22 ps of flow setup slack and passed sign-off's timing
checks, and its RC correlation rose from 34.9% to 42.7% of the judged nets
(layer mix within 10% on 79.2% of nets). The top routed clean but came out
at -227.0 ps after extraction and -175.5 ps after the routed repair, on the
result buffer to ring bus paths, and its correlation rose only from 36.6% to
37.0% (layer mix 62.7%). The same global routes of the second pass routed
both ways:

==========================================  ==============  ===========
Top detailed routing, second pass           Setup SS (ps)   Violations
==========================================  ==============  ===========
keeps to the guides' layers                 -210.4          0
changes layers by slack                     -66.9           0
==========================================  ==============  ===========

The top therefore routes with timing, and only the partition keeps to its
guides' layers.

The first pass's stage margins, measured the way the flow times placement,
lost a median of 50 ps on the partition's register paths and 54 ps on the
top's from placement to the tree, and 115 ps on the top's 42 clock gate
enables. These went into the placement allowance and the top's clock gate
lead. The tables of the first pass were refitted and used for the second
pass.

Second pass
-----------

The tree stage put two BUFx4 in front of each partition clock pin, which
took the worst hold path from each partition's result ports at the fast
corner from 13 to 18 ps to 42 to 48 ps. The global-route stage chained no
clock buffers and repaired no hold. The top's detailed routing ended with no
violation, and the routed repair took setup from -66.9 ps to +18.2 ps and
hold at FF to +1.7 ps (flow figures, on the flow's extraction).

Hold buffers of the final layouts (``make hold-buffers``):

=========================================  ==========  ==========
Top path class                             run 018     this run
=========================================  ==========  ==========
partition result port to top registers     2,128       0
register file port                         1,052       864
register to register                       722         542
scan chain link                            354         172
input port                                 78          99
output port                                293         0
all                                        4,628       1,677
=========================================  ==========  ==========

=========================================  ==========  ==========
Partition path class                       run 018     this run
=========================================  ==========  ==========
scan chain link                            633         715
SRAM port                                  453         86
register to register                       416         452
output port                                250         549
input port                                 7           23
all                                        1,760       1,825
=========================================  ==========  ==========

The partition's output-port buffers were added by the global-route stage's
hold repair (10 after the tree, 549 after global routing).

Sign-off
--------

Both levels give SIGNOFF PASS on the second pass (``signoff run --record``),
the partition with 29 items passed and the top with 30. Figures in ps:

=======================================  ===============  ===============
Figure                                   filter_bank      skua_rs
=======================================  ===============  ===============
setup, functional, SS / TT / FF          +101.8 / +147.8  +20.4 / +142.9
                                         / +169.2         / +210.3
setup, shift, SS                         +9,158.8         +216.5
hold, SS / TT / FF (both modes)          +26.7 / +17.7    +19.1 / +8.8
                                         / +12.3          / +4.3
clock latency / skew (own registers)     213.4 / 25.2     409.9 / 47.8
port registers (sign-off's measure)      10.4             29.1
IR drop                                  0.49%            1.57%
power (mW)                               37.96            190.64
die area (um2), goal                     20,299,          94,479,
                                         19,900-20,700    92,600-96,400
mutants, all / control                   90% / 80%        90% / 95%
=======================================  ===============  ===============

The top's figures take each partition at its own run's 37.96 mW. After
these runs the final DEFs were built once more from the same commit to
restore the stages' thread stamps: both DEFs came out identical, and the GDS
streams differed only in their time stamps. Sign-off was run again on those
streams, which are the hand-off's GDS, and gave SIGNOFF PASS at both levels
with the same figures. A first repeat of the top had started before the
partition's repeat had written its report, and its power, IR-drop and levels
items stopped for want of that report; it was run again once the report
stood.

Own checks on the final layouts:

- Flat timing through the hierarchy: functional setup +22.4 (SS) and
  +210.2 (FF), hold +18.2 (SS) and +2.0 (FF); shift setup +216.3, hold
  +2.0.
- Ring clock through the hierarchy: insertion 397.5 to 448.4 (limit 600),
  skew 51.0 (limit 100), top trunk 241.1, inside the partitions 207.3. The
  top's ring port registers lie up to 30.9 from their mean (limit 30): the
  clockwise ingress slot registers arrive at 438 and the egress registers at
  400. This is a miss by 0.9 ps of the project's own check; sign-off's port
  skew check passes.
- Scan shift, four-state reset, floorplan, strip and cell-list checks pass,
  and every fault case is caught.
- Coupling in u_bank0's strip (run 019's method): worst setup at SS +21.0
  with the top alone and +17.0 with the coupling doubled; hold at FF +4.2
  and +4.1. In the partition, +90.5 and +86.5 setup, +12.2 and +12.3 hold.

RC correlation
--------------

=====================================  ==========  ==========
Judged nets within 10%                 partition   top
=====================================  ==========  ==========
run 018, platform values in the flow   34.9%       36.6%
first pass, table of run 018           42.7%       37.0%
second pass (final)                    43.6%       35.6%
layer mix within 10%, final            78.0%       65.4%
=====================================  ==========  ==========

Error by cause on the final run (``make rc-correlation``, share of judged
nets that would be within 10% with that cause alone removed):

=====================================  ==========  ==========
Cause removed                          partition   top
=====================================  ==========  ==========
layer                                  46.3%       40.9%
length                                 27.2%       14.4%
vias                                   35.2%       40.9%
coupling                               36.6%       30.4%
share of resistance on the path        49.9%       39.1%
all five                               37.3%       20.1%
extraction's path R and total C        66.1%       65.3%
=====================================  ==========  ==========

Even with the extraction's own path resistance and total capacitance, the
estimate would bring only two thirds of the nets within 10%, so no per-layer
table can reach 90%. The rest lies in how the delay is spread along the
wire, the guides running longer than the drawn wire (1.15 at the partition,
1.19 at the top, at the median) and the coupling, which the estimate lumps.
The target stays open in ``signoff/pending``.

The table is a fixed point at the partition after two rounds: refitted on
the final run, every value moved by 4.2% or less from the table the run used
(the vias most). At the top the per-layer values moved by up to 8.3% (M2
resistance), because the first pass routed the top on its guides' layers and
the second by slack; the averaged signal and clock values the placement and
tree stages use moved by 1.5% or less. The refitted tables are kept beside
the used ones (``tables/rc/<level>/refit.tcl``).

Stage margins
-------------

The margin table of each level, with the loss distribution by endpoint
class, is ``tables/margins/<level>/margin_table.tsv``.

==========================================  ==========  ===========  ==========
Endpoints over margin + 15 ps               run 018     first pass   final
==========================================  ==========  ===========  ==========
partition, placement (margin 135, now 85)   89          172          5
partition, tree (margin 75)                 10          56           3
top, placement (margin 0)                   7,488       8,029        6,096
top, tree (margin 10)                       4,187       5,967        2,891
==========================================  ==========  ===========  ==========

At the partition the placement allowance and the tree's offset cut the
misses to 5 and 3; four of the five are scan inputs whose chain link the
re-order after the tree changes, and the margins that the data give (80 ps
at placement, 50 ps after the tree) lie within those the flow holds. At the
top, 5,169 of the placement misses are ring register D pins with a median
loss of 42.9 ps, and the margins that the data give are 245 ps at placement
and 175 ps after the tree. Holding those would repair every top path to a
quarter of the period at placement; the flow was not changed for it, and
the misses stay open.

Robustness of the top's route
-----------------------------

The final top was built again at eight threads from the same commit, as a
probe: placement and the routed DEF came out byte for byte the same as at
five threads, with no violation. A second probe routed the final global
routes with another router seed (``-or_seed 7``): no violation after
detailed routing, none after the routed repair, and setup +13.4 ps (flow
figure) against +18.2 ps. The flow stays pinned at five threads and the
default seed.

Hand-off views
--------------

``make handoff`` built both levels' views from the final files, and
``make handoff-check`` timed them as integration would. The partition agrees
with sign-off within 0.6 ps in every mode and corner. The top agrees in shift
mode and in hold, but its functional setup reads +22.5, +140.1 and +206.4 ps
against sign-off's +20.4, +142.9 and +210.3 ps at SS, TT and FF, over the
2 ps tolerance. The difference lies on port paths: the standalone SDC names
one reference register for the port budgets, picked on the flow's
extraction, where sign-off picks one per corner on its own, and the top's
port registers now spread 30.9 ps. The miss is listed in ``signoff/pending``.
It was mended after this record, with one standalone file a mode and corner
written as sign-off's timer writes them; see ``runs/023-release.rst``.

Not done
--------

- The top's trunk is not built from a root at the west end of the ring
  channel: the tree builder still moves the root buffer to the crossing of
  the channels, and the clock reaches it east along the south edge and up
  the vertical channel. The trunk's nets now route on M6 and M7.
- Two clock buffers still stand in front of each partition clock pin, set
  at the tree stage: without them the result paths miss hold at FF by up to
  37 ps on the routed layout (run 020).
- The derived margins of the top were not put into the flow.
- The top's layer table was not refitted a third time.
