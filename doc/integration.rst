Integration notes
=================

A Skua-RS stop sits between its two ring neighbours, its core-pair agent and
the chip's register network. The chip places 32 of them, one for each core
pair, and joins them into the snoop ring. Each stop is delivered as one hard
block, ``skua_rs``, which contains its four ``filter_bank`` partitions. The
ring protocol works only when every stop and every agent keeps the rules below,
and several of them guard against deadlock rather than against a wrong result.
The ports and their handshakes are specified in :doc:`interface`.

Figures marked as run 026's come from the layouts of run 026, release 1.1,
and its record (``runs/026-hold-stage.rst``). Its partition is run 024's,
rebuilt byte for byte, and its top is run 024's with a hold stage after the
eco stage; both levels are signed off.


Instantiation
-------------

``skua_rs`` has no parameters, and every instance is the same block. The
partition's one parameter, ``PUT_ENTRIES``, is fixed inside the hardened
partition.

.. list-table::
   :header-rows: 1

   * - Ports
     - Connected to
   * - ``ring_cw_out_*`` (east)
     - ``ring_cw_in_*`` (west) of the clockwise neighbour, stop + 1
   * - ``ring_ccw_out_*`` (west)
     - ``ring_ccw_in_*`` (east) of the counterclockwise neighbour, stop - 1
   * - ``agent_in_*``, ``agent_out_*`` (north)
     - the core-pair agent, in ``clk_agent``
   * - ``reg_*`` (south)
     - the chip's register network, in ``clk_reg``
   * - ``ring_stop_id`` (south)
     - tied to the stop's number
   * - ``clk_ring``, ``clk_agent``, ``clk_reg``
     - the chip clock spine, the agent's clock and the register network's
       clock
   * - ``rst_ring_n``, ``rst_agent_n``, ``rst_reg_n``
     - chip reset control
   * - ``scan_en``, ``scan_in``, ``scan_out`` (south)
     - the chip's scan control and chains
   * - ``VDD``, ``VSS``
     - the chip's supply grid, on the M9 straps

``ring_stop_id`` is tied to the stop's number, 0 to 31, unique on the ring. The
stop registers it and decodes it a cycle later, so it must be stable while the
ring reset is asserted and must never change while the ring runs. It sets the
own mask bit, the directions, the homed addresses and ``STOP_ID``.

The ports were timed with a ``BUFx4_ASAP7_75t_L`` driving every input and with
10 fF on every ring output and 5 fF on the other outputs. The chip's drivers
must be at least that strong and its loads no larger, or the ports must be
timed again with the chip's own.


Hand-off views
--------------

``make handoff`` writes the views of both levels from their final layouts.
The small views are committed under ``views/<level>/``. GDS, netlists and SPEF
are never committed and stay in the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS
     - the final DEF streamed with the kit's cell layouts; the top's GDS also
       holds the partition's
   * - LEF
     - abstract of the routed layout; the partition's is the one that the top's
       flow reads (``flow/common/views.tcl``)
   * - Liberty SS, TT and FF
     - timing model of the routed layout, one corner at a time; the
       partition's come from the flow's own extraction with
       ``constraints/filter_bank.views.sdc`` and are the ones that the top's
       flow and sign-off read
   * - netlist
     - the routed layout
   * - SPEF
     - extraction of the routed layout at each corner
   * - SDC
     - the functional and shift constraints of the level, standalone, one
       file for each corner (``<level>.<mode>.<corner>.sdc``), each naming the
       port budgets' reference registers that sign-off names at that corner
   * - manifest
     - the list of the views of the set


Outline and pins
----------------

The stop of run 026 is 264.492 x 357.21 um (core 254.124 x 350.73 um). The four
partitions, each 121.068 x 167.67 um (the outline of the RTL freeze), stand in a
2 x 2 array with the ring channel (11.82 um) between the rows and the vertical
channel (11.95 um) between the columns.

.. list-table:: Partitions in the stop (run 026, lower-left corners in um)
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - Corner
   * - ``u_bank0``
     - south-west
     - R0
     - (5.184, 3.552)
   * - ``u_bank1``
     - south-east
     - MY
     - (138.204, 3.552)
   * - ``u_bank2``
     - north-west
     - MX
     - (5.184, 183.042)
   * - ``u_bank3``
     - north-east
     - R180
     - (138.204, 183.042)

