Partition stage margins
=======================

The requirement allows no endpoint to lose more setup slack from placement,
or from the clock tree stage, to sign-off than the margin that stage holds
plus 15 ps. make stage-margins-filter_bank times place.odb, cts.odb and
grt.odb as the flow loads them, and the routed netlist with sign-off's
extraction in OpenSTA, and compares the worst slack of each of the 13,822
endpoints at the slow corner. The margins are those of the flow: none at
placement (filter_bank repairs no setup there) and 10 ps after the tree.
Each endpoint is now put in a class (register, clock gate enable, SRAM pin,
output port), and the hold buffers on its sign-off path are counted.

Losses on the run of 2026-12-20 01:05
-------------------------------------

::

   stage margins: FAIL 9690 endpoints lose more than 15 ps from place to sign-off, worst u_put.g_entry[11].u_sharers_gate.u_icg/ENA by 200.2 ps
   stage margins: FAIL 1911 endpoints lose more than 25 ps from cts to sign-off, worst g_macro[0].u_sram.u_macro/addr_in[6] by 128.3 ps

.. list-table:: Loss in ps by class (build/filter_bank/margins/classes.tsv)
   :header-rows: 1

   * - Stage
     - Class
     - Endpoints
     - Mean
     - 99.9th percentile
     - Worst
     - Misses
   * - place
     - register
     - 12,832
     - 33.8
     - 154.6
     - 172.4
     - 9,464
   * - place
     - clock gate
     - 97
     - 137.7
     - 200.2
     - 200.2
     - 97
   * - place
     - SRAM
     - 552
     - 4.9
     - 136.5
     - 136.5
     - 129
   * - place
     - port
     - 341
     - 1.0
     - 11.7
     - 11.7
     - 0
   * - cts
     - register
     - 12,832
     - 6.8
     - 74.9
     - 83.6
     - 1,822
   * - cts
     - clock gate
     - 97
     - 26.0
     - 77.6
     - 77.6
     - 58
   * - cts
     - SRAM
     - 552
     - -12.7
     - 128.3
     - 128.3
     - 31

Output ports gain 30 ps from the tree on, because the layout tool's timer
reads port budgets against the reference pin 24 to 30 ps short of OpenSTA.

Causes
------

Clock gate enables. Before the tree a gate's CLK pin is timed with the
registers. After it, the 97 gate clock pins arrive 53 to 115 ps (median 82)
ahead of the registers' mean, so each enable loses that, and its setup time
grows with the slower enable slew. All 97 lose 98 to 200 ps.

Hold buffers. 4,083 of the 9,690 place misses have hold buffers on their
sign-off path: inputs with a -min delay of 0 (own_stop behind four buffers,
lost 159 ps of 234; input_request behind three) and SRAM address and write
data pins. They are added after placement, so no placement margin sees them.

Repair elsewhere. Most other misses have hundreds of ps of slack at the
earlier stage. The repairs after the tree rebuffer high-fanout nets for their
critical loads, and the global-route repair returns cells from SLVT to LVT,
so those endpoints give back slack (u_put.g_entry[3].owed[1] D: 280.6 ps
after the tree, 196.3 ps at sign-off, with SLVT cells on the path back at
LVT). A margin that covered them would be the whole of that slack.

Trials
------

Copies of the flow, from this run's pdn.odb, judged against their own
extraction (final.spef), so the figures compare among themselves only:

- A: clock gate CLK pins timed 80 ps early at placement by set_clock_latency,
  every register clock pin held at 0 of its own (an ideal latency on the gate
  also reaches the registers behind it in the layout tool's timer, which
  first cut a gated register's slack by 80 ps);
- B and C: A with a setup margin of 45 ps and 75 ps after the tree and at
  global route (45 is the 99.9th percentile of the tree stage's loss less
  15 ps, 75 covers the worst loss of B);
- D: C with a setup margin of 135 ps at placement (the worst place loss of C,
  148 ps, less 15).

A first try that set the gate latency inside load_stage also put it on the
tree stage, where a pin latency stays ideal: the tree read -224.8 ps of setup
and -304.5 ps of hold before repair. It was discarded.

.. list-table:: Flow copies (ps; misses are losses beyond the stage's margin plus 15 ps)
   :header-rows: 1

   * - Figure
     - Flow as now
     - A
     - B
     - C
     - D
   * - Margins place / cts
     - 0 / 10
     - 0 / 10
     - 0 / 45
     - 0 / 75
     - 135 / 75
   * - Final WNS slow / hold fast
     - 49.8 / 13.0
     - 61.3 / 14.0
     - 80.1 / 13.9
     - 93.7 / 13.0
     - 97.7 / 11.5
   * - Final area (um2)
     - 10,751
     - 10,731
     - 10,792
     - 10,789
     - 10,844
   * - place misses / worst loss
     - 10,256 / 209.2
     - 10,317 / 366.4
     - 9,458 / 182.0
     - 8,706 / 148.1
     - 72 / 227.9
   * - place: clock gate mean loss
     - 146.0
     - 69.8
     - 53.8
     - 22.6
     - 87.2
   * - cts misses / worst loss
     - 2,687 / 134.9
     - 1,186 / 71.0
     - 66 / 85.2
     - 0 / 84.0
     - 16 / 100.6
   * - misses with under 100 ps of sign-off slack (place, cts)
     - 168, 65
     - 122, 27
     - 9, 0
     - 5, 0
     - 0, 0

The gate latency halves the clock gate loss at placement and, through the
placement it drives, more than halves the misses after the tree. The tree
margin takes the rest of the tree stage's misses. Repair at placement raises
slack that the later repairs partly give back, so the worst losses grow with
that margin: the 88 endpoints left in D all keep at least 127 ps of
sign-off slack. Detailed routing was clean in every copy.

Margins
-------

build/filter_bank/margins/margins.tsv gives, for each stage, the least
margin (in 5 ps steps) that would cover the 99.9th percentile, every
endpoint, and every endpoint with under 100 ps of sign-off slack. On this
run:

.. list-table::
   :header-rows: 1

   * - Stage
     - 99.9th percentile
     - Every endpoint
     - Under 100 ps of sign-off slack
   * - place
     - 155
     - 190
     - 160
   * - cts
     - 65
     - 115
     - 115

The next partition run (layout of 01:57, flow margins unchanged) lost
alike: 9,894 place misses (worst 242.8 ps, a clock gate enable) and 2,027
after the tree (worst 111.9 ps). build/filter_bank/margins/ holds that run.

None of the trials is in the flow yet: the gate latency and the margins of D
are proposed, and the figures on sign-off's extraction wait for the next
partition run. D still misses the target on 88 endpoints, all far from
binding. Repairing hold on port and SRAM paths at placement, which would
take the hold buffers out of the loss, was not tried. The skua_rs level was
not judged.
