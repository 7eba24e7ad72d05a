Top placement regions
=====================

The ring buses now inject at three points each, in ring order, each a 2:1
stage kept as its own module through synthesis (u_cw_bus.u_near, u_agent,
u_far and the same for u_ccw_bus). Left to itself the placer still put all
six points and every cw and ccw result buffer within 10 um of the vertical
channel, next to the egress registers, so the banks' results ran the length
of the channel as before (cw near point at x = 130 um, its banks' buffers at
x = 126 um, while their result pins are at x = 37 to 93 um).

The floorplan now holds each side's share in a region of the ring channel
that reaches from the die edge to 10 um past that side's cw and ccw result
pins: the cw and ccw result buffers of its two banks, the injection point
that takes them on each bus, and the bus ends on that side (the ingress
register of the bus that enters there and the egress register of the bus
that leaves there). The placer keeps every other cell out of a region, so a
region also takes every gate whose inputs come from its own cells, its
banks, or nets with 16 or more loads (the fill enables and selects). The
regions end with placement, so that the clock tree and later repairs can
put buffers inside them.

::

   floorplan: region west_side holds 3431 cells, 728.2 um2 in 1205.2 um2
   floorplan: region east_side holds 3499 cells, 735.7 um2 in 1205.2 um2

Nets crossing each vertical cut of the ring channel were counted from the
placed nets' pins (partition pins at their own places):

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
x (um)        40    70   100   130   150   170   190   220   250
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====
no regions   650   910  1240   691  1183  1234   942   684   446
regions      643  1090  1108   933  1192  1084  1098   674   376
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====

=====================  ===============  ============  ===========  ============
Placement              clk_ring WNS ps  clk_agent ps  GR overflow  GR wire um
=====================  ===============  ============  ===========  ============
no regions             +95.4            +212.3        277,039      921,474
regions                +63.9            +168.4        263,700      769,843
=====================  ===============  ============  ===========  ============

The regions take 16% off the wire and 5% off the overflow, and timing stays
met after repair, so they are kept. They do not make the top routable: what
still crosses the middle of the channel is mostly the lookup requests from
the central dispatch to the far banks, the local results and the CSR bus,
whose partition pins are to move to the partitions' inner corners, and the
gates of the bus logic itself. Global routing was run with a 30% reserve on
M2 to M7, from the views of the routed partition.

A third trial moved the partition's centre-bound pins (lookup, local
result, CSR, stop number, reset, scan and the cw/ccw valid and credit pins)
into the 48 um of its north edge at the inner corner, with the cw and ccw
result flits west of them, on a scratch copy of the partition flow. With the
regions as above, placement met timing (clk_ring +60.7 ps) and global routing
overflow fell to 211,739 (wire 688,168 um). The worst cuts, where each
side's result pins now sit, still carry 1,340 to 1,570 nets, mostly the
result buffers' own entry and head nets.

With every partition signal pin in the 60 um at the inner corner instead,
and no regions, the overflow was 227,889: the ring logic fills the channel
wherever its pins are.

With the top's result buffers cut to a wire and a credit register, as a
stand-in for buffers held inside the partitions, and the partition's pins as
committed, the overflow was 180,377 (wire 558,573 um), still spread along the
whole ring channel.

With the grouping of the third trial, the ring channel was then widened past
the specification's limit, only to learn what width the present data flow
needs (strips at their minimum, so utilization falls):

==================  =======  =======  =======
Ring channel (um)   11.88    23.76    35.91
==================  =======  =======  =======
Utilization         52.9%    40.4%    31.2%
GR overflow         211,739  53,085   9,645
GR wire (um)        688,168  491,493  434,988
clk_ring WNS (ps)   +60.7    +93.6    +73.6
==================  =======  =======  =======

Not checked: the committed partition still spreads its pins along the north
edge, so the regions' reach follows today's pins. No trial was taken past
global routing.
