Partition RC correlation
========================

The requirement holds the global-route estimate, with per-layer R and C, to
within 10% of the extracted wire delay on 90% of the nets over 20 um. The
comparison times both sides in one timer at the slow corner with ideal
clocks: the estimate on grt.odb, and the routed netlist with sign-off's
extraction (parasitics/SS.spef). The delay of a net is that of the wire arc
from its driver to its slowest load as extracted, pin capacitance included on
both sides. Nets are fitted on one half (by a hash of the name) and judged on
the other. The data are the partition run of 2026-12-20 (grt.odb 01:03,
sign-off extraction 01:05), 4,057 nets, 2,005 judged.

Method faults
-------------

The first fit regressed each net's extracted total R and C on the per-layer
lengths of report_wire_length -global_route, then judged delays. Those
lengths count one gcell more per wire than the estimate lays (guides 15% longer
than the drawn wire at the median), and the total R of a SPEF is not the
resistance on the way to a load. The fitted table then did worse than the
platform's (30.1% against 33.0%). The fit now works on what is judged:

- capacitance per layer is fitted to each net's extracted total, ground and
  coupling, using the estimate's own SPEF (one estimate with each layer
  raised gives every net's share on that layer);
- resistance per layer and via resistance are fitted to the wire delays,
  with the timer in the loop, by least absolute deviations in the log of the
  scale factors (three rounds, one estimate per parameter).

Causes of the scatter
---------------------

After the fit the median error is 0, but the 5th and 95th percentiles are
-28% and +52%. Per-net figures on the judged half:

::

   rc_extracted_coupling_share_median_filter_bank 0.574
   rc_layer_mix_within_10pct_share_filter_bank 0.703
   rc_guide_to_drawn_length_median_filter_bank 1.151
   rc_drawn_vias_per_guide_via_filter_bank 1.56

The error in delay follows the resistance on the way to the slowest load
(correlation 0.86 of the log ratios), not the capacitance (0.25). That
resistance differs because the detailed router moves wire between layers:
only 70% of nets keep the resistance per micron of their guides' layers
within 10%. Examples: a two-pin net with 45 um on M5 in its guides was drawn
with 35 um on M3, and another with 47 um on M4 and M5 was drawn with 41 um on
M2 and M3. The router
chooses layers and spacing by slack unless it is run without timing. A
linear model of the error on each net's layer shares explains 26% of its
variance, and judged on the other half it would reach only 36%: no per-layer
table can reach 90%.

The flow also routes the partition twice: route.tcl calls global_route again
before detailed routing, and only 537 of the 4,539 long nets keep the guides
that grt.odb holds.

Trials
------

Each trial is a copy of the flow run from grt.odb, judged against the flow's
own extraction (final.spef), which reads 7% more capacitance than sign-off's
at the median and has no cut resistance. The figures compare among
themselves only.

.. list-table::
   :header-rows: 1

   * - Route stage
     - Judged share, fitted
     - Platform values
     - Layer mix within 10%
     - WNS (ps)
   * - as now
     - 34.2%
     - 31.7%
     - 66.5%
     - 49.8
   * - guides of grt.odb, no second global route
     - 32.0%
     - 29.1%
     - 68.1%
     - 52.1
   * - as above, detailed routing without timing
     - 41.0%
     - 35.8%
     - 84.9%
     - 27.7

On the run itself, with platform values, the estimate from extraction rules
instead of layer values (set_extraction_rules_file) judged 29.3% and the
gcell-centre estimate 28.2%, both below the default taut routes (33.0%).

Results
-------

On sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Judged nets within 10% (fitted table)
     - 30.1%
     - 37.3%
   * - Judged nets within 10% (platform values)
     - 33.0%
     - 33.0%
   * - Total capacitance within 10%
     - 44.9% (platform values)
     - 58.7%
   * - Total resistance within 10%
     - 54.2% (platform values)
     - 48.1%

The fitted table is build/filter_bank/rc/layer_rc.tcl, written by make
rc-correlation-filter_bank, with the per-net data in correlation.tsv, the
guide and drawn length per layer in layers.tsv and the rounds in fit.tsv.
Its resistance on M2 and M3 is below the platform's and on M5 and M6 above
it, because it stands for the layers on which the router draws what the
guides put there.

The next partition run (layout of 01:57, which routes the guides saved at
global routing instead of routing again, with smaller layer adjustments)
judged 38.3% with its own fitted table and 33.2% with the platform's, on
2,324 nets; only 68.5% of them kept the resistance per micron of their
guides' layers within 10%. The files in build/filter_bank/rc/ are of that
run.

The target is missed (38.3% against 90%). The flow was not changed for it.
The skua_rs level was not judged.
