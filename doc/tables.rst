Layer RC and stage margin tables
================================

Two tables tie each level's layout estimates to its signed-off layout. The
layer RC table gives the resistance and capacitance per micron of each routing
layer, and the resistance of each via, with which the layout stages estimate
wires before detailed routing. The stage margin table gives, for each stage and
class of endpoint, the setup slack that the stage's estimate loses by sign-off
and the margin that would hold it. Both are generated from a signed-off run and
committed under ``tables/`` with the data they were fitted on, so that later
partitions can start from them.

The figures in this chapter are read from the committed tables and run records.
They are those of the final run 022 (its second pass) unless another run is
named. None was measured again for this chapter.


Layer RC table
--------------

Files
~~~~~

The table of a level is ``tables/rc/<level>/layer_rc.tcl``. It holds one
``set_layer_rc`` command for each layer from M1 to M7 and each via from V1 to
V8, and one ``set_wire_rc`` command each for signal and clock wires. M8 and M9
carry power only and are not set, as in the platform's file. R is in kohm/um
and C in fF/um.

.. list-table:: Files in ``tables/rc/<level>/``
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``layer_rc.tcl``
     - The table that the flow reads. The tables that run 022 used were fitted
       on the layouts of the run's first pass.
   * - ``refit.tcl``
     - The table fitted again on the final layouts of run 022, kept beside
       the one in use to show how far a further round would move it.
   * - ``correlation.tsv``
     - One row a net over 20 um: the half it belongs to (fit or judge), its
       length, its slowest load, the wire delay with the platform's values,
       with the fitted table and as extracted, the error of the fitted
       estimate, and the extracted ground and coupling capacitance.
   * - ``figures.txt``
     - The shares within 10%, the error percentiles, the fitted scale factors,
       the signal and clock wire values and the error by cause, one figure a
       line.
   * - ``causes.tsv``
     - The error by cause on the judged half.
   * - ``fit.tsv``
     - The fit half's share within 10% after each round, with the scale
       factors of that round.
   * - ``layers.tsv``
     - Guide and drawn length of the judged nets on each layer, with the
       platform's and the fitted R and C.

``make rc-correlation-<level>`` runs ``scripts/rc_correlation.py`` on the
level's global-routed database (``grt.odb``), its routed database and netlist,
sign-off's extraction at the slow corner and the platform's ``setRC.tcl``. It
writes these files, the new table as ``layer_rc.tcl``, into
``build/<level>/rc/`` (``RESULTS`` moves that folder), and ``ANALYSIS_RUN``
names the run in their headers. The flow uses a new table only once it is
copied into ``tables/rc/<level>/``. The script stops when more than a quarter
of the nets over 20 um have another driver or other loads in the routed
netlist than in the global routes, because the two databases would then be of
different runs.

Use in the flow
~~~~~~~~~~~~~~~

``flow/flow.mk`` passes ``tables/rc/<level>/layer_rc.tcl`` to every layout
stage in the ``LAYER_RC`` environment variable, and the table is one of the
inputs of each stage's stamp, so a new table rebuilds the layout. The stages
source it in ``load_stage`` after the SDC:

- ``flow/common/setup.tcl`` for the floorplan, the power grid and placement
- ``flow/common/corners.tcl`` (``set_wire_estimates``) for the clock tree,
  global routing, detailed routing, the top's eco stage and the finish
- ``flow/common/abstract.tcl`` for the partition's abstract

Estimates made before global routing (``estimate_parasitics -placement``) price
wires at the ``set_wire_rc`` values, clock nets at the clock value. Estimates
on the global routes price each guide at its layer's values and each via at its
own. The table has no corner of its own and serves both corners of a session.
The analyses that load the flow's stages (``make stage-margins``) read it the
same way.

Derivation
~~~~~~~~~~

The method is that of run 011. The requirements hold the global-route estimate,
with per-layer R and C, to within 10% of the extracted wire delay on 90% of
the nets over 20 um, at each level.

- Nets. A net is taken when its global route is over 20 um and it has the same
  driver and loads in the routed netlist. Its delay is that of the wire from
  its driver to its slowest load as extracted, pin capacitance included. The
  estimate on ``grt.odb`` and the routed netlist with sign-off's extraction
  are timed in one timer, at the slow corner with ideal clocks.
