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

The figures in this chapter are read from the committed tables and run records,
and each names its run. The committed tables are those of the final layouts:
the partition's of run 024 (which run 026 rebuilt byte for byte) and the
top's of run 026 (run 024's top with a hold stage after its eco stage). The
layer tables in use were fitted on run 024's second pass. None was measured
again for this chapter.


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
guides are 0.98 (partition) and 1.02 (top) times the drawn wire (run 025).

The last row is not timed. It keeps the estimator's own RC tree along the
guides, scales all of a net's resistance and all of its capacitance so that
its least resistance from driver to slowest load and its total capacitance
equal the extraction's, and moves the net's delay by the slopes measured on
that net, to first order. Timed, the same scaled trees bring 67.3% and 66.7%
of the judged nets within 10% (run 025). An estimate along the guides whose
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
The cause table beside it splits the losses of placement and of the tree stage
by cause.

.. list-table:: Files of the stage margins
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``tables/margins/<level>/margin_table.tsv``
     - Loss by stage and class: endpoints, endpoints without slack at the
       stage, loss at the 50th, 90th, 99th and 99.9th percentile and worst,
       worst endpoint, margin (one value for each clock where the class has
       endpoints of several), endpoints over the limit, of these those with
       hold buffers on their sign-off path, least sign-off slack, derived
       margin.
   * - ``tables/margins/<level>/cause_table.tsv``
     - Loss by cause at placement and after the tree, by class: endpoints,
       endpoints over the limit, endpoints that could not be split, mean loss
       and mean of each cause over all endpoints and over those over the
       limit, and the worst endpoint with its split.
   * - ``tables/margins/<level>/figures.txt``
     - The same for all endpoints of each stage, one figure a line: the
       margin of each clock, the misses and those under 100 ps of sign-off
       slack, the margin that would hold every endpoint and the one that would
       hold those under 100 ps, and the endpoints not split by cause.
   * - ``tables/hold/<level>/classes.tsv``
     - Hold buffers after each stage from the tree on, by the class of path
       they sit on, and how many of them have a cell outside the set-up's
       hold-cell list.

``make stage-margins-<level>`` runs ``scripts/stage_margins.py``. It loads
``place.odb``, ``cts.odb`` and ``grt.odb`` as the flow loads them, in the
flow's environment and so with the level's layer table, and reports the worst
setup path of every endpoint at the slow corner, once as a slack and once pin
by pin. Placement is timed with the clock model of
``flow/common/gate_clocks.tcl``, after which the setup uncertainty of each
clock in ``place_setup_uncertainty`` is set back to its first element, the
specification's uncertainty. The tree stage is timed with the placement
estimate and global routing with the global-route estimate. The routed
netlist is timed with sign-off's extraction in OpenSTA, as sign-off does,
because the layout tool's timer reads the partition's output ports 24 to 30 ps
short of it (run 012). The margins are read from the level's configuration.

The script fails when an endpoint is over its limit at placement or after the
tree, or has no slack there, when a loss there cannot be split by cause, and
when a line of a path report is not understood. Global routing is reported
only. The script also writes the loss of every endpoint
(``<stage>_endpoints.tsv``) and, for placement and the tree, its split with
both startpoints (``<stage>_causes.tsv``) into ``build/<level>/margins/``.
These files are not committed.

``BUILD`` can name the build folder of another run, with ``RESULTS`` and
``ANALYSIS_DIR`` in one's own space. The rule depends on
``$(BUILD)/tech/liberty_ss.txt``, which make rebuilds when ``flow/tech.py``
has changed, so a folder that must not be written is read with ``make -o
<build>/tech/liberty_ss.txt``.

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
     - scan inputs whose worst path starts elsewhere at sign-off, as when the
       chains were re-ordered after the tree (up to run 022)

Use in the flow
~~~~~~~~~~~~~~~

