Stage margins at their causes
=============================

This run takes both levels through the flow three times, and the top twice
more, and runs sign-off on the last build of each at five threads: the
partition of the third pass (commit ebdb9dd), which signs off, and the top of
the fifth build (commit f87b789, whose partition flow is unchanged from
ebdb9dd), which misses hold at FF by 2.2 ps. The first
two passes were built in scratch folders from the commits named below,
signed off for slack alone (``signoff run --only slack``) and measured with
``make stage-margins`` and ``make rc-correlation`` on that extraction.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Placement runs in three stages (``preplace``, ``trial``, ``place``).
       The trial stage builds the level's own clock tree on the placement,
       re-orders the scan chains by its leaves and writes each clock pin's
       arrival less its clock's register mean. The place stage applies that
       chain order, times every register, clock gate and macro clock pin at
       those latencies, and repairs setup with the sinks locked. The tree
       stage then builds the same tree and only counts the links between
       leaves.
     - Re-ordered scan links and the clock that the tree gives later were
       the largest losses of run 022 (4,018 ps and 42.9 ps median).
   * - The margins of ``flow/<level>/config.tcl`` cover the largest loss of
       the previous pass with about 20 ps to spare: placement holds 260 ps
       at the partition and 265 ps on ``clk_ring`` at the top (50 ps of tree
       allowance plus ``place_setup_margin``), the tree stage 115 ps and
       230 ps.
     - The specification's target is on every endpoint.
   * - From the tree on, ``repair_timing`` sizes no cell down, and the routed
       repair likewise (``tools/routed_repair.tcl``).
     - Cells sized down on paths that met took 100 to 160 ps of the largest
       losses.
   * - ``repair_design`` keeps 20% of the slew and load limits in hand until
       global routing (``early_design_margin``).
     - Global routing's repair buffered long register-port nets and sized
       their drivers down (160 ps at ``u_bank2/csr_wdata[4]``).
   * - The top's eco stage keeps 20 ps of hold in hand. Where the routed
       clock of a ring register arrives 75 ps or more behind the registers'
       mean, it takes out the tree level above the register's leaf buffer
       (if that level drives only clock buffers) and makes the BUFx2 to
       BUFx4 on the leaf's way up BUFx12f. Small tree buffers that drive a
       register file's clock buffer are made BUFx12f too (fifth build).
     - The third pass's top missed hold at FF by 1 ps, the agent clock's port
       skew by 18 ps and the ring clock's skew by 25 ps (see Third pass at
       the top).
   * - The top's register file write clocks come from three levels above the
       nearest leaf, the read clocks from two as before.
     - 986 hold buffers after the tree against 1,500, and 54 ps more setup at
       the tree stage, on the first pass's placement (see Register files).
   * - The top's ring port registers are balanced as a group at the tree
       stage (``flow/skua_rs/port_balance.tcl``).
     - They lay 30.9 ps from their mean in run 022.
   * - Both layer tables are refitted on the second pass.
     - The tables were not a fixed point of the flow.
   * - The eco stage states that it accepts global-route overflow within the
       physical tracks, as the global-route stage does.
     - Its own incremental routes now report such overflow.

The stage margin definition, the loss by cause and the table files are
described in ``doc/tables.rst`` (Stage margin table).


Trial tree
----------

The tree builder spends skew on failing paths, so a tree built on a
placement whose repair is still to come differs from the one built after it:
at the top a trial from the unrepaired placement made 465 buffers where the
tree stage made 297. The placement is therefore repaired once with the old
clock model (``preplace``), the trial tree is built on it, and the place stage
repairs again with the trial tree's latencies, with every register and clock
gate locked in place. On the third pass the tree stage came out with exactly
the trial's leaves at both levels: 566 links between leaves at the partition
and 413 at the top, in both stages.

The trial's latencies are written to ``build/<level>/trial.latency.tcl`` on
every run, so the placement model follows the tree that is built on that very
placement, and no committed latency table has to be refitted. The third
pass's files are kept in ``tables/latency/<level>/``. At the top the
partitions' clock pins take the arrival at their outputs, that is the top's
trunk plus the partition's own insertion: 67.8 ps after the top's registers
on the first pass, where run 022's placement had timed them together. The
partition's inputs are captured about that much earlier at sign-off than
this lets placement see, because a setup check captures on the partition's
earliest clock path. That direction has over 200 ps of slack at sign-off,
and the latency follows the result paths, which bind.