- Halves. The nets are split by the CRC-32 of their name. The even half is
  fitted and the odd half judged, so the share reported is that of nets the
  fit has not seen.
- Layers. A layer is fitted when at least 20 nets of the fit half have wire on
  it. The others keep the platform's values (M1 at both levels and M7 at the
  partition in run 022).
- Capacitance. A factor on each layer's C is fitted to each net's extracted
  total, ground and coupling together. The estimate is linear in the layer
  values, so one estimate with each layer raised by a fifth gives every net's
  capacitance on that layer, and the factors follow by reweighted least
  squares on the relative error.
- Resistance and vias. A factor on each layer's R and one on all vias are
  then fitted to the wire delays, with the timer in the loop. Each round times
  the table with each factor raised by a fifth and takes a step in the
  logarithms of the factors by least absolute deviations. Up to three rounds
  are run, and the fit keeps the last round that raised the fit half's share
  within 10%.
- Wire values. The ``set_wire_rc`` values are the fitted layer values averaged
  over the drawn length of the routed signal nets, and of the clock nets, on
  each layer above M1.

The fit works on what is judged because an earlier fit of each net's extracted
total R and C on the report's per-layer guide lengths did worse than the
platform's values (30.1% against 33.0% of judged nets, run 011). The report
counts about one gcell more per wire than the estimate lays, and a SPEF's
total resistance is not the resistance on the way to a load.

.. list-table:: Fitted factors on the platform's values, refit on run 022 (``figures.txt``)
   :header-rows: 1

   * - Layer
     - R, partition
     - C, partition
     - R, top
     - C, top
   * - M2
     - 0.660
     - 0.896
     - 0.514
     - 0.880
   * - M3
     - 0.863
     - 1.013
     - 0.737
     - 0.931
   * - M4
     - 1.182
     - 0.851
     - 1.220
     - 0.869
   * - M5
     - 1.300
     - 0.946
     - 1.283
     - 0.938
   * - M6
     - 1.255
     - 0.846
     - 1.093
     - 0.728
   * - M7
     - platform
     - platform
     - 1.188
     - 1.004
   * - vias
     - 1.209
     -
     - 0.988
     -

R falls below the platform's on M2 and M3 and rises above it on M4 and up,
because the table stands for the layers on which the router draws what the
guides put on each layer (run 011). The fit of the partition stopped after one
round of resistance (fit half 36.9% with the platform's values, 34.2% with C
fitted, 44.0% after the first round, 43.3% after the second), that of the top
after two (28.6%, 33.8%, 36.6%, 36.9%, 36.8%).

.. list-table:: Wire values, refit on run 022 (``figures.txt``)
   :header-rows: 1

   * - Wire
     - Partition R (kohm/um)
     - Partition C (fF/um)
     - Top R (kohm/um)
     - Top C (fF/um)
   * - signal
     - 0.02638
     - 0.15937
     - 0.01991
     - 0.14830
   * - clock
     - 0.02586
     - 0.15915
     - 0.02050
     - 0.14715

Results
~~~~~~~

.. list-table:: Correlation on run 022 (``figures.txt``)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - judged nets / fitted nets
     - 2,287 / 2,208
     - 3,241 / 3,177
   * - nets left out, other driver or loads at sign-off
     - 0
     - 42
   * - judged nets within 10%, fitted table
     - 43.6%
     - 35.6%
   * - judged nets within 10%, platform's values
     - 37.8%
     - 27.5%
   * - fit half within 10%, fitted table
     - 44.0%
     - 36.9%
   * - delay error, 5th percentile / median / 95th percentile
     - -22.5% / +2.0% / +44.8%
     - -33.9% / -0.5% / +45.1%
   * - total capacitance within 10%
     - 66.8%
     - 65.7%
   * - total resistance within 10%
     - 47.5%
     - 37.1%
   * - nets whose layer mix keeps R per um within 10%
     - 78.0%
     - 65.4%
   * - guide length over drawn length, median
     - 1.146
     - 1.196
   * - drawn vias per guide via
     - 1.56
     - 1.39
   * - coupling share of extracted capacitance, median
     - 0.602
     - 0.686

