Release 1.0: standalone constraints, release bars and a clean rebuild
=====================================================================

This record builds nothing new: the layouts are those of run 022 (commit
eaad4e4, five threads). It mends the hand-off views check's miss at the top,
runs sign-off with the release bars at both levels, and rebuilds both levels
from a clean checkout with an empty build folder to compare the figures with
the README's.


Standalone constraints
----------------------

``make handoff-check`` of run 022 missed at the top in functional setup:
+22.5, +140.1 and +206.4 ps against sign-off's +20.4, +142.9 and +210.3 ps at
SS, TT and FF, over the 2 ps tolerance. The port budgets of the standalone SDC
named other reference registers than sign-off's timer did. Three causes were
found, each by timing a changed file against sign-off's ``effective.sdc`` of
the same mode and corner:

.. list-table::
   :header-rows: 1

   * - Step
     - What changed
     - Top's functional setup, difference from sign-off (SS / TT / FF, ps)
   * - run 022's views
     - one file a mode, all three corners in one OpenSTA session, the flow's
       extraction
     - +2.1 / -2.8 / -3.9
   * - one corner a session
     - one file a mode and corner, still in OpenSTA, on the layout tool's
       extraction of the final database with the platform's via resistances
     - -0.7 / -2.8 / 0.0
   * - sign-off's extraction
     - the final DEF extracted with the kit's rules and the platform's via
       resistances, in the open OpenROAD
     - +2.1 / 0.0 / 0.0
   * - the layout in the session
     - the SDC written in the open OpenROAD with the LEF and the final DEF, so
       that the register files' clock pins are left out of the mean
     - 0.0 / 0.0 / 0.0

On the same DEF and rules, the layout tool's extractor gives a median 12% more
total capacitance per net than sign-off's extraction (all 22,847 nets of the
top); the open OpenROAD gives the same totals on every net. The 12 files now
name, at every mode and corner of both levels, the reference registers of
sign-off's ``effective.sdc``. With that the check agrees with sign-off to
0.0 ps at every mode and corner of both levels (the table is in
``doc/handoff.rst``), and its tolerance is tightened to 0.5 ps. ``make
handoff-faults`` still catches its three bad inputs. The partition's Liberty
and LEF views came out byte-identical to the committed ones. Commits ee8755c
and 202d0dd.

The partition's timing views for the top are written one corner a session
(``flow/common/views.tcl``). Their clock insertion in the committed views is
217.0 ps at SS, 162.5 ps at TT and 133.4 ps at FF (``max_clock_tree_path`` at
the smallest slew), so the fast view does not carry the slow corner's delays.


Release bars
------------

Sign-off ran with ``--release`` at both levels on the final layouts and the
hand-off GDS of run 022, from commit 202d0dd, which holds the new standalone
SDC files, so that its ``rebuilt`` check compared all ten committed views of
each level (LEF, three Liberty files, six SDC files) with the ones built from
the layouts.

::

   SIGNOFF PASS filter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS skua_rs: 31 passed; not applicable: frozen, antenna, faults

Nothing was held open: ``report.json`` gives ``release: true`` and no check
left out at either level. The checks found not applicable are the same as in
run 022: nothing is frozen, the kit has no antenna rules, the partition holds
no hardened block for ``levels``, and no ``[[fault]]`` is listed. Every figure
of both reports equals run 022's, except the simulators' run time
(``rtl_simulation_s``). The project's own open items (``signoff/pending``)
are rows with keys of their own, which sign-off does not judge; they are
listed below. A first pair of release runs, started from commit ffa6a05
before the SDC change, was stopped when the committed views changed.


Clean rebuild
-------------

A new clone of commit ffa6a05 (the Makefile's default thread count set to
five, as run 022 was built) was given an empty build folder, and ``make
signoff`` ran once in it: 3 h 14 min of wall time beside the release runs,
with 7.4 GB in its largest process.

- Both final DEFs and the partition's final database came out byte-identical
  to run 022's. The flow's last figures were the same: partition +93.2 ps
  setup and +26.3 ps hold at SS, top +18.2 ps setup at SS and +1.7 ps hold at
  FF.