The margins are settings of ``flow/<level>/config.tcl``. The placement
uncertainty and the clock model are applied by ``flow/common/gate_clocks.tcl``.
Before the trial tree (``preplace``) it holds every register clock pin at a
latency of 0 of its own and sets the clock pins of the clock gates early by
``gate_clock_advance``. At the place stage, and when the margin script times
the placement, it reads the trial tree's latencies instead
(``build/<level>/trial.latency.tcl``, kept from run 024 in
``tables/latency/``). In both it sets the setup uncertainty of each listed
clock to the sum of its parts. None of it reaches the tree stage.

.. list-table:: Margin settings (run 024)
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
     - placement timing before the trial tree
   * - ``place_setup_margin``
     - 210 ps
     - 215 ps
     - setup repair at placement (``preplace`` and ``place``)
   * - ``setup_margin``
     - 115 ps
     - 230 ps
     - setup repair after the tree, and on the partition's global routes
   * - ``grt_setup_margin``
     - (``setup_margin``)
     - 10 ps
     - setup repair on the global routes
   * - ``early_design_margin``
     - 20%
     - 20%
     - slew and load limits kept in hand by ``repair_design`` until global
       routing

The 28 ps are the specification's clock uncertainty. The 50 ps are the tree
allowance, which covers the on-chip variation of the clock paths that ideal
clocks at placement leave out.

.. list-table:: Stage margins held by the flow (run 024)
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - placement, ``clk_ring``
     - 260 ps (50 + 210)
     - 265 ps (50 + 215)
   * - placement, ``clk_agent`` and ``clk_reg``
     -
     - 215 ps
   * - tree, every clock
     - 115 ps
     - 230 ps

Derivation
~~~~~~~~~~

The requirements allow no endpoint of the final run to lose more setup slack
from placement, or from the clock tree stage, to sign-off than that stage's
margin plus 15 ps.

- Margin. The margin of a stage is the extra setup uncertainty that the
  stage's own repair holds. At placement it is the clock's tree allowance,
  the elements of ``place_setup_uncertainty`` after the first, plus
  ``place_setup_margin``. After the tree it is ``setup_margin``. A clock
  without an allowance has the repair margin alone.
- Loss. The loss of an endpoint is its slack at the stage, as the stage times
  it but without the margin, less its sign-off slack in the functional mode at
  the slow corner. Placement is therefore timed at the specification's
  uncertainty, so that the allowance counts in the margin and not in the
  slack.
- Limit. An endpoint is over the limit when its loss exceeds the margin of
  its clock plus 15 ps, or when the stage does not time it. Scan links and
  register file pins count like every other endpoint.
- Derived margin. The least multiple of 5 ps that holds the worst loss of the
  class within it plus 15 ps, and 0 when the loss is smaller. The percentiles
  are given for information.

The settings came from these measurements:

- Placement allowance, 50 ps at both levels. It was the median loss of the
  register class from placement to the tree on the first pass of run 022,
  50 ps at the partition and 54 ps at the top. With the trial tree's
  latencies the skew part of that loss is modelled, and the allowance is
  kept for the clock paths' on-chip variation.
- Clock gate lead, 80 ps at the partition and 65 ps at the top, before the
  trial tree only. After it each gate takes its own branch's lead.
- Placement margin, 260 ps at the partition and 265 ps on ``clk_ring`` at the
  top. The largest losses of the second pass of run 024 were 255.0 ps and
  255.6 ps, and each margin holds that with about 20 ps to spare, because the
  next run's repairs move the losses.
- Tree margin, 115 ps at the partition and 230 ps at the top, from the
  second pass's largest losses after the tree, 114.0 ps and 225.7 ps, in the
  same way.
- The top's global-route stage keeps 10 ps, because the global-route
  estimate puts the top's clocks late and its repair would otherwise spend
  area on paths that the extraction does not see late.

Loss by cause
~~~~~~~~~~~~~