.. list-table:: Judged nets within 10% by run
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - run 011, first fitted table
     - 37.3%
     - not judged
   * - run 018, platform's values in the flow
     - 34.9%
     - 36.6%
   * - run 022 first pass, table of run 018
     - 42.7%
     - 37.0%
   * - run 022 second pass (final)
     - 43.6%
     - 35.6%

The target of 90% is missed at both levels. The partition gained in the first
pass of run 022, when every estimating stage first read the fitted table and
detailed routing was held to the guides' layers, which brought its layer mix
within 10% on 79.2% of nets. The top, which routes by slack in the final run,
stayed between 35.6% and 37.0%.

The error of each judged net is split by cause. The fitted estimate's delay is
taken as log-linear in its wire R and C, with slopes measured on that net, and
one cause at a time is set to the drawn or extracted value.

.. list-table:: Error by cause on run 022 (``causes.tsv``), judged nets within 10% with the cause removed
   :header-rows: 1

   * - Cause removed
     - What it compares
     - Partition
     - Top
   * - none
     -
     - 43.6%
     - 35.6%
   * - layer
     - R and C per um at the guides' layer mix against the drawn mix
     - 46.3%
     - 40.9%
   * - length
     - guide length against drawn length
     - 27.2%
     - 14.4%
   * - vias
     - guide vias against drawn vias
     - 35.2%
     - 40.9%
   * - coupling
     - the coupling share the fitted C stands for against the net's own
     - 36.6%
     - 30.4%
   * - path resistance
     - share of the net's R on the way to its slowest load
     - 49.9%
     - 39.1%
   * - all five
     -
     - 37.3%
     - 20.1%
   * - extraction's path R and total C
     - the estimate given both as extracted
     - 66.1%
     - 65.3%

Removing the length or the coupling alone makes the share worse, because the
fitted table already takes up their median. The guide length is the one that
``report_wire_length -global_route`` gives, which counts one gcell (0.57 um)
more for each wire than the routes lay. From gcell centre to gcell centre the
guides are 0.98 (partition) and 1.02 (top) times the drawn wire (run 024).

The last row is not timed. It keeps the estimator's own RC tree along the
guides, scales all of a net's resistance and all of its capacitance so that
its least resistance from driver to slowest load and its total capacitance
equal the extraction's, and moves the net's delay by the slopes measured on
that net, to first order. Timed, the same scaled trees bring 67.3% and 66.7%
of the judged nets within 10% (run 024). An estimate along the guides whose
totals were exactly right on every net would therefore still miss 10% on a
third of the nets, because of how resistance and capacitance are spread along
the wire and because the estimate lumps the coupling. This bounds the
estimator, not the table: a table can bring a net within 10% with wrong
totals. The target stays open in ``signoff/pending``.

The table is a fixed point at the partition and not yet at the top. Refitted on
the final layouts, every value of the partition's table moved by 4.2% or less
from the table that run 022 used. At the top the layer values moved by up to
8.3%, because the first pass routed the top on its guides' layers and the
second by slack. The top's table was not refitted a third time.

.. list-table:: Change from ``layer_rc.tcl`` to ``refit.tcl`` (run 022)
   :header-rows: 1

   * - Values
     - Partition
     - Top
   * - layer R, largest change
     - +3.7% (M3)
     - +8.3% (M2), -7.5% (M6), -6.3% (M3), +6.1% (M7)
   * - layer C, largest change
     - +2.4% (M4)
     - -4.7% (M6)
   * - vias
     - -4.2%
     - +3.4%
   * - signal wire R / C
     - +0.5% / +0.4%
     - +0.3% / -1.5%
   * - clock wire R / C
     - +1.7% / +0.5%
     - -0.1% / -1.1%

The averaged wire values, which the placement and tree stages use, moved by
1.7% or less at both levels.


Stage margin table
------------------

Files
~~~~~

The table of a level is ``tables/margins/<level>/margin_table.tsv``. For each
stage (placement, the clock tree and global routing) and each class of
endpoint it gives the setup slack lost from that stage to sign-off at the slow
corner, with its percentiles, its worst endpoint, the margin the flow holds,
the endpoints over that margin plus 15 ps and the margin derived from the loss.