The 50 ps allowance stays in the placement margin. The scan links now time
the same link from placement to sign-off. Against run 022, the chain order
cost the partition 13% more scan wire and saved the top 9% (routed wire of
the scan inputs' nets in the final DEF, 57.0 mm to 64.5 mm and 58.4 mm to
52.9 mm), and the hold buffers on scan links rose from 715 to 943 at the
partition and from 172 to 533 at the top (``make hold-buffers``), the top's
with the eco stage's 20 ps hold margin. All hold buffers together rose from
1,825 to 2,253 at the partition and from 1,677 to 2,699 at the top.


Passes
------

=============================================  ==============  ==============  ==============  ==============
Stage margins (endpoints over the limit,       run 022         first pass      second pass     final
largest loss in ps), ``make stage-margins``                    (45b9151)       (c6d716a)
=============================================  ==============  ==============  ==============  ==============
partition, placement (margin)                  5, 376.3 (135)  7, 183.1 (135)  4, 255.0 (175)  0, 214.1 (260)
partition, tree (margin)                       3, 113.5 (75)   2, 96.0 (75)    3, 114.0 (90)   0, 93.2 (115)
top, placement (margin on ``clk_ring``)        6,093, 4,018.1  2,356, 237.6    6, 255.6 (230)  15, 292.2
                                               (50)            (50)                            (265)
top, tree (margin)                             2,891, 268.3    1,836, 204.2    1, 225.7 (195)  0, 236.1 (230)
                                               (10)            (10)
=============================================  ==============  ==============  ==============  ==============

Run 022's figures are remeasured with the definition of this run. The first
pass changed the placement and scan order only. The second added the
margins, no sizing down after placement and the earlier write clocks (this
last one took effect on the third pass, its configuration having changed
after the second pass's tree stage had run). The third added the larger
margins, the early slew and load margins and the refitted tables. The final
column is the third pass at the partition (ebdb9dd) and the fifth build at
the top (f87b789). The top's 15 placement misses are all register file
inputs in ``clk_agent``, whose placement margin has no tree allowance
(215 ps): their losses, up to 292.2 ps, are mostly hold buffers added
after placement (see Loss by cause). No endpoint is over its limit after the
tree.

=============================================  ==============  ==============  ==============  ==============
Sign-off slack (ps)                            run 022         first pass      second pass     final
=============================================  ==============  ==============  ==============  ==============
partition setup SS / hold FF                   +101.8 / +12.3  +94.8 / +10.1   +91.0 / +13.1   +72.5 / +14.3
top setup SS / hold FF                         +20.4 / +4.3    +71.7 / +6.0    +77.5 / +1.4    +71.0 / -2.2
=============================================  ==============  ==============  ==============  ==============

Loss by cause
-------------

``tables/margins/<level>/cause_table.tsv`` splits every endpoint's loss into
the change of the launch and capture clock, wire, cell, hold buffers and
path. On the final partition (mean over each class, ps):

=========================  =========  =========  ====  =====  ====  ====  =============
Partition class, stage     endpoints  mean loss  skew  wire   cell  hold  path change
=========================  =========  =========  ====  =====  ====  ====  =============
register D, placement      6,467      57.2       15.3  11.3   7.8   2.3   20.4
SRAM input, placement      552        40.7       22.0  -3.2   7.2   13.8  0.9
clock gate enable, place.  98         84.4       5.1   11.2   8.0   0.0   60.1
output port, placement     339        43.5       -4.6  -0.1   0.1   48.0  0.0
register D, tree           6,467      15.7       -0.3  12.4   -0.5  0.4   3.7
=========================  =========  =========  ====  =====  ====  ====  =============

Skew is the change of launch less that of capture. At placement the clocks
are ideal, so both change by about the sign-off latency, and only their
difference is a loss. Path change is the loss of an endpoint whose worst path
starts at another register at sign-off than at the stage: with the sinks
held in place and the chains fixed, these are switches between sibling
registers of equal slack, not scan links. The largest losses are 214.1 ps at
placement (``u_compare.request[32]``, path change) and 93.2 ps after the tree
(``u_put.g_entry[11].upper[1]``, wire), against limits of 275 and 130 ps.

At the final top (mean over each class, ps):

=============================  =========  =========  =====  =====  ====  ====  ======
Top class, stage               endpoints  mean loss  skew   wire   cell  hold  path
=============================  =========  =========  =====  =====  ====  ====  ======
register D clk_ring, place.    5,806      66.0       10.6   15.1   12.4  5.5   22.3
partition input, placement     564        98.8       77.5   16.2   5.0   0.0   0.0
register file input, place.    308        176.5      68.1   4.0    32.8  65.0  6.7
clock gate enable, placement   42         63.3       13.6   26.4   9.0   0.0   14.3
scan input, placement          6,115      9.0        -5.1   11.4   0.4   2.3   0.0
register D clk_ring, tree      5,806      30.8       -9.5   12.6   10.8  2.2   14.7
partition input, tree          564        30.8       18.0   7.9    4.8   0.0   0.0
=============================  =========  =========  =====  =====  ====  ====  ======

The scan inputs and the ring registers have lost their systematic part: the
ring register D pins lost 96.5 ps on average at placement in run 022, 44.0 ps
of it skew, and now 66.0 ps with 10.6 ps of skew, and no scan input changes
its link. The partition inputs keep 77.5 ps of skew at
placement, because placement times the partition clock pin at the latency of
its outputs while a setup check at its inputs captures on its earliest clock
path; those paths keep over 200 ps of sign-off slack. The 15 register file
inputs over the limit average 254.0 ps: 120.1 ps of hold buffers, 83.6 ps
of cells resized for hold and 57.7 ps of skew.


Register files
--------------

The register files' write clocks were fed from higher up the tree on the
first pass's placement, one tree stage a setting (scratch runs, setup
margin 195 ps):

