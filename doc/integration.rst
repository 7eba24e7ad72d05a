Integration notes
=================

A Skua-RS stop sits between its two ring neighbours, its core-pair agent and
the chip's register network. The ring protocol works only when every stop and
every agent keeps the rules below, and several of them guard against deadlock
rather than against a wrong result. The ports and their handshakes are specified
in :doc:`interface`.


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
5. Answer every ``BACK_INV`` with one ``BINV_ACK`` to the home. An agent with
   no request for the line outstanding, or with an ``EVICT`` outstanding, drops
   its copy and answers at once. While a ``READ_SHARED`` or ``READ_UNIQUE`` of
   the agent's own for that line is at the home, the ``BACK_INV`` is held as
   obligation 7 describes, and its ``BINV_ACK`` is sent when it takes effect.
6. Treat a result whose ``src_stop`` is another stop as a snoop.
   ``RESULT_SHARED`` downgrades the line to shared and ``RESULT_UNIQUE``
   invalidates it. The agent then sends one ``SNOOP_ACK`` to the requester, also
   for a line it does not hold.
7. Hold a snoop or ``BACK_INV`` for a line whose own ``READ_SHARED`` or
   ``READ_UNIQUE`` is at the home, without acknowledging it, until the read's
   grant or ``RETRY`` arrives. After a ``RETRY`` every held flit takes effect
   and is acknowledged at once, because the read was not ordered at the bank.
   After a grant, a held or later flit whose lookup number (``payload[21:12]``,
   compared modulo 1024) is lower than the grant's acts on the copy held before
   the read and is acknowledged at once. A flit whose number is higher waits
   until the read has its grant and all its snoop acknowledgements, and then
   acts on the installed copy. A snoop or ``BACK_INV`` can overtake the grant
   after a bounce, and this order keeps the agent from holding a copy that the
   directory has already given to another stop. The rule is checked by the
   message model (:doc:`models`).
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


Ring reset and the core pairs
-----------------------------

The ring reset is chip-wide. The chip asserts ``rst_ring_n`` at all 32 stops
together, holds it for the minimum width, and releases it at every stop within
one ring cycle of the others. The ring is empty afterwards. A stop injects
nothing in its first cycles after release (see the reset behaviour in
:doc:`interface`), so a neighbour whose reset ends a cycle later loses no
flit.

The core pairs must be reset or flushed with the ring reset, because the
cleared directories track no line. After it an agent holds no line and expects
no answer to a request sent before the reset. Requests sent right after the
reset are retried, or wait in the local queue, until the home's directory clear
is done.

An agent reset or a register reset alone needs no action at the other stops.


Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Supplied by
     - Timed at the stop's pins to
   * - ``clk_ring``
     - chip clock spine, south-west corner
     - ring ports
   * - ``clk_agent``
     - core-pair agent, north edge
     - agent ports
   * - ``clk_reg``
     - register network, south edge
     - register port
   * - ``rst_ring_n``, ``rst_agent_n``, ``rst_reg_n``
     - chip reset control
     - asynchronous

The three clocks are asynchronous, and the stop assumes no phase relation
between them. The bounds on their ratios are given in :doc:`specification`
(clocks, resets and modes). Each port is timed to its clock as that clock
arrives at the stop's pin, with the input and output delays given in
:doc:`interface`. Resets may be asserted at any time and are synchronized
inside the stop. Apart from the ring reset's release across the stops, their
release needs no timing. The minimum reset widths are in :doc:`specification`.


Stop number
-----------

``ring_stop_id`` is tied at the south edge to the stop's number, 0 to 31,
unique on the ring. The stop registers it and decodes it a cycle later, so it
must be stable while the ring reset is asserted and must never change while the
ring runs. It sets the own mask bit, the directions, the homed addresses and
``STOP_ID``.


Scan
----

In the functional mode ``scan_en`` must be 0. In the shift mode all three
clocks run at 10 ns, ``scan_en`` is 1 and the resets are held high. Chains 0 to
3 are in ``clk_ring`` and run through the top and then through banks 0 to 3,
chain 4 is in ``clk_agent`` and chain 5 in ``clk_reg``. The chains are stitched
after synthesis, so their lengths are taken from the netlist.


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
  clock at neighbouring stops aligned within what both budgets leave.
- A stop fills only empty slots, never fills a slot reserved by another stop,
  and answers a home request it cannot take with a ``RETRY`` in the same slot.
- Every stop takes the chip-wide ring reset as described above.