- Sign-off: SIGNOFF PASS at both levels. All 98 figures of the partition's
  report and all 113 of the top's equal run 022's, except the simulators' run
  time.
- The own checks gave the README's figures: flat timing +22.4 ps setup (SS)
  and +2.0 ps hold (FF) in both modes; ring clock insertion 397.5 to 448.4 ps,
  skew 51.0 ps, port register spread 30.9 ps; RC correlation 43.6% and 35.6%;
  stage margins 5 / 3 and 6,096 / 2,891 endpoints over; hold-buffer classes
  equal to ``tables/hold/``; strip coupling +17.0 / +4.1 ps at the top and
  +86.5 / +12.3 ps at the partition. The floorplan, strip, scan shift, reset
  and cell-list checks passed, and every fault target caught its bad inputs.
- ``make signoff`` ended with a failure, as it must while the listed misses
  stand: ``clock-skew``, ``rc-correlation-filter_bank``,
  ``rc-correlation-skua_rs``, ``stage-margins-filter_bank`` and
  ``stage-margins-skua_rs`` failed on the misses below, and ``handoff-check``
  failed at the top in functional setup with run 022's figures (+2.1, -2.8
  and -3.9 ps against sign-off), since commit ffa6a05 still wrote one
  standalone SDC a mode.

The clone was then moved forward to commit 202d0dd, which changes only the
hand-off scripts, views and documents, and ``make handoff``, ``make
handoff-check`` and ``make handoff-faults`` ran in the same build folder:

- Every committed view (LEF, Liberty and SDC of both levels) came out
  byte-identical to ``views/``.
- ``make handoff-check`` passed at every mode and corner of both levels with
  a difference of 0.0 ps, and ``make handoff-faults`` caught its three bad
  inputs.
- Against the hand-off of the main build, every file of the manifests has the
  same size and checksum except the GDS and the SPEF. The GDS differ only in
  the date fields of the library and cell headers (BGNLIB and BGNSTR records,
  1,092 bytes of the partition's file and 1,260 of the top's), and the SPEF
  only in the ``*DATE`` line.

Where the figures differ from the README's: nowhere, apart from the
simulators' run times, which the README does not give.


Hand-off files
--------------

``make handoff`` of commit 202d0dd on run 022's layouts, sizes in bytes (the
manifests also give each file's sha256):

.. list-table::
   :header-rows: 1

   * - File
     - ``filter_bank``
     - ``skua_rs``
   * - ``<level>.gds``
     - 64,195,016
     - 116,576,862
   * - ``<level>.lef``
     - 90,298
     - 151,877
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - 1,400,701 / 1,403,636 / 1,369,862
     - 2,147,128 / 2,177,062 / 2,195,414
   * - ``<level>.v`` (timing and simulation)
     - 3,855,857
     - 2,907,368
   * - ``<level>.lvs.v``
     - 21,624,001
     - 8,193,614
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef`` (one extraction)
     - 71,136,576 each
     - 68,932,902 each
   * - ``<level>.func.SS.sdc``, ``.TT``, ``.FF``
     - 212,640 / 212,640 / 219,836
     - 416,638 / 416,638 / 413,074
   * - ``<level>.shift.SS.sdc``, ``.TT``, ``.FF``
     - 212,643 / 212,643 / 219,839
     - 416,653 / 416,653 / 413,089
   * - ``README.rst``
     - 3,759
     - 3,759


Left open
---------

These stand in ``signoff/pending`` with their figures, and in the release
note (``doc/release-1.0.rst``):

- RC correlation: 43.6% and 35.6% of judged nets within 10%, against 90%.
- Stage margins: 5 / 3 partition endpoints and 6,096 / 2,891 top endpoints
  over margin plus 15 ps; the top's derived margins (245 and 175 ps) are not
  in the flow.
- The top's ring port registers spread 30.9 ps from their mean, against
  30 ps.
- The top's trunk branches from the crossing of the channels; the top's layer
  table is not a fixed point; the control mutant at ``filter_bank.sv:188``
  survives at the top.

Not done here: the flow's own final extraction still runs in the layout tool,
whose totals lie a median 12% above sign-off's, and the partition's timing
views for the top rest on it; no layout was changed to take this up.
