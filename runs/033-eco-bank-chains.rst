ECO, fourth change: a chain of slot positions for each bank on each ring bus
===========================================================================

A bank flit for the agent that found room in the staging buffer was passed on
behind the flits of other banks of its group of eight homes for as long as
the group kept sending. Each ring bus ordered the results, ``RETRY`` and
``BACK_INV`` of a group of homes in one list of first-arrival order, and a new
flit of a group with a list passed on even with room, so after an agent stall
the lists never emptied, and under the agent's reads of other homes most
copies made an extra circulation. The fourth RTL patch (``eco/rtl4.patch``)
changes only ``ring_bus.sv``: each bank (home and bank, ``line_addr[6:0]``)
has a chain of its own, so a flit waits only for an older flit of its own
bank. The sixth bench patch (``eco/bench6.patch``) counts the passes as the
rule does and adds a stall to the agent's reads, and the seventh and eighth
add a case that sign-off's mutants asked for. The chains did not fit the
frozen outline, and the top was laid out again with a column at each side.


Chains
------

Each of the 64 slot positions of a bus keeps a held flag, head and tail
flags, the 7-bit bank of its copy and a 6-bit pointer to the next position of
the same bank. A new ordered copy whose bank has a held position passes on and
is linked behind the bank's tail; one whose bank has none is taken if there is
room, and otherwise starts a chain. A copy that comes back is taken when it is
the head of its chain and there is room, and its next position becomes the
head. Synthesis gives the top 23,209 cells (run 032: 18,927), 8,322 flops and
298 clock gates.

Compared in the cycle, a new copy's bank against the 64 held banks put 200 ps
into the copy decision and missed placement by 188 ps (first trial). The
compares are therefore made a cycle ahead against the bank field at the
ingress port and gathered into four registers, one for each 16 positions. The
decision of each cycle (pass, take, head made) is registered and written to
the chain flags in the next cycle, and reads in between see it, so that the
staging buffer's answer meets registers: before that, one bus's copy decision
reached the other bus's chains through the staging buffer within the cycle
(-522 ps at placement). Assertions check that the registered compares equal
the direct ones, that a copy taken is the head of its bank, and that the held
positions agree with the marks of returning slots. A wrong forward of the
registered decision and a wrong rotation of the look-ahead were each caught,
by the assertions and by the ``bank_order`` run's drain check.


Test
----

The ``bank_order`` run counts a copy passed on behind an older flit of its own
bank that is still on the ring as not counted, and every other copy passed on
as counted, those that found no room too, and bounds the counted passes by one
in ten of the copies taken. Input A is grants of the 124 banks of the other
homes in turn in a quarter and in half of the clockwise slots; Input B is the
agent reading 600 lines of other homes, now with a stall of
``agent_out_ready`` after 3,000 cycles and a window before and after it, each
with a grant bound of 90% of the frozen RTL's figure on seed 1 (730 and 683).
Sign-off allows 12 bench runs, so ``bank_order`` runs inside ``burst``, after
the copy recovery cases, and on its own as ``+test=bank_order``.

Seed 1, counted passes / copies taken in each window (raw passes in
brackets), and the agent's grants:

===========================  ========================  ===========================  ===========================
Case                         ECO of run 032            with the chains (simulator)  with the chains (Verilator)
===========================  ========================  ===========================  ===========================
Input A, quarter, after      405 / 401 (405)           0 / 495                      0 / 495
stall
Input A, half, after stall   978 / 496 (978)           0 / 1,007                    0 / 1,007
Input B, before stall        794 / 978 (1,183),        85 / 1,327 (106),            83 / 1,362 (115),
                             545 grants (bound 657)    712 grants                   736 grants
Input B, after stall         785 / 1,025 (1,288),      79 / 1,297 (114),            91 / 1,296 (131),
                             544 grants (bound 615)    714 grants                   681 grants
===========================  ========================  ===========================  ===========================

