Interface
=========

This chapter gives everything that is seen at the ports and registers of
``skua_rs`` and ``filter_bank``. A port is sampled and driven on the rising edge
of the clock in its row. The obligations of the agent and of the neighbour stops
are in :doc:`integration`.


Ports of skua_rs
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 6 6 12 10 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk_ring``
     - in
     - 1
     -
     - south, west end
     - ring clock
   * - ``clk_agent``
     - in
     - 1
     -
     - north
     - agent clock
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register port clock
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - south, west end
     - ring reset, active low, chip-wide
   * - ``rst_agent_n``
     - in
     - 1
     - asynchronous
     - north
     - agent reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - asynchronous
     - south
     - register port reset, active low
   * - ``ring_stop_id``
     - in
     - 5
     - static
     - south
     - number of this stop
   * - ``ring_cw_in_valid``, ``ring_cw_in_reserved``
     - in
     - 1, 1
     - ``clk_ring``
     - west
     - clockwise slot header from the counterclockwise neighbour
   * - ``ring_cw_in_owner``
     - in
     - 5
     - ``clk_ring``
     - west
     - stop that reserved the slot
   * - ``ring_cw_in_flit``
     - in
     - 112
     - ``clk_ring``
     - west
     - clockwise flit
   * - ``ring_ccw_out_valid``, ``_reserved``, ``_owner``, ``_flit``
     - out
     - 1, 1, 5, 112
     - ``clk_ring``
     - west
     - counterclockwise slot to the counterclockwise neighbour
   * - ``ring_ccw_in_valid``, ``_reserved``, ``_owner``, ``_flit``
     - in
     - 1, 1, 5, 112
     - ``clk_ring``
     - east
     - counterclockwise slot from the clockwise neighbour
   * - ``ring_cw_out_valid``, ``_reserved``, ``_owner``, ``_flit``
     - out
     - 1, 1, 5, 112
     - ``clk_ring``
     - east
     - clockwise slot to the clockwise neighbour (stop + 1)
   * - ``agent_in_valid``
     - in
     - 1
     - ``clk_agent``
     - north
     - agent offers a flit
   * - ``agent_in_ready``
     - out
     - 1
     - ``clk_agent``
     - north
     - stop accepts a flit
   * - ``agent_in_flit``
     - in
     - 112
     - ``clk_agent``
     - north
     - flit from the agent
   * - ``agent_out_valid``
     - out
     - 1
     - ``clk_agent``
     - north
     - stop offers a flit
   * - ``agent_out_ready``
     - in
     - 1
     - ``clk_agent``
     - north
     - agent accepts a flit
   * - ``agent_out_flit``
     - out
     - 112
     - ``clk_agent``
     - north
     - flit to the agent
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``clk_reg``
     - south
     - request, write (1) or read (0)
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - south
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - south
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_in``
     - in
     - 6
     -
     - south
     - chains 0 to 3 in ``clk_ring``, 4 in ``clk_agent``, 5 in ``clk_reg``
   * - ``scan_out``
     - out
     - 6
     -
     - south
     - chain outputs, 0 in the RTL (chains are stitched after synthesis)

Ring chain k runs from ``scan_in[k]`` through chain k of banks 0, 1, 2 and 3
in that order, as the RTL joins them, and then through the top's ring-domain
flops of chain k to ``scan_out[k]``. Within each level the flops of a chain are
ordered by clock leaf after the clock tree is built.

Every ring output is driven straight from a flop and every ring input is
captured straight into the ingress register. The slot header travels with the
flit. A slot is empty when ``valid`` is 0, and ``reserved`` and ``owner`` are
meaningful in an empty slot too. When ``reserved`` is 0, ``owner`` carries no
meaning.

.. list-table::
   :header-rows: 1

   * - Port class
     - Input and output delay
   * - ``ring_*``
     - 470 ps
   * - ``agent_*``
     - 330 ps
   * - ``reg_*``
     - 4 ns
   * - ``scan_*`` (shift mode)
     - 4 ns


