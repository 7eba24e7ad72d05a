Global-route estimate of the top's ring clock
=============================================

The tree stage's placement estimate of ``clk_ring`` at the top foretells the
routed, extracted arrival at the top's registers within a few ps (run 020),
but the estimate on the global routes puts the same registers 85 ps late at
SS. The global-route stage reads that difference as a shift of the tree and
re-balances the partitions' clock pins on it:

::

   global_route: registers 433.9 to 518.0 ps, partition pins 191.5 to 231.3 ps

This run found where the difference comes from. The top's global route was
made again, as the global-route stage makes it, on two tree-stage databases:
that of today's top run and that of run 018, whose routed layout and sign-off
extraction (SS) give the third column. ``scripts/grt_clock_estimate.tcl``
walks the tree from the port, writes both estimates (with their SPEF), the
arrival at every pin of the tree and the wire length of each tree net by
layer, and ``scripts/grt_clock_routed.tcl`` writes the same for a routed
database with its extraction. ``scripts/grt_clock_estimate.py`` splits the
change of the mean register latency stage by stage (cell delay and wire delay
of each net on the way) and sums it by kind of net. Every figure below is the
slow corner's late rise arrival, the fitted layer table of the level in use.

Where the difference lies
-------------------------

The tree nets fall into three kinds. Trunk nets drive only tree cells and
partition pins, and every one of them carries the tree's non-default rule
``CTS_NDR_0`` (double spacing, normal width). Leaf nets drive register clock
pins. Gated leaves are the nets behind clock gates.

======================================  ===========  ===========  ===========
Mean register latency, SS (ps)          today, grt   run 018,     run 018,
                                        less place   grt less     place less
                                                     routed       routed
======================================  ===========  ===========  ===========
placement / global route / routed       435.0 /      447.2 /      447.2 /
                                        519.2        520.1 /      450.0
                                                     450.0
trunk nets (NDR), cell delay            +35.1        +23.4        -5.0
trunk nets (NDR), wire delay            +41.2        +44.0        +4.2
leaf nets, cell and wire                +3.9         +1.7         -1.7
gated leaves, cell and wire             +4.0         +1.0         -0.4
all                                     +84.2        +70.1        -2.9
======================================  ===========  ===========  ===========

Nine tenths of the error lie on the trunk nets, spread over the levels of the
tree with most at the three levels behind the root buffer (+14.3, +11.3 and
+12.0 ps today). The partition pins, reached through trunk nets alone, move
by +39.8 ps. The leaves add under 4 ps. Although their global routes lie
mostly on M2 and M3, because the clock layer range bounds only nets that reach
no register clock pin, the router draws them there too and the extraction
agrees with the estimate within 15%. Vias play no part (2,991 in the guides
of run 018's trunk nets, 2,805 drawn).

The trunk nets of run 018, summed over 117 nets:

=======================  ==========  ===========  ===========
Trunk nets, run 018      placement   global       routed,
                         estimate    route        extracted
=======================  ==========  ===========  ===========
length (um)                          6,450        5,776
on M4 and M5 (um)                    3,184        941
on M6 and M7 (um)                    2,932        4,781
capacitance (fF)         684         1,048        850
resistance (kohm)        127         162          118
=======================  ==========  ===========  ===========

The router does not follow the guides' layers on these nets. It draws them
two layers up in the same direction, where the resistance per micron is about
half. The port net and the root's first net show it plainly:

=========================  =================  =================
Net                        guide              drawn
=========================  =================  =================
``clk_ring``               96.9 um on M4      115.2 um on M6
``clknet_0_clk_ring``      104.3 um on M5     104.1 um on M7
``clknet_5_3__f_...``      232.6 um, M3-M7    167.5 um, 97% M6-M7
=========================  =================  =================

The global-route estimate prices the guides, so it sees the trunk on the
slower layers, with the global router's detours (guide length 27% over the
half perimeter, drawn 14%), and at the layer table's capacitance, which was
fitted on wires at normal spacing. The trunk nets' capacitance comes out 23%
high and their resistance 37% high, which slows both their wires and the
buffers that drive them. The placement estimate happens to be right in sum.
It has the trunk's capacitance 20% low and its wire delay slightly high, and
the two nearly cancel (-5.0 and +4.2 ps).

The global router's message that it gave up the non-default rule on some
nets to relieve congestion did not appear in these sessions, so its effect
was not measured.

Fix tested
----------

The clock layer range of ``set_routing_layers -clock`` bounds exactly the
trunk nets. Raising its lower end puts their guides where the router draws
them. Each trial replaced only that range before the global route, all other
settings as in the stage.

=========================  =============  =============  ==============
Clock layers at the top    today: grt     run 018: grt   today: overflow
                           less place,    less routed,   (tracks on
                           registers /    registers      edges)
                           partition pins
=========================  =============  =============  ==============
M4-M7 (as now)             +84.2 / +39.8  +70.1          5,779 on 3,298
M6-M7                      +37.9 / +9.6   +46.3          5,496 on 3,071
M5-M7                      +61.6 / +25.1  +38.9          6,224 on 3,464
=========================  =============  =============  ==============

With M6-M7 the trunk's guides lie 90% on M6 and M7. What remains is the
global router's detours near the root (``clknet_leaf_0_clk_ring`` 141.9 um of
guide against 87.0 um half perimeter and 101.8 um drawn,
``clk_ring_root_net`` 99.8 against 70.8 um drawn) and the capacitance of the
double-spaced wires. M5-M7 came closer on run 018 but left more error and more
overflow on today's database, where the global router again sent part of the
trunk down to M5 and round the root. The latest sink
(``report_clock_latency``) at FF moved from 381.2 to 345.7 ps with M6-M7,
against 298.2 ps on placement.

Recommendation: set the top's clock layers to M6-M7 (``tech_clock_layers``
in ``flow/tech.py``), which halves the error on both databases and lowers the
overflow. About 40 ps of error is left at SS, in the detours near the root
and the trunk's capacitance. A per-layer table fitted on the non-default nets
alone, or the tree built with no rule, would be the next step. Until the
error is under the stage's re-balance step (15 ps), the re-balance of the
partition pins on the global routes should not be trusted.

Not done
--------

* No detailed route was run with the new clock layers. It was not checked
  that the router keeps to M5-M7 guides, nor the routed timing and the router
  violations that follow.
* The comparison with the extraction rests on run 018's tree-stage database
  routed with today's settings. Its global route left one gcell edge short of
  tracks, which the stage's own run of run 018 did not.
* The split is made at SS only. At FF only the latest sink was compared.
* The stage's repairs, the re-balance of the partition pins and the hold
  repair were not run on the trials.
