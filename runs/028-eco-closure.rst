ECO closure: the top's port-register balance and the partition's bench
======================================================================

Run 027 left the ECO open at both levels. The partition's bench caught 24 of
30 mutants against 26, and the top failed sign-off's clock checks with two
pins over the slew limit. This run rebuilds the frozen and the ECO layouts
on a new machine, changes how the top's tree stage balances the ring port
registers, adds a case to the ECO bench, and signs off both ECO levels.
Every layout stage ran at five threads, in ``build/`` linked to a fresh
folder.


Rebuild
-------

``make skua_rs-final`` and ``make eco-filter_bank-final`` from f0aa598 on an
empty build folder. The ECO partition came out as in run 027: its picture is
pixel for pixel the committed one, and its sign-off gives run 027's setup and
hold at every corner.


Port-register balance
---------------------

The tree stage's balance (``flow/skua_rs/port_balance.tcl``) could only delay
registers. On the ECO's placement the tree put one leaf of 12 clockwise slot
registers 25 ps after the other 464 ring port registers:

.. code-block:: text

   cts: 476 ring port registers, 390.2 to 419.8 ps, mean 394.4, spread 25.3 ps
   cts: round 0 delays 464 ring port registers on 17 leaf nets

So 464 registers went behind ``BUFx2`` buffers, up to 33 on one. The tree
stage's estimate then read 9.6 ps of spread, but sign-off read 66.3 ps at SS
and 117 ps of clock slew at TT. A leaf buffer whose port registers come more
than the target after the mean is now fed from the net above its parent
buffer, and only then are early registers delayed:

.. code-block:: text

   cts: clkbuf_leaf_86_clk_ring_root_net fed from clknet_6_16_0_clk_ring_root_net, above clkbuf_7_15__f_clk_ring_root_net
   cts: 476 ring port registers, 386.6 to 398.9 ps, mean 393.6, spread 7.0 ps

With no buffer added, the tree's hold before repair at SS went from -120.7 to
-39.5 ps, and the top ends with 1,626 hold buffers (``make eco-hold-buffers``).
The frozen top's spread is 6.5 ps at round 0, so the balance does nothing
there. Its trial and tree stages were run again with the new script and their
DEFs are byte-identical to the ones before, so no later stage ran.

==================================  ======================  ======================
Top, sign-off                       run 027                 run 028
==================================  ======================  ======================
ring port registers from the mean   66.3 ps (354 of 485     13.7 ps (0 over)
at SS (at most 47.2)                over)
clock slew at TT (at most 60 ps)    117 ps (342 of 7,080    36.7 ps
                                    pins over)
pins over the 0.32 ns slew limit    2 (0.413 ns worst)      0 (0.3184 ns worst)
setup SS / hold FF                  +8.3 / +9.9 ps          +21.7 / +9.1 ps
cell area                           4,458.9 um2             4,287.5 um2
==================================  ======================  ======================

The two slew misses of run 027 went away with the tree change, and the hold
stage added no slew repair that the router could not take. The worst pin,
``_21629_/Y`` at 0.3184 ns against 0.32 at SS, passes by 1.6 ps, which is the
smallest margin of any figure in this run.


Bench
-----

The starvation run got a seventh case. With the agent held in reset, three
snoops block the local port of bank 1, and 16 ring reads in pairs must still
take 7 cycles from ingress to egress. Then each of 20 rounds keeps one more
record open behind a held acknowledgement and sends a hit of way 6, whose row
lands in the PUT entry above the records, and one cycle later a shared read of
way 7, which must be answered from the table and not retried. Both lines are
read unique after the release. On the frozen RTL the case fails at once,
because the bank stops answering ring reads while its local port is full.

=========================  ==============  ==============
Mutants                    run 027         run 028
=========================  ==============  ==============
partition, all (at least   24 of 30        27 of 30
85%)
partition, control         19 of 20        20 of 20
top, all                   28 of 30        28 of 30
top, control               20 of 20        20 of 20
=========================  ==============  ==============