.. list-table:: Files of the stage margins
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tables/margins/<level>/margin_table.tsv``
     - Loss by stage and class: endpoints, endpoints without slack at the
       stage, loss at the 50th, 90th, 99th and 99.9th percentile and worst,
       worst endpoint, flow margin, endpoints over the limit, of these those
       with hold buffers on their sign-off path, least sign-off slack, derived
       margin.
   * - ``tables/margins/<level>/figures.txt``
     - The same for all endpoints of each stage, with the misses under 100 ps
       of sign-off slack, the margin that would hold every endpoint and the
       margin that would hold those under 100 ps.
   * - ``tables/hold/<level>/classes.tsv``
     - Hold buffers after each stage from the tree on, by the class of path
       they sit on, and how many of them have a cell outside the set-up's
       hold-cell list.

``make stage-margins-<level>`` runs ``scripts/stage_margins.py``. It loads
``place.odb``, ``cts.odb`` and ``grt.odb`` as the flow loads them, in the
flow's environment and so with the level's layer table, and writes the worst
setup slack of every endpoint at the slow corner. Placement is timed with the
clock gate lead and the placement uncertainty of ``flow/<level>/config.tcl``
(``flow/common/gate_clocks.tcl``). The tree stage is timed with the placement
estimate and global routing with the global-route estimate. The routed netlist is timed with sign-off's extraction in OpenSTA, as sign-off
does, because the layout tool's timer reads the partition's output ports 24
to 30 ps short of it (run 012). The margins are read from the level's
configuration. The script fails when an endpoint is over the limit at
placement or after the tree, or has no slack there. Global routing is
reported only.

``make hold-buffers`` runs ``scripts/hold_buffers.py`` for both levels. It
counts the buffers that the hold repair names ``hold*`` after the tree, global
routing, detailed routing, the top's eco stage and the finish, and classes each
chain of them by its driver and by the registers, macros or ports that its
loads reach through up to three cells of logic. Both scripts write into
``build/<level>/margins/`` and ``build/<level>/hold/``, and the committed files
are copies.

.. list-table:: Endpoint classes
   :header-rows: 1
   :widths: 30 70

   * - Class
     - Endpoints
   * - register D, by clock
     - D pins of flops and latches
   * - register reset
     - reset pins of flops
   * - clock gate enable
     - enable pins of the clock gates
   * - SRAM input, register file input, partition input
     - input pins of the level's macros
   * - output port
     - the level's output ports
   * - scan input, kept
     - scan inputs whose worst path starts at the same flop at placement and
       at sign-off
   * - scan input, re-ordered
     - scan inputs whose worst path starts elsewhere at sign-off, because the
       chains are re-ordered after the tree

Use in the flow
~~~~~~~~~~~~~~~

The margins are settings of ``flow/<level>/config.tcl``. The placement
uncertainty and the clock gate lead are applied by
``flow/common/gate_clocks.tcl``, which ``flow/common/place.tcl`` sources after
loading the power grid. It holds every register clock pin at a latency of 0 of
its own, sets the clock pins of the clock gates early by
``gate_clock_advance``, and sets
the setup uncertainty of each listed clock to the sum of its parts. Neither
reaches the tree stage.

.. list-table:: Margin settings (run 022)
   :header-rows: 1

   * - Setting
     - Partition
     - Top
     - Used by
   * - ``place_setup_uncertainty``
     - ``clk_ring`` 28 + 50 ps
     - ``clk_ring`` 28 + 50 ps
     - placement timing
   * - ``gate_clock_advance``
     - 80 ps
     - 65 ps
     - placement timing
   * - ``place_setup_margin``
     - 85 ps
     - 0 ps
     - setup repair at placement
   * - ``setup_margin``
     - 75 ps
     - 10 ps
     - setup repair after the tree and on the global routes

The 28 ps are the specification's clock uncertainty. The rest models the tree
at placement.

Derivation
~~~~~~~~~~