Ports of filter_bank
--------------------

Every port other than the scan ports is registered inside the partition. All
ports are in ``clk_ring``.

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_ring``
     - in
     - 1
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - synchronized ring reset, active low
   * - ``stop_id``
     - in
     - 5
     - static number of the stop
   * - ``lookup_valid``
     - in
     - 2
     - bit 0 for lane 0, bit 1 for lane 1, never 2'b10
   * - ``lookup_req0``, ``lookup_req1``
     - in
     - 58
     - ``{opcode[3:0], src_stop[4:0], src_core, txn_id[7:0], line_addr[39:0]}``
   * - ``lookup_credit``
     - out
     - 1
     - one pulse per lookup issued, and after reset ``LOOKUP_QUEUE_DEPTH``
       pulses, one per cycle, once the directory clear is done
   * - ``result_cw_valid``, ``result_ccw_valid``, ``result_local_valid``
     - out
     - 1
     - result flit offered on the port
   * - ``result_cw_flit``, ``result_ccw_flit``
     - out
     - 112
     - result or back-invalidation flit
   * - ``result_local_flit``
     - out
     - 80
     - local result or back-invalidation flit without its destination mask,
       which the top rebuilds from the stop number
   * - ``result_cw_credit``, ``result_ccw_credit``, ``result_local_credit``
     - in
     - 1
     - one pulse per flit the top buffer sent on, with
       ``RESULT_BUFFER_DEPTH`` credits per port after reset
   * - ``csr_req``
     - in
     - 1
     - one-cycle request pulse
   * - ``csr_write``
     - in
     - 1
     - write (1) or read (0)
   * - ``csr_addr``
     - in
     - 4
     - bank register number r. Numbers 9 to 15 read 0 and ignore writes.
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_ack``
     - out
     - 1
     - one-cycle pulse two cycles after ``csr_req`` (``csr_req`` in cycle n,
       ``csr_ack`` in cycle n + 2), for every register
   * - ``csr_rdata``
     - out
     - 32
     - read data in the cycle of a read's ``csr_ack``, 0 in every other
       cycle
   * - ``scan_en``
     - in
     - 1
     - shift enable, not registered
   * - ``scan_in``
     - in
     - 4
     - chains 0 to 3
   * - ``scan_out``
     - out
     - 4
     - chain outputs, 0 in the RTL

A flit is valid on a result port in exactly the cycles when its valid bit is 1,
and every such cycle transfers one flit. The top never refuses a flit that the
bank sends against a credit. In every result flit opcode bit 3 is 1 and payload
bit 7 is 0, and the bank drives both as constants. The top sends ``csr_req``
only when no request is outstanding at that bank, and holds ``csr_write``,
``csr_addr`` and ``csr_wdata`` from ``csr_req`` until ``csr_ack``.


Flit format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 111:80
     - ``dest_mask``
     - bit i addresses stop i
   * - 79:76
     - ``opcode``
     - see below
   * - 75:71
     - ``src_stop``
     - requesting stop
   * - 70
     - ``src_core``
     - core within the requesting pair
   * - 69:62
     - ``txn_id``
     - requester's transaction tag
   * - 61:22
     - ``line_addr``
     - physical address bits 45:6
   * - 21:0
     - ``payload``
     - opcode-specific