.. list-table:: Signal pins by edge (run 026, final DEF)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span (um)
   * - west
     - ``ring_cw_in_*``, ``ring_ccw_out_*``
     - 238
     - M4, M6
     - y 156.24 to 188.22, around the ring channel
   * - east
     - ``ring_ccw_in_*``, ``ring_cw_out_*``
     - 238
     - M4, M6
     - y 156.24 to 188.24, around the ring channel
   * - north
     - ``agent_in_*``, ``agent_out_*``, ``clk_agent``, ``rst_agent_n``
     - 230
     - M5, M7
     - x 102.30 to 150.35, around the vertical channel
   * - south
     - ``reg_*``, ``ring_stop_id``, ``scan_*``, ``clk_reg``, ``rst_reg_n``
     - 103
     - M5, M7
     - x 126.16 to 147.23, under the vertical channel
   * - south, west end
     - ``clk_ring``, ``rst_ring_n``
     - 2
     - M7
     - x 11.664 and 20.176

The ring pins of each side stand around the ring channel, which carries the two
ring buses across the stop. The neighbour stops are a core tile away, so each
link crosses a tile (see `Neighbour stops`_).


Partition ports
~~~~~~~~~~~~~~~

The partition is reached only through the top, but its views are handed over
with the stop's. All its ports are in ``clk_ring``, and every port but the scan
ports is registered inside. Its pin edge (north) faces the ring channel and its
east edge the vertical channel in every orientation.

.. list-table:: Ports of filter_bank, pins of run 026
   :header-rows: 1

   * - Ports
     - Width
     - Edge and layer
   * - ``clk_ring``
     - 1
     - north, M5, 6 um from the east corner
   * - ``result_cw_valid``, ``result_cw_flit``, ``result_cw_credit``,
       and the same for ``result_ccw``
     - 1, 112, 1
     - north, M5
   * - ``lookup_valid``, ``lookup_req0``, ``lookup_req1``, ``lookup_credit``
     - 2, 58, 58, 1
     - east, M4
   * - ``result_local_valid``, ``result_local_flit``, ``result_local_credit``
     - 1, 80, 1
     - east, M4
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``,
       ``csr_rdata``
     - 1, 1, 4, 32, 1, 32
     - east, M4
   * - ``stop_id``, ``rst_n``
     - 5, 1
     - east, M4
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - east, M4

The local result port carries bits 79 to 0 of the flit only, because the local
port registers no mask (review row A1.7).

The north edge holds 229 pins and the east edge 287, all of the east ones from
4 to 48 um below the north corner. The east-edge pins stand in three groups,
counted from the pin edge: the local result port (4.0 to 16.5 um), the lookup
port (16.6 to 30.9 um), and the register, static and scan pins (34.8 to
48.0 um). The partition's supply pins are its M6 straps (31 of each net at a
5.4 um pitch), where the top's M7 straps land.


Clocks
------

The three clocks are asynchronous, and the stop assumes no phase relation
between them. The bounds on their ratios are given in :doc:`specification`
(clocks, resets and modes).

.. list-table::
   :header-rows: 1

   * - Clock
     - Supplied by
     - Pin
     - Timed to it
   * - ``clk_ring``
     - chip clock spine
     - south edge, west end, M7
     - ring ports, ``ring_stop_id``, scan chains 0 to 3
   * - ``clk_agent``
     - core-pair agent
     - north edge, M5
     - agent ports, scan chain 4
   * - ``clk_reg``
     - register network
     - south edge, M5
     - register port, scan chain 5

Each port is timed to its clock with the input and output delays of
:doc:`interface`, counted from the mean clock arrival at the stop's registers on
those ports. The insertion delay inside the stop therefore does not enter the
budgets, but the chip must know it to align the ring clock of neighbouring
stops.

The ring clock enters on M7 at the south-west corner (x = 11.664 um), as the
specification puts it. In the layout of run 026 it runs east on M6 along the
south edge to a first buffer at the vertical channel, north on M7 up the
channel to the root buffer ``clk_ring_root`` in the ring channel where the two
channels cross, and from there to the top's registers and to the four
partitions' clock pins at the inner corners. One or two ``BUFx4`` stand in
front of each partition clock pin. The tree stage sets them to delay the
partition clocks, because without them the paths from the partitions' result
ports to the top's registers miss hold at the fast corner. The top's ring port
registers are balanced as a group at the tree stage (a leaf whose port
registers come late is fed from one level higher up the tree, and early ones
get a clock buffer of their own), and the eco stage takes
out one tree level above the registers at the north edge, whose trunk net the
router draws through the partition's strip.

