Top clock at the result buffers
===============================

This study looks at why the top's result buffer registers (``g_results[*]``)
are clocked late against the partitions' result ports, and why the top of run
018 carries 4,628 hold buffers. It reads run 018's layouts only: the routed
top and partition netlists and extractions of sign-off, the partition's views
of run 018, and the top's tree-stage database (``cts.odb``). Nothing was
routed. The class studied is every path from a partition result port
(``u_bank*/result_*``) into a result buffer register, 3,648 endpoints, each
with its worst path.

``make clock-study`` makes the tables below in
``build/analysis/clock_study``: ``scripts/hold_paths.py`` sorts the hold
buffers of the routed netlist by path class, and ``scripts/clock_study.py``
times the class at SS with the partition's slow view and at FF with its fast
view, flat with the partition netlists and extractions, and on the tree
stage's placement estimates, each also with every hold buffer timed as zero
delay. All timing is in the layout tool's timer, one corner a session, mode
``func``. The first runs of the partition-view sessions in OpenSTA gave the
same slacks within 0.5 ps.

Clock arrivals at the result paths
----------------------------------

Medians over the class, in ps. The hold columns take the early launch and the
late capture, as the hold check does. The partition's insertion is to the
registers that drive the result ports, flat; the view's figure is its
``min_clock_tree_path`` at the pin's slew, which is the earliest sink with
the early derate.

============================================  ===========  ============  =============
Routed, extracted (sign-off SPEF)             FF hold      SS hold       SS setup
============================================  ===========  ============  =============
top trunk, port to partition clock pin        105.9        162.1         184.7
two chained BUFx4 at the partition pin        29.3         50.1          56.8
partition insertion, flat                     124.7        201.7         236.6
partition insertion, view (min arc)           124 to 128   200 to 206
partition clock to result port, flat          52.1         99.5          121.1
view arc, clock pin to result port            178.6        304.0         361.1
flat insertion plus clock to output           176.8        301.2         357.7
top, port to result buffer clock pin          279.9        448.3         388.7
of it behind the entry's clock gate           54.0         93.6          79.2
capture after the launch register clock       19.7         34.2
hold slack, worst / median                    32.6 / 62.7  68.3 / 117.5
setup slack, worst / median                                              119.3 / 640.0
============================================  ===========  ============  =============

The views are right at both corners: the fast view's arc from the clock pin to
a result port is 1.8 ps over flat timing (3.4 ps at SS), and its early
insertion matches the result registers within 1 ps. The result registers are
the partition's earliest sinks. The ``max_clock_tree_path`` of the slow view
(251 to 256 ps) lies 15 to 20 ps after them, because it is the latest sink
with the late derate.

Tree stage, global routes and routed layout
-------------------------------------------

The same medians at each stage of the flow. The tree stage and the global
routes are timed on run 018's ``cts.odb``, before the chained buffers; the
global routes were made as the level's global-route stage makes them.

==========================================  =========  =========  =========
Clock, median (ps)                          tree       global     routed,
                                            stage      routes     extracted
==========================================  =========  =========  =========
FF, partition pin, no chain                 111.4      133.5      105.9
FF, result buffer clock pin (late)          278.0      331.8      279.9
SS, partition pin, no chain (early)         174.3      201.1      162.1
SS, result buffer clock pin (late)          450.4      537.3      448.3
==========================================  =========  =========  =========

The placement estimate that the tree is built on foretells the extracted
clock within 2 ps at the result buffers and 5 to 12 ps at the partition pins.
Against the extraction, the global-route estimate puts the result buffers'
clock 52 ps (FF) and 89 ps (SS) late and the partition pins 28 and 39 ps late. The global-route stage
reads that difference as a shift of the tree:

::

   global_route: registers 450.4 to 530.2 ps, partition pins 199.2 to 230.0 ps, shift 48.9 ps
   global_route: u_bank0 clock pin at 291.7 ps after 2 buffers

On the routed layout the shift is not there, and the two buffers delay every
partition's clock by 57 ps at SS and 29 ps at FF. Why the global-route
estimate of the top's clock nets is this far out was not found. 189 of the
top's clock nets carry the tree's non-default rule (twice the width and
spacing), which the layer values of the estimate do not describe. That is a
candidate, not a checked cause.

The tree builder reads one view only. With 100 ps added to every clock tree
path of the fast view the tree came out the same (431 buffers, latency 189.2
to 445.3 ps). With 100 ps added to the slow view it changed (517 buffers,
179.8 to 541.9 ps). The tree therefore balances the top's registers at SS
against the partitions' latest sink, while the class's hold binds at FF
against their earliest.

Cause
-----

On its own estimate the tree leaves the class 2.9 ps short of hold at FF
(27 endpoints, a tree-stage trial on run 018's placement with no hold
repair), because of that balance target. The tree stage's repair, aiming at
12 ps, put 347 buffers on the class. The global-route stage then saw the
result buffers' clock 50 to 90 ps late, chained two buffers before each
partition pin and repaired hold once more on the same estimate, which added
1,842 buffers to the class. On the extracted routes, with the chain in
place, the result buffers are clocked 19.7 ps (FF) after the launch
registers, which the derates largely account for, and the class would need
almost none of its buffers.

Hold buffers by path class
--------------------------

Each buffer is counted once, by the cell that drives its run of buffers and
the cells behind it. Slack is the worst hold slack at FF through the pins
that the buffers drive, on the routed top with the partition's fast view,
first as routed, then with every hold buffer timed as zero delay.