The home stop of a line is ``line_addr[4:0]``, its bank ``line_addr[6:5]``, its
set ``line_addr[14:7]`` and its tag ``line_addr[39:15]``.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Sent by
     - To
     - Meaning
   * - 0x1
     - ``READ_SHARED``
     - agent
     - home
     - request a shared copy
   * - 0x2
     - ``READ_UNIQUE``
     - agent
     - home
     - request an exclusive copy
   * - 0x3
     - ``EVICT``
     - agent
     - home
     - the requester drops the line
   * - 0x4
     - ``BINV_ACK``
     - agent
     - home
     - back-invalidation acknowledgement (``src_stop`` is the acknowledging
       stop and ``line_addr`` the victim)
   * - 0x8
     - ``RESULT_SHARED``
     - bank
     - requester and snooped stops
     - grant for ``READ_SHARED``, downgrade for a snooped stop
   * - 0x9
     - ``RESULT_UNIQUE``
     - bank
     - requester and snooped stops
     - grant for ``READ_UNIQUE``, invalidation for a snooped stop
   * - 0xA
     - ``RESULT_EVICT``
     - bank
     - requester
     - evict done
   * - 0xB
     - ``RETRY``
     - dispatch or bank
     - requester
     - send the request again later
   * - 0xC
     - ``BACK_INV``
     - bank
     - victim's sharers
     - invalidate the victim line
   * - 0xD
     - ``SNOOP_ACK``
     - agent
     - requester
     - snoop acknowledgement, delivered as other traffic
   * - 0x0, 0x5 to 0x7, 0xE, 0xF
     - other
     - agent
     - any stop
     - other traffic, delivered like ``SNOOP_ACK``

The home-bound opcodes are exactly 0x1 to 0x4.

Messages from the home
~~~~~~~~~~~~~~~~~~~~~~

A result copies ``src_stop``, ``src_core``, ``txn_id`` and ``line_addr`` from its
request. A ``BACK_INV`` has ``src_stop`` set to the home, ``src_core`` and
``txn_id`` 0, and ``line_addr`` set to the victim. It is sent as one flit per
direction, like a result, and can leave after results of later lookups of the
same bank. A ``RETRY`` from the dispatch replaces the request in its own slot,
keeps the slot header and the fields above, and is addressed to ``src_stop``
alone.

The results of one bank leave each direction in lookup order, and each stop
delivers the flits of one bank to its agent in the order the bank sent them.
A destination therefore receives the results of one bank in lookup order, and
a ``BACK_INV`` in its place among them or later. A ``RETRY`` from the dispatch
does not pass through the bank and has no place in that order.

Each bank numbers its ``READ_SHARED``, ``READ_UNIQUE`` and ``EVICT`` lookups in
the order in which they reach its result stage, those answered with ``RETRY``
included. The number is a 10-bit count that is 0 for the first such lookup
after the ring reset and wraps from 1023 to 0. A ``BINV_ACK`` sends no flit and
takes no number. Every result of the bank carries the number of its lookup in
``payload[21:12]``, and a ``BACK_INV`` carries the number of the lookup whose
allocation made its eviction record, which is also the number of that
lookup's grant. All flits of one message carry the same number. Numbers of
different banks are unrelated. The number identifies a lookup, and because it
wraps it cannot tell which of two flits was sent first. A ``RETRY`` from the
dispatch has not been looked up and carries 0 in ``payload[21:12]``.

.. list-table::
   :header-rows: 1

   * - Payload bits
     - ``RESULT_SHARED``, ``RESULT_UNIQUE``
     - ``RESULT_EVICT``, ``BACK_INV``
     - ``RETRY``
   * - 1:0
     - granted state (1 shared, 2 exclusive)
     - 0
     - 0
   * - 7:2
     - snoop count
     - 0
     - 0
   * - 11:8
     - 0
     - 0
     - original opcode
   * - 21:12
     - lookup number
     - lookup number
     - lookup number from the bank, 0 from the dispatch

The snoop count is the number of stops snooped by the whole message, which is
the number of mask bits other than the requester's, at most 31.

A message with several destinations is split into one flit per direction, and
each flit carries only that direction's mask bits. For a destination d other
than the own stop, the distance is (d - own) mod 32. Distances 1 to 16 go
clockwise and 17 to 31 counterclockwise, and the own stop goes to the local
port. The clockwise neighbour is stop own + 1.


Directory outcomes
------------------