The loss of an endpoint at placement and after the tree is split between its
worst setup path at the stage and its worst setup path at sign-off. Both
paths are read from the timers' path reports with every pin of the data path
and, for a propagated clock, of the clock path.

.. list-table:: Causes of a loss
   :header-rows: 1
   :widths: 15 85

   * - Cause
     - Part of the loss
   * - launch
     - Later arrival at the startpoint at sign-off. This is the clock arrival
       at the clock pin of a register, and the clock arrival plus the input
       delay at an input port.
   * - capture
     - Earlier required time at sign-off. It holds the clock arrival at the
       capture pin, the reconvergence pessimism, the setup or recovery time
       of the check and the uncertainty or output delay. ``<stage>_causes.tsv``
       gives the clock arrival, the pessimism and the setup time apart.
   * - wire
     - Delay of the nets, and of the cells that are the same instance of the
       same master on both paths, whose delay moves with load and slew.
   * - cell
     - Cells resized, added or removed that are not hold buffers (sizing,
       buffering, restructuring), with the nets into and out of those added
       or removed.
   * - hold
     - Hold buffers (instances named ``hold*``) added on the path, with their
       nets and the net that they replace.
   * - path
     - The whole loss, when the two paths start at different startpoints.

The two paths are aligned on the pins that they share. A step from one shared
pin to the next that both paths take is wire, or cell where the instance has
another master at sign-off. A stretch between shared pins in which the paths
differ is hold when every cell in it is a hold buffer. Otherwise the hold
buffers in it and their nets are hold and the rest is cell. The parts must add
up to the loss within 0.5 ps. An endpoint whose parts do not is listed in the
causes file with its residual, counted in the cause table as not split, and
fails the check.

Placement times ideal clocks, so at placement the launch and capture parts are
each about the clock latency at sign-off and of opposite sign. Their sum is
the change of skew.

Results of run 024
~~~~~~~~~~~~~~~~~~

Run 024 builds placement on a trial tree, holds the margins above and sizes
no cell down after placement (``runs/024-stage-margins.rst``). Its final
layouts were measured with ``make stage-margins-<level> ANALYSIS_RUN=024``.

.. list-table:: Final layouts of run 024
   :header-rows: 1

   * - Level and stage
     - Margin
     - Largest loss
     - Endpoints over margin plus 15 ps
   * - partition, placement
     - 260 ps
     - 214.1 ps (``u_compare.request[32]``)
     - 0
   * - partition, tree
     - 115 ps
     - 93.2 ps (``u_put.g_entry[11].upper[1]``)
     - 0
   * - top, placement
     - 265 ps (``clk_ring``), 215 ps (other clocks)
     - 292.2 ps (``u_ring_to_agent_queue.g_regfile[1].u_regfile.u_macro/raddr_in[5]``)
     - 15, all register file inputs in ``clk_agent``
   * - top, tree
     - 230 ps
     - 236.1 ps (``u_home_dispatch.lookup_request1[77]``)
     - 0

Results of run 026
~~~~~~~~~~~~~~~~~~

Run 026 adds a hold stage after the top's eco stage
(``runs/026-hold-stage.rst``); the partition is run 024's. The top's final
layout was measured with ``make stage-margins-skua_rs ANALYSIS_RUN=026``.

.. list-table:: The top's final layout, run 026 against run 024
   :header-rows: 1

   * - Stage
     - Margin
     - Largest loss
     - Endpoints over margin plus 15 ps
   * - placement
     - 265 ps (``clk_ring``), 215 ps (other clocks)
     - 288.8 ps (``u_ring_to_agent_queue.g_regfile[1].u_regfile.u_macro/raddr_in[2]``)
     - 17 (run 024: 15): 16 register file inputs in ``clk_agent`` and
       ``u_agent_to_ring_queue.head_flit[102]/D``
   * - tree
     - 230 ps
     - 265.8 ps (``u_agent_to_ring_queue.head_flit[102]/D``)
     - 2 (run 024: 0)