The requirements allow no endpoint of the final run to lose more setup slack
from placement, or from the clock tree stage, to sign-off than that stage's
margin plus 15 ps. For each endpoint that sign-off times, the loss is the
stage's slack less sign-off's. An endpoint is over the limit when its loss
exceeds the stage's margin plus 15 ps, or when the stage does not time it. The
derived margin of a class is the least multiple of 5 ps that holds the class's
99.9th percentile within it plus 15 ps, and 0 when the loss is smaller.
``figures.txt`` also gives the margin that would hold every endpoint and the
one that would hold every endpoint with under 100 ps of sign-off slack.

The settings came from these measurements:

- Placement allowance, 50 ps at both levels. It is the median loss of the
  register class from placement to the tree on the first pass of run 022, 50
  ps at the partition and 54 ps at the top. Run 018 gave 50 ps at the top.
- Clock gate lead, 80 ps at the partition. After the tree the gates' clock
  pins arrived 53 to 115 ps (median 82) ahead of the registers' mean, and the
  enables lost that delay (run 012).
- Clock gate lead, 65 ps at the top. The top's 42 clock gate enables lost 115
  ps from placement to the tree in the first pass of run 022, of which the
  allowance pays 50.
- Placement margin, 85 ps at the partition. Run 012's trial D repaired
  placement with 135 ps (the worst placement loss of its trial C less 15 ps),
  and the allowance now pays 50 ps of it.
- Tree margin, 75 ps at the partition. With the 15 ps it covers the worst
  loss after the tree (85.2 ps) of run 012's trial with a 45 ps margin.
- The top's margins (0 ps at placement, 10 ps after the tree) were not
  derived from the table.

Results
~~~~~~~

.. list-table:: Endpoints over margin plus 15 ps, by run
   :header-rows: 1

   * - Level and stage
     - Run 018
     - Run 022, first pass
     - Run 022, final
   * - partition, placement (135 ps, then 85 ps)
     - 89
     - 172
     - 5
   * - partition, tree (75 ps)
     - 10
     - 56
     - 3
   * - top, placement (0 ps)
     - 7,488
     - 8,029
     - 6,096
   * - top, tree (10 ps)
     - 4,187
     - 5,967
     - 2,891

.. list-table:: Loss by stage on run 022 (``figures.txt``, ps)
   :header-rows: 1

   * - Level and stage
     - Margin
     - 99.9th percentile
     - Worst
     - Over limit (with hold buffers)
     - Derived margin
     - Margin for every endpoint
     - Margin for those under 100 ps
   * - partition, placement
     - 85
     - 93.7
     - 326.3
     - 5 (3)
     - 80
     - 315
     - 315
   * - partition, tree
     - 75
     - 62.0
     - 113.5
     - 3 (0)
     - 50
     - 100
     - 100
   * - partition, global route
     - 75
     - 23.8
     - 41.6
     - 0 (0)
     - 10
     - 30
     - 30
   * - top, placement
     - 0
     - 259.0
     - 4,018.1
     - 6,096 (562)
     - 245
     - 4,005
     - 205
   * - top, tree
     - 10
     - 188.5
     - 268.3
     - 2,891 (173)
     - 175
     - 255
     - 170
   * - top, global route
     - 10
     - 69.6
     - 231.5
     - 1,234 (125)
     - 55
     - 220
     - 55

The partition signs off 13,923 endpoints and the top 13,534. The
partition's derived margins (80 ps at placement, 50 ps after the tree) lie
within those the flow holds. The top's do not, and were not put into the flow.