=========================================  ==============  ================  =============
Register file clock feed                   hold buffers    setup SS after    hold TNS at FF
(levels above the leaf, write / read)      after the tree  the tree (ps)     before repair (ps)
=========================================  ==============  ================  =============
2 / 2 (run 022)                  1,500           +120.0            -7,071.7
4 / 4                                      1,880           +139.7            -11,894.3
4 / 2                                      925             +142.9            -3,874.8
3 / 2 (kept)                               986             +174.3            -3,885.6
=========================================  ==============  ================  =============

The read clock launches the read data, whose hold an earlier edge breaks, so
only the write clock was moved, and the third pass used 3 / 2. Its long feed
wires then loaded the small buffers of the agent clock's tree
(``clkbuf_2_3_0_clk_agent`` and ``clkbuf_3_2_0_clk_agent``, BUFx4, 65 ps for
one stage), and sign-off's port skew on ``clk_agent`` failed at 59.7 ps
against 41.7 ps. Going back to 2 / 2 left the top's routing open (fourth
build), so the final top keeps 3 / 2 and its eco stage makes those two
buffers BUFx12f. The partition's SRAMs, whose one clock
serves reads and writes, keep their hold buffers too: on the second pass
these gave the partition's largest placement loss (234 ps of hold buffers on
``g_macro[2].u_sram.u_macro/wd_in[12]``).


Third pass at the top
---------------------

The partition of the third pass signed off. Its top did not:

- Sign-off's slack failed on one scan link at FF, hold -1.0 ps
  (``u_home_dispatch.lookup_request1[141]`` to
  ``u_agent_to_ring_queue.head_flit[1]/SI``), where the routed repair, which
  kept no hold in hand, had read +2.8 ps on its own extraction.
- Sign-off's clocks failed on the agent clock's port skew, 59.7 ps against
  41.7 ps (section Register files).
- ``make clock-skew`` read the ring clock's skew through the hierarchy at
  125.0 ps against 100 ps. Fourteen top registers at the north edge
  arrived at 537 to 538 ps against a mean of 443.7 ps. The trunk net
  ``clknet_3_3_0_clk_ring_root_net`` had to reach the north strip above
  the north-west partition, where the M6 that moves a wire sideways is open
  only in the partition's strip by the ring channel, so the router drew it
  down to that strip and back up on M7: 238.5 um over a span of 106.4 um,
  52.7 ps of wire where the tree stage's estimate had 7.9 ps.

Routing that net again in the eco stage, without its non-default rule, gave
the same 238.5 um (a trial of the eco stage). The fourth build went back to
the register files' old clock feed (2 / 2) and added to the eco stage the
hold margin and the removal of the tree level above such late leaves. Its
detailed routing did not close: 3,034 violations were left, crowded in the
north strip above the register files ("more nets than tracks" at x 116 to
141 um, y 351 to 353 um), and the eco stage's rounds still had 3,417 after
six passes, so the build was stopped. The third pass had routed clean with
the write clocks fed from three levels up. The fifth build therefore takes
the third pass's configuration back unchanged, which rebuilt the third
pass's routed database, and mends in the eco stage what it left: besides the
hold margin and the removed tree level, the small buffers on the late
leaves' way up and those that drive the register files' clock buffers are
made BUFx12f.