The new misses start at ``u_agent_to_ring_queue.g_regfile[1]``'s read clock.
Their loss is wire (236.6 ps of the 265.8 ps): the hold stage's routing drew
the register file's read data round the congestion where its new buffers
stand, and the net into ``head_flit[102]`` went from 54.6 to 254.7 ps of wire
delay at SS. Both endpoints keep 334 ps or more of setup slack at sign-off.
The RC correlation of the top's final layout is 36.0% (36.6% on run 024).

Results of run 022
~~~~~~~~~~~~~~~~~~

The figures of this section were measured again with the script as described
above on the saved stages and sign-off outputs of run 022 (``make
stage-margins-<level> ANALYSIS_RUN=022``). Every endpoint of both levels was
split by cause, the largest residual being 0.01 ps.

.. list-table:: Endpoints over margin plus 15 ps, by run
   :header-rows: 1

   * - Level and stage
     - Run 018
     - Run 022, first pass
     - Run 022, final
   * - partition, placement
     - 89
     - 172
     - 5
   * - partition, tree
     - 10
     - 56
     - 3
   * - top, placement
     - 7,488
     - 8,029
     - 6,093
   * - top, tree
     - 4,187
     - 5,967
     - 2,891

The counts of run 018 and of the first pass of run 022 were made by the
earlier script, which left the allowance in the placement uncertainty and
judged the top's placement against 0 ps. For a ring clock endpoint that is the
same test. The final top placement count was 6,096 under it.

.. list-table:: Loss by stage on run 022 (``figures.txt``, ps)
   :header-rows: 1

   * - Level and stage
     - Margin
     - 99.9th percentile
     - Worst
     - Over limit (with hold buffers)
     - Derived margin
     - Derived margin, under 100 ps of sign-off slack
   * - partition, placement
     - 135
     - 143.7
     - 376.3
     - 5 (3)
     - 365
     - 365
   * - partition, tree
     - 75
     - 62.0
     - 113.5
     - 3 (0)
     - 100
     - 100
   * - partition, global route
     - 75
     - 23.8
     - 41.6
     - 0 (0)
     - 30
     - 30
   * - top, placement
     - 50 (``clk_ring``), 0
     - 267.2
     - 4,018.1
     - 6,093 (562)
     - 4,005
     - 220
   * - top, tree
     - 10
     - 188.5
     - 268.3
     - 2,891 (173)
     - 255
     - 170
   * - top, global route
     - 10
     - 69.6
     - 231.5
     - 1,234 (125)
     - 220
     - 55

The partition signs off 13,923 endpoints and the top 13,534. The worst losses
at placement are re-ordered scan links at both levels. Without them the
derived placement margins are 145 ps at the partition (ring register D pins)
and 310 ps at the top (register file inputs). The partition holds 135 ps at
placement and 75 ps after the tree, short of the 145 ps and 100 ps derived.
The top's derived margins were not put into the flow.