Each directory entry holds a tag, a state and a sharer vector with one bit per
stop. The states are 0 invalid, 1 shared, 2 exclusive and 3 shared after
downgrade. An exclusive entry has exactly one sharer, its owner. State 3 marks
a line whose earlier owner may still be acting on its downgrade, so every
``READ_SHARED`` snoops its other sharers. In the table, r is the requesting
stop, S the sharers of the line before the lookup and o the owner.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 24 8 10

   * - Request
     - Directory before
     - Directory after
     - Result to
     - Grant
     - Snoop count
   * - ``READ_SHARED``
     - shared, S
     - shared, S + r
     - r
     - 1
     - 0
   * - ``READ_SHARED``
     - exclusive, o not r
     - shared after downgrade, {o, r}
     - r and o (o downgrades)
     - 1
     - 1
   * - ``READ_SHARED``
     - exclusive, owner r
     - shared, {r}
     - r
     - 1
     - 0
   * - ``READ_SHARED``
     - shared after downgrade, S
     - shared after downgrade, S + r
     - r and S - r (they downgrade)
     - 1
     - size of S - r
   * - ``READ_UNIQUE``
     - shared, exclusive or shared after downgrade, S
     - exclusive, {r}
     - r and S - r (they invalidate)
     - 2
     - size of S - r
   * - ``READ_SHARED``
     - miss
     - allocated, shared, {r}
     - r
     - 1
     - 0
   * - ``READ_UNIQUE``
     - miss
     - allocated, exclusive, {r}
     - r
     - 2
     - 0
   * - ``READ_SHARED``, ``READ_UNIQUE``
     - miss, a record is needed and ``PUT_ENTRIES - 8`` records are in use
     - unchanged
     - ``RETRY`` to r
     -
     -
   * - ``EVICT``
     - any valid state, r in S
     - S - r in the same state, invalid when empty
     - ``RESULT_EVICT`` to r
     - 0
     - 0
   * - ``EVICT``
     - r not in S, or miss
     - unchanged
     - ``RESULT_EVICT`` to r
     - 0
     - 0
   * - ``BINV_ACK`` from s for V
     - a record of V lists s and has sent its ``BACK_INV`` toward s
     - s cleared from the oldest such record alone, record freed when empty
     - none
     -
     -
   * - ``BINV_ACK`` from s for V
     - no such record
     - unchanged, acknowledgement dropped
     - none
     -
     -

The following rules add to the table.

Allocation
   A miss allocates into the lowest-numbered enabled way that is invalid. With
   no such way it takes a victim. The bank has one victim pointer, which resets
   to way 0. The victim is the first enabled way at or after the pointer, with
   wrap-around. When the victim is replaced the pointer moves to the way after
   it, and an allocation answered with ``RETRY`` leaves it unchanged. A victim
   in any valid state leaves an eviction record of its line and sharers and
   sends ``BACK_INV`` to all of those sharers, r included when r is one of
   them. Each eviction makes a new record, also when the line already has
   one, and records are not merged.

Eviction record hit
   A ``READ_SHARED`` or ``READ_UNIQUE`` whose line is in eviction records adds
   the remaining sharers of all of them, other than r, to its destinations and
   snoop count (a stop already snooped is counted once). The records are not
   changed. ``EVICT`` does not look at records.

Parity error
   A ``READ_SHARED``, ``READ_UNIQUE`` or ``EVICT`` that reads a way with bad
   parity from the SRAM treats that way as invalid. A ``READ_SHARED`` then
   snoops every stop but r and leaves the line in state 3 with all 32 stops as
   sharers, because a lost owner may still be acting on its downgrade. Later
   ``READ_SHARED`` lookups of the line therefore snoop all other stops until a
   ``READ_UNIQUE`` takes it. A ``READ_UNIQUE`` snoops every stop but r and
   leaves the line exclusive to r. Both carry a snoop count of 31. An
   ``EVICT`` is handled normally on the remaining ways and answers
   ``RESULT_EVICT`` to r alone. A way of a row that the PUT holds is taken from
   the PUT and not checked. A ``BINV_ACK`` reads no directory row and never
   sees bad parity.

