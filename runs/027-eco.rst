ECO after sign-off: seven faults at the ports
===============================================

Seven faults were found at the ports of the signed-off stop, six by driving
legal traffic and one in the RTL's reset structure. They are mended as one
ECO: the frozen RTL, bench and scripts stay as they were signed off, and the
RTL and bench changes are two patches in ``eco/`` that ``make`` applies to a
copy of the sources (``eco/eco.mk``). Both levels were laid out again from
that copy with the frozen flow and signed off by ``signoff/eco/``, whose
``[frozen]`` table holds ports, pins, pin order and outline to the frozen
final layouts. The changes and their reasons are listed in the
specification's section RTL freeze, and the review rows are E1 to E7.
Every layout stage ran at five threads in ``build/eco``.


Tests before and after the mends
--------------------------------

Each new case runs in the ECO's bench (``eco/bench.patch``) and was run on
the frozen RTL and on the patched copy.

==========================  ======================================  ===========================
Case (run)                  Frozen RTL                              ECO
==========================  ======================================  ===========================
local request under a       answered after 1,245 cycles (limit      51 cycles
flood (starvation)          400), 600 ring retries
local results under         1 of 20 within 200 cycles, longest      20 of 20, longest 24
copies on one bus           1,190
local results, both buses   0 of 20, longest 1,304                  20 of 20, longest 24
home under copies           0 ring reads taken, 997 to 1,000        124 taken, 0 retried
                            retried in 1,000 cycles
home during agent reset     0 of 39 reads within 300 cycles         39 of 39, longest 74
home, agent_out_ready low   0 of 39                                 39 of 39, longest 73
held snoop, local and       bounced snoop delivered out of order,   in order, consistent
bounced (backpressure)      single writer lost
bank order at agent_out     fails in reset_agent, reset_ring,       passes in every run
(every run)                 registers and backpressure
record staging (full_sets)  113 other records sent during one       at most 20 (limit 34),
                            record's wait (limit 34), longest 854   longest 172
home after a burst (burst)  32 of 365 requests finished 2,000       387 of 391, 11
                            cycles after it, 1,401 outstanding      outstanding
reset structure             27 endpoints (make                      none
(``make reset-structure``)  ``reset-structure-faults`` requires
                            the failure)
==========================  ======================================  ===========================

On the patched copy all 12 runs pass with 2,000 lookups per 1,000 cycles,
a lookup latency of 7 cycles and 1,600 full-set lookups per 1,000 cycles
without a dispatch retry, as before. The message model with a wrapping
lookup number fails on the frozen ordering rule at a 2- or 3-bit number and
passes with ordering by arrival (Protocol models, Findings).


Layout
------

The ECO adds 1,012 cells to the partition (26,461 at synthesis, PUT_ENTRIES
28) and 2,193 to the top (18,767, partitions as blocks), 1,725 of them in the
ring buses' queues of passed-on copies (806 flops and 126 clock gates).

===============================================  ===============================================
Try (top, six threads unless named)              Result
===============================================  ===============================================
the frozen flow as it is                         the floorplan sizes the strips from the cells,
                                                 so 11 and 16 rows (5 and 8 frozen) and a die
                                                 3.8 um taller. The staging buffer went to the
                                                 north strip, and after the hold stage the open
                                                 extractor read -102.5 ps at SS
                                                 (``u_local_result_arbiter.turn[0]`` to
                                                 ``u_staging.g_entry[2].stored[78]``, a 100 um
                                                 wire)
the frozen strips (``STRIP_ROWS``)               +16.7 ps setup, +8.8 ps hold; but the pin
                                                 placer moved 506 of the partition's 516 pins,
                                                 and sign-off's frozen check failed on them
