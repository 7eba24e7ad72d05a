Release 1.0
===========

Release 1.0 of Skua-RS is commit 4f3afde; the repository holds no tag for
it. Its layouts are those of run 022 (commit eaad4e4, five threads). A clean
checkout of commit ffa6a05, whose flow the release keeps unchanged, rebuilt
both layouts identically. The record of the release is
``runs/023-release.rst``.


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
- The technology set-up and cell lists (``tech/``, ``doc/reference.rst``), and
  the fitted layer RC and stage-margin tables (``tables/``,
  ``doc/tables.rst``), for later partitions.
- The integration notes (``doc/integration.rst``).


Targets met
-----------

On run 022: SIGNOFF PASS at both levels, and the release bars
(``signoff run ... --release``) at both levels (``runs/023-release.rst``).
Setup and hold are met at every mode and corner of both levels, alone and
flat through the hierarchy; the top routes with no violation; IR drop, die
areas, utilization, channels, SLVT share, clock insertion and skew, lookup
rate, latency and the full-set case are within their limits. The README's
table gives each figure with its source. The hand-off views reproduce
sign-off's slack to 0.0 ps at every mode and corner of both levels.


Misses that stand
-----------------

Each is listed in ``signoff/pending`` with its figure.

- RC correlation: 43.6% (partition) and 35.6% (top) of judged nets lie within
  10% of the extracted wire delay, against 90%. Even with the extraction's own
  path resistance and total capacitance only 66.1% and 65.3% would, so no
  per-layer table can reach the target (run 022). The top's table is not yet a
  fixed point: a refit moved its values by up to 8.3%.
- Stage margins: 5 and 3 partition endpoints, and 6,096 and 2,891 top
  endpoints, lose more than the placement and tree margins plus 15 ps. Most
  of the top's are ring register inputs and scan links that the re-order after
  the tree changes; the top's derived margins (245 and 175 ps) were not put
  into the flow.
- The top's ring port registers lie up to 30.9 ps from their mean arrival,
  against 30 ps (``make clock-skew``): the tree does not balance the port
  registers as a group. Sign-off's own port-skew figure, 29.1 ps, passes.
- The top's clock trunk branches from the crossing of the channels, not from
  the west end of the ring channel, because the tree builder moves the root.
- A control mutant at ``filter_bank.sv:188`` survives at the top, because no
  input at the top's ports reaches it.