.. list-table:: Clock arrival in run 026 (slow corner, ``make clock-skew`` and sign-off)
   :header-rows: 1

   * - Figure
     - ``clk_ring``
     - ``clk_agent``
     - ``clk_reg``
   * - insertion delay, least to most
     - 412.8 to 504.8 ps
     - 140.1 to 163.8 ps
     - 52.9 to 54.3 ps
   * - skew
     - 92.0 ps through the hierarchy
     - 23.7 ps
     - 1.4 ps
   * - mean arrival at the port registers
     - 424.8 ps (476 registers)
     - 147.6 ps (149 registers)
     - 53.4 ps (83 registers)
   * - spread of the port registers
     - 7.6 ps
     - 16.2 ps
     - 1.0 ps
   * - trunk, clock pin to partition clock pin
     - 195.6 to 220.9 ps
     -
     -
   * - inside a partition, through the hierarchy
     - up to 254.9 ps, 36.2 ps skew
     -
     -
   * - inside the partition, at its own sign-off
     - 245.3 ps mean insertion, 36.1 ps skew
     -
     -

The specification's limits for the ring clock are 600 ps of insertion through
the hierarchy, 100 ps of skew and 30 ps of spread at the ring port registers.
Sign-off's port skew check counts its own set of port registers and measures
9.3 ps at worst over the three clocks. The arrivals were measured at the slow
corner only.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Supplied by
     - Reaches
   * - ``rst_ring_n``
     - chip reset control, chip-wide
     - ``clk_ring``, ``clk_agent``, ``clk_reg``
   * - ``rst_agent_n``
     - chip reset control
     - ``clk_agent``
   * - ``rst_reg_n``
     - chip reset control
     - ``clk_reg``, ``clk_ring``

Every reset is active low, may be asserted at any time and passes a reset
synchronizer in every domain it reaches. Each must be held low for its minimum
width with every clock it reaches running (:doc:`specification`, clocks, resets
and modes). Apart from the ring reset's release across the stops, no order is
required between the three resets and their release needs no timing. The
effect of each reset alone, seen at the ports, is given in :doc:`interface`.

The ring reset is chip-wide. The chip asserts ``rst_ring_n`` at all 32 stops
together, holds it for the minimum width, and releases it at every stop within
one ring cycle of the others. The ring is empty afterwards. A stop injects
nothing in its first cycles after release, so a neighbour whose reset ends a
cycle later loses no flit.

The core pairs must be reset or flushed with the ring reset, because the
cleared directories track no line. After it an agent holds no line and expects
no answer to a request sent before the reset. Requests sent right after the
reset are retried, or wait in the local queue, until the home's directory clear
is done.

An agent reset or a register reset alone needs no action at the other stops.


.. _agent-obligations:

Agent obligations
-----------------

The agent is the core pair's side of ``agent_in`` and ``agent_out``. The
directory tracks stops, not cores, so coherence between the two cores of a pair
is the agent's own. ``src_core`` is returned in every result for the agent's
use.

1. Sink every delivered flit. ``agent_out_ready`` must not wait on the agent's
   own injection (``agent_in_ready``) or on any answer from the ring. It may be
   held low only for a bounded time. An agent that stops sinking fills the
   ring-to-agent queue, and every copy for it then circulates round the ring.
   Its own home requests then wait in the banks for a local credit. Once a
   bank's local port counts as blocked (:doc:`specification`, lookup queue and
   issue), the lookups behind them go first, and requests of other stops that
   would snoop the agent or evict a line it shares are retried there.
2. Address each flit to exactly one stop (a one-hot ``dest_mask``). A request
   and a ``BINV_ACK`` go to the home of their line, ``line_addr[4:0]``.
3. Keep at most one request outstanding per line for the whole stop, combining
   the requests of both cores. A request is outstanding from the flit's
   transfer on ``agent_in`` until its ``RETRY``, its ``RESULT_EVICT``, or its
   grant and all the snoop acknowledgements that the grant counts have
   arrived. Never read a line held exclusive, and never send ``READ_SHARED``
   for a line held shared (``READ_UNIQUE`` from shared is the upgrade).