The case catches the PUT forwarding of entries 12, 15 and 16 and the release
of the blocked flag. The starvation run simulates 32 us instead of 24 us, and took
5.1 s of wall time in the partition's recorded sign-off run. The longest run
there was ``registers`` at 7.8 s, against the limit of 40. Three partition mutants
survive:

- ``bank_put.sv:435``, ``read_select[3]`` stuck at 1 in ``read_owed``: a record
  that owes the local port already has the bit set, and otherwise the extra
  bit clears at the next edge without sending a flit. No output was seen to
  change, and the mutant was not proved equivalent.
- ``bank_put.sv:282``, ``way_local[50]`` inverted (PUT entry 25), and
  ``clock_gate.sv:8``, the sharers gate of entry 27: records are capped at 20,
  and the lookup reservation and the three credits per ring port keep about
  four rows above them, so no row was seen above entry 24.

The bench cannot see which PUT entry a row takes, and ``PUT_USAGE`` only
confirms the record count before each round. The placement at entries 1 to
20 was seen with a probe that is not in the bench, so a change of ring or
dispatch timing could move the rows without a check failing. The latency
check needs at least one pair of reads to issue back to back on the
counterclockwise bus, where the copies that fill the agent's queue also
circulate.


Sign-off
--------

``signoff run --record`` with ``signoff/eco/``, the partition first:

==========================  ======================  ======================
Figure                      ``filter_bank``         ``skua_rs``
==========================  ======================  ======================
verdict                     SIGNOFF PASS (29        SIGNOFF PASS (30
                            passed)                 passed)
setup, SS / TT / FF         +105.4 / +156.1 /       +21.7 / +161.3 /
                            +179.6 ps               +205.0 ps
hold, SS / TT / FF          +28.1 / +21.5 /         +23.0 / +15.6 /
                            +14.5 ps                +9.1 ps
frozen (ports, pins, pin    pass                    pass
order, outline)
mutants, all / control      27 of 30 / 20 of 20     28 of 30 / 20 of 20
coverage, lines / branches  99.5% / 99.0%           99.3% / 99.0%
clock insertion / skew      205.9 / 28.0 ps         386.9 / 56.3 ps
IR drop                     0.28% (2.0 mV)          1.57% (11.0 mV)
power                       38.0 mW                 192.2 mW with partitions
router violations / DRC     0 / 0                   0 / 0
==========================  ======================  ======================

Own checks on the ECO's layouts:

- Flat timing through the hierarchy (``make eco-flat-timing``): setup
  +21.8 ps at SS, hold +5.4 ps at FF, in both modes.
- Ring clock through the hierarchy (``make eco-clock-skew``): insertion 372.2
  to 434.8 ps, skew 62.6 ps, port registers within 8.3 ps of their mean
  (limits 600, 100 and 30 ps).
- Hold buffers (``make eco-hold-buffers``): 1,626 at the top after the
  final stage, against 2,732 on the frozen top of run 026.
- Stage margins (``make eco-stage-margins-filter_bank`` and ``-skua_rs``): the
  partition passes, and the top has no miss at placement (17 on the frozen
  top) and 2 after the tree, ``u_ring_to_agent_queue.write_stored[47]/D``
  (261.1 ps lost against 245) and ``u_home_dispatch.lookup_request1[39]/D``
  (245.7 ps), which keep 170.7 and 140.8 ps of setup slack at sign-off.
- RC correlation (``make eco-rc-correlation-filter_bank`` and ``-skua_rs``):
  0.420 and 0.380 of judged nets within 10%, against the target of 0.90, as
  on the frozen layouts (0.431 and 0.360), with the same layer tables.


Left open
---------

- The three partition mutants and the two top mutants that survive
  (``bank_registers.sv:62``, a lookup counter's bit 19, and ``clock_gate.sv:8``,
  ``scan_en`` inverted at a gate's SE pin) have no test that catches them.
- The slew margin of 1.6 ps above.
- RC correlation at both levels and the top's two stage-margin misses, listed
  in ``signoff/pending``.