.. list-table:: Partition by class on run 022 (``margin_table.tsv``, ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement 99.9th percentile / derived
     - Tree 99.9th percentile / derived
     - Over limit, placement / tree
   * - register D, ``clk_ring``
     - 6,467
     - 96.0 / 85
     - 80.1 / 70
     - 1 / 3
   * - clock gate enable
     - 98
     - 70.7 / 60
     - 49.6 / 35
     - 0 / 0
   * - SRAM input
     - 552
     - 56.0 / 45
     - 47.3 / 35
     - 0 / 0
   * - output port
     - 339
     - 16.7 / 5
     - 21.1 / 10
     - 0 / 0
   * - scan input, kept
     - 496
     - 57.0 / 45
     - 30.1 / 20
     - 0 / 0
   * - scan input, re-ordered
     - 5,971
     - 56.7 / 45
     - 31.1 / 20
     - 4 / 0
   * - all
     - 13,923
     - 93.7 / 80
     - 62.0 / 50
     - 5 / 3

.. list-table:: Top by class on run 022 (``margin_table.tsv``, ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement 99.9th percentile / derived
     - Tree 99.9th percentile / derived
     - Over limit, placement / tree
   * - register D, ``clk_ring``
     - 5,806
     - 182.4 / 170
     - 175.6 / 165
     - 5,169 / 1,892
   * - register D, ``clk_agent``
     - 208
     - 126.7 / 115
     - 107.0 / 95
     - 163 / 80
   * - register D, ``clk_reg``
     - 88
     - 65.8 / 55
     - 3.6 / 0
     - 50 / 0
   * - register reset
     - 12
     - 168.5 / 155
     - 155.2 / 145
     - 8 / 2
   * - clock gate enable
     - 42
     - 222.0 / 210
     - 125.7 / 115
     - 35 / 27
   * - register file input
     - 308
     - 321.9 / 310
     - 268.3 / 255
     - 308 / 173
   * - partition input
     - 564
     - 148.8 / 135
     - 204.1 / 190
     - 106 / 457
   * - output port
     - 391
     - 219.9 / 205
     - 109.7 / 95
     - 65 / 58
   * - scan input, kept
     - 661
     - 88.4 / 75
     - 60.5 / 50
     - 9 / 9
   * - scan input, re-ordered
     - 5,454
     - 202.7 / 190
     - 73.9 / 60
     - 183 / 193
   * - all
     - 13,534
     - 259.0 / 245
     - 188.5 / 175
     - 6,096 / 2,891

The target is missed at both levels. At the partition, four of the five
endpoints over the limit at placement are scan inputs whose chain link the
re-order after the tree changes (worst ``u_put.g_entry[1].sharers[9]`` SI,
326.3 ps), and three of the five have hold buffers on their sign-off path. The
three over the limit after the tree are ring register D pins (worst
``u_put.g_entry[20].record`` D, 113.5 ps), and all three keep at least
101.2 ps of sign-off slack.

At the top, 5,169 of the 6,096 placement misses are ring register D pins, whose
median loss is 42.9 ps with the allowance in place. Run 022 does not separate
the causes of that loss. Every register file input is over the limit at
placement, 258 of them with hold buffers on the path. After the tree the
misses are mostly ring register D pins (1,892) and partition inputs (457), and
the worst is a register file address pin (268.3 ps). Holding the derived
margins of 245 ps at placement and 175 ps after the tree would repair every
top path to about a quarter of the 943 ps period at placement. This was not
tried.

The margins were measured at the slow corner only. Global routing is outside
the target and was not judged against it.

.. list-table:: Hold buffers of the final layouts, run 022 (``classes.tsv``)
   :header-rows: 1

   * - Path class
     - Partition
     - Top
   * - scan chain link
     - 715
     - 172
   * - register to register
     - 452
     - 542
   * - SRAM port
     - 86
     -
   * - register file port
     -
     - 864
   * - output port
     - 549
     - 0
   * - input port
     - 23
     - 99
   * - all
     - 1,825
     - 1,677

The partition's output-port buffers were added by the hold repair on the
global routes (10 after the tree, 549 after global routing). The top repairs no
hold on its global routes, and its total fell from 4,628 in run 018.


Use on a later partition
------------------------

Layer RC table
~~~~~~~~~~~~~~

1. Seed the new level with the table of the level that it resembles, at the
   path its flow reads. ``tables/rc/filter_bank/`` suits a partition routed on
   M2 to M6 on its guides' layers, ``tables/rc/skua_rs/`` a level routed on
   M2 to M7 by slack. ``refit.tcl`` is the later of the two tables of each
   level.
2. After the first routed run that signs off, run ``make
   rc-correlation-<level>`` with ``ANALYSIS_RUN`` set, and compare the new
   table with the one in use. Take the new table, rebuild and refit until
   every value holds within 5% of the table that the run used. The partition
   reached 4.2% after two rounds in run 022. The top, at 8.3%, did not.
3. Route on the guides' layers where the slack allows
   (``route_guide_layers``). In the first pass of run 022 the partition paid
   22 ps of flow setup slack for it and, with the fitted table in every
   stage, rose from 34.9% (run 018) to 42.7% of judged nets within 10%. The
   top lost 143 ps of setup (-210.4 ps against -66.9 ps after detailed
   routing) until its global routing held the late nets over 50 um to M6 and
   M7 (run 024). It then lost 43 ps against routing by slack on the same
   guides, and its routed repair ended at +35.2 ps.
4. Keep clock trunks on the layers on which the router draws them, by the
   clock layer range of ``set_routing_layers``. The top's trunk is limited to
   M6 and M7 (``tech_clock_layers`` in ``flow/tech.py``).
5. Expect the fit to stay well short of 90% of nets within 10%. On run 022
   the estimator's own trees, given the extraction's path R and total C,
   brought only 66% to 67% of the nets within 10%.

Stage margins
~~~~~~~~~~~~~

1. Start from the per-class derived margins of the level that the new one
   resembles. For a partition these are 80 ps at placement and 50 ps after the
   tree on run 022, with the 50 ps allowance and the clock gate lead in place.
2. Model the tree at placement rather than padding the margin. Set the
   allowance to the median loss of the register class from placement to the
   tree, and the clock gate lead to what the enables lose beyond it, or to the
   gates' arrival ahead of the registers' mean after the tree.
3. After the first routed run, run ``make stage-margins-<level>`` and ``make
   hold-buffers``, and set ``place_setup_margin`` and ``setup_margin`` from the
   derived margins of all endpoints. Read the misses by class before raising a
   margin. Re-ordered scan inputs and paths that took hold buffers after the
   stage are not errors of the estimate.

Traps
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Trap
     - Effect
     - Remedy in this flow
   * - Global-route clock estimate on M4 and M5 (run 021)
     - The clock layer range put the top's trunk guides on M4 and M5, but the
       router draws the trunk two layers up at about half the R per um. At
       SS the estimate put the top's registers 84.2 ps and the partition pins
       39.8 ps later than the placement estimate, which matches the routed
       clock within a few ps, and the global-route stage re-balanced the
       partition pins on that error. The table, fitted on wires at normal
       spacing, also reads the double-spaced trunk's C 23% high.
     - Clock layers M6 and M7 at the top, which halves the error. About 40 ps
       remain, so the partition clock offset is set at the tree stage
       (run 022) and not on the global routes.
   * - Hold repair on global routes
     - At the top the global routes put register clocks 50 to 90 ps late
       (run 020). The repair there left 2,128 hold buffers on the paths from
       the partitions' result ports in run 018, and none in run 022, which
       repairs no hold there. Hold buffers added after placement also sit on paths that no
       placement margin sees (4,083 of 9,690 placement misses in run 012).
     - No hold repair on the top's global routes (``grt_hold_repair 0``).
       The eco stage repairs on the extraction. The partition still repairs
       hold there.
   * - Re-ordered scan links
     - The chains are re-ordered by clock leaf after the tree (run 018), so a
       scan input's path at placement starts at another flop than at
       sign-off. Its loss reached 326.3 ps at the partition and 4,018.1 ps at
       the top in run 022.
     - The margin script puts such inputs in classes of their own, so that
       their loss can be told from the estimate's. No margin was raised for
       them.
   * - Clock gate lead at the tree stage (run 012)
     - Set inside ``load_stage``, the lead also reached the tree stage, where
       a pin latency stays ideal. The tree read -224.8 ps of setup and
       -304.5 ps of hold before repair.
     - The lead is applied at placement only.
   * - Ideal latency on a clock gate (run 012)
     - The layout tool's timer passes a gate's latency to the registers
       behind it, which first cut a gated register's slack by 80 ps.
     - Every register clock pin is held at a latency of 0 of its own.
   * - Guide lengths from the report (run 011)
     - The per-layer guide lengths of the wire length report count about one
       gcell more per wire than the estimate lays.
     - C is fitted on the estimate's own SPEF, R on the timed delays.
   * - A second global route before detailed routing (run 011)
     - Only 537 of 4,539 long nets kept the guides of ``grt.odb``, so the
       table was fitted on routes that were not used.
     - Detailed routing reads the guides saved at global routing.
