ECO top: hold buffers on the ring inputs' late paths
====================================================

Run 035's ECO top missed flat timing through the hierarchy by 0.5 ps of setup
at SS (func), at ``ring_ccw_in_flit[27]`` to ``u_ccw_bus.listed_other[0]``,
while its own sign-off read +16.2 ps. This run traced the difference and laid
the top out again from run 035's routed database with the hold stage of
commit f779c3b; every stage before the hold stage is run 035's, byte for
byte (the clean ``make signoff`` of commit 7be43ba below rebuilt them). The
partition is run 029's layout. All layout runs at five threads. The outline
and die area goal were not mended (section The outline).


The ring inputs' paths
----------------------

Flat timing and the top's own sign-off take the ring ports' 470 ps budget
from the mean clock arrival of the clock's registers (``at_mean_arrival``).
In the top alone those are the top's registers, and the reference pin is a
top register at 409.9 ps; in flat timing they include the partitions' own
registers, behind their trees, and the mean is 432.1 ps. A ring input
therefore arrives 15.6 to 19.5 ps later in flat timing, and its paths need
that much more setup slack in the top's own timing.

On run 035's top the worst of them ran through two hold buffers of the eco
stage (sign-off's extraction, SS)::

   470.0  879.9 v input external delay
    36.5  918.6 v input_buffer10162/Y (BUFx4_ASAP7_75t_L)
    12.0  930.6 ^ rebuffer2614/Y (INVx6_ASAP7_75t_SL)
    35.7  966.3 ^ hold13550/Y (BUFx4_ASAP7_75t_L)
     7.1  973.4 v rebuffer12226/Y (INVx5_ASAP7_75t_SL)
    35.1 1008.6 v hold15836/Y (BUFx2_ASAP7_75t_L)
    21.0 1029.6 ^ rebuffer13099/Y (INVx6_ASAP7_75t_SL)
    30.2 1059.8 ^ remap11530/Y (XOR2x1_ASAP7_75t_SL)
    ...
         1225.7   data arrival time at u_ccw_bus.listed_other[3]/D

The input's bits 22 to 28 carry the bank, which is compared a cycle ahead
with the bank of every slot position. The same net feeds the ingress register,
the registered one-gate compares (``matched``) and the gathered compares
(``listed_other``, ``listed_here``), whose setup is short. The eco stage pads
hold on the layout tool's own extraction, which reads about 42 ps more setup
than sign-off's, so it put its buffers on the shared net, and the hold
stage's setup repair, which does not remove hold buffers, stopped at +20 ps.
Seven of the eight endpoints under 25 ps at the hold stage's entry had such
buffers on their worst path (four buffers on two input bits).

The hold stage now removes every hold buffer on a path under its 25 ps setup
margin before its setup repair, and its hold repair then pads again only
what misses hold after that (commit f779c3b). On this top it put one BUFx2
(``hold21602``) back on ``ring_ccw_in_flit[27]``'s net where the BUFx4 and
the BUFx2 had been, within the setup slack that the repair had made. The
frozen top enters the stage at +67 ps and has no path under the margin, and
its layout is unchanged (below).


Stages
------

==========  =================================================================
Stage       Result
==========  =================================================================
hold        +6.8 ps setup at SS on sign-off's kind of extraction at entry;
            4 hold buffers removed (``hold13550``, ``hold15836``,
            ``hold15838``, ``hold13548``), +14.2 ps; setup repaired to
            +25.2 ps (run 035: +20.0), then 69 cells added in all by the
            repairs; one router call, no violation; hold +10.0 ps at FF
final       no leftover violation and no slew miss; ``final.def`` md5
            bd9d387aef9fdb8c67324013318139b9
==========  =================================================================

The layout tool's own extraction after the stage reads +2.5 ps setup at SS
at ``u_ccw_bus.out_flit[92]`` (+18.5 ps on run 035); sign-off's extraction
reads that register's path with more than 25 ps, and sign-off's worst is
+23.8 ps.

==========================================  ===========  ===========
Figure                                      run 035      run 036
==========================================  ===========  ===========
sign-off setup, SS                          +16.2 ps     +23.8 ps
sign-off hold, FF                           +10.1 ps     +10.1 ps
flat timing setup, SS (func)                -0.5 ps      +5.7 ps
flat timing hold, FF                        +10.2 ps     +10.2 ps
stage margins, placement / tree             3 / 1        2 / 1
ring clock skew / port registers            98.4 / 11.7  98.5 / 11.7
RC correlation, top                         0.366        0.366
==========================================  ===========  ===========

Flat timing's worst setup endpoints are now ``u_ccw_bus.listed_other[3]``
(+5.7 ps), ``[2]`` and ``[0]`` (+5.9 ps) and ``listed_here[0]`` (+7.0 ps).
Stage margins: ``u_register_block.increment[12]`` and ``[13]`` (292.2 and
285.2 ps against 280 ps) at placement, and
``g_results[3].u_local_buffer.g_entry[2].stored[35]`` (251.9 ps against
245 ps) after the tree; ``u_home_dispatch.lookup_request1[86]`` is no longer
over.


Sign-off
--------

``signoff run signoff/eco/skua_rs.toml --record`` on the final layout
(``final.def`` md5 bd9d387aef9fdb8c67324013318139b9)::

  PASS  slack        42 of 42 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  OPEN  goals        7 of 8 items passed
          fail die_area_um2/max: 1.0065e+05 (at most 96400) [open: ...]
  SIGNOFF OPEN skua_rs-eco (not signed off): 30 passed; open: goals;
  not applicable: antenna, faults, record

Setup +23.8 ps at SS and hold +10.1 ps at FF (func and shift), worst slew
0.297 ns, clock slew 34.4 ps, port registers 11.4 ps, IR drop 1.52%,
194.6 mW with the partitions, mutants 28 of 30 and control 20 of 20,
coverage 99.4% of lines and 98.5% of branches; the bench's runs took 69 s.
The same verdict and figures came out of the clean ``make signoff`` below.

``signoff run signoff/eco/skua_rs.toml --release`` on the same layout ends
SIGNOFF FAIL with 31 checks passed and one failed, the goals
(``die_area_um2/max``, which ``--release`` does not take as open); DRC,
mutants and every other release bar pass.


The outline
-----------

The die area goal (at most 96,400 um2) and the floorplan check's 53 +- 2%
stay missed: the floorplan is run 035's (die 281.772 x 357.21 um,
100,652 um2, 40.7% at the floorplan, 1.27:1). No RTL change was made in this
run. The goal needs about 355 um2 less of the top's own cells at 55%
(run 035 record). The registers of the top's synthesis (this run's netlist,
the RTL of runs 033 to 035), at 0.3645 um2 a scan flop at the floorplan:

