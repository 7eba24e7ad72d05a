Release 1.1
===========

Release 1.1 of Skua-RS is commit fa04cb2; the repository holds no tag for
it. Its layouts are those of run 026: the partition of run 024 (layout
commit ebdb9dd), which run 026 rebuilt byte for byte, and run 024's top with
a hold stage after its eco stage (layout commit 446aa36). The record of the
release is ``runs/026-hold-stage.rst``, and the stage-margin and correlation
work behind it is in ``runs/024-stage-margins.rst`` and
``runs/025-top-layer-assignment.rst``.


Delivered
---------

- The RTL of both levels (``rtl/``), frozen at commit b4ed251 with one later
  change for review row A1.7 (the specification's section RTL freeze), and
  its benches (``tb/``) and protocol and pipeline models (``model/``).
- The constraints of both levels and modes (``constraints/``), the flow
  (``flow/``, ``tools/``) and the sign-off configurations (``signoff/``).
- The final layouts of ``filter_bank`` and ``skua_rs``, built by
  ``make signoff`` and signed off at both levels.
- The hand-off views of each level, built by ``make handoff``: GDS, LEF,
  Liberty at SS, TT and FF, the timing and LVS netlists, SPEF, the standalone
  SDC of each mode and corner, and a manifest (``doc/handoff.rst``). The LEF,
  Liberty and SDC are committed in ``views/``.
- The technology set-up and cell lists (``tech/``, ``doc/reference.rst``),
  and the layer RC, stage-margin and hold-buffer tables of the final layouts
  (``tables/``, ``doc/tables.rst``), for later partitions.
- The integration notes (``doc/integration.rst``).


Targets met
-----------

On run 026: SIGNOFF PASS and the release bars (``signoff run ...
--release``) at both levels. Setup and hold are met at every mode and corner
of both levels, alone and flat through the hierarchy (+72.3 ps of setup at
SS and +10.8 ps of hold at FF at the top, +72.5 and +14.3 ps at the
partition; flat +65.6 and +10.7 ps). The top routes with no violation. IR
drop, die areas, utilization, channels, SLVT share, clock insertion and skew,
the ring port registers' spread (7.6 ps, against 30 ps), lookup rate,
latency and the full-set case are within their limits. The partition meets
the stage-margin target at both stages. The hand-off views reproduce
sign-off's slack to 0.0 ps at every mode and corner of both levels. The
README's table gives each figure with its source.

Changes from release 1.0
------------------------

- Placement is built on a trial clock tree, with the scan chains re-ordered
  by its leaves before placement and every sink timed at the latency that the
  tree gives it; the margins of each stage cover the largest loss of any
  endpoint; no cell is sized down after placement (run 024).
- The layer tables were refitted on run 024's second pass and are read by
  every estimating stage (run 024).
- The top's ring port registers are balanced as a group at the tree stage
  (30.9 ps from their mean in release 1.0, 7.6 ps now), and the
  specification describes the trunk as the tree builder makes it, with the
  measured insertion and skew.
- The top's eco stage keeps 20 ps of hold in hand and takes out a tree level
  above registers whose trunk net the router draws far round; a new hold
  stage then repairs hold on an extraction made as sign-off's is (run 026).
- The mutant proofs show that two surviving top mutants cannot change the
  top's ports (``make mutant-proofs``, in ``make ci``).


Misses that stand
-----------------

Each is listed in ``signoff/pending`` with its figure.

- RC correlation: 43.1% (partition) and 36.0% (top) of judged nets lie within
  10% of the extracted wire delay, against 90%. Three attempts are on record:
  the fitted layer table in every estimating stage (run 022), its refit with
  the partition held to its guides' layers (run 022), and a table refitted on
  run 024's second pass with the late long nets studied for a timing-driven
  layer assignment at the top (runs 024 and 025). The top's detailed routing
  still changes layers by slack (layer mix within 10% on 66.4% of nets), and
  neither table is a fixed point: a refit on the final layouts moves M2
  resistance by 12.0% at the partition, and M7 resistance by 11.0% and the
  vias by 10.8% at the top.
- Stage margins at the top: 17 endpoints over at placement (16 register file
  inputs in ``clk_agent``, whose losses are mostly hold buffers added after
  placement, and one register file read path) and 2 after the tree (register
  file read data whose nets the hold stage's routing drew round the
  channel's congestion; both keep 334 ps or more of setup slack). In release
  1.0 they were 6,096 and 2,891. The partition has none over.
- Four surviving mutants have no test that catches them: ``clock_gate.sv:8``
  at both levels, ``bank_put.sv:393`` in the partition and
  ``bank_registers.sv:62`` at the top.


Clean rebuild
-------------

A clean checkout of commit 9185744 (the flow of 446aa36 with the views and
the sign-off record of run 026) with an empty build folder ran ``make
signoff`` once, at five threads, in 1 h 56 min beside other runs. Both final
DEFs came out byte-identical to run 026's; both levels gave SIGNOFF PASS,
and all 98 figures of the partition's report and all 113 of the top's equal
run 026's, apart from the simulators' run time. The own checks gave this
note's figures (flat timing, clock tree, RC correlation, stage margins, hold
buffers by class), the floorplan, strip, scan, reset and cell-list checks
passed, and every fault target caught its bad input. ``make signoff`` ended
with a failure on ``rc-correlation-*`` and ``stage-margins-skua_rs``, as it
must while those misses stand.
