Top placement
=============

The top places the four partitions from their placement-stage abstracts
(R0, MY, MX, R180) with an 11.88 um ring channel and an 11.99 um vertical
channel. Its core is 256.50 x 355.05 um (1.38:1), at 52.6% utilization of the
area left beside the partitions; the strips north and south of the array are
9 and 6 rows. The register files are stacked at the north end of the vertical
channel against the north-east partition, with their pins facing the 3.6 um
gap to the north-west one.

::

   place clk_agent -197.6 -577.1 4 630
   place clk_reg 5834.4 0.0 0 207
   place clk_ring -437.9 -71179.3 713 13237

Worst paths
-----------

``clk_ring``: the banks' local results and the ring copies run from the ring
channel to the agent staging buffer, which placement pulls north towards the
register files. The acceptance logic of the staging buffer then sits behind
150 um of wire in the same cycle.

::

   Startpoint: u_bank3 ... Endpoint: u_ring_to_agent_queue.u_staging.g_entry[1].stored[82]
   Startpoint: u_ccw_bus.slot_flit[85] ... Endpoint: u_ring_to_agent_queue.u_staging.room_one

``clk_ring``, next: the pass-through decision from the ingress register at one
edge to the egress register at the other (own-bit test, injection choice, a
112-bit select and 260 um of wire) misses by about 175 ps.

``clk_agent``: the synchronized ring reset of the agent side fans out to the
read pointers of both queues without a buffer tree yet.

Each needs an RTL change (a register on the ring copies and local results at
the ring channel before the staging buffer, and a registered reset fan-out) or
a timing repair later in the flow; the pass-through is the plan's known risk.

Scan
----

Six chains are stitched: chains 0 to 3 run through the top's ring flops and on
through the four partitions' chains, chain 4 takes 188 ``clk_agent`` flops and
chain 5 86 ``clk_reg`` flops. A synchronizer's first stage is always followed
by its own second stage. A first stitch lost 17 first stages whose second
stage came earlier in the chain order; ``check_setup`` showed their scan
inputs unconstrained and the pairing was rewritten.

Not checked
-----------

The committed top SDC gives the raw resets no input delay, so ``check_setup``
fails the top's placement with it. These runs used a copy with the three
input delays added.
