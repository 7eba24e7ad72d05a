Top clock tree
==============

The top's clock tree stage is its own script, because the common one takes
every block's clock pin off the tree. At the top the register files' write
and read clocks (two clocks on each file) come off the tree and are hung on
the tree of their own clock after it is built. The partitions' clock pins
stay sinks: the routed partition's views carry its insertion delay as
max_clock_tree_path (251 to 286 ps at SS), and the tree builder balances the
top's registers against it. The ring clock comes in on M7 at the south-west
corner and goes to a root buffer at the west end of the ring channel, from
which the tree spreads.

A first trial on the placement-stage abstract showed why the top must read
the routed views from placement on: that abstract's clk_ring pin carries the
partition's whole unbuffered clock net (1,165 fF), and the tree reached 750
to 815 ps with 1.37 ns slews.

Hold at the register files
--------------------------

The first run of the stage (injection points in the RTL, placement regions
of run 007) left hold failing after repair:

::

   repaired slow setup -11.5 -38.8 hold -91.9 -12491.4
   repaired fast setup 205.5 0.0 hold -80.0 -15255.2

Of 691 failing endpoints at FF, 235 were register file write data and 149
were ring inputs into the ingress registers. Each register file clock pin
hung, through a BUFx4 or BUFx8, on the net above a leaf, arrived 40 to 85 ps
after the registers that write it, with slews up to 119 ps, and the 50 ps of
hold that the file asks on its write data could not be padded, because the
gap in front of its pins had no rows (run 006) and the nearest rows were up
to 28 um away. Repair then traded 785 endpoints' setup for hold and gave up.

Two changes followed. The gap keeps its rows, under a soft blockage that
keeps global placement out but lets the tree and the repairs use it. Each
register file pin gets a BUFx12f fed from two levels above its leaf, so it
is clocked 13 to 32 ps before the registers that write it.

::

   tree slow setup 16.5 0.0 hold -40.1 -4579.7
   tree fast setup 186.9 0.0 hold -36.6 -10919.3
   repaired slow setup 46.6 0.0 hold 8.0 0.0
   repaired fast setup 208.2 0.0 hold 7.1 0.0
   By the timer the registers of clk_ring lie 90.5 ps apart, over all ways and edges, derates included.

======================================  ===================  ===========================
Figure (SS, placement estimates)        Value                Target
======================================  ===================  ===========================
Top trunk, port to partition clock pin  174 ps               250 ps
Top registers                           up to 446 ps
Partition registers (pin + own tree)    about 365 to 425 ps
Insertion through the hierarchy         under 450 ps         600 ps
Registers of clk_ring apart             90.5 ps              100 ps
Ring port registers (476)               424 to 438 ps        within 30 ps of their mean
Register file clock pins, slew          26 to 29 ps          clocked before their writers
clk_agent and clk_reg latency           157-162, 71-79 ps
Setup and hold after repair             +46.6 and +8.0 ps    hold margin 12 ps
======================================  ===================  ===========================

Hold ends 4 to 5 ps short of the 12 ps margin that repair aims at; no
endpoint fails.

Two later runs of the same flow, on the RTL of the next commits (the second
also with the grid of run 010), gave slow setup +37.3 and +49.5 ps, slow hold +17.9 and
+20.5 ps, fast hold +6.1 and +11.9 ps, and the registers of clk_ring 98.7
and 76.9 ps apart by the timer. The skew through the hierarchy moves by
about 20 ps from one placement to the next, so the 100 ps has little margin.

Not checked: the tree is not extracted, and skew is from placement
estimates with the clock priced on M5. Global routing of this tree fails on
the ring channel's overflow (run 006), so nothing after the tree was run.
