Technology set-up
=================

The technology set-up of both levels is generated from the installed ASAP7 kit
at build time (``flow/tech.py``, run by ``make tech``). It only
removes or tightens: it bars cells, names the cells that the clock tree, the
hold repair, the fill and the tie-off take, and limits the routing layers and
the SLVT share. Nothing in it widens what the kit offers. A rule that matches
no cell of the kit stops the set-up, so a renamed kit cell cannot slip through.

The same script writes every list with the reason for each entry into
``tech/``, where the lists are committed as generated files for the partitions
that follow. Figures below are those of run 022 unless another run is named.


Libraries
---------

The set-up loads the LVT and SLVT libraries of the kit's 7.5-track cells (the
AO, INVBUF, OA, SIMPLE and SEQ groups) at the SS, TT and FF corners, with the
Liberty and LEF views of ``fakeram_256x128`` and ``fakeregfile_64x64``. The RVT
and SRAM-flavour cell libraries are never loaded, so they need no entries in
the lists. The SS libraries hold 404 cells. Rows use the site ``asap7sc7p5t``.

.. list-table::
   :header-rows: 1

   * - File in ``build/tech``
     - Contents
     - Read by
   * - ``tech.tcl``
     - every list and limit below as a Tcl variable (``tech_*``)
     - every layout stage, the floorplan check
   * - ``dont_use_synth.txt``
     - synthesis don't-use list
     - synthesis
   * - ``dont_use.txt``
     - layout don't-use list
     - no stage (layout reads the same list as ``tech_dont_use``)
   * - ``liberty_ss.txt``, ``liberty_tt.txt``, ``liberty_ff.txt``
     - Liberty files of each corner, macros last
     - synthesis (SS), the equivalence check, the own analyses
   * - ``lef.txt``
     - technology, cell and macro LEF
     - synthesis, the own checks

Layout reads the Liberty and LEF files from ``tech.tcl`` (``tech_liberty_*``,
``tech_lef``).

.. list-table::
   :header-rows: 1

   * - File in ``tech/``
     - Columns
   * - ``dont_use_synthesis.tsv``, ``dont_use_layout.tsv``
     - cell, rule, reason
   * - ``layout_allowed.tsv``
     - cell, reason
   * - ``clock_tree_cells.tsv``
     - cell, use (root or branch), reason
   * - ``hold_cells.tsv``, ``filler_cells.tsv``
     - cell, reason
   * - ``tie_cells.tsv``
     - cell, output pin, reason
   * - ``special_cells.tsv``
     - cell, use (tap, scan flop, asynchronous flop), reason
   * - ``limits.tsv``
     - limit, level, value, reason


Don't-use lists
---------------

Synthesis bars 186 cells and layout 177. The rules below are applied to every
cell of the loaded libraries, LVT and SLVT alike.

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells barred
     - Reason
   * - ``*xp*_ASAP7_75t_*``, ``*x1p*_ASAP7_75t_*``
     - 122 and 4
     - Fractional drives crowd pin access. The kit's own platform bars the same
       cells.
   * - ``SDFH*_ASAP7_75t_*``
     - 8
     - Scan flops come from the scan swap after the floorplan, not from
       synthesis.
   * - ``ICG*_ASAP7_75t_*``
     - 20
     - Clock gates stand only where the RTL instantiates them (the
       ``clock_gate`` wrapper, ``ICGx2``). Synthesis keeps the instantiated ones
       and infers none.
   * - ``DFFHQx4_ASAP7_75t_*``
     - 2
     - No scan twin, so the scan swap could not rebuild it.
   * - ``DFFLQ*_ASAP7_75t_*``, ``SDFL*_ASAP7_75t_*``
     - 8 and 8
     - Falling-edge flops. The design has none.
   * - ``DHL*_ASAP7_75t_*``, ``DLL*_ASAP7_75t_*``
     - 6 and 6
     - Latches. The design has none, and the scan chains need no lockup latch.
   * - ``FAx1_ASAP7_75t_*``
     - 2
     - The kit's only full adder has a single weak size. Synthesis had mapped
       the agent queues' byte parity onto its sum output, which showed 618 to
       660 ps slews, and neither repair nor sizing could mend it (run 002).

Layout lifts the bar from the nine LVT cells below, because it must place or
resize them. Their SLVT twins and the other clock gates stay barred.

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - ``SDFHx1``, ``SDFHx2``, ``SDFHx3``
     - The scan swap rebuilds every ``DFFHQNx1``, ``x2`` and ``x3`` as this twin.
   * - ``SDFHx4``
     - Repair may size a scan flop up to it.
   * - ``ICGx2``
     - The ``clock_gate`` wrapper instantiates it.
   * - ``ICGx1``, ``ICGx3``, ``ICGx4``, ``ICGx5``
     - Repair may resize the instantiated clock gates.