=============================  =======  ======  ======  =========  ===============  =======================
Class                          Buffers  Tree    Global  Pins       Slack as routed  Without
                                        stage   routes             worst / median   worst / median, below 0
=============================  =======  ======  ======  =========  ===============  =======================
result port to result buffer   2,189    347     1,842   1,909      35.4 / 78.3      -7.1 / 35.1, 18
register file write data       777      739     38      163        18.2 / 26.4      -56.5 / -41.7, 155
top input port to register     580      580     0       165        11.0 / 20.2      -42.6 / -28.7, 135
scan link                      354      263     91      252        13.1 / 20.5      -29.2 / 6.8, 28
other                          728      396     332     315        15.1 / 40.7      -25.8 / 17.8, 86
all                            4,628    2,325   2,303
=============================  =======  ======  ======  =========  ===============  =======================

The top input ports are the ring flit inputs into the slot registers and
``ring_stop_id``. Most buffers of ``other`` sit behind the ring-to-agent
queue's write data and the ring buses' output registers. The register files,
the input ports and part of the scan links need their buffers. The class of
the result ports needs them at 18 endpoints only, all in the third partition's
first local result entry (``g_results[3].u_local_buffer.g_entry[0]``), whose
gated clock arrives 85 ps behind its gate on the routes against at most 64 ps
on the tree stage's estimate. Without the chained buffers the class would
fail by 36.9 ps at worst (543 endpoints).

At SS the hold buffers cost the class setup slack: its median falls from 668
ps without them to 637 ps with them. The class's worst setup endpoints are
the entry counters (115 to 119 ps), which have no hold buffer.
The 239.9 ps loss of setup from the tree stage to sign-off at one entry was
not traced.

Proposed fix
------------

The partition pins' clock offset is set at the tree stage, at the fast
corner and on the placement estimates that the tree was built on, and the
global-route stage no longer re-balances or repairs hold on its clock
estimate. ``flow/skua_rs/partition_offset.tcl`` inserts clock buffers
(``partition_clock_buffer``) before each partition pin until the worst hold
path from that partition's result ports meets ``partition_offset_margin`` at
the fast corner. It is not yet called by the flow. In
``flow/skua_rs/cts.tcl`` it would run after the SDC is read again with the
tree built and before ``report_tree``:

::

   set ::clock_tree_built 1
   read_sdc $::env(SDC)
   source $flow_dir/skua_rs/partition_offset.tcl
   estimate_parasitics -placement
   report_tree $build/cts.tree.rpt

with ``set partition_offset_margin 35`` in ``flow/skua_rs/config.tcl``, the
re-balance in ``flow/skua_rs/global_route.tcl`` removed and
``grt_hold_repair`` set to 0. Hold left on the routes is then repaired on the
extraction by the eco stage. The margin of 35 ps covers the 34 ps by which the
class's worst endpoints came out worse routed than on the tree stage's
estimate (-2.9 ps against -36.9 ps without the chain).

Trials at the tree stage, from run 018's placement, timed on placement
estimates without any hold repair, one thread each:

==========================================  ============  ============  =========
Tree stage trial                            FF hold       SS setup      Buffers
                                            worst /       worst         on pins
                                            median, < 0
==========================================  ============  ============  =========
tree as built in run 018                    -2.9 / 23.9,  143.5         0
                                            27
partition offset, margin 10 ps              7.7 / 37.7,   123.0         1, 1, 1, 2
                                            0
entry gates fed two buffers up the tree     9.8 / 48.2,   164.9         0
                                            0
==========================================  ============  ============  =========

With the margin at 10 ps the offset took one BUFx4 on three partitions and
two on ``u_bank3`` (12.4 ps each at FF, 24.3 ps at SS). At 35 ps it should
take two or three, as many as run 018's chain or one more, so the routed
clock would be that of run 018 or up to 15 ps later at the partitions at FF.
From the routed figures above, the class would then fail hold at no more
than the 18 endpoints of the local entry, by 7.1 ps at most, against 2,189
buffers now, and the 1,842 buffers put in on the global routes would not be
inserted. The other classes keep their tree-stage buffers (2,325 in all) and
lose the 461 of the global routes to the eco stage's repair. Setup of the
class at SS moves with the offset: one buffer more than run 018's two takes
about 25 ps from its worst (the entry counters, 115 ps).

The second trial moved the clock gates of the 36 result buffer entries two
buffers up the tree (the way ``cts.tcl`` feeds the register files), which
clocks the entries 15.7 ps earlier at FF and 34.7 ps at SS. It also makes
every path out of the entries that much tighter for hold, and the entry
counters 20 ps later. Paths out of the entries were not judged on a layout
with the scan chains re-ordered, so this trial is not proposed. A pre-routed
trunk along the ring channel on M6 and M7 was not tried. It would mend the
estimate only between the root and the partition pins, where the global-route
error is 28 to 39 ps, and not at the result buffers' leaves, where it is 52 to
89 ps.

Not checked
-----------

- No layout was routed with the proposed offset. The effect on the routed
  top is estimated from run 018's extracted timing and the tree-stage trials.
  The margin of 35 ps was not run.
- A hold buffer timed as zero delay leaves the wire from the driver to the
  buffer in place and drops the buffer's output wire. The real unbuffered
  route is longer, so the slacks without buffers are slightly low.
- Each endpoint is judged by the worst path it had with the buffers in place.
- Setup and hold of the partitions' other ports (top into partition) move
  with the offset and were not timed here. Only mode ``func`` was studied.
- The global-route estimate's error on the clock nets was measured, not
  explained.