Row write
   Every hit of a ``READ_SHARED``, ``READ_UNIQUE`` or ``EVICT`` and every
   allocation writes its row, changed or not. A way with bad parity in that row
   is written as all zero (good parity).

Way word
   A way is 64 bits, ``{parity[4:0], sharers[31:0], state[1:0], tag[24:0]}``,
   with the state encoded as in the table above.
   Parity bit i is the XOR of the data bits j (58 to 0) with j mod 5 = i, so an
   all-zero word has good parity. Macro m holds way 2m in bits 63:0 and way 2m+1
   in bits 127:64 of the row of the set.

Way disable
   A disabled way is never allocated and never taken as victim. An entry in it
   keeps hitting and updating until its sharers evict it.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ring requests for one line (or one bank) in one cycle, one on each
       ingress
     - The clockwise request takes lane 0 and is handled first, the
       counterclockwise one lane 1. If the bank has only one credit, the
       counterclockwise request is retried.
   * - A ring request and a local request for one bank in one cycle
     - Ring requests go first. The local request takes a free lane if two
       credits remain after them, so that one is left to the ring, and
       otherwise waits at the head of the agent-to-ring queue. It is never
       retried. After 16 refused cycles it goes first, and ring requests to
       its bank are retried until it is taken. Cycles in which the bank's
       local result buffer is full are not counted (specification,
       dispatch).
   * - Requests in one bank's queue, to the same set or the same line
     - Handled in queue order. A lookup waits until the older lookup to its set
       has inserted its update, and the outcome is the same as handling them one
       after the other. Lookups in different banks are independent, and the
       order of their results is free.
   * - A request from s for a line while s's ``BINV_ACK`` for that line is also
       on its way
     - Handled in queue order. If the acknowledgement is first, s is cleared
       before the request and not snooped. If the request is first, s is in the
       record and, being the requester, is left out of its own snoops. Either
       way the directory ends the same.
   * - A request from r for a line in an eviction record
     - The record's remaining sharers other than r are snooped as well. When r
       itself is in the record, r's own acknowledgement clears it. A line in
       several records has the remaining sharers of all of them snooped.
   * - A request from another stop while the line's record waits for
       acknowledgements
     - The record's sharers are snooped by that request too, and each answers
       both the ``BACK_INV`` and the snoop.
   * - A back-invalidation, or a snoop, reaching an agent with a request of its
       own for that line outstanding
     - Handled by the agent as stated in :doc:`integration`. A snoop that
       arrives before the grant was handled before the request, and one that
       arrives after it was handled later. A ``BACK_INV`` that arrives after
       the grant may have been handled before the request.
   * - Two eviction records for one line (the line was reallocated and evicted
       again)
     - An acknowledgement from s clears s from one record alone, the oldest of
       those that list s and whose ``BACK_INV`` has left toward s. For example,
       when s shared the line in the first record and owned it in the second,
       its acknowledgement of the first ``BACK_INV`` leaves s in the second
       record, and a later request for the line snoops s. The order is exact
       while the line has been allocated at most seven times during the life of
       its oldest record. Beyond that, which of those records is cleared is
       free, and the stops snooped for the line are the same either way.
   * - An acknowledgement from s while a record of the line that lists s still
       owes its ``BACK_INV`` toward s
     - That record is not cleared by it, so a record is not freed before its
       last ``BACK_INV`` flit has left.
   * - An allocation when records are at their cap
     - ``RETRY`` from the bank, directory unchanged, counted in ``RETRIES``.
   * - A ``READ_SHARED`` or ``READ_UNIQUE`` from another stop that issued
       without a local credit, while the bank's local port counted as
       blocked, and would snoop the own stop or evict a line that the own
       stop shares
     - ``RETRY`` from the bank, directory unchanged, counted in ``RETRIES``.
       The conditions are given in :doc:`specification` (lookup queue and
       issue).
   * - A request while the bank clears its directory
     - Ring requests are retried by the dispatch. A local request waits at the
       head of the agent-to-ring queue.
   * - No lookup credit for a ring request
     - ``RETRY`` in the same slot, counted in ``HOME_RETRIES``.
   * - Injection points competing for one free slot
     - The claim holder goes first, then the others in ring order. A waiting
       injection point gets one of the next three slots filled on its bus, and a
       bank with a waiting flit one of the next six.
   * - A slot reserved by another stop becomes empty here
     - It passes on empty with its mark.
   * - The dispatch retries a request in an unreserved slot while a bank
       result for that bus waits
     - The slot leaves with ``reserved`` set and the stop's number in
       ``owner``, and is filled here when it comes back empty. The rule is
       given in :doc:`specification` (slot reservation).
   * - Staging buffer full
     - A ring copy keeps its mask bit and passes on (counted in ``BOUNCES``). A
       local result waits in its top buffer and holds the bank's local credit.
       Once refused, it takes the next free entry ahead of the copies
       (specification, staging and agent queues). See the local result buffer
       below.
   * - A result, ``RETRY`` or ``BACK_INV`` for the agent arrives while such
       flits of its own bank (the same ``line_addr[6:0]``) that the bus passed
       on are still on the ring
     - It passes on too (counted in ``BOUNCES``) and queues behind them. The
       flits of one bank are taken in the order they first arrived, however
       many circulations each makes, so they keep their order. One that comes
       back is taken only when every flit of its bank that first arrived
       before it has been taken and the staging buffer has room, and otherwise
       passes on again. Flits of different banks never wait for each other.
       Every other copy, and every such flit with none of its bank on the
       ring, is taken on arrival when the staging buffer has room.
   * - Ring-to-agent queue full
     - The staging buffer stops draining, with the outcome above.
   * - Agent-to-ring queue full
     - ``agent_in_ready`` is low.
   * - Ring result buffer full
     - The bank issues no request until a credit returns on that port, and the
       lookups behind it wait in the queue in order.
   * - Local result buffer full
     - The bank issues no request until a local credit returns, and the
       lookups behind it wait in order. Once the top has held all three local
       credits of the bank for 16 cycles, and until it has returned them all,
       requests from other stops issue without one, and those that would send
       a flit to the own stop are answered with ``RETRY``. A request from the
       own stop still waits for a local credit, and at the head of the queue
       it moves to the tail, so the lookups behind it go first. Such requests
       hold at most seven of the bank's eight lookup credits, since the
       dispatch leaves one to the ring. A
       back-invalidation record that owes only its local flit then waits in
       its table entry, and the records behind it leave.
   * - A ``BACK_INV`` waiting for a result credit while lookups issue
     - It leaves on a credit that no lookup has reserved, at first only while
       two are unreserved. Once it has waited ``URGENT_WAIT`` cycles, lookups
       leave it the last unreserved credit of its port, so its wait is bounded
       as stated under back-invalidations in :doc:`specification`.
   * - ``WAY_DISABLE`` written while lookups are in flight
     - Takes effect for lookups issued after the write reaches the bank. Which
       lookups those are is free.
   * - A counter read while it counts
     - Returns its value in one cycle of the access. Reads of several counters
       are not taken together.
   * - A register request during a reset
     - During the register reset ``reg_ack`` stays low. During the ring reset,
       from the second ``clk_reg`` edge after its assertion, the request is not
       acknowledged until the ring domain is out of reset and is then
       performed, also when it had already been performed before the reset. A
       request still held high when a reset ends is served.