4. Resend a retried request later. After a ``RETRY`` the request is no longer
   outstanding at the home. The delay is the agent's choice but must be finite.
   A ``RETRY`` whose payload names ``BINV_ACK`` must be answered by sending that
   acknowledgement again, because the eviction record stays until it arrives.
5. Answer every ``BACK_INV`` with one ``BINV_ACK`` to the home, sent when the
   ``BACK_INV`` takes effect. It takes effect at once, and drops the copy,
   unless it is held as obligation 7 describes.
6. Treat a result whose ``src_stop`` is another stop as a snoop.
   ``RESULT_SHARED`` downgrades the line to shared and ``RESULT_UNIQUE``
   invalidates it. The agent then sends one ``SNOOP_ACK`` to the requester, also
   for a line it does not hold.
7. Order a snoop or ``BACK_INV`` for a line whose own ``READ_SHARED`` or
   ``READ_UNIQUE`` is outstanding against that read by when it arrives. The
   stop delivers the flits of each bank in the order the bank sent them, so
   one that arrives before the read's grant or ``RETRY`` was handled by the
   bank before the read. It acts at once on the copy held before the read and
   is acknowledged at once. One that arrives after the grant is held, without
   acknowledging it, until the read has its grant and all the snoop
   acknowledgements that the grant counts, and then acts on the installed
   copy. A ``BACK_INV`` can leave the home after results of later lookups, so
   a held one may belong to an earlier eviction. It then drops the copy that
   the read installed, which leaves a stale sharer as in obligation 9. No
   lookup number is compared. The rule is checked by the message model
   (:doc:`models`).
8. Complete a read when its grant and as many ``SNOOP_ACK`` flits as the grant's
   snoop count have arrived. Acknowledgements can arrive before the grant.
9. Send ``EVICT`` when a line is dropped. A line dropped without it leaves a
   stale sharer in the directory, which costs snoops but is safe.
10. After its own reset, sink grants, retries and acknowledgements for requests
    sent before the reset, and answer the snoops and back-invalidations that
    were queued through it.

.. list-table::
   :header-rows: 1

   * - Flit
     - ``dest_mask``
     - ``opcode``
     - ``src_stop``
     - ``src_core``, ``txn_id``
     - ``line_addr``
     - ``payload``
   * - request
     - home of the line
     - 0x1, 0x2 or 0x3
     - own stop
     - requesting core, agent's tag
     - line
     - 0
   * - ``BINV_ACK``
     - home of the victim
     - 0x4
     - own stop
     - not used
     - victim
     - 0
   * - ``SNOOP_ACK``
     - requester (``src_stop`` of the snoop)
     - 0xD
     - own stop
     - copied from the snoop
     - copied from the snoop
     - 0


Neighbour stops
---------------

Both ring neighbours are Skua-RS stops, and each keeps the same obligations
towards this one.

- Ring outputs are driven straight from flops and ring inputs are captured
  straight into flops, on both sides of every link.
- The link between two stops crosses a core tile, and the ring ports carry
  470 ps input and output delays. The neighbour's egress register and the wire
  must deliver data to this stop's pin within 470 ps of the mean clock arrival
  at the port registers, and this stop gives the neighbour the same. The
  minimum delay is 0, so data must not change before the mean clock arrival
  plus the hold time.
- Each stop keeps the clock arrival at its ring port registers close to their
  mean, as the specification's skew budget requires. The chip keeps the ring
  clock at neighbouring stops aligned within what both budgets leave, taking
  the mean arrival at the port registers given under `Clocks`_ as the stop's
  own delay.
- A stop fills only empty slots, never fills a slot reserved by another stop,
  and answers a home request it cannot take with a ``RETRY`` in the same slot.
- A slot is captured at a stop's ingress exactly 64 ring cycles after that
  stop last captured it, two for each of the 32 stops. A stop relies on this
  to find the copies it passed on and to deliver the flits of each bank to its
  agent in order, so no register may be added to a link and the ring must hold
  all 32 stops.
- A stop can have several marked slots on one bus at once. It makes one mark
  at a time after its injection has waited 32 cycles, and as a home it also
  marks the slots of its retries while its results wait (:doc:`specification`,
  slot reservation). Other stops must not count on one mark per stop. They
  pass every empty slot that another stop marked on unfilled, with its mark.