pins put back from the frozen hand-off LEF       the partition matches on all 516 pins; 349 of
(``flow/common/keep_pins.tcl``), five threads    the top's came out 1 nm off by place_pin's
                                                 rounding (written in database units since).
                                                 The hold stage added 169 buffers for 90
                                                 endpoints (-35.3 ps at FF on the open
                                                 extractor, +12.6 ps on the layout tool's), and
                                                 sign-off found two pins over the slew limit on
                                                 a net that a hold buffer had joined
final pins, slew repair after the hold repair    before the hold stage the open extractor read
                                                 -26.5 ps of setup at SS where the layout tool
                                                 read +16.1 ps, so the stage now repairs setup
                                                 first (one cell resized, +13.7 ps), then hold
                                                 (36 buffers) and slew (two nets), and routes
                                                 clean in one call
the same with a 25% slew margin                  138 nets repaired, 123 buffers added, 2,141
                                                 router violations after four calls: dropped
===============================================  ===============================================

Every flow change is inert for the frozen levels: their floorplan, hold and
final DEFs were rebuilt and are byte-identical to the signed-off ones.


Sign-off
--------

``signoff run --record`` with ``signoff/eco/``, the partition first, on
the final layouts of both levels:

==========================  ======================  ======================
Figure                      ``filter_bank``         ``skua_rs``
==========================  ======================  ======================
verdict                     SIGNOFF OPEN (28        SIGNOFF FAIL (27
                            passed, open: mutants)  passed, failed: clocks;
                                                    open: electrical,
                                                    levels)
setup, SS / TT / FF         +105.4 / +156.1 /       +8.3 / +138.1 / +175.8 ps
                            +179.6 ps
hold, SS / TT / FF          +28.1 / +21.5 /         +23.9 / +16.0 / +9.9 ps
                            +14.5 ps
frozen (ports, pins, pin    pass                    pass
order, outline)
mutants, all / control      24 of 30 / 19 of 20     28 of 30 / 20 of 20
coverage, lines / branches  99.5% / 99.0%           99.3% / 99.0%
clock insertion / skew      205.9 / 28.0 ps         393.3 / 87.8 ps
IR drop                     0.28% (2.0 mV)          1.57% (11.0 mV)
power                       38.0 mW                 192.7 mW with partitions
cells at synthesis          26,461 (25,449 frozen)  18,767 (16,574 frozen)
==========================  ======================  ======================

The top fails ``clocks``: its ring port registers spread 66.3 ps at SS
(at most 47.2) and 117 ps of clock slew at TT reach 342 of 7,080 clock pins
(at most 60), worst ``u_cw_bus.out_flit[92]/CLK``, where the port-register
balance (``flow/skua_rs/port_balance.tcl``) drives 33 ring bus registers from
one ``BUFx2``. Both are listed in ``signoff/pending`` since that run, which
makes the check open on the next one. ``levels`` is open because the
partition's own run is. The top's slew miss is on two 86 um nets that run from the north strip down
the vertical channel past the register files, driven by an ``INVx4`` and a
``BUFx2`` (``rebuffer566`` to ``rebuffer563``, ``load_slew10057`` to
``load_slew1905``). The hold stage's own count, on an extraction made as
sign-off's is, found two other nets over the limit and repaired them, but not
these.

Of the own scripts, the four-state reset check (both levels), the reset
structure check, the scan shift simulation of both levels and the strip check
of the top pass on the ECO.


Left open
---------

- The partition's mutants: 24 of 30 caught against 26. The survivors are PUT
  forwarding of the own-stop bits from entries 12, 15, 16 and 25 while the
  local port is blocked (``bank_put.sv`` ``way_local``, ``forward_select``,
  ``forward_local``), the blocked flag's release (``bank_result.sv``
  ``local_blocked``, control), and two that survived before the ECO (a
  staged-record corner in ``read_owed`` and the sharers gate of entry 27). A
  case that kept a bank busy while blocked caught one more (25 of 30) on a
  single random draw and took the bench to 38 s of its 40, so it was not
  taken.
- The top's clock tree: port-register spread and clock slew above. The
  port-register balance was built for the frozen netlist and not tuned to
  the ECO's.
- The top's slew miss above, 2 pins.
- Not run on the ECO: flat timing through the hierarchy, the clock skew and
  port-register check, RC correlation, stage margins, the hold-buffer
  classes, and the hand-off views and their check. The ECO's release bars
  were not run.
- The message model checks the ordering by arrival with a wrapping number
  of two values; more values took over five minutes and are left out
  (models, what the models leave out).
