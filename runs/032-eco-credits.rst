ECO, third change: own requests and lookup credits, and the order of banks on a bus
===================================================================================

Two more faults were found at the ports of the ECO of runs 029 and 030. Eight
requests of the own agent that waited for a blocked local port held every
lookup credit of their bank, and the dispatch then retried every request of
another stop for that bank. A bank flit that found room in the staging buffer
was passed on behind the flits of other banks of its group of homes for as
long as the group's flits kept coming, after an agent stall and under the
agent's own reads of other homes. The first is mended by a third RTL patch
(``eco/rtl3.patch``), which changes the top's dispatch only. The second is not
mended: every design tried either did not fit the frozen top or missed the
bench's bound, as below. The bench patch ``eco/bench5.patch`` adds the tests
of both. Both levels were laid out again at five threads in a fresh build
folder on a new machine, the partition byte for byte as run 029's, and signed
off by ``signoff/eco/``.


Credits of own requests
-----------------------

A local request now takes a lookup credit only when one more stays for the
ring (two free, or three with a ring request to its bank in the same cycle),
so requests of the own stop hold at most seven of a bank's eight. A cycle in
which the bank's local result buffer at the top is full does not count toward
the 16 refused cycles after which the request goes first, and the request does
not go first in it, since the own requests queued in the bank may then wait
for the agent with credits that no ring request would free. The partition is
unchanged. The pipeline model's dispatch takes any request while a credit is
free, which covers the new rule, so the model is unchanged.

Seed 1, ``+test=backpressure`` (eight own requests case), on the ECO of run
030 and with the third change:

==========================================  =========================  ======================
Case                                        ECO of run 030             with the change
==========================================  =========================  ======================
eight ``READ_SHARED`` of the agent behind   0 of 20 reads of other     20 of 20, 19 dispatch
the blocked port, agent reset               stops granted in 2,000     retries
                                            cycles, 384 dispatch
                                            retries
the same with ``agent_out_ready`` low       0 of 20, 384 retries       20 of 20, 19 retries
one ``READ_SHARED`` (the run 029 case),     20 of 20                   20 of 20
both ways
==========================================  =========================  ======================

The counter carry of ``+test=registers`` relied on own requests holding every
lookup credit of their banks, which retried every home request: it reached
2\ :sup:`16` retries in 33 rounds of 1,000 cycles and now needs 50, so the
bench allows 64. The run now takes 70 s in Verilator (7 s before), and the
partition's sign-off notes that its runs took 113 s in all against the 40 s
it advises.


Order of banks on a bus
-----------------------

The ``bank_order`` run is the fault's two inputs: grants of the 124 banks of
the other homes in turn after a stall of 300 agent cycles, and the agent
reading 600 lines of other homes with 0.6 requests a cycle. It is not among
the twelve runs of sign-off, and ``make bank-order`` runs it. On the ECO it
fails as before (seed 1, simulator):

- grants in a quarter of the slots: 405 of 405 offered passed on in the
  2,000 cycles from 1,000 after the stall, none before it;
- in half of the slots: 978 passed on;
- the agent's reads: 545 grants (bound 645, 90% of the frozen RTL's 716),
  978 copies taken and 1,183 passed on.

Designs tried, each synthesized and laid out from the ECO's RTL with only
``ring_bus.sv`` changed (the top of run 030 has 18,903 cells; synthesis
counts below):

======================================  =======  ====================================  ==================================
Ring bus order state                    cells    layout                                bench, seed 1
======================================  =======  ====================================  ==================================
a chain of positions for each bank: a   24,212   placement refused: the top-level      simulator: both inputs pass (101
7-bit bank register, first and last              region's cells take 116.6% of its     of 1,330 passed on); Verilator:
flags and a comparator at every                  rows                                  174 of 1,338 (13%)
position, 128 bank flags
four lists lent to one bank each and    19,940   top-level region 88.0%; global        fails: 1,183 passed on after the
the four group lists                             routing 2,215 edges short             stall, 1,198 in the reads
marks of the banks passed on in the     22,366   top-level 83% with the side regions   simulator: 105 of 1,276 (8.2%);
last two circulations (128 a bus) and            at 0.65 density; 6,123 gcell edges    Verilator 117 to 138 on seeds 1 to
16 group lists                                   short after global routing's repair   3 (8.9% to 10.5%)
the same with 64 marks a bus            20,859   not laid out                          not run
64 marks a bus and the four group       19,963   side regions at 0.65: 33,634 router   simulator: 115 of 1,322 (8.7%),
lists, a mark counting only while its            violations after 8 rounds, -216.8 ps  other seeds 12.5% and 15.8%;
group's list is not empty                        at SS after global route; at 0.55:    Verilator: 355 of 1,334 (26.6%)
                                                 4,273 gcell edges short of free
                                                 tracks at the first global route,
                                                 stopped
======================================  =======  ====================================  ==================================

The top of run 030 routes with little room at the crossing of the channels,
where the ring buses' order logic sits (run 029 found four lists the largest
that routes). Every design that lets a bank flit wait only for its own bank
needs a bank name for each position or a mark for each bank, and adds 150 um2
or more of cells to the top, which no layout here routed. The marks in the side
regions moved the congestion rather than removing it. Even exact order per
bank passes on 13% of the copies of the agent's reads in Verilator, against
the bound of one in ten, because a bank's results under that traffic come less
than a circulation apart after a pass more often than the bound allows. The
fault stays open, with ``bank_order`` failing, and the ECO's ring buses are
run 029's.