Barring ``FAx1`` took the top's worst setup slack at placement from -717.9 ps
to -175.3 ps on ``clk_ring`` and from -862.5 ps to -56.0 ps on ``clk_agent``
(run 002). The partition grew by 1% in cells, but its RTL changed between
those runs as well. In run 022 the partition's 6,467 flops are all scan flops
(6,062 ``SDFHx1``, 302 ``SDFHx2``, 48 ``SDFHx3``, 55 ``SDFHx4``), and its 98
clock gates are sized from ``ICGx1`` to ``ICGx5``. These counts are taken from
the components of the final DEF.


Clock tree cells
----------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Use
     - Reason
   * - ``BUFx16f``
     - root
     - Root buffer of the trees at both levels. The top's clock tree stage also
       makes its own root buffer ``clk_ring_root`` of it.
   * - ``BUFx4``, ``BUFx8``
     - branch
     - Branch buffers of the trees at both levels. The top's tree stage also
       puts two ``BUFx4`` in front of each partition clock pin to delay the
       partition clocks for hold on the result ports (run 020).
   * - ``BUFx12f``
     - branch
     - Largest branch buffer. The top also hangs each register file clock pin
       on one, so that the file is clocked before the registers that write it
       (run 008).

The list holds buffers only. The records give no reason for these sizes beyond
their use in every tree since run 009. The tree builder works to a skew bound of
30 ps at both levels. Clock wires are priced at the layer mix of the level's
routed clock nets, from its fitted layer table
(``tables/rc/<level>/layer_rc.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure (run 022, SS)
     - Partition
     - Top
   * - tree buffers in the final DEF (``BUFx4`` / ``BUFx8`` / ``BUFx12f`` /
       ``BUFx16f``)
     - 6 / 235 / 174 / 45
     - 28 / 97 / 208 / 42, and 8 ``BUFx4`` in front of the partition clock
       pins
   * - insertion delay
     - 213.4 ps mean (sign-off)
     - 397.5 to 448.4 ps through the hierarchy (``make clock-skew``)
   * - skew
     - 25.2 ps
     - 51.0 ps through the hierarchy
   * - spread of the ring port registers
     - 10.4 ps (sign-off)
     - 30.9 ps (``make clock-skew``), 29.1 ps (sign-off)

The tree buffer counts are those of the instances that the tree stages name
(``clkbuf*``, with the top's root buffer ``clk_ring_root``). The buffers in
front of the partition clock pins are named ``u_bank<n>_clock_offset*``. The
top's spread misses the specification's 30 ps (``signoff/pending``).


Hold cells
----------

.. list-table::
   :header-rows: 1

   * - Cell
     - Reason
   * - ``BUFx2``
     - The hold buffer that the kit's platform names.
   * - ``HB1xp67`` to ``HB4xp67``
     - The kit's hold buffers. They are barred in layout by the rule
       ``*xp*_ASAP7_75t_*``.

The flow's hold repair (after the tree at both levels, on the global routes in
the partition and on the routed layout at the top) reads no cell list. It
picks among the buffers that are not barred, so the hold list only records the
intent and the ``HB`` cells are never placed. In run 022 the hold buffers were
these (counted from the final DEF by the repair's instance names):

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - ``BUFx2``
     - ``BUFx4``
     - other
   * - partition
     - 1,825
     - 1,278
     - 547
     - none
   * - top
     - 1,677
     - 1,068
     - 609
     - none

By the path that each buffer serves (``make hold-buffers``,
``tables/hold/<level>/classes.tsv``):

.. list-table::
   :header-rows: 1

   * - Path class
     - Partition
     - Top
   * - scan chain link
     - 715
     - 172
   * - SRAM or register file port
     - 86
     - 864
   * - register to register
     - 452
     - 542
   * - input port
     - 23
     - 99
   * - output port
     - 549
     - 0

The partition's output-port buffers were added by the hold repair on the
global routes (10 after the tree, 549 after global routing).

Re-ordering the scan chains by clock leaf after the tree took the hold buffers
from 5,704 to 1,760 in the partition and from 6,304 to 4,628 at the top
(run 018). In run 022 the top has no hold buffer on the paths from the
partition result ports, which the two clock buffers in front of each partition
clock pin now cover, and none on its output ports. Its hold buffers fell from
4,628 to 1,677, because the top no longer repairs hold on the global routes.


Fill, decap and tap cells
-------------------------

.. list-table::
   :header-rows: 1

   * - Cell
     - Reason
   * - ``DECAPx10``, ``x6``, ``x4``, ``x2``, ``x1``
     - Decaps. The finishing stage leaves them out, because their metal can
       break spacing to the wires already routed.
   * - ``FILLER``
     - Two-site filler for the gaps in the rows after routing.
   * - ``FILLERxp5``
     - One-site filler for gaps of an odd number of sites.
   * - ``TAPCELL``
     - Well tap and end cap at both levels, every 25 um.

The finishing stage places each filler with its SLVT twin, because the layout
tool's filler placement needs a filler of each threshold voltage in the rows.
No decap stands in either layout of run 022. The netlists written for the
equivalence check leave out the taps and fillers.


Tie cells
---------

``TIEHIx1`` (pin ``H``) and ``TIELOx1`` (pin ``L``) are the only tie cells of
the kit's LVT library. Synthesis ties constants to them. The synthesis script
names the same two cells itself and does not read them from the set-up. Run
022 has 282 ``TIEHIx1`` and 16 ``TIELOx1`` at the top and one of each in the
partition.


Scan and asynchronous flops
---------------------------

The kit has no scan flop that pin-matches ``DFFHQN`` (``SDFH`` adds ``SE`` and
``SI``), so after the floorplan each ``DFFHQNx1`` to ``x3`` is rebuilt as the
``SDFH`` of its drive under the same name and place. ``SDFHx1`` is the
set-up's scan flop.

``DFFASRHQNx1`` is the only flop with an asynchronous clear that the design
keeps. Only the ``reset_sync`` wrappers use it, and they stay off the scan
chains, because the kit's scan flops have no asynchronous reset. The cell
count check (``scripts/cell_counts.py``) fails a netlist in which any other
instance has an asynchronous flop. Run 022 has 12 of them at the top, the two
stages of each of six reset synchronizers (one of them sized to SLVT by
repair), and none in the partition.


Layer limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Partition
     - Top
     - Reason
   * - signal layers
     - M2 to M6
     - M2 to M7
     - The specification's M1 to M6 for the partition and M1 to M7 for the top,
       with M8 and M9 for power only. Routing starts at M2, as in the kit's
       platform.
   * - clock layers
     - M4 to M6
     - M6 to M7
     - In the partition, clock nets from M4 up, as in the kit's platform. The
       top's trunk is routed on M6 and M7, where the router draws it, because
       global routes on M4 and M5 put the top's register clocks 85 ps late
       (run 021). Leaf nets stay on M2 and M3.
   * - pin layers
     - M4 and M5
     - M4 and M5
     - In the partition the east-edge pins are on M4 and the pin-edge pins on
       M5. The top's floorplan places the ring pins on M4 and M6 and the north
       and south pins on M5 and M7 and does not read this entry.
   * - supply pin layer
     - M6
     - M9
     - The partition's M6 straps are its supply pins, where the top's M7 straps
       land. The top's M9 straps are the stop's supply pins.

The floorplan check holds each placed level to its signal layers. In the
sign-off reports of run 022 the partition has no signal wire above M6 (32,192
um on M6) and the top none above M7 (108,202 um on M7).


SLVT share
----------

At most 28% of the cells of each level may be SLVT, the specification's limit.
``scripts/slvt_share.py`` checks it after synthesis and at the placement check,
and the final figures of runs 018 and 022 were taken with it on the final DEF.
It carries the same 28% as its own default and does not read
``tech_slvt_share_max``. The top's placement check of run 022 stopped at a pin
fault before the share was printed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition
     - Top
     - Run
   * - synthesis
     - 9%
     - 2%
     - 001
   * - placement
     - 14.5%
     - 11.4%
     - 004, 006
   * - placement
     - 17.6%
     - 7.9%
     - 018 (``place.check``)
   * - final layout
     - 4.6%
     - 12.1%
     - 018
   * - placement
     - 17.6%
     - not recorded
     - 022 (``place.check``)
   * - final layout
     - 15.0%
     - 2.3%
     - 022

The repairs after placement swap cells between LVT and SLVT in both directions
(the repair on global routes returned cells from SLVT to LVT in run 012), so the
share moves from stage to stage.


Entries that the flow does not read
-----------------------------------

Some entries of ``tech.tcl`` are written but read by no stage. The flow follows
them only because the script that does the work names the same cells or values
itself, and it would not follow a change to the set-up.

.. list-table::
   :header-rows: 1

   * - Entry
     - What the flow does instead
   * - ``tech_hold_cells``
     - The hold repair picks among all buffers that are not barred, and four of
       the five listed cells are barred in layout.
   * - ``tech_tie_high``, ``tech_tie_low``
     - The synthesis script names ``TIEHIx1`` and ``TIELOx1`` itself.
   * - ``tech_scan_flop``
     - The scan swap maps each flop to its twin by its own rule and prints the
       entry only.
   * - ``tech_async_flop``
     - The cell count check matches ``DFFASR*`` by its own pattern.
   * - ``tech_pin_layers``
     - Each level's floorplan sets its own pin layers.
   * - ``tech_slvt_share_max``
     - ``scripts/slvt_share.py`` holds 28% as its own default.


Checking the committed lists
----------------------------

``make tech-lists-check`` regenerates the lists from the installed kit into
``build/tech_lists/check`` and fails when any line differs from ``tech/``, a
list is missing from either side or lines stand in another order. It also fails
when the kit or a rule cannot be read, since the set-up then stops. ``make
tech-lists`` writes the lists into ``tech/`` after a change to
``flow/tech.py``. ``make tech-lists-faults`` runs the check on two bad inputs,
which it must fail for the stated reason: the committed lists with the entry of
``FAx1_ASAP7_75t_L`` taken out of the layout list
(``tests/cases/tech/missing_entry.patch``), and a committed folder that does not
exist.