.. list-table:: Partition by class on run 022 (``margin_table.tsv``, ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement 99.9th percentile / worst / derived
     - Tree 99.9th percentile / worst / derived
     - Over limit, placement / tree
   * - register D, ``clk_ring``
     - 6,467
     - 146.0 / 157.2 / 145
     - 80.1 / 113.5 / 100
     - 1 / 3
   * - clock gate enable
     - 98
     - 120.7 / 120.7 / 110
     - 49.6 / 49.6 / 35
     - 0 / 0
   * - SRAM input
     - 552
     - 106.0 / 106.0 / 95
     - 47.3 / 47.3 / 35
     - 0 / 0
   * - output port
     - 339
     - 66.7 / 66.7 / 55
     - 21.1 / 21.1 / 10
     - 0 / 0
   * - scan input, kept
     - 496
     - 107.0 / 107.0 / 95
     - 30.1 / 30.1 / 20
     - 0 / 0
   * - scan input, re-ordered
     - 5,971
     - 106.7 / 376.3 / 365
     - 31.1 / 39.8 / 25
     - 4 / 0
   * - all
     - 13,923
     - 143.7 / 376.3 / 365
     - 62.0 / 113.5 / 100
     - 5 / 3

.. list-table:: Top by class on run 022 (``margin_table.tsv``, ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement 99.9th percentile / worst / derived
     - Tree 99.9th percentile / worst / derived
     - Over limit, placement / tree
   * - register D, ``clk_ring``
     - 5,806
     - 232.4 / 243.3 / 230
     - 175.6 / 185.1 / 175
     - 5,168 / 1,892
   * - register D, ``clk_agent``
     - 208
     - 126.7 / 126.7 / 115
     - 107.0 / 107.0 / 95
     - 163 / 80
   * - register D, ``clk_reg``
     - 88
     - 65.8 / 65.8 / 55
     - 3.6 / 3.6 / 0
     - 50 / 0
   * - register reset
     - 12
     - 168.5 / 168.5 / 155
     - 155.2 / 155.2 / 145
     - 6 / 2
   * - clock gate enable
     - 42
     - 272.0 / 272.0 / 260
     - 125.7 / 125.7 / 115
     - 35 / 27
   * - register file input
     - 308
     - 321.9 / 321.9 / 310
     - 268.3 / 268.3 / 255
     - 308 / 173
   * - partition input
     - 564
     - 198.8 / 198.8 / 185
     - 204.1 / 204.1 / 190
     - 106 / 457
   * - output port
     - 391
     - 219.9 / 219.9 / 205
     - 109.7 / 109.7 / 95
     - 65 / 58
   * - scan input, kept
     - 661
     - 116.6 / 116.6 / 105
     - 60.5 / 60.5 / 50
     - 9 / 9
   * - scan input, re-ordered
     - 5,454
     - 245.9 / 4,018.1 / 4,005
     - 73.9 / 200.3 / 190
     - 183 / 193
   * - all
     - 13,534
     - 267.2 / 4,018.1 / 4,005
     - 188.5 / 268.3 / 255
     - 6,093 / 2,891

.. list-table:: Top, loss by cause of the endpoints over the limit, run 022 (``cause_table.tsv``, mean ps)
   :header-rows: 1

   * - Stage and class
     - Over limit
     - Loss
     - Launch
     - Capture
     - Wire
     - Cell
     - Hold
     - Path
   * - placement, register D, ``clk_ring``
     - 5,168
     - 104.9
     - 366.1
     - -317.3
     - 19.6
     - 8.8
     - 3.7
     - 24.0
   * - placement, register D, ``clk_agent``
     - 163
     - 48.5
     - 169.6
     - -147.3
     - 17.6
     - 6.0
     - 0.0
     - 2.6
   * - placement, register D, ``clk_reg``
     - 50
     - 58.7
     - 58.2
     - -55.4
     - 0.3
     - 31.2
     - 24.3
     - 0.0
   * - placement, clock gate enable
     - 35
     - 159.5
     - 377.4
     - -307.0
     - 62.5
     - 4.3
     - 0.0
     - 22.2
   * - placement, register file input
     - 308
     - 160.9
     - 301.4
     - -266.9
     - 5.2
     - 23.7
     - 89.7
     - 7.7
   * - placement, partition input
     - 106
     - 95.3
     - 456.8
     - -416.7
     - 19.1
     - 36.2
     - 0.0
     - 0.0
   * - placement, output port
     - 65
     - 45.3
     - 210.4
     - -218.0
     - 37.6
     - 11.9
     - 0.0
     - 3.4
   * - placement, scan input, re-ordered
     - 183
     - 106.6
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 106.6
   * - tree, register D, ``clk_ring``
     - 1,892
     - 62.1
     - 8.8
     - -11.6
     - 19.0
     - 15.5
     - 0.0
     - 30.5
   * - tree, register D, ``clk_agent``
     - 80
     - 45.8
     - 15.3
     - -7.6
     - 32.9
     - 0.6
     - 0.0
     - 4.8
   * - tree, clock gate enable
     - 27
     - 63.9
     - 5.3
     - -15.6
     - 61.6
     - 7.5
     - 0.0
     - 5.1
   * - tree, register file input
     - 173
     - 50.7
     - 20.6
     - -12.9
     - 25.7
     - 15.4
     - -0.1
     - 1.9
   * - tree, partition input
     - 457
     - 45.6
     - 32.2
     - -2.1
     - 7.1
     - 8.4
     - 0.0
     - 0.0
   * - tree, output port
     - 58
     - 43.1
     - 28.5
     - -39.5
     - 42.0
     - 12.0
     - 0.0
     - 0.0
   * - tree, scan input, re-ordered
     - 193
     - 37.0
     - 27.6
     - -22.4
     - 26.6
     - 5.2
     - 0.0
     - 0.0

The top's classes with fewer than ten misses (register reset, kept scan inputs)
are in ``cause_table.tsv`` only.

The target is missed at both levels. At the partition, four of the five
endpoints over the limit at placement are scan inputs whose chain link the
re-order after the tree changes (worst ``u_put.g_entry[1].sharers[9]`` SI,
376.3 ps), and three of the five have hold buffers on their sign-off path. The
fifth, ``u_put.g_entry[20].record`` D (157.2 ps), has its worst path at
placement from another register than at sign-off, so its loss is path change as
well. The three over the limit after the tree are ring register D pins, all
with at least 101.2 ps of sign-off slack. ``u_put.g_entry[20].record`` D loses
102.5 of its 113.5 ps to cell changes after the tree: ``rebuffer2221`` went
from BUFx24 to BUFx3 and two slew buffers (``load_slew7726`` and
``load_slew7727``) were added in front of ``_43624_``. The other two,
``u_put.g_entry[8].upper[0]`` and ``upper[1]`` D (108.4 and 108.5 ps), lose
92.4 ps to wire, most of it in the INVx1 ``rebuffer1125``, whose delay doubles
on its routed load.

At the top, the placement loss of the ring register D pins is mostly clock skew
at launch (``place_causes.tsv``). 3,587 of the 5,806 pins, and 3,583 of the
5,168 over the limit, are reached from the partitions' result ports. At
sign-off the partition clock pins receive the clock 464.7 ps after the edge and
the capturing registers 377.8 ps after it, while placement times both at 0.
Less 18.5 ps of reconvergence credit, the later launch costs these paths
64.9 ps of their 95.6 ps mean loss. Paths from the top's own registers lose
17.2 ps to skew and 38.3 ps to wire. 1,273 ring D pins have their worst path
from another register at placement than at sign-off, and lose 103.7 ps to path
change. After the tree the result paths gain 17.7 ps of clock, and the ring D
misses are path change (30.5 ps), wire (19.0 ps) and cell (15.5 ps).

The clock gate enables lose 72.4 ps of skew at placement with the 65 ps lead in
place (launch 391.9 ps less capture 319.5 ps) and 61.1 ps of wire, out of
138.9 ps. After the tree their misses are mainly wire (61.6 of 63.9 ps).

Hold buffers are 56% of the register file inputs' placement loss (89.7 of
160.9 ps, and 149.5 ps on the paths from input ports). The tree stage adds
them, so after the tree the misses of these pins are wire (25.7 ps), cell
(15.4 ps) and clock skew (7.7 ps).

The 457 partition inputs over the limit after the tree lose 32.2 ps of their
45.6 ps to later launch. The top registers that drive them are clocked that
much later at sign-off than in the tree stage's estimate, while the required
time at the partition pins moves by 2.1 ps.

Re-ordered scan inputs are path change at placement. The tree stage already has
the links of sign-off, and after it their 193 misses are mainly wire (26.6 ps).
The worst placement loss, ``u_register_port.held_wdata[30]`` SI (4,018.1 ps),
is a ``clk_reg`` link that starts at ``scan_in[5]`` at sign-off.

The margins were measured at the slow corner only. Global routing is outside
the target and was not judged against it, and it was not split by cause.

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
   routing). Holding the late nets over 50 um to M6 and M7 at global routing
   cut that to 43 ps on run 022's tree-stage database, and its routed repair
   ended at +35.2 ps (run 025). The final flow of run 024 leaves no net late
   at global routing, so nothing would be held, and the top still routes by
   slack.