Register port
-------------

The register port is a four-phase handshake in ``clk_reg``.

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The stop performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester drops ``reg_req``.
4. The stop drops ``reg_ack``. The next request may be raised once ``reg_ack``
   is low.

With both domains out of reset and ``clk_ring`` running, ``reg_ack`` rises
within 8 ``clk_reg`` cycles of the edge that samples ``reg_req``. Every address
is acknowledged. Unlisted addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``STOP_ID``
     - RO
     - [4:0] ``ring_stop_id``
   * - 0x0001
     - ``STATUS``
     - RO
     - [3:0] directory clear done, bit b for bank b
   * - 0x0010
     - ``CW_INJECTED``
     - RO
     - flits injected on the clockwise bus. A ``RETRY`` from the dispatch is
       not counted.
   * - 0x0011
     - ``CCW_INJECTED``
     - RO
     - flits injected on the counterclockwise bus. A ``RETRY`` from the
       dispatch is not counted.
   * - 0x0012
     - ``AGENT_COPIES``
     - RO
     - ring copies taken into the staging buffer
   * - 0x0013
     - ``BOUNCES``
     - RO
     - copies passed on with the own bit set
   * - 0x0014
     - ``HOME_RETRIES``
     - RO
     - requests answered with ``RETRY`` by the dispatch
   * - 0x0015
     - ``SLOT_MARKS``
     - RO
     - slots this stop reserved
   * - 0x0016
     - ``QUEUE_PARITY_ERRORS``
     - RO
     - agent queue reads with bad byte parity
   * - 0x0017
     - ``LOCAL_REQUESTS``
     - RO
     - home-bound flits (opcodes 0x1 to 0x4) from the agent taken by the
       local dispatch
   * - 0x0100 + 0x10 b + r
     - bank b register r
     -
     - see below

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Contents
   * - 0
     - ``WAY_DISABLE``
     - RW
     - [7:0] way disables, reset 0. A write with all eight bits set is
       ignored.
   * - 1
     - ``LOOKUPS``
     - RO
     - lookups issued, requests and acknowledgements
   * - 2
     - ``HITS``
     - RO
     - ``READ_SHARED``, ``READ_UNIQUE`` and ``EVICT`` lookups that hit an
       entry (a lookup answered with ``RETRY`` is not counted)
   * - 3
     - ``MISSES``
     - RO
     - allocations (an allocation answered with ``RETRY`` is not counted)
   * - 4
     - ``RETRIES``
     - RO
     - ``RETRY`` results from the bank
   * - 5
     - ``BACK_INVALIDATIONS``
     - RO
     - eviction records made
   * - 6
     - ``PARITY_ERRORS``
     - RO
     - lookups that read a way with bad parity from the SRAM (see parity
       error above), except those answered with ``RETRY``
   * - 7
     - ``ERROR_INJECT``
     - RW
     - [0] armed. Writing 1 arms it and writing 0 disarms it. The next row that
       the PUT drains to an SRAM gets row bit 59 inverted, which is parity
       bit 0 of way 2m in macro m, and the bit then clears. The directory clear
       is not affected.
   * - 8
     - ``PUT_USAGE``
     - RO
     - [7:0] PUT entries in use (rows and records), [15:8] eviction records in
       use, both from one snapshot of the table one cycle old

