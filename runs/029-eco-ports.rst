ECO, second change: copies after a stall, and a blocked local port
====================================================================

Three faults were found at the ports of the ECO of run 028. After a stall of
the agent, the ring buses passed on every copy for as long as copies kept
coming. A staged eviction record that owed its ``BACK_INV`` to a blocked local
port held the staging register, and an own request waiting for that port
held up its bank's lookup queue. The mends are a second RTL patch
(``eco/rtl2.patch``) and three bench patches (``eco/bench2.patch`` to
``eco/bench4.patch``), applied after the first ECO's patches. Both levels were
laid out again from the patched copy with the frozen outline and pins, and
signed off by ``signoff/eco/``. The specification's section RTL freeze lists
the changes and their reasons. Every layout stage ran at five threads in a
fresh build folder on a new machine.


Tests before and after the mends
--------------------------------

Seed 1 in the simulator, with ``+verbose``, on the ECO of run 028 with the new
bench and on the ECO with ``eco/rtl2.patch``. The three cases run first in the
``burst`` and ``backpressure`` runs, since the bench has its twelve runs.

=============================  ===================================  ==============================
Case                           ECO of run 028                       with the mends
=============================  ===================================  ==============================
copies in 25% of the slots,    405 passed on with room, 401 taken   0 passed on, 495 taken of 495
2,000 cycles from 1,000 after
a stall of 300 agent cycles
the same at 50%                978 passed on, 496 taken of 490      0 passed on, 1,007 taken of
                                                                    1,006
31 stops sending to the agent  694 taken of 993, 1,498 passed on,   1,012 taken of 985, 33 passed
and reading the home, 2,000    223 of 346 requests finished, 92     on, 351 of 352 finished, 21
cycles                         of 124 slots full                    slots full
blocked record: 25             19 granted, 0 ``BACK_INV`` sent,     25 granted, 25 sent, 0 retries
allocations in 2,000 cycles    151 bank retries
of an agent reset
blocked own request: 20 reads  0 granted, 305 dispatch retries      20 granted, 0 retries
of other stops, agent reset
the same, ``agent_out_ready``  0 granted, 310 retries               20 granted, 0 retries
low
=============================  ===================================  ==============================

The copy cases send ``SNOOP_ACK`` and undefined opcodes, which no bank sends,
so they need no order. A stream of a bank's flits to one core pair that keeps
coming less than a circulation apart cannot go back to taking them on arrival
without storage to reorder them, and the bench has no such case. The bench's
model now gives the own stop's lookups the counts that the ring numbers leave
free, because an own request takes its number when it issues, and the counter
carry fills every lookup queue with own requests to reach 2\ :sup:`16` home
retries. All twelve runs pass with 2,000 lookups per 1,000 cycles, a latency
of 7 cycles and 1,600 full-set lookups per 1,000 cycles without a retry.


Ring bus lists and the top's routing
------------------------------------

The order now applies to the flits that banks send, one list of slot positions
for each group of homes. Four layouts of the top were needed to find a size
that the channel holding the ring buses can route:

=====================================  ================  ==============  ==================
Ring bus order state                   global route,     setup at SS     detailed routing
                                       edges short       after repair
=====================================  ================  ==============  ==================
one list per home, permission from     not read          -47.1 ps        not run
the ingress register
one list per home, permission          3,656             -250.4 ps       not run
registered from the port's flit
eight lists, a first flag per          1,293             +3.1 ps         16,685 violations
position                                                                 left
four lists with first and last         127               +26.2 ps        clean
registers
frozen top, for comparison             265               +34.4 ps        clean
=====================================  ================  ==============  ==================

The first layout's worst path ran from a home bit of the clockwise ingress
register through the list flags to a staging entry's clock gate. Registering
the permission from the port's flit made 16 more ring port registers and
moved the lists' logic toward the ports, which crowded the crossing of the
channels. With four lists the ring buses hold 826 flops each at synthesis and
their state about as many registers as run 028's single queue.

Three flow faults were met on the way, each mended in the flow and checked on
the frozen levels, whose stage DEFs all came out byte-identical:

- Repair rebuilt the logic at the last flop of the ``clk_agent`` chain and fed
  ``scan_out[4]`` round its scan-out buffer, so the scan reorder found two
  chain ends. The ECO's top now marks each scan-out net do-not-touch
  (``SCAN_OUT_FIXED``).
- The port-register balance named a buffer after destroying it, and with a
  spread of 12.9 ps against its 12 ps target it delayed 195 registers by a
  whole buffer (19.8 ps after). It now stops once the registers span twice
  the target.
