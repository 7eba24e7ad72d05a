Hold stage at the top, and the final layouts
============================================

Run 024's top missed hold at FF by 2.2 ps at sign-off, and its build folder
was lost with the machine it ran on. This run rebuilds both levels from the
committed files on a new machine, finds why the top's routed repair missed
what sign-off saw, adds a hold stage to the top's flow after its eco stage,
and signs off both levels on the result. Every layout stage ran at five
threads (the Makefile's default), in ``build/`` linked to a fresh folder.


Rebuild of run 024
------------------

``make filter_bank-final`` and ``make skua_rs-final`` from commit d1b0a32
(the last of run 024) on an empty build folder:

- The partition came out as in run 024: its hand-off views, rebuilt with
  ``make handoff-views-filter_bank``, equal the committed ones byte for byte
  (all ten files), and its sign-off (``signoff run --record``) gives every
  figure of run 024's, SIGNOFF PASS with 29 items passed.
- The top's eco stage read the same timing as run 024's (setup +74.0 ps at
  SS, hold +11.7 ps at FF on the flow's extraction), and sign-off's slack
  group (``signoff run --only slack``) gave run 024's figures: setup
  +71.0 ps at SS, hold -2.243 ps at FF in both modes on three of 13,092
  endpoints, worst ``u_home_dispatch.lookup_request1[141]`` to
  ``u_agent_to_ring_queue.head_flit[1]/SI``.


Why the routed repair missed it
-------------------------------

The eco stage's repair (``repair_routed`` in ``tools/routed_repair.tcl``)
times the routes on the layout tool's own quick extraction. On it the worst
hold at FF was +11.7 ps, under the repair's 20 ps margin; the repair's hold
round did not gain enough to be kept, and was undone. Sign-off extracts
afresh in the open OpenROAD, whose extraction gave a median 12% less
capacitance per net than the layout tool's on the same layout (run 023).

The same routed top was loaded in the layout tool with sign-off's own
extraction (``parasitics/FF.spef`` of the slack run) read for both corners,
the functional SDC and ``scan_en`` left free:

=====================================================  ==========
Hold at FF on sign-off's extraction, in the layout      Endpoints
tool's timer
=====================================================  ==========
under 0 ps (worst -7.5 ps)                              6
under 5 ps                                              11
under 10 ps                                             23
under 15 ps                                             450
under 20 ps                                             4,341
=====================================================  ==========

The scan link that sign-off failed read -2.2 ps there too, as in sign-off.
The worst endpoint, ``u_ring_to_agent_queue.write_stored[38]/D`` from
``u_ring_to_agent_queue.u_staging.g_entry[2].stored[38]`` (-7.5 ps), is the
path that flat timing through the hierarchy failed on run 024; sign-off's own
timer did not count it among its three misses. Timed on an extraction made as sign-off's
is, the layout tool sees what sign-off and flat timing see.


The hold stage
--------------

``flow/skua_rs/hold.tcl`` runs after the eco stage, on
``build/skua_rs/eco.spef``: the eco stage's DEF extracted as the hand-off's
extraction is (``flow/common/handoff_extract.tcl``: the open OpenROAD, the
kit's rules, the platform's via resistances). It reads that extraction for
both corners, leaves ``scan_en`` free so that scan inputs are timed, and
repairs hold at FF to 10 ps on the endpoints under it alone
(``tools/hold_repair.tcl``). The margin covers the 5.3 ps by which flat
timing read hold inside the top worse than the top's sign-off, and the new
buffers' wires, which are estimated until they are routed. The new buffers
are placed with four free sites on each side, every other cell locked, and
the router is called again while violations are left (up to four calls).
The finishing stage starts from it.

===========================================  ==========================
Try                                          Result
===========================================  ==========================
repair to 10 ps, the repair's default        1,175 buffers and 72 cells
padding of ends that meet the margin         resized for 23 endpoints;
                                             stopped before routing
repair of the ends under 10 ps alone, the    33 buffers, none resized;
buffers left where the repair put them       11, 6, 1 and 1 router
                                             violations after four calls
                                             (a short on M3 at 129.2,
                                             237.3 um)
the same, with four free sites beside each   33 buffers, moved up to
new buffer and every other cell locked       3.1 um; 14 and then 0
                                             violations after two calls
===========================================  ==========================

Without the padding, 14 of the 33 buffers (two on each of the
``write_stored`` paths) stood within 2 um of each other in the vertical
channel, beside the eco stage's own hold buffers, where the short stayed.
The stage took 7.7 minutes. The flow's own extraction of the result reads
+41.3 ps of setup at SS and +11.7 ps of hold at FF; it does not see the
buffers' gain, since on it those endpoints already had it. A second build
of the stage from the committed scripts gave the same DEF.


Sign-off
--------

``signoff run --record`` on the final layouts gave SIGNOFF PASS at the
partition (29 items passed; N/A: frozen, antenna, levels, faults, record),
with every figure of run 024's. The top's first recording run passed 29
checks and failed ``levels``: the partition's GDS had been streamed again,
the same layout with a new date, after the partition's run had judged the
earlier file (the finishing script had changed, so its stage ran again).
Without that run the top counted no partition power (39.1 mW). The
partition was then signed off again with ``--release`` on the GDS as it
stands (SIGNOFF PASS, 30 passed; N/A: frozen, antenna, levels, faults), and
the top's second recording run gave SIGNOFF PASS with 30 items passed (N/A:
frozen, antenna, faults, record) and 191.5 mW with its partitions. The top's
release run (``--release``, after the record) gave SIGNOFF PASS with 31
items passed (N/A: frozen, antenna, faults), its record check comparing 21
figures, and ``release: true`` with no check left out at both levels.
Figures in ps unless named:

=======================================  ===============  ===============
Figure                                   filter_bank      skua_rs
=======================================  ===============  ===============
setup, functional, SS / TT / FF          +72.5 / +127.3   +72.3 / +177.7
                                         / +154.2         / +230.4
setup, shift, SS                         +9,129.5         +213.5
hold, SS / TT / FF (both modes)          +37.0 / +23.0    +28.7 / +15.8
                                         / +14.3          / +10.8
clock latency / skew (own registers)     245.3 / 36.1     424.8 / 92.0
port registers (sign-off's measure)      9.0              9.3
clock slew at typical                    36.0             38.2
IR drop                                  0.49%            1.57%
power (mW)                               38.09            191.5 with the
                                                          partitions, 39.1
                                                          of its own
cell area (um2)                          5,037.8          3,903.1
wire length (mm)                         318.7            477.6
router violations, DRC                   0, 0             0, 0
mutants, all / control                   93% / 100%       90% / 95%
lines / branches covered                 99.4% / 98.9%    99.2% / 98.8%
=======================================  ===============  ===============

The top's shift setup is its port budgets' (the chain's own links have the
10 ns shift period). Surviving mutants: at the partition ``clock_gate.sv:8``
(a sharers gate's clock stuck at 0) and ``bank_put.sv:393``
(``read_select`` stuck at 1 in ``read_owed``); at the top
``bank_registers.sv:62`` (a lookup counter's bit 19 stuck at 0),
``clock_gate.sv:8`` (``scan_en`` inverted at a gate's SE pin),
``reset_sync.sv:12`` (the ring-to-register synchronizer's first stage never
reset) and, among the control mutants, ``filter_bank.sv:188``. The last two
are proved unable to change the top's ports (``make mutant-proofs``); the
other four have no test that catches them.


Own checks
----------

Run on the final layouts with ``ANALYSIS_RUN=026`` (the partition's are
those of run 024, whose layout is the same):

- Flat timing through the hierarchy (``make flat-timing``): PASS, setup
  +65.6 ps at SS in the functional mode (+213.4 ps in shift), hold +10.7 ps
  at FF in both modes (-7.5 ps on run 024).
- Ring clock through the hierarchy (``make clock-skew``): PASS, insertion
  412.8 to 504.8 ps, skew 92.0 ps, trunk 195.6 to 220.9 ps, partitions up
  to 254.9 ps with 36.2 ps of skew inside, ring port registers 7.6 ps from
  their mean of 424.8 ps; ``clk_agent`` 140.1 to 163.8 ps, its port
  registers 16.2 ps from their mean.
- Stage margins (``make stage-margins-skua_rs``): FAIL, 17 endpoints over at
  placement and 2 after the tree (15 and 0 on run 024). The placement misses
  are 16 register file inputs in ``clk_agent`` (worst 288.8 ps at
  ``u_ring_to_agent_queue.g_regfile[1].u_regfile.u_macro/raddr_in[2]``,
  against 230 ps) and ``u_agent_to_ring_queue.head_flit[102]/D`` (283.7 ps
  against 280 ps). After the tree, ``head_flit[102]/D`` loses 265.8 ps and
  ``head_flit[100]/D`` 250.6 ps against 245 ps; 236.6 ps of the first is
  wire. Both start at ``u_agent_to_ring_queue.g_regfile[1]``'s read clock,
  and the net from its ``rdata_out[38]`` to ``head_flit[102]`` went from
  54.6 ps of wire delay at SS on the eco stage's routes to 254.7 ps on the
  hold stage's: the hold stage's routing drew 44 nets over 10 um longer
  than the eco stage had (up to 92 um, most of them the register files'
  read data) round the congestion where its buffers stand. Both endpoints
  keep 334 ps or more of setup slack.
- RC correlation (``make rc-correlation-skua_rs``): FAIL, 36.0% of judged
  nets within 10% (36.6% on run 024), layer mix within 10% on 66.4%, guides
  1.19 times the drawn wire at the median; the refit on these layouts moves
  M7 resistance by +11.0%, M2 by +9.4% and the vias by -10.8%
  (``tables/rc/skua_rs/refit.tcl``).
- Hold buffers (``make hold-buffers-skua_rs``): 2,732 at the top, 33 of them
  from the hold stage (22 on register-to-register paths, 6 on scan links, 4
  at output ports, 1 other), in ``tables/hold/skua_rs/classes.tsv``.
- The scan shift simulation of both levels (``make scan-check-<level>``),
  the four-state reset check, the strip check, the floorplan checks of both
  levels, the cell-list check and the mutant proofs pass. The hand-off check
  (``make handoff-check``) reproduces sign-off's slack to 0.0 ps at every
  mode and corner of both levels (24 figures).


Clean rebuild
-------------

A new clone of commit 9185744 (the flow of 446aa36 with run 026's views
and sign-off record) was given an empty build folder, and ``make signoff``
ran once in it at five threads (1 h 56 min), beside this run's release runs:

- The final DEFs of both levels, and the top's hold stage DEF, came out
  byte-identical to this run's.
- Sign-off: SIGNOFF PASS at both levels (29 and 30 items passed; N/A lock,
  since a clean checkout holds no locked limits to compare). All 98 figures
  of the partition's report and all 113 of the top's equal this run's,
  apart from the simulators' run time.
- Own checks: flat timing and the clock tree pass with this record's
  figures; RC correlation 43.1% and 36.0%; stage margins 0 / 0 at the
  partition and 17 / 2 at the top; hold-buffer classes equal to
  ``tables/hold/``; the floorplan, strip, scan shift, reset and cell-list
  checks pass; the strip coupling study (``make strip-coupling``) bounds
  the worst slack with the coupling at +62.1 ps setup and +10.8 ps hold at
  the top and +69.6 and +14.4 ps at the partition; every fault target was
  caught; the hand-off check agreed with sign-off to 0.0 ps.
- ``make signoff`` ended with a failure on ``rc-correlation-filter_bank``,
  ``rc-correlation-skua_rs`` and ``stage-margins-skua_rs``, the listed
  misses.


Not done
--------

- RC correlation misses its target at both levels (43.1% at the partition,
  36.0% at the top, against 90%), and neither layer table is a fixed point.
  No further attempt was made in this run.
- The top's stage margins miss: 17 endpoints at placement and 2 after the
  tree. The two after the tree come from the hold stage's own routing; a
  hold repair that places its buffers away from the channel's congestion,
  or that routes the register files' read data first, was not tried.
- Four surviving mutants have no test that catches them (see Sign-off).
- The hold stage's margin (10 ps) and padding (four sites) were set from
  this run's data alone; no other value was tried.
