Top layer assignment, guide length and the correlation bound
=============================================================

The top's detailed routing changed layers by slack in run 022, because held to
its guides' layers it lost 143 ps of setup. This run makes the top's global
routing put its late long nets on the layers that routing by slack would give
them, so that detailed routing can keep to the guides' layers at the top as it
does at the partition. It also looks at why the guides run longer than the
drawn wire, and at what the bound of two thirds in the correlation record
means.

Every trial started from run 022's tree-stage databases (``cts.odb``) at four
threads, with the layout tool run on the flow's stage scripts in scratch
folders. The global route at four threads gave the same guides as run 022's
at five. Setup figures are the flow's, after its own extraction
(``route.timing.txt``) and after the top's routed repair
(``eco.timing.txt``). The correlation was judged with
``scripts/rc_correlation.py`` on the flow's own extraction and refitted on
each run, and again on an extraction made as sign-off makes it (see below).
Sign-off itself was not run.

Which nets move
---------------

On run 022's top, each net over 10 um was put in a class by its driver's slack
on the global routes and its guide length, and its layers were compared with
the drawn ones (R per um at the platform's values, 10% either way):

==============================  ======  ===========  ===========  ================
Nets by slack and guide length  Nets    Drawn on     Drawn on     M6 and M7 share,
(run 022, grt.odb)                      faster       slower       guides / drawn
                                        layers       layers
==============================  ======  ===========  ===========  ================
under -50 ps, over 50 um        123     67%          7%           0.58 / 0.82
-50 to 0 ps, over 50 um         294     62%          9%           0.55 / 0.73
0 to 50 ps, over 50 um          236     37%          21%          0.50 / 0.57
over 200 ps, over 50 um         2,404   26%          27%          0.50 / 0.49
over 200 ps, 10 to 20 um        1,751   28%          43%          0.13 / 0.05
==============================  ======  ===========  ===========  ================

Routing by slack lifts the late nets over 50 um onto M6 and M7 and leaves the
others mixed either way. Short nets lose their upper-layer wire whatever their
slack. A trial version of the global-route stage held every net over 50 um
whose driver misses setup after the first global route to M6 and M7
(settings ``critical_slack``, ``critical_length`` and ``critical_layers``),
routed the whole design again, repaired on those routes and then released
the hold. On run 022's tree stage it held 520 of the
2,551 late nets:

::

   global_route: 520 of 2551 late nets over 50.0 um held to M6-M7
   routed slow setup -148.5 -10808.9 hold -11.2 -12.0
   layered slow setup -30.9 -434.0 hold 14.3 0.0
   repaired slow setup -33.5 -33.5 hold 15.3 0.0

=======================================  ===============  ================
Top global route                         run 022 (T0)     late nets held
                                                          (T1)
=======================================  ===============  ================
setup SS after repair, WNS / TNS (ps)    -113.8 / -6,501  -33.5 / -33.5
hold FF after repair (ps)                -28.8            -0.3
edges over adjusted capacity (tracks)    4,772 (9,302)    4,799 (9,216)
edges short of physical tracks           0                0
wire of the routes (um)                  602,783          590,863
stage time (s)                           75               111
=======================================  ===============  ================

The hold is released because the router keeps it in the database. With the
hold left in (T1), detailed routing began with 102,441 violations against
19,534 with the same guides and no hold (T2), restarted once and took
1,096 s against 272 s.

Held and by slack on the same guides
------------------------------------

=======  ==========================  ==========  ===============  ==========  ========  ===========  ===========
Run      Guides                      Detailed    Setup SS after   After the   Detailed  Judged nets  Judged nets
                                     routing     extraction, WNS  routed      routing   within 10%,  within 10%,
                                                 / TNS (ps)       repair      (s)       flow's       sign-off's
                                                                                        extraction   extraction
=======  ==========================  ==========  ===============  ==========  ========  ===========  ===========
run 022  as released                 held        -210.4           --          --        --           --
B022     as released                 by slack    -66.9 / -2,047   +18.2       279       34.1%        35.8%
T1h      late nets held, hold left   held        -109.1 / -678    --          1,096     33.2%        --
T1s      late nets held, hold left   by slack    -151.3 / -1,065  --          1,234     33.6%        --
T2h      late nets held, released    held        -28.2 / -28      +35.2       272       36.5%        37.4%
T2s      late nets held, released    by slack    +14.9 / 0        +15.0       328       35.4%        36.6%
=======  ==========================  ==========  ===============  ==========  ========  ===========  ===========

==========================================  ==========  ==========  ==========
Layer mix within 10%, sign-off's            B022        T2h         T2s
extraction (flow's)
==========================================  ==========  ==========  ==========
nets whose drawn layers keep the guides'    65.2%       68.3%       68.4%
R per um within 10%                         (67.5%)     (71.9%)     (73.9%)
==========================================  ==========  ==========  ==========

Run 022's held route is that of its second pass. Its first pass, also held,
kept the layer mix within 10% on 62.7% of nets. B022 is run 022's routed top
judged the way these runs are. Sign-off's extraction was made as the hand-off
makes it (``flow/common/handoff_extract.tcl``, in OpenROAD) on each routed DEF
before the routed repair; on B022 it gives 35.8% against the 35.6% that the
record gives on the final layout. The layer mix differs between the two
columns because each fit takes its own judged nets and table. All routes
ended with no violation. The trial stage run again from its own files (T3)
gave T2h's routed DEF byte for byte, and the same figures after the routed
repair.

On the new guides the held route is 43 ps behind the route by slack, against
143 ps on run 022's. Its one failing end is an input path
(``agent_in_flit[37]`` to a register file's write data), whose long net
``_08883_`` (111 um, +139.5 ps on run 022's global routes) was not late at
the first global route and so was not held. The routed repair took it to
+35.2 ps with hold at FF +8.2 ps, 20 ps better than the route by slack after
the same repair. On these routes the top could keep to its guides' layers
(``route_guide_layers 1``).

The correlation gained 1.6 points of judged nets (35.8% to 37.4%) and 3.1
points of layer mix. Even held to its guides, the top's detailed routing kept
the layer mix within 10% on only 68.3% of nets, against 78.0% at the
partition, and routed by slack on the same guides it kept as many, so most of
the top's layer changes do not come from slack.

Guide length
------------

Run 022's guides measured 1.15 (partition) and 1.20 (top) times the drawn
wire at the median. The figure comes from ``report_wire_length
-global_route``, which counts one gcell (0.57 um) more for each wire of a
guide than the centre-to-centre length the routes lay. A net over 20 um has
a median of 10 such wires at the partition and 16 at the top. Measured from
gcell centre to gcell centre in the guide file, the guides are 0.98 and 1.02
times the drawn wire.

The layout tool takes no gcell size: a gcell grid of 0.285 um put into the
database before global routing was replaced by the tool's own of 0.57 um
(G0). The other settings that shape the guides were tried at the partition,
each a global route from run 022's tree stage, measured on every net over
20 um against run 022's drawn wire. The Steiner trees' alpha trades a net's
length for short ways to its loads, so a lower value should give shorter
guides; timing-driven routing lets late nets take longer ways on faster
layers.

==============================  ===============  =================  =============
Partition global route          Guide / drawn,   Guide / drawn,     Edges over
                                as the report    centre to centre   capacity, all
                                counts                              with free
                                                                    tracks
==============================  ===============  =================  =============
as released (P0)                1.154            0.978              2
Steiner alpha 0.0 (PA0)         1.158            0.978              1
Steiner alpha 0.6 (PA6)         1.158            0.978              1
timing off (PC0)                1.162            0.978              1
==============================  ===============  =================  =============

None moved the guides nearer the drawn wire. After the detailed route of
PA0 (PA0r), its guides measured 1.155 times its own drawn wire as the report
counts them and 0.978 from centre to centre, as run 022's did, with setup at
SS +92.3 ps against +93.2 ps. The flow keeps its settings. At the
top, with the late nets held on M6 and M7, the guides measured against each
run's own drawn wire went from 1.205 (B022) to 1.196 (T2h) and 1.192 (T2s) as
the report counts, and from 1.019 to 1.015 and 1.013 from centre to centre.

The length cause in ``causes.tsv`` is taken from the report's lengths too, so
it stands for the gcell counted on each wire more than for any detour.

The bound of two thirds
-----------------------

The figure "extraction's path R and total C" (66.1% at the partition, 65.3%
at the top) is not timed. ``scripts/rc_correlation.py`` takes each judged
net's fitted-estimate delay to its slowest load and adds, to its logarithm,
the slopes of that delay to all wire and via resistance and to all
capacitance (measured by timing the estimate with each raised by a fifth)
times the logarithms of two ratios: the extraction's least resistance from
driver to load over the estimate's, and the extraction's total capacitance,
ground and coupling, over the estimate's. It is the estimator's own RC tree
along the guides, scaled as a whole, to first order.

To check the first order, the estimate's SPEF of run 022 was scaled net by
net by the same two ratios and timed. Read unscaled, that SPEF gives the
estimate's delays within 0.02%, and the ratios agree with the record's on
every judged net. At the top, sign-off's SPEF of the repeated run 022 stood in
for the one the record was made on, which is no longer kept.

==========================================  ==========  ==========
Judged nets within 10% (run 022)            partition   top
==========================================  ==========  ==========
fitted estimate                             43.6%       35.6%
estimate's tree scaled, first order         66.1%       65.3%
estimate's tree scaled, timed               67.3%       66.7%
the same, median error taken out            69.1%       71.2%
==========================================  ==========  ==========

The scaled tree is 3% to 4% fast at the median, and its 5th and 95th
percentiles lie at -28% and +13% (partition) and -23% and +12% (top). The
figure bounds what the estimator gives when its totals are right, not what a
table can reach: a table could put a net within 10% with wrong totals. The
sentence in ``doc/tables.rst`` is restated accordingly.

Not done
--------

- Sign-off was not run on the new layouts, and no layout went past the
  routed repair. The correlation on sign-off's way of extraction is of the
  routed DEF before the repair, not of a final layout.
- The nets over 50 um that were not late at the first global route
  (``_08883_``) are not held, so a late net can still be priced on slow
  layers until detailed routing.
- The partition was not changed.
- The top's layer table was not refitted on the held route.

Use in run 024
--------------

The trial stage was not taken into the flow. Run 024's tree stage repairs
with a 230 ps margin, and its first global route leaves no net late at the
slow corner (WNS +43.6 ps on the global-route estimate), so the hold selects
nothing:

::

   global_route: 0 of 0 late nets over 50.0 um held to M6-M7

Detailed routing held to the guides' layers on those routes still had 1,062
violations after 3.6 minutes, where routing by slack ends clean in about
five, and it was stopped. The top of run 024 routes by slack, as in run 022.