- Every stop takes the chip-wide ring reset as described above.


Scan and shift mode
-------------------

In the functional mode ``scan_en`` must be 0. In the shift mode all three
clocks run at 10 ns, ``scan_en`` is 1 and the resets are held high. ``scan_en``
is a static mode input: each mode holds it constant, and no path from it is
timed. It reaches the scan flops and the clock gates' test enables through a
buffer tree only. The scan ports are timed with 4 ns input and output delays in
the shift mode, and like the other ports of their chain's clock in the
functional mode.

The chains are stitched at placement and re-ordered there by the leaves of a
trial clock tree, which the tree stage then builds again from the same sinks,
so their order and lengths are taken from the layout. Each ring
chain k enters ``u_bank0`` at ``scan_in[k]``, runs through chain k of banks 0,
1, 2 and 3 in that order, then through the top's own ring-domain flops to
``scan_out[k]``. Chains never mix clock domains, so no lockup latch is needed.
The two asynchronously cleared flops of each reset synchronizer are on no chain.

.. list-table:: Scan chains (run 026, placement check)
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_ring``
     - 7,915 (1,616 in each partition, 1,451 in the top)
   * - 1, 2, 3
     - ``clk_ring``
     - 7,920 each (1,617 in each partition, 1,452 in the top)
   * - 4
     - ``clk_agent``
     - 206
   * - 5
     - ``clk_reg``
     - 86

The scan shift simulation passes every chain on the final layouts of run 026.


Supply and power
----------------

The stop has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9 straps
of its top-level mesh: 24 for each net, 1.6 um wide at a 10.8 um pitch, running
from y = 2.151 to 352.899 um. The ``VDD`` straps are centred at x = 9.784 +
10.8 n um and the ``VSS`` straps 2.6 um west of them (n = 0 to 23). The chip
connects its supply to these straps, and sign-off feeds the grid there.

The specification allows 3% static drop per rail (18.9 mV at 0.63 V), shared
as 1.0% inside a partition, from its M6 supply pins, and 2.0% at the top, from
the M9 pins to the partition pins and the top's own cells. The two shares take
the whole 3%, so the drop in the chip's own grid, up to the M9 pins, is not
part of it and must be covered by the chip's budget.

.. list-table:: Drop and power in run 026 (sign-off)
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - static drop, worst rail
     - 0.49% (3.4 mV), limit 1.0%
     - 1.57% (11.0 mV), limit 2.0%
   * - power over the sustained workload
     - 38.09 mW each
     - 191.5 mW in all: 39.1 mW of its own cells and register files, and each partition at 38.09 mW

In run 026 the worst drops of the two levels add to 14.4 mV of the 18.9 mV.


Routing over the stop
---------------------

The stop leaves none of M1 to M9 to the chip's wires. The top routes its
signals on M2 to M7 over its whole area, M7 included over the partitions, and
M8 and M9 carry its own supply mesh at a 10.8 um pitch, with the M9 straps as
its pins. Over the partitions the top's horizontal wires also use M6 in a 50 um
strip along each partition's pin edge. The strip check finds every top shape
on M6 over a partition inside that strip in run 026. Chip wires that must pass
the stop go round it.


Open items
----------

These are open in run 026 and matter to the chip.

- Hold margins are small: +10.8 ps at the fast corner at the top's
  sign-off and +10.7 ps in flat timing through the hierarchy.
- The SRAM and register file timing and power rest on the macros'
  typical-only views, so the partition's slack, the timing views and both
  power figures are estimates in that respect.
- RC correlation (43.1% and 36.0% of nets within 10%, against 90%) misses its
  target at both levels, and the top's stage margins miss by 17 and 2
  endpoints, so the layer RC table and the stage margin table handed over
  with the stop do not meet them (``signoff/pending``).
- The timing models rest on the flow's own extraction, which gave a median
  12% more total capacitance per net than sign-off's extraction of the same
  top layout (run 023). Their arcs inside the blocks may therefore be slower
  than on sign-off's extraction, which was not measured.
  The standalone SDC files hold one corner each, and a corner must be timed
  with its own file (``doc/handoff.rst``).
- One or two clock buffers stand in front of each partition clock pin.
  Without them the paths from the partitions' result ports miss hold at the
  fast corner by up to 37 ps on the routed layout (run 020).
- The clock arrivals were measured at the slow corner only.
