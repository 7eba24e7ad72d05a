Both levels to GDS and sign-off
===============================

The partition and the top were built from the RTL of commit b4ed251 and the
flow of commit 905b488 (``make skua_rs-final``, eight threads), and both
sign-off runs were made in full (``signoff run ... --record``). This record
covers the steps from run 016's global routing to the GDS of the top.

Partition
---------

The partition with the protocol RTL, the M6 strip and the east-edge pins
within 48 um of the north corner gives SIGNOFF PASS (29.5 minutes at -j 6).

::

   SIGNOFF PASS filter_bank: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   setup_slack_func_SS_ns 0.09653    hold_slack_func_FF_ns 0.01023
   ir_drop_pct 0.516                 clock_latency_ns 0.223
   clock_skew_ns 0.0234              port_skew_ns 0.0099
   router_violations 0               lines_percent 99.4

Top: pins on the top's tracks
-----------------------------

The first detailed routing of the top stopped at once:

::

   [ERROR DRT-0073] No access point for u_bank0/scan_in[0] (filter_bank).
   1365 pins have none ... 1365 pins of blocks lie on no track of their layer

The partitions' pins lie on their own M4 and M5 tracks, and the top's tracks
meet them in no orientation. Each partition now moves by less than a pitch
towards the channels (0 or 36 nm in x, 42 or 18 nm in y), found from one pin
of each layer, which puts all pins on the top's tracks, since a partition's
pins share one track offset a layer. The channels narrow to 11.952 um and
11.820 um.

Top: floorplan review
---------------------

The floorplan change of run 016 was reviewed (design review rows A1.1 to
A1.7). Three faults were fixed before this run: 14 ``csr_wdata`` pins that
the pin placer had put 143 um down the east edge, where the register files
stand against the north-east partition (the pins now stay within 48 um of the
corner); the top's M6 straps, which pdngen ran across the partitions' strips
(an M6 obstruction over each partition while the grid is built); and the
partitions' ``stop_id``, which took the port's budget over about 200 um of
wire and missed setup by 118 ps (the partitions now take the top's stop
register).

Top: clock on global routes
---------------------------

The tree is balanced on estimated wires, and on global routes the top's
register clocks come later than the partitions' clock pins (runs/016). The
global-route stage now measures the shift at the result buffers' registers
and puts two BUFx4 before each partition clock pin.

::

   global_route: registers 437.6 to 519.6 ps, partition pins 191.4 to 224.4 ps, shift 49.0 ps
   global_route: u_bank0 clock pin at 285.2 ps after 2 buffers

=========================================  ==========  ==========  =========
Global-route stage (after repair)          SS setup    FF hold     Hold
                                                                   buffers
=========================================  ==========  ==========  =========
no re-balance, hold repair to 12 ps        -206.0      -81.7       6,000
                                                                   (overflow)
re-balance, hold repair to 12 ps           -46.4       -34.4       5,376
                                                                   (overflow)
re-balance, hold repair to 0 ps            -17.3       -0.0        2,014
=========================================  ==========  ==========  =========

The incremental global route accepts the overflow that stays within the
physical tracks (1,941 track-gcells over the adjusted capacity at the first
route, all with free tracks).

Top: detailed routing
---------------------

Detailed routing ran seven rounds (8 minutes) and stopped with 2,980
violations, because the count no longer fell fast enough:

::

   [WARNING DRT-9910] 2980 violations are left after 7 rounds; this call does not close the route.
   Lef58EolKeepOut 1299, Lef58SpacingEndOfLine 566, Short 549, Cut Spacing 262,
   Metal Spacing 174, DeadEnd 90, Corner Spacing 22, Cut Short 13, Open 4, Min Area 1

2,453 of the 2,886 located violations lie within 17 um of the crossing of
the channels (x 115 to 150 um, y 150 to 195 um), on M2 to M5, among the
select nets of the dispatch lanes and of the agent's injection point. Two
attempts did not help: a second routing call on the routed database raised
the count to 4,012, and placement regions sized at 65% density (to leave
the crossing free of result buffers) left 30,767 after four rounds. The
layout therefore goes to GDS with the violations, extracted for timing
only, so that sign-off sees every other miss.

The flow's own timing of the routed top (extracted, shorts as they stand):

::

   final slow setup 63.0 0.0 hold 15.8 0.0
   final fast setup 202.0 0.0 hold 4.3 0.0

Top sign-off
------------

The first full run of the top's sign-off (58 minutes at -j 8) could not read
the routed netlist for equivalence, structure, power, IR and the gate-level
simulation: the ring clock's root buffer and its net were both named
``clk_ring_root``. After the rename (commit cc606b1) the top
was rebuilt (the same layout, 2,980 violations, the same timing) and signed
off again without DRC and mutants, whose results the first run had already
given for this layout (CI runs the mutants).

::

   PASS  slack        42 of 42 items passed
   PASS  clocks, constrained, exceptions, sdc, corners, crossings, structure,
         placement, grid, size, design, macros, gatesim
   OPEN  routing      3 of 43 items passed (2,980 violations, 4 opens)
   OPEN  lvs          274 shorts, 4 opens
   FAIL  drc          M4.S.2 194, M5.S.2 212, M6.S.2 50 and others (first run)
   FAIL  equiv, rtl   u_bank0/scan_in[3:0] differ (chains enter the first
                      partition from the top's scan flip-flops)
   FAIL  ir           VDD 3.682 % (at most 2), VSS 3.165 %, at the register
                      files, each partition counted at 37.87 mW
   OPEN  parasitics   5 nets with partial parasitics (the open nets)
   OPEN  electrical   30 pins over the slew limit at SS

The partition's own run was repeated on the final partition GDS, which the
top's build had streamed again after the first partition run started (the
check ``levels`` then failed), and gives SIGNOFF PASS with the same figures.

Flat timing and the ring clock through the hierarchy, measured on the first
run's extraction of the same layout, pass: setup +62.0 ps (SS) and hold
+4.4 ps (FF) in every mode; insertion 384.8 to 463.7 ps, skew 78.9 ps, top
ring port registers 26.0 ps apart. RC correlation is 33.9% (target 90%) and
the stage margins miss at 10,129 endpoints (placement) and 4,821 (tree).

Not done
--------

The violations at the crossing are open; spreading the dispatch and the
agent's injection point out of the crossing, or a wider vertical channel
within the 12 um limit, are the next trials. The tree itself is still built
on estimated wires and corrected afterwards.