Layout and sign-off
-------------------

The top was laid out again from the patched copy with the frozen outline and
pins; the partition's stages came out byte for byte as run 029's, and its
hand-off views equal the committed ones. The top routed with 464 router
violations after the route stage, mended by the eco and hold stages (0 at
the end), and the final stage's own timing read +10.1 ps setup at SS and
+7.2 ps hold at FF.

``signoff run --record`` with ``signoff/eco/``, the partition first, then the
same with ``--release``:

==========================  ========================  ========================
Figure                      ``filter_bank``           ``skua_rs``
==========================  ========================  ========================
verdict                     SIGNOFF PASS (30 passed), SIGNOFF PASS (31 passed),
                            and with ``--release``    and with ``--release``
setup, SS / TT / FF         +100.1 / +151.8 / +175.3  +21.7 / +146.2 / +200.2
                            ps                        ps
hold, SS / TT / FF          +31.8 / +22.3 / +13.7 ps  +28.5 / +18.2 / +8.3 ps
worst slew / clock slew     (as run 029)              0.3195 ns (limit 0.32) /
                                                      58.8 ps at TT (limit 60)
ring port registers                                   24.1 ps at SS
mutants, all / control      27 of 30 / 19 of 20       28 of 30 / 19 of 20
coverage, lines / branches  99.5% / 98.0%             99.3% / 98.5%
IR drop / power             0.48% / 38.1 mW           1.57% / 192.3 mW
synthesis cells             26,706                    18,927
bench runs                  113 s in all              114 s in all
==========================  ========================  ========================

The top's surviving mutants are run 030's three: ``bank_registers.sv:62``,
``clock_gate.sv:8`` and ``filter_bank.sv:207``.

Own scripts on run 032's layouts:

===============================  ==========================================  ========
Script                           Result                                      Verdict
===============================  ==========================================  ========
``make eco-scan-check-*``        every flop on a chain at both levels        pass
``make eco-strips-check``        the top's M6 stays in the strips            pass
``make eco-clock-skew``          insertion 382.0 to 442.2 ps, skew 60.2 ps,  pass
                                 port registers 24.2 ps
``make eco-reset-structure``     and its bad inputs                          pass
``make eco-hold-buffers``        1,936 (partition), 1,739 (top), 142 of      done
                                 them from the top's hold stage
``make eco-flat-timing``         setup +21.0 ps (SS), hold -0.1 ps (FF) in   miss
                                 both modes at the ``scan_out[1]`` port
                                 against the chain register it feeds
``make eco-rc-correlation-*``    43.0% (partition) and 37.0% (top) of        miss
                                 judged nets within 10% (target 90%)
``make eco-stage-margins-*``     partition 0 / 0; top 21 endpoints over at   miss
                                 placement and 22 after the tree, worst
                                 ``u_ring_to_agent_queue.u_write_pointer``
                                 (386.3 ps against 280 ps)
``make eco-handoff-check``       0.0 ps from sign-off's slack at both        pass
                                 levels, every mode and corner (24 figures)
===============================  ==========================================  ========

The rows of ``signoff/pending`` for the ECO give these figures.


Left open
---------

- The order of banks on a bus, as above: ``bank_order`` fails and is not
  among the runs of sign-off.
- Flat timing's hold at ``scan_out[1]`` (-0.1 ps at FF), RC correlation at
  both levels and the top's stage margins, as above.
- The bench's runs take 114 s in all, against the 40 s that sign-off
  advises for its gate simulation and mutants.
- The full-set seed sweep (run 031) was not repeated on this ECO; its
  seed 1 window takes 1,600 lookups without a retry here too.