==========================================  ======  =======
Group                                       flops   um2
==========================================  ======  =======
result buffers' entries (3 deep; ring       3,576   1,303
110 bits x 8, local 78 bits x 4)
copy chains, both buses (bank 896, next     2,176   793
position 768, flags 384, compare 128)
slot and egress registers, bounce marks     576     210
staging buffer in front of the agent queue  336     122
home dispatch's two lookup registers        464     169
register block counters                     256     93
==========================================  ======  =======

The chains need their bank and next position at every slot position: a copy
that comes back and is passed on again keeps its position, so the order of a
bank's copies is the order in which they were passed on, not the order of
their positions, and the next copy of a bank cannot be found from the
positions alone. The cuts of the run 035 record (about 260 um2 together)
stand as listed there. The run 035 record explains why a ring result buffer
cannot lose an entry and why the local ones change the partition's credits;
the staging buffer's depth and the home dispatch's registers were not studied
for a cut in this run.


make signoff from a clean checkout
----------------------------------

``make signoff`` ran to its end twice from a clean checkout, each in its own
build folder at five threads, beside this run's own layout and sign-off
runs:

- commit 7be43ba (run 035's scripts), 15:08 to 16:45: the four layouts as
  in run 035 (frozen partition and top byte for byte, ``final.def`` md5
  d782c593..., 21c36ebb...; ECO partition 607f6d3a..., ECO top
  65c943b2...); the eight failed steps were the seven below and the ECO's
  flat timing (-0.5 ps).
- commit be6d0e0 (the hold stage of f779c3b, with run 036's views and
  ``signoff/pending``), 16:48 to 18:50: the frozen partition and top byte for
  byte as above, the ECO partition 607f6d3a... and the ECO top bd9d387a...,
  which is this run's layout. Sign-off: frozen partition SIGNOFF PASS (29
  passed), ECO partition SIGNOFF PASS (30), frozen top SIGNOFF PASS (30), ECO
  top SIGNOFF OPEN (30 passed, open: goals). Failed steps
  (``build/signoff.failed``)::

    rc-correlation-filter_bank
    rc-correlation-skua_rs
    stage-margins-skua_rs
    eco build/eco/skua_rs/place.check
    eco rc-correlation-filter_bank
    eco rc-correlation-skua_rs
    eco stage-margins-skua_rs

  Each is listed in ``signoff/pending``. Every other step passed, among them
  the ECO's flat timing (+5.7 ps setup at SS, +10.2 ps hold at FF), clock
  tree (349.1 to 447.6 ps, skew 98.5 ps, port registers 11.7 ps), hand-off
  check (24 figures, 0.0 ps from sign-off's), scan and reset checks and
  hold buffers (2,300 at the top, 68 more than the eco stage left).

Commit ccfd428 changes only a comment of the hold stage after be6d0e0; the
hold stage run again with it gives the same ``hold.def`` and ``final.def``.