Seeds 2 and 3 pass in both simulators (at most 7.5% counted). The frozen RTL
under the same bench gives 84 and 56 counted passes of about 1,300 taken: the
copies that find no room in bursts above the drain rate. The count fires on a
bad input: with every pass counted, seed 2 in Verilator fails (136 of 1,334).
The twelve runs of the ECO bench pass in both simulators. With the single
case of ``eco/bench7.patch``, sign-off's mutant of the registered take at one
position of the clockwise bus (``ring_bus.sv``, ``~popped_here`` stuck at 1 in
``held_now``) survived; ``eco/bench8.patch`` repeats the case until the first
result has been taken at every one of the 64 positions of each bus, and fails
on that mutant at positions 0, 17, 40 and 63 (clockwise) and 17
(counterclockwise) in both simulators. On commit 44e11e7, ``signoff run
signoff/eco/skua_rs.toml --only lock,design,bench,coverage,mutants`` (in
``make ci``) passes: 28 of 30 mutants and 20 of 20 control mutants caught (the
survivors are run 030's ``bank_registers.sv:62`` and ``clock_gate.sv:8``),
coverage 99.4% of lines and 98.5% of branches, the bench's runs 84 s in all.


Floorplan
---------

The chains take 690 um2 of cells a bus with their cones, and 5,695 um2 of own
cells need 10,745 um2 of free area at 53%, against the frozen outline's
7,932. Each floorplan below was placed and routed from the same RTL at five
threads:

=====================================  ==================================================  ======================================
Floorplan                              Result                                              Cause
=====================================  ==================================================  ======================================
frozen outline                         placement refused in run 032 (116.6%)               no room
strips grown at 53% (1.39:1), chains   11,887 gcell edges short after global routing       chains spread over the south strip,
placed freely                                                                              links through the vertical channel
a 4.05 um column each side (53%),      52,137 router violations after 5 passes, stopped;   the column's vertical tracks: 105,000
chains at 70%                          M5 and M7 shorts                                    um of vertical wire against about
                                                                                           70,000
south strip grown at 53%, chains at    12,058 violations after routing, 12,684 after the   repeaters of the chains' links and
its ends                               eco stage                                           the logic drawn south filled the mouth
                                                                                           of the vertical channel (no rows over
                                                                                           the partitions)
an 8.64 um column each side (41%)      1,058 violations after routing, -182.0 ps at SS     other logic drawn into the free parts
                                                                                           of the columns, far from its channels
the same, the rest of each column      5,432 violations, +20.5 ps at SS                    the mouth of the vertical channel
kept free
the same, pin-end density 30%          3,105 violations, +18.2 ps at SS                    the mouth of the vertical channel
the same, M7 to M9 straps moved with   22 violations, +26.8 ps at SS                       final
the partitions
=====================================  ==================================================  ======================================

The columns hold the chains beside the ingress ports, where the port compares
and the bus's registers meet them within a few microns. Widening the core by
8.64 um had put a second pair of M7 straps, with their vias down to M6, at the
east edge of the vertical channel; moving the M7 to M9 straps with the
partitions keeps one pair there as in the frozen layout, and the router's
violations at the mouth of the channel fell from 3,105 to 22. The registers
of the port compares joined the ring port registers, whose balance at the tree
stage took six rounds (37.9 ps spread after three, 11.1 ps after six). The
hold stage's later router calls were made to route the nets of the
violations left by the call before them from scratch (commit 44e11e7). That
did not help on this layout, and it changed the frozen top's layout, whose
hold stage needs a second call (setup 40.8 ps against 41.3 ps at SS), so it
was taken out again and the frozen top rebuilt byte for byte.

The floorplan misses three targets of the requirements or the limits: the
53% starting utilization (41%), the 1.4:1 shape (1.27:1) and the die area goal
(100,652 um2 against 92,600 to 96,400 um2, which the limits fix for the frozen
outline). No layout tried that meets them routed, and this one did not finish
either (below).


Layout and sign-off
-------------------

The last layout (the floorplan of the last table row, scripts of commit
44e11e7) ran through every stage:

===============  =====================================================
Stage            Result
===============  =====================================================
placement        +4.4 ps with the placement margins
tree             +3.5 ps at SS after repair; port registers 11.1 ps spread
global route     1 gcell edge short after repair (5,966 tracks over 115%)
route            22 router violations; +26.8 ps setup at SS, +11.4 ps
                 hold at SS and -13.5 ps at FF on the extraction
eco              +54.8 ps setup at SS, -22.8 ps hold at FF; 40 buffers
                 and 725 hold buffers
hold             19 router violations after four router calls, all at
                 the mouth of the vertical channel below the ring channel
final            the reroute of its slew repair stayed between 1,100 and
                 3,100 violations and was stopped
===============  =====================================================

The top was therefore not signed off. Its setup is met on every extraction of
the layout, so what is left is routing: the mouth of the vertical channel,
where the south partitions' east-edge pins end, takes the staging entries,
the local result buffers and their wires, and the ECO's more crowded channel
leaves the router no room there. The last finished and signed-off ECO top is
run 032's (RTL of commit 88dd248, without the chains), whose views stay in
``views/eco/``.

The partition is unchanged by the fourth change. ``signoff run --record`` and
``--release`` with ``signoff/eco/filter_bank.toml`` on run 029's layout,
rebuilt byte for byte: SIGNOFF PASS (30 passed) and SIGNOFF PASS with
``--release`` (31 passed), setup +100.1 ps at SS and hold +13.7 ps at FF, as in
run 032. Its bench, which holds the top, then had an earlier step of the ring
bus (compares registered, decisions not yet) and of the sixth bench patch;
``make ci`` on commit 44e11e7 repeated the partition's function checks (bench,
coverage, mutants) on the final sources and passed.


Left open
---------

- The top with the chains has no finished layout, and so no sign-off; item 1
  of the fault is mended in the RTL and bench only. The last finished layouts
  are run 032's top and run 029's partition.
- Its floorplan misses the 53% starting utilization, the 1.4:1 shape and the
  die area goal, as above.
- Flat timing's hold at ``scan_out[1]`` (-0.1 ps at FF) and the top's stage
  margins (21 and 22 endpoints over) stand as measured on run 032's top; they
  were not measured on this run's layout, which did not finish.
- The bench's runs take 84 s in all against the 40 s that sign-off advises.