The fifth build's eco stage printed::

   eco: u_agent_to_ring_queue.data_valid$_SDFF_PP0_ at 547.4 ps, 97.7 ps behind the ring registers' mean; clkbuf_8_6__f_clk_ring_root_net taken out of its tree
   eco: 6 clock buffers made BUFx12f: clkbuf_leaf_137_clk_ring_root_net clkbuf_7_7_0_clk_ring_root_net clkbuf_6_9_0_clk_ring_root_net clkbuf_leaf_138_clk_ring_root_net clkbuf_2_3_0_clk_agent clkbuf_3_2_0_clk_agent

and its routed repair ended with no violation, at +74.0 ps of setup at SS
and +11.7 ps of hold at FF on the flow's extraction (the third pass's:
+67.9 and +2.8). Sign-off still read the scan link from
``u_home_dispatch.lookup_request1[141]`` to
``u_agent_to_ring_queue.head_flit[1]/SI`` at -2.3 ps of hold at FF, where
the repair's extraction had read no end below +11.7 ps, so the eco stage
was run once more with 20 ps of hold in hand (commit f87b789). Its routed
repair kept a first round of 293 hold buffers and undid a second of 586,
which left the worst hold end, one that buffering did not move, at +11.7 ps
on its own extraction, with setup at +74.0 ps. On the flow's extraction the
ring clock's top registers
then lay between 439.1 and 520.4 ps (third pass 438.4 to 551.6), and the
agent clock's between 147.9 and 173.1 ps (146.1 to 239.7).


Ring port registers and trunk
-----------------------------