4. Keep clock trunks on the layers on which the router draws them, by the
   clock layer range of ``set_routing_layers``. The top's trunk is limited to
   M6 and M7 (``tech_clock_layers`` in ``flow/tech.py``).
5. Expect the fit to stay well short of 90% of nets within 10%. On run 022
   the estimator's own trees, given the extraction's path R and total C,
   brought only 66% to 67% of the nets within 10%.

Stage margins
~~~~~~~~~~~~~

1. Start from the margins of the level that the new one resembles. Run 024
   holds 260 ps at the partition's placement (50 ps of allowance and
   210 ps of ``place_setup_margin``) and 115 ps after the tree, and 265 ps
   and 230 ps at the top. The placement figure includes the allowance.
2. Model the tree at placement rather than padding the margin. The trial
   tree (``flow/common/tree_trial.tcl``) gives every register, clock gate and
   macro clock pin the latency that the level's own tree stage will give it,
   and the chains the order of its leaves, so only wire, cell and hold-buffer
   changes are left for the margin. Lock the registers and clock gates at the
   place stage, or the tree stage builds another tree.
3. After the first routed run, run ``make stage-margins-<level>`` and ``make
   hold-buffers``. Set ``place_setup_margin`` to the derived placement margin
   less the allowance, and ``setup_margin`` to the derived tree margin, with
   some 20 ps to spare, because the next run's repairs move the losses. Read
   the cause table before raising a margin. Cells sized down after the stage
   and nets buffered late for slew are better prevented (``-skip_size_down``
   from the tree on, ``early_design_margin``) than held as margin.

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
     - Re-ordered by clock leaf after the tree (run 018), a scan input's path
       at placement started at another flop than at sign-off. Its loss
       reached 376.3 ps at the partition and 4,018.1 ps at the top in
       run 022.
     - The chains are re-ordered at placement by the trial tree's leaves, and
       the tree stage builds the same leaves (run 024: 566 and 413 links
       between leaves in both stages). The margin script still puts inputs
       whose link changed in a class of their own.
   * - Allowance in the placement slack (run 022, first tables)
     - Placement was timed with the allowance in the clock uncertainty, so the
       allowance was hidden in the slack and the top's placement margin read
       0 ps while 50 ps were held.
     - The script sets the uncertainty back to the specification's before it
       reads the slack, and counts the allowance in the margin.
   * - Ideal partition clock pins at placement (run 022)
     - Placement times every clock pin, the partitions' included, at an
       ideal latency of 0, but at sign-off the partition clock pins receive
       the clock 87 ps after the top's registers. The paths from the result
       ports lose 64.9 ps of clock at placement, and they are 3,583 of the
       top's 5,168 ring D misses.
     - Not modelled in run 022.
   * - Worst path from another register at placement (run 022)
     - Between sibling registers the worst path of an endpoint can start
       elsewhere at placement than at sign-off (3,023 of the partition's
       6,467 and 1,273 of the top's 5,806 ring D pins). Their whole loss is
       path change, and their clock, wire and cell parts are not known.
     - Read their loss as path change. The split covers the others.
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