- The ECO partition's scan-enable pins of ``u_compare.record_last`` broke the
  0.32 ns slew limit (25 pins, 0.3385 ns at SS): a ``BUFx12f`` drove 64 of
  them over 54 by 33 um, and the functional SDC's case analysis hides that net
  from repair. With ``GRT_DESIGN_MARGIN`` the partition's global-route stage
  repairs with scan_en free and 30% of the slew and load limits in hand (8
  buffers on 4 nets), and the slew check passes.


Mutants
-------

Two cases were added for survivors: a record released from staging at PUT
entry 0 (``backpressure``), and rows written behind a draining row of bank 3
(``full_sets``). They catch the partition's ``bank_put.sv:198``
(``staging_release`` stuck at 0 for entry 0) and the top's ``bank_put.sv:122``
(a drain enable of entry 8).

The partition's other new control survivor, ``bank_put.sv:199`` (the release
condition inverted for entry 27), and the three partition survivors of run
028 need a row or record in PUT entries 25 to 27. Records are capped at 20,
each lookup in flight holds two free entries, and rows drain in every cycle
without a lookup read, so no run of the bench filled the table past entry 24.
``bank_put.sv:440`` (``read_select[3]`` stuck at 1 in ``read_owed``) adds the
local bit to a record as it is staged, which is already set when the record
lists the own stop and is cleared a cycle later otherwise, so no output was
seen to change. At the top, ``filter_bank.sv:207`` changes only a request on
lane 1 with lane 0 empty, which the dispatch never sends, and
``bank_registers.sv:62`` is bit 19 of a lookup counter.


Sign-off
--------

``signoff run --record`` with ``signoff/eco/``, the partition first, each
after its hand-off views were built and copied to ``views/eco/``:

==========================  ======================================
Figure                      ``filter_bank``
==========================  ======================================
verdict                     SIGNOFF PASS (30 passed), and SIGNOFF
                            PASS with ``--release`` (31 passed)
setup, SS / TT / FF         +100.1 / +151.8 / +175.3 ps
hold, SS / TT / FF          +31.8 / +22.3 / +13.7 ps
frozen (ports, pins, pin    pass
order, outline)
mutants, all / control      27 of 30 / 19 of 20
coverage, lines / branches  99.5% / 98.0%
clock skew / port skew      20.3 / 10.8 ps
IR drop                     0.48% (3.4 mV)
power                       38.1 mW
==========================  ======================================

The top's sign-off (``build/eco/signoff/skua_rs``) was still running when this
record was written. Its finished checks:

- setup +31.6 / +161.6 / +205.6 ps and hold +22.2 / +13.7 / +4.7 ps at SS,
  TT and FF in the functional mode; slack, corners, clocks, sdc, crossings,
  equivalence, LVS, routing, power, IR drop, gate simulation, bench and
  coverage pass, and the frozen check holds ports, pins, pin order and
  outline;
- electrical fails: 2 pins over the 0.32 ns slew limit at SS,
  ``u_ring_to_agent_queue.write_stored[5]$_DFF_P_/D`` at 0.3746 ns and
  ``remap3304/A`` at 0.3248 ns (1 pin at TT, 0.3342 ns). Both lie on nets
  that the final stage routed again among the 1,584 nets round the hold
  stage's 11 router violations; the final stage repairs no slew after that
  routing.

The drc and mutant checks of the top had not finished, so the top is not
signed off on run 029, and its release bars were not run.


Left open
---------

- The top: the two slew pins above, and the drc and mutant verdicts.
- Own scripts on run 029's layouts: only the reset structure check was run
  (it passes, after its evaluator learnt ``$demux``). Flat timing, the clock
  check through the hierarchy, RC correlation, stage margins, hold buffers
  and the hand-off check were not run, and the rows of ``signoff/pending``
  still give run 028's figures.
- Mutants in PUT entries 25 to 27, ``bank_put.sv:440`` and the top's
  ``filter_bank.sv:207`` and ``bank_registers.sv:62`` survive, as above.
- A bank's flits that keep coming less than a circulation apart after a
  stall each make one extra circulation, and once all eight lookup credits
  of a bank are held by waiting own requests the dispatch retries other
  stops (specification, lookup queue and issue). A queue that holds only
  such requests moves its head every cycle.

The top's slew failure is mended in run 030 (``runs/030-eco-top-slew.rst``),
which also ran the own scripts above on both levels.