Counters are 32 bits wide and wrap, and each counts an event one or two ring
cycles after it happens. Every register is in the ring domain and only the ring
reset returns it to its reset value (0 for counters). Unused bits read 0.

The PUT keeps the good copy of a row corrupted by ``ERROR_INJECT`` until its
entry is freed, one cycle after the write. Lookups see the bad parity from then
on, unless another update of the row has rewritten it first. The record count
that decides a ``RETRY`` is kept in lookup order, so it can differ from
``PUT_USAGE`` [15:8] for a few cycles.


Agent ports
-----------

Both agent ports use a valid/ready handshake in ``clk_agent``. A flit moves on a
rising edge at which valid and ready are both 1. The sender holds valid and the
flit unchanged from the cycle it raises valid until the transfer. The receiver
may raise and drop ready freely.

``agent_out`` delivers flits in the order they entered the staging buffer. The
order between flits that enter it in the same cycle is not specified. The
results, ``RETRY`` and ``BACK_INV`` flits of one bank (the same
``line_addr[6:0]``) on one ring bus enter it in the order they first reached
the ingress, other copies as they are taken,
and local results in the order of their bank's port, so the flits that one
bank sends to the stop are delivered in the order it sent them. ``agent_in`` flits
leave the agent-to-ring queue in order, and a head flit that waits (for a slot,
or a local request for a lookup credit) holds back the flits behind it.