``make clock-skew`` on the final layouts (slow corner, through the
hierarchy, sign-off's extraction):

=========================================  ===========  ===========  ===========
``clk_ring``                               run 022      third pass   final
=========================================  ===========  ===========  ===========
insertion, least to most (ps)              397.5-448.4  413.1-538.1  413.1-506.4
skew through the hierarchy (ps)            51.0         125.0        93.3
top trunk, largest (ps)                    241.1        221.0        220.9
ring port registers from their mean (ps)   30.9         7.4          7.6
=========================================  ===========  ===========  ===========

The port registers are balanced as a group at the tree stage
(``port_balance.tcl``), which on the final tree found them within 6.5 ps of
their mean at the tree stage's estimate and added no buffer. The tree built
from the trial's sinks placed them closer than run 022's tree had, so the
balance stage is a guard, and the 7.6 ps come from the tree itself. In the
final eco stage ``clkbuf_8_6__f_clk_ring_root_net`` was taken out above the
two late leaves and four buffers on their way made BUFx12f, which took the
latest register from 538.1 ps to 506.4 ps.

The trunk runs from the pin at the south-west corner east along the south
edge and north up the vertical channel to the root at the crossing of the
channels, as in run 022. The specification now describes that trunk with
these figures (section Floorplan and clocking, and Clock insertion and skew).
No requirement is missed by it: the requirements fix the clock pin at the
south-west corner and bound insertion and skew, which the table meets.


RC correlation
--------------

=====================================  ==========  ==========
Judged nets within 10%                 partition   top
=====================================  ==========  ==========
run 022 (final)                        43.6%       35.6%
first pass, table of run 022           41.4%       not run
second pass, table of run 022          43.5%       38.0%
final, table of the second pass        43.1%       36.6%
layer mix within 10%, final            78.0%       66.6%
=====================================  ==========  ==========

The table is not yet a fixed point at either level. The partition's M2
resistance moved by 10.0% on the refit of the second pass and by 12.0% the
other way on the refit of the final layout, so the fit does not pin M2's
resistance down to better than about 10%; every other value held within
5%. At the
top the refit moved M7 resistance by 11.3%, the via resistances by 10.0%
and M2 resistance by 8.1%; the averaged signal and clock values that the
placement and tree stages use moved by 5.6% or less. Both refitted tables
are kept beside the used ones (``tables/rc/<level>/refit.tcl``) and were not
taken up, because a third rebuild and sign-off did not fit this run.

Run 025 studied the rest of the correlation work on run 022's tree-stage
databases: holding the top's late long nets to M6 and M7 at global routing,
the gcell size and the guides' topology, and the bound of two thirds. Its
held route was not taken into this flow, because the final flow's first
global route at the top leaves no net late (section Use in run 024 of that
record). The guides are 0.98 (partition) and 1.02 (top) times the drawn wire
from gcell centre to centre; the 1.15 and 1.19 of the records count one
gcell more for each wire, so no routing setting was changed for length.


Sign-off
--------

``signoff run --record`` on the final layouts: the partition gives SIGNOFF
PASS with 29 items passed (N/A: frozen, antenna, levels, faults, record),
and the top misses hold at FF by 2.2 ps. The top's whole sign-off run was
cut off when the machine was shut down, before it wrote its report; its
figures below come from run 026, which rebuilt run 024's top from the same
commit on a new machine (the same eco stage timing, +11.7 ps of hold at FF
on the flow's extraction) and timed it with sign-off's slack group alone
(``signoff run --only slack``). The partition's views were first built with
run 022 in their headers; rebuilt with run 024 they pass the rebuilt check
again, in a run of that check alone. Figures in ps:

=======================================  ===============  ===============
Figure                                   filter_bank      skua_rs
=======================================  ===============  ===============
setup, functional, SS / TT / FF          +72.5 / +127.3   +71.0 / +177.0
                                         / +154.2         / +231.0
setup, shift, SS                         +9,129.5         +218.0
hold, SS / TT / FF (both modes)          +37.0 / +23.0    +27.7 / +10.0
                                         / +14.3          / -2.2
clock latency / skew (own registers)     245.3 / 36.1     not kept
port registers (sign-off's measure)      9.0              not kept
IR drop                                  0.49%            not kept
power (mW)                               38.09            not kept
mutants, all / control                   93% / 100%       not kept
=======================================  ===============  ===============

Own checks on the final layouts, as far as they ran before the shutdown
(their reports were lost with the machine's build folder; the figures were
read from them while it ran):

- Stage margins: the partition has no endpoint over its margin plus 15 ps
  at either stage (worst loss 214.1 ps at placement against 275 ps, 93.2 ps
  after the tree against 130 ps). The top has 15 over at placement (worst
  292.2 ps at ``u_ring_to_agent_queue.g_regfile[1].u_regfile.u_macro/raddr_in[5]``,
  whose loss above the mean is 120.1 ps of hold buffers, 83.6 ps of cells
  and 57.8 ps of skew) and none after the tree (worst 236.1 ps against
  245 ps).
- RC correlation: 43.1% (partition) and 36.6% (top) of judged nets within
  10%; layer mix within 10% on 78.0% and 66.6% of nets.
- Hold buffers: 2,253 at the partition (1,825 in run 022) and 2,699 at the
  top (1,677), of which 943 and 533 on scan links (715 and 172).
- Flat timing through the hierarchy: hold at FF -7.5 ps on 6 endpoints in
  both modes (``u_ring_to_agent_queue.u_staging.g_entry[2].stored[38]`` to
  ``u_ring_to_agent_queue.write_stored[38]/D``, whose capture clock arrives
  110 ps after the launch clock).
- Ring clock through the hierarchy: insertion 413.1 to 506.4 ps, skew
  93.3 ps, trunk 195.6 to 220.9 ps, ring port registers 7.6 ps from their
  mean; ``clk_agent`` port registers 16.5 ps.
- The top's scan shift simulation and the reset check passed; the hand-off
  check of the partition's views read 0.0 ps at every mode and corner.


Not done
--------

- The top does not sign off. Its hold at FF misses by 2.2 ps on three scan
  inputs behind ``u_agent_to_ring_queue.u_head_clock_gate`` (worst
  ``u_home_dispatch.lookup_request1[141]`` to
  ``u_agent_to_ring_queue.head_flit[1]/SI``), which the routed repair
  timed at +11.7 ps on the layout tool's own extraction, under its 20 ps
  margin, and whose hold rounds it undid; flat timing through the
  hierarchy misses hold at FF by 7.5 ps on paths into
  ``u_ring_to_agent_queue.write_stored``. A hold repair on sign-off's own
  extraction, as a scripted stage after the eco stage, and a new sign-off
  were left for the next run (run 026).

- RC correlation stays at 43.1% and 36.6% of judged nets, against 90%, and
  neither layer table is a fixed point (M2 resistance at the partition, M7
  and the vias at the top, moved by 10 to 12% on the refit). The refitted
  tables were not taken into a further run.
- Stage margins at the top: 15 endpoints over at placement, all register
  file inputs in ``clk_agent`` (worst 292.2 ps), and none after the tree.
  An allowance for ``clk_agent`` at placement, like ``clk_ring``'s, would have covered the register file
  inputs; it was not tried, because it needs another build and sign-off.
- The hold buffers on the register files' and SRAMs' data inputs are held
  as margin, not met at the clock: the earlier write clock that met them
  there broke the agent clock's port skew and, in the fourth build, the
  top's routing.
- Sign-off's release bars (``--release``) were not run on run 024's layouts,
  and no clean rebuild of them was made.
- The strip coupling study (``make strip-coupling``) was not repeated on
  run 024.
