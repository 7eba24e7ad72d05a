ECO top: slew after the final-stage reroute
===========================================

Run 029's ECO top routed clean after its final stage had routed again the
1,584 nets round the hold stage's 11 router violations, but sign-off's
electrical check failed on two loads over the 0.32 ns slew limit at SS:
``u_ring_to_agent_queue.write_stored[5]$_DFF_P_/D`` at 0.3746 ns and
``remap3304/A`` at 0.3248 ns. Run 030 is the same ECO (RTL and bench of
commit 443d74a, partition of run 029 unchanged) with the top's final stage
reading slew again after that reroute (commit 1282f2b). Only the top's final
stage ran again; every earlier stage of both levels is run 029's, at five
threads.


Cause
-----

Read on run 029's final database (the layout tool's extraction; wire lengths
from the routed database):

==========================================  ==============  ==============  =================
Net (driver to load)                        hold stage      final stage     driver to load
==========================================  ==============  ==============  =================
``net6143``: ``load_slew6909/Y`` (BUFx3)    83 um           217 um          72 um apart
to ``write_stored[5]/D``
``net2897``: ``remap3876/Y`` (XOR2x2) to    119 um          230 um          104 um apart
``remap3304/A``
==========================================  ==============  ==============  =================

Neither net was among the nets that the final stage took up; the router
moved them while it mended the violations round them in the channel's
north end, where the register files leave a column of 3.6 um beside them. The
tool's own extraction read 16 pins over the limit after the reroute: the two
above, and 14 loads of four partition output nets in the channel south of
``u_bank2`` and ``u_bank3``, which sign-off passed at 0.32 ns or less.

A trial repair with ``repair_design`` on the final database put buffers where
the pins are, not where the wire runs: ``net2897`` became a chain of three
buffers at the driver and a last net of 286 um round the partition, whose
slew stayed at 0.325 ns in the tool's extraction. Routing that net again
alone, with every other wire in place, took it to 63 um with no router
violation.


Mend
----

After the reroute of the hold stage's violations (and only then, so the
frozen levels do not change) the final stage now:

1. extracts the rerouted layout and reads slew and load against the limits;
2. takes up the wire of every net over the limit that is more than twice as
   long as the distance from its driver to the load over the limit, and
   routes it again alone;
3. otherwise runs ``repair_design`` with 10% of the limits in hand (the tool
   read 0.336 ns on ``net6143`` where sign-off read 0.375), moves only new
   and resized cells, with four sites kept free on each side, and routes
   again only the nets that they touch;
4. repeats up to three rounds, each ended by the router with no violation.

The violator report is parsed strictly: a line it does not understand stops
the run (seen once, on an informational message that the report file took
in).

On run 030:

=================================  ===========================================
Round                              result
=================================  ===========================================
reroute of the hold stage's        1,584 nets; router calls left 622, 40, 10,
violations                         5, 5, 0 violations (as in run 029)
1                                  16 pins over; 2 detoured nets routed again
                                   alone; router calls left 8, 1, 0
2                                  14 pins over (the partition outputs); 16
                                   cells added or resized, 11 nets routed
                                   again; router call left 0
3                                  0 pins over the slew or load limit
=================================  ===========================================

The frozen levels were rebuilt from this commit and their final DEFs are
byte-identical to the release's.


Sign-off
--------

``signoff run --record`` with ``signoff/eco/``, each after the hand-off views
were built and copied to ``views/eco/``, and ``--release`` for the top in a
run of its own:

==========================  ======================================
Figure                      ``skua_rs``
==========================  ======================================
verdict                     SIGNOFF PASS (31 passed), and SIGNOFF
                            PASS with ``--release`` (32 passed)
setup, SS / TT / FF         +29.4 / +161.8 / +205.7 ps
hold, SS / TT / FF          +22.3 / +14.1 / +4.9 ps
worst slew                  0.3093 ns at SS (``_21818_/A2``), 0
                            pins over 0.32 ns
port registers, SS          23.3 ps from their mean (limit 47.2)
clock slew, TT              35.1 ps (limit 60)
mutants, all / control      28 of 30 / 19 of 20 (survivors 7, 13,
                            108, as in run 029)
drc / router violations     0 / 0
IR drop                     1.57% (11.0 mV)
power                       39.8 mW of its own, 192.2 mW with the
                            partitions
wire length                 491,670 um (512,109 in run 028)
==========================  ======================================

The first top sign-off of run 030 passed every check but ``levels``: the
partition's GDS had been streamed again when its final stage reran with the
new script (the DEF byte-identical, the GDS not, see below), and no run of
the partition had judged it. The partition was signed off again on it
(SIGNOFF PASS, 30 passed, every figure as in run 029; with ``--release``,
SIGNOFF PASS, 31 passed), and the top then passed.


Own scripts
-----------

On run 030's top and run 029's partition (the partition's figures do not
change with the top):

===============================  ==========================================  ========
Script                           figure                                      verdict
===============================  ==========================================  ========
``make eco-flat-timing``         setup +28.0 ps (SS), hold +5.2 ps (FF),     pass
                                 both modes
``make eco-clock-skew``          ring clock insertion 344.6 to 440.9 ps,     pass
                                 skew 96.3 ps (limit 100), port registers
                                 23.3 ps from their mean (limit 30)
``make eco-scan-check-*``        every chain shifts at both levels            pass
``make eco-strips-check``        no top wire on M6 outside the strips         pass
``make eco-hold-buffers``        partition 1,936; top 2,125, of them 270     figures
                                 from the hold stage
``make eco-stage-margins-*``     partition 0 / 0 endpoints over at place /   miss at
                                 tree; top 2 / 0: ``u_bank3/stop_id[2]``      the top
                                 and ``u_bank2/stop_id[2]``, 307.7 and
                                 307.3 ps against 280 ps, three hold cells
                                 each, 380 ps of setup slack at sign-off
``make eco-rc-correlation-*``    43.0% (partition) and 35.0% (top) of        miss
                                 judged nets within 10% (target 90%)
``make eco-handoff-check``       0.0 ps from sign-off's slack at both        pass
                                 levels, every mode and corner (24 figures)
===============================  ==========================================  ========

The rows of ``signoff/pending`` for the ECO give these figures.


Left open
---------

- RC correlation at both levels and the top's stage margins at placement,
  as above.
- The surviving mutants of run 029 (PUT entries 25 to 27,
  ``bank_put.sv:440``, and at the top ``bank_registers.sv:62``,
  ``clock_gate.sv:8`` and ``filter_bank.sv:207``); the top's three
  survivors are the same in run 030.
- The stream step writes the time into the GDS (its BGNLIB record), so a
  GDS streamed again from a byte-identical DEF differs in its bytes. The
  partition's final stage ran again here because the final stage's script
  changed; its DEF came out identical, its GDS did not, and the top's first
  sign-off of run 030 failed its levels check (no run of the partition had
  judged that GDS). The partition was signed off again on it.
- A round starts only when a pin is over the limit in this tool's
  extraction, which read 0.336 ns where sign-off read 0.375 on ``net6143``.
  A net between 0.288 and 0.32 ns here is repaired only in a round that
  another pin starts, and a detoured net in that range is not routed again;
  sign-off's worst slew on run 030 is 0.3093 ns (``_21818_/A2``).