A ring copy is delivered with the ``dest_mask`` it carried at the ingress, own
bit included. A local result carries the own bit alone.

Each flit from the agent must address exactly one stop. A home-bound opcode for
the own stop goes to the local dispatch, a flit for another stop is injected
towards it, and any other opcode for the own stop is discarded. A flit with an
empty mask is discarded. A flit with several destinations is injected with its
mask unchanged, clockwise when any destination lies at clockwise distance 1 to
16 and counterclockwise otherwise. The agent's other obligations are listed in
:ref:`agent-obligations`.


Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - After release
   * - ``rst_ring_n``
     - Ring outputs carry empty slots (``valid``, ``reserved``, ``owner`` and
       ``flit`` all 0) from the second ``clk_ring`` edge after assertion at the
       latest. Ring inputs are ignored. ``agent_in_ready`` and
       ``agent_out_valid`` are 0, see below. From the second ``clk_reg``
       edge after assertion ``reg_ack`` does not rise. At the first it may
       still rise for an access completed before the reset, with that access's
       read data.
     - Ring inputs are taken from the fourth ``clk_ring`` edge after release
       at the latest. The stop injects nothing in the first 8 ring cycles. Each
       bank clears its directory within 1,100 ring cycles, and until then its
       home requests are retried. The agent ports resume when the queue reset
       handshake completes. Every counter and register reads its reset value.
   * - ``rst_agent_n``
     - ``agent_in_ready`` and ``agent_out_valid`` are 0, see below. The ring
       side runs on, and copies bounce once the ring-to-agent queue and staging
       buffer are full. The home serves every lookup that sends nothing to the
       own stop. A ring request that would send a flit to the own stop is
       answered with ``RETRY`` while the bank's local port counts as blocked
       and has no local credit free.
     - Delivery resumes with every queued flit. A flit that was offered on
       ``agent_out`` and not taken is offered again, and none is delivered
       twice.
   * - ``rst_reg_n``
     - ``reg_ack`` is 0 and requests are ignored. A bank register access
       already passed to the ring domain completes.
     - Requests are served again, the first once an access still under way
       from before the reset has completed. A write whose acknowledgement had
       not been seen may or may not have taken effect.

No port accepts a transfer while the logic behind it is in reset. The agent
ports drop ``agent_in_ready`` and ``agent_out_valid`` at the first ``clk_agent``
edge after the ring or agent reset is asserted. A transfer at the first
``clk_agent`` edge after the assertion may or may not take place, and the queues
agree with the agent on whether it did. From the second edge on both ports are
inactive. The minimum reset widths are given in :doc:`specification` (clocks,
resets and modes).


Throughput and latency
----------------------

The stop sustains two home lookups per ring cycle on interleaved addresses, with
requesters spread evenly over both directions and each lookup producing one
result flit. Over a steady window of at least 4,000 ring cycles this must give at
least 1,995 lookups per 1,000 cycles.

A home lookup without contention takes 7 ring cycles from the edge that captures
the request in the ingress register to the edge that loads its result into the
egress register. A request on ``ring_*_in_*`` before edge t therefore appears as
a result on ``ring_*_out_*`` after edge t + 7. Without contention means that the
bank's queue is empty, nothing stalls its issue, and the slot at the egress is
free.
