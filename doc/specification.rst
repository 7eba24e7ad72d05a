Design specification
====================

Skua-RS is the ring stop of the snoop ring that connects the 32 core pairs of
the chip. Each stop passes ring flits from its ingress to its egress register in
one cycle, delivers copies to its own core pair, and is the home of 1/32 of the
line addresses. The home keeps a snoop filter of four identical banks, each with
256 sets of 8 ways in four 256x128 SRAMs. A bank compares tags, builds the
destination mask of the result, splits it by ring direction and hands it back to
the ring. The stop sustains two home lookups per ring cycle on interleaved
addresses.

What is seen at the ports and registers is specified in :doc:`interface`, and
what the surrounding chip must do is in :doc:`integration`.


Levels and names
----------------

The stop is built at two levels. The partition is hardened once and placed four
times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
   * - top
     - ``skua_rs``
     - 1
     - 4 x ``fakeregfile_64x64``
   * - partition
     - ``filter_bank``
     - ``u_bank0`` (south-west, R0), ``u_bank1`` (south-east, MY),
       ``u_bank2`` (north-west, MX), ``u_bank3`` (north-east, R180)
     - 4 x ``fakeram_256x128`` in each

The bank is selected by ``line_addr[6:5]``. Every macro, clock gate and
synchronizer sits behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``sram_256x128``
     - one ``fakeram_256x128``
   * - ``regfile_64x64_2clk``
     - one ``fakeregfile_64x64`` with separate write and read clocks, read data
       after the read clock edge that samples the address
   * - ``clock_gate``
     - the kit's integrated clock gate, test enable on ``scan_en``
   * - ``sync_2ff``
     - two-flop synchronizer
   * - ``reset_sync``
     - reset synchronizer with asynchronous assertion and two-stage release

Shared widths, field positions, opcodes and depths are in the package
``skua_pkg``. ``PUT_ENTRIES`` is a parameter of ``filter_bank``, 28 since the first
synthesis: between 24 and 40 it sets the partition's size most, and 28 brings it
nearest 25,000 cells (24,363 cells, against 22,013 at 24 and 26,498 at 32; run
record 003). Only the default in ``filter_bank`` changes, and no instance
overrides it. The testbench keeps its own copy of the value, which must be
changed with it.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
   * - ``FLIT_W``
     - 112
   * - ``REQ_W``
     - 58
   * - ``LOOKUP_QUEUE_DEPTH``
     - 8
   * - ``RESULT_BUFFER_DEPTH``
     - 3
   * - ``PUT_ENTRIES``
     - 28 (24 to 40)


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
     - Contents
   * - ``clk_ring``
     - 943 ps
     - 28 / 8 ps
     - chip clock spine, south-west corner
     - ring buses, dispatch, result buffers, banks, ring side of both agent
       queues, counters, ring side of the register port
   * - ``clk_agent``
     - 833 ps
     - 25 / 8 ps
     - core-pair agent, north edge
     - agent side of both queues, agent ports
   * - ``clk_reg``
     - 10 ns
     - 28 / 8 ps
     - register port, south edge
     - register port front end

The three clocks are asynchronous to each other. The register port states no
setup uncertainty of its own, so the ring clock's 28 ps is used.

The agent queue crossings and their reset handshakes rely on no fixed ratio
between ``clk_ring`` and ``clk_agent``. They work for any ratio from
``clk_ring`` at a quarter of its rate (3.77 ns, with ``clk_agent`` at 833 ps) to
``clk_agent`` at a quarter of its rate (3.33 ns, with ``clk_ring`` at 943 ps).
Two further bounds hold for the stated periods and must be kept if a period
changes:

- ``QUEUE_PARITY_ERRORS`` counts every error of the ring-to-agent queue only
  while two ``clk_agent`` periods are longer than one ``clk_ring`` period
  (1,666 ps against 943 ps).
- The ring-side synchronizer of the register reset needs a ``clk_ring`` period
  shorter than four ``clk_reg`` periods (943 ps against 40 ns).

Each domain has an active-low reset (``rst_ring_n``, ``rst_agent_n``,
``rst_reg_n``) that is asserted asynchronously and passes a ``reset_sync`` in
every domain it reaches. All other flops take a synchronous reset from a
synchronizer output, because the kit's scan flops have no asynchronous reset.
The partition receives the synchronized ring reset on ``rst_n``, driven from a
flop in the top's ring domain. At the ECO's top, each synchronizer output
reaches its flops through the buffer tree that placement builds, and the
layout keeps that tree as placed from the clock tree stage on, so that the
reset paths are timed at placement as they are at sign-off.

A reset of one domain alone has the effects below. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Effect
   * - ``rst_ring_n``
     - ``clk_ring``, ``clk_agent``, ``clk_reg``
     - Clears the whole ring domain: ring registers, dispatch, result buffers,
       banks, counters, bank registers and the ring side of the register port.
       Both agent queues are reset, each as one unit on both sides, so queued
       flits are lost. A register request in progress is withdrawn and made
       again after the reset. Afterwards each bank clears its 256 sets and the
       home answers requests with retries until the clear is done. The ring
       reset is chip-wide and the core pairs are reset or flushed with it.
   * - ``rst_agent_n``
     - ``clk_agent``
     - Holds ``agent_in_ready`` and ``agent_out_valid`` low until it ends. Both
       queues keep every flit, and delivery resumes after the reset. The ring
       side goes on working. Copies bounce once the ring-to-agent queue and
       staging buffer are full, and the home serves every lookup that sends
       nothing to the own stop (see `Lookup queue and issue`_).
   * - ``rst_reg_n``
     - ``clk_reg``, ``clk_ring``
     - Resets the register front end and the ring-side handshake state and
       holds ``reg_ack`` low. Registers and counters keep their values. An
       access already passed to the register block completes, and the port
       takes no new access until it has.

Each reset must be held low for at least four cycles of the slowest clock it
reaches, with every clock running. In the functional mode this is 3.4 ns for
``rst_agent_n`` and 40 ns for ``rst_ring_n`` and ``rst_reg_n``, which both
reach ``clk_reg``. In the shift mode it is 40 ns for all three. The logic itself
needs only a pulse that clears the reset synchronizers, which assert
asynchronously.

A flop or memory that keeps its state across a reset sees that reset's
assertion only at an edge of its own clock. For this a ``reset_sync`` has a
second output from a flop that follows its first stage without an asynchronous
clear, so it is asserted at the first clock edge after the reset and released
with the synchronizer's own output. The agent queues and the register port keep
state that the ring and agent resets do not clear, so these resets reach
``clk_agent`` and ``clk_reg`` through that output alone. The agent ports are
gated by it and close at that edge, and the rest of each agent queue resets from
a local copy one edge of its clock later. The other synchronized resets keep
their asynchronous assertion, because every flop whose logic they reach is
cleared by them.

The ring reset resets each agent queue as one unit. Both sides hold their ports
inactive from the moment either side sees the reset, and each side leaves reset
only after a handshake shows that both sides have been in it. A short reset
therefore never clears one pointer while the other side still offers entries.
The register port is handled the same way. Its ring-side handshake state resets
with either the ring or the register reset, each seen through a synchronizer,
and a request is acknowledged only when both domains are out of reset as seen
at a ``clk_reg`` edge. The
register block and the banks are reset only by the ring reset.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns and
``scan_en`` is 1. Scan chains never mix clock domains, so no lockup latch is
needed. ``scan_en`` reaches the scan flops and the clock gate test enables
through a buffer tree only, because a register on it would itself be a link of
a chain.


Ring protocol
-------------

Each ring direction is a bus of fixed slots, one per ring cycle. A slot carries
a header (``valid``, ``reserved``, ``owner``) and a 112-bit flit with a 32-bit
destination mask. Ring traffic always goes ahead of injection. A stop whose mask
bit is set takes a copy, clears the bit and drops the flit when no bit remains,
which leaves the slot empty for injection downstream.

Requests are read-shared, read-unique and evict. Each request gets exactly one
result message, sent to the requester and to every other stop that must act on
it. The requester reads the message as its grant and the other destinations
read it as a snoop (a downgrade for read-shared, an invalidation for
read-unique). The grant carries the number of snooped stops, and the requester
collects their acknowledgements, which travel as other traffic. An allocation
that evicts a valid line sends a back-invalidation to the victim's sharers. Each
sharer answers it with a back-invalidation acknowledgement to the home, which
goes through the bank like a request and produces no result. A sharer with its
own read of the line at the home answers only after that read's grant or
retry, as the protocol rules in :doc:`models` state. The bank
splits every message by direction. A destination at clockwise distance 1 to 16
goes clockwise, 17 to 31 counterclockwise, and the own stop goes to the local
agent queue.

A home never bounces a request. When the target bank has no lookup credit, the
request is answered in the same slot with a retry to the requester, which sends
it again later. A copy for the core pair that the staging buffer cannot take
keeps its mask bit, passes on and comes back after one circulation of 64 ring
cycles. Until the flits of a bank that a stop has passed on from a bus are
back and taken, it passes on every later flit of that bank on that bus as
well, so each stop delivers the flits of one bank to its core pair in the
order the bank sent them. An agent with a read of a line at the home can therefore tell by arrival
whether a snoop of that line was handled before or after its own read, since
one that arrives ahead of the grant was handled before it and one that arrives
behind it was handled later. A back-invalidation can leave the bank after later results, so one that arrives
behind the grant is handled as if it came later. The agent's rules for this
are among the protocol rules in :doc:`models`, and the message model checks
them. Each bank also numbers its lookups, and every result and
back-invalidation carries the number of the lookup that sent it. The number
wraps and is not used to order flits.

A read-shared that downgrades an owner leaves the line in a fourth directory
state, shared after downgrade. The old owner may still hold the line exclusive
until its downgrade arrives, so every later read-shared of the line snoops the
other sharers while the line stays in that state.

A stop can starve while ring traffic fills every slot. A stop whose injection
has waited 32 cycles reserves the next passing slot, and that slot comes back to
it empty. A home whose results wait also reserves the slots of its retries (see
`Slot reservation`_). The flit format, opcodes and every directory outcome are
in :doc:`interface`.


Units and pipeline
------------------

The top holds the two ring buses with their ingress and egress registers and
three injection points each, the home dispatch, the twelve result buffers, the
agent queues with their staging buffer, the register port and the top counters.
Each bank holds a lookup queue, the directory array of four SRAMs, the tag compare,
the pending-update table (PUT), the result builder with its three result
registers (clockwise, counterclockwise, local), its counters and its way
disables.

A home lookup takes seven ring cycles from ingress to egress without contention.
The table gives the register at each clock edge, counted from the edge that
captures the request at the ingress.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Work ahead of it
   * - 0
     - ingress
     - top
     - ring port to register
   * - 1
     - dispatch
     - top
     - own-bit test, opcode decode, bank select, lookup credit
   * - 2
     - bank input
     - partition
     - port to register
   * - 3
     - SRAM address
     - partition
     - issue from the queue head, or from the bank input when the queue is
       empty, and the choice of a read or a PUT-drain write
   * - 4
     - way data
     - partition
     - SRAM access (218 ps) and parity check, and beside them the eight-way
       tag compare, the test of each way for a flit to the own stop and the
       PUT search. Of the compare, only a hit, a valid bit and that test's bit
       per way are registered, with the way words.
   * - 5
     - compare
     - partition
     - hit, free way and victim choice, record cap and local-credit retry,
       acknowledgement's record update, target row read from the PUT
   * - 6
     - result
     - partition
     - next state, PUT insert, mask build, snoop count, direction split,
       lookup number
   * - 7
     - egress
     - top
     - injection against the passing flit

The dispatch and result ports cross the partition boundary between registers on
both sides. The SRAM access time comes from a typical-only view of the macro,
so the stage margins of edges 3 and 4 are estimates.


Bank operation
--------------

Lookup queue and issue
~~~~~~~~~~~~~~~~~~~~~~

The lookup port has two lanes, and the lookup queue takes both in one cycle,
lane 0 ahead of lane 1. The dispatch fills lane 0 first, so lane 1 never
carries a request without lane 0. Every request is written into the queue, and
when the queue is empty the oldest request issues straight from the bank input
register. The bank returns one ``lookup_credit`` pulse for each lookup that
issues. After reset it returns ``LOOKUP_QUEUE_DEPTH`` pulses, one per cycle,
once the 256-cycle directory clear is done.

The bank makes one SRAM access per cycle, either a lookup read of all four
macros at one set or a write of one row from the PUT. The oldest lookup issues
when all of the following hold:

- the directory clear is done,
- no older lookup to the same set is between issue and its result stage,
- for a ``READ_SHARED``, ``READ_UNIQUE`` or ``EVICT``, two PUT entries are free
  beyond the two held by each such lookup in flight,
- for the same opcodes, one result credit is unreserved on each of the two
  ring ports, or two on a ring port that an urgent back-invalidation waits
  for (see `Back-invalidations`_),
- for the same opcodes, one credit is also unreserved on the local port, or
  two when an urgent back-invalidation waits for it, except for a lookup from
  another stop (``src_stop`` not equal to the stop number) while the local
  port counts as blocked.

An issued lookup holds its two PUT entries (a row update and an eviction
record) until the cycle after its result stage, because the free count is
registered. It takes one credit on each ring port. It takes a local credit
too when the last rule above finds one, and otherwise holds none, which
happens only while the local port counts as blocked. The result stage
returns the credits that the lookup did not use. A
back-invalidation acknowledgement issues without PUT entries or credits,
because it produces no flit and never allocates. The lookups between the bank
input and the result register can therefore never overflow the PUT or a
result buffer. A result port sends a flit only against a credit, and the top
returns one credit for each flit that its buffer sends on.

The bank counts the local flits that it has sent and the top has not yet
credited back. The local port counts as blocked once that count has stood at
``RESULT_BUFFER_DEPTH`` for 16 cycles in a row, and stays blocked until the
count is back at 0. A short stall of the agent thus stalls issue as on the
ring ports, and only a longer one lets lookups go on without the local port.

A lookup from another stop that holds no local credit is answered with a
``RETRY`` to its requester and changes nothing when its result would need
the local port. That is the case for a ``READ_SHARED`` or ``READ_UNIQUE``

- whose snoop includes the own stop, because the own stop is a sharer that
  the hit snoops or is listed in an eviction record of the line, or because
  a way read from the SRAM has bad parity, or
- that allocates into a full set whose victim the own stop shares, so that
  its eviction record would owe the local direction.

The decision is taken at the compare stage, like the record-cap retry, and
such a retry takes a lookup number. Beside the SRAM access each way is tested
for the flit it would cause: for a way whose tag matches, whether the hit
snoops the own stop, and for any other way, whether the own stop shares it.
While the local port is blocked, as when the agent is in reset or holds
``agent_out`` low, the bank goes on with every lookup that sends nothing to the
own stop.

A ``READ_SHARED``, ``READ_UNIQUE`` or ``EVICT`` from the own stop always waits
for a local credit, because every answer to it leaves on the local port. When
it finds none at the head of the lookup queue while the local port counts as
blocked, it moves to the tail of the queue, so the lookups behind it issue
first. It moves only in a cycle in which at most one lookup enters the queue
and another lookup is behind it or entering, and it keeps its lookup credit.
Requests of the own stop can therefore issue in another order than they
arrived. The agent keeps at most one request outstanding per line
(:doc:`integration`, agent obligations), so two of them never meet on one
line. A queue that holds only such requests moves its head in every cycle in
which another lookup is behind it. The dispatch leaves at least one lookup
credit of each bank to the ring (see Dispatch), so requests of the own stop
hold at most seven of the eight, and the lookups of other stops go on behind
them however many of them wait.

Pending-update table
~~~~~~~~~~~~~~~~~~~~

The SRAM has no write mask, so an entry holds a whole row: the set, the macro
and both ways, and for each way whether the own stop is among its sharers,
which the result stage works out as it inserts the row. Every hit of a ``READ_SHARED``, ``READ_UNIQUE`` or ``EVICT`` and
every allocation inserts its row into the PUT at its result stage, changed or
not, and a later update to the same row merges into the existing entry. Later
lookups search the PUT beside their SRAM read and take a matching row from it
in place of the SRAM data.

A row drains in any cycle in which no lookup reads. A lookup that cannot
reserve its entries does not issue, which leaves the SRAM to the drains. The
row is first copied into a drain buffer of flops, one cycle or more ahead of
its write, and the SRAM write data comes only from that buffer. An update that
merges into the entry after the copy leaves the entry dirty, so it drains
again. A clean entry is freed one cycle after its write, so a lookup that read
the old row still finds the entry when it updates the row.

Eviction records
~~~~~~~~~~~~~~~~

An allocation that takes a valid victim with sharers leaves an eviction record
in the PUT with the victim's line and sharers, and sends a back-invalidation to
those sharers. The record also keeps the number of the lookup that made it, in
the low bits of the upper way word, which a record does not use. Each eviction
makes a new record, and records of one line are not merged.

An acknowledgement from stop s clears s from exactly one record of its line,
the oldest of those that list s and have sent their back-invalidation toward s.
A record is freed when no sharer remains. The records of one line are ordered
by a three-bit age that every allocation of that line increments. The order is
therefore exact while the line has been allocated at most seven times during
the life of its oldest record, and beyond that the lowest PUT entry counts as
oldest. Which of them is cleared decides only when a record is freed, not
which stops a request snoops, because a stop stays in some record of the line
until it has acknowledged every back-invalidation sent to it. A record that
still owes its flit toward s is not cleared by an acknowledgement from s, so a
record is never freed before all its flits have left. A lookup that finds its
line in eviction records adds the remaining sharers of all of them, other than
the requester, to its snoop mask and count.

Records may take every PUT entry except eight, which are kept for the row
updates of the lookups in flight. An allocation that needs a record when
``PUT_ENTRIES - 8`` records are in use is answered with a retry and changes
nothing, so the acknowledgements that free records never queue behind a lookup
that waits for one. The record count for this rule is kept at the compare
stage in lookup order.

Back-invalidations
~~~~~~~~~~~~~~~~~~

A record remembers which of its directions (clockwise, counterclockwise, local)
still owe their back-invalidation flit. The records are served one at a time
through a staging register, which also holds the record's lookup number for the
flits and the PUT entry it came from. A staged flit takes its result port in a
cycle when the result stage does not use that port, so it can leave after
results of later lookups, and it takes only a credit that no lookup has
reserved.

For its first 12 cycles in the staging register (``URGENT_WAIT``) a record is
not urgent. Its flit then leaves only when at least two credits on its port are
unreserved, so a lookup that issues in the same cycle still finds its own. The
send thus never depends on the issue decision, which keeps that path short. From
the 12th cycle on the record is urgent. A lookup then needs two unreserved
credits on each port that the record still owes, and a lookup that issues
without a local credit (see `Lookup queue and issue`_) takes none. The flit
leaves on one unreserved credit. The unreserved credits of such a port can then only
grow until the flit has left, and since a result holds its credit from issue
until the top returns it, no more than three results in a row can use one port.
A staged flit therefore leaves within 15 cycles, not counting the urgent cycles
in which its port has no unreserved credit, and the bank checks this bound with
an assertion. Those cycles end as the top sends on the flits that hold the
port's credits. On the local port they last while the staging buffer takes no
local result. A staged record that owes only its local flit while the local
port counts as blocked leaves the staging register and keeps that debt in its
PUT entry, and no record that owes only the local direction is staged while
the port is blocked. The records behind it are staged as usual, and its local
flit leaves once the port is no longer blocked.

A record that owes a flit but is not yet staged needs no credit kept for it. It
is loaded when the staging register is empty and the PUT read port is free,
which depends on no credit, and it then gets its credit by the rule above.

Owing records are staged in turn, starting from the PUT entry after the one
last staged and wrapping from the highest entry to entry 0. The turn is kept as
a registered mask of the entries after the last one staged, loaded with each
record, so the choice is made from registers alone. A load that loses the PUT
read port to the compare stage does not move the turn, and the choice is made
again two cycles later.

While a record owes a flit, the turn passes every other PUT entry at most once
before it reaches the record's own. Between a record's result and its own
back-invalidation flits at most ``PUT_ENTRIES - 1`` other records therefore
send theirs, one of which may already be in the staging register when the
record is made. Each of them holds the staging register for at most 16 cycles
(the 15 above and the cycle of its last flit), and two more cycles pass before
the next record is staged, one to choose it and one to load it. A record's last
back-invalidation flit thus leaves its result port within ``18 * PUT_ENTRIES``
cycles of its result, 504 cycles at 28 entries. This leaves out the same urgent
cycles as the 15-cycle bound, two cycles for each load that loses the read
port, and the cycles in which the local port counts as blocked for a record
that owes the local direction.

A direction of a record counts as sent toward a stop once neither the record
nor the staging register, while it holds that record, owes its flit. The
acknowledgement search uses this with the direction of the acknowledging stop.
For an acknowledgement, a back-invalidation flit counts as sent when it is on
its result port in or before the cycle in which ``lookup_credit`` pulses for the
acknowledgement, and a flit that leaves later does not.

Hazards
~~~~~~~

Two hazards come from the PUT. A lookup to a set that an older lookup has read
but not yet written into the PUT waits at the bank input until that lookup
reaches its result stage. It issues at the earliest at the edge that inserts
the older update, so its PUT search sees it. A drained entry stays searchable as
described above.

Parity
~~~~~~

A way word carries five even parity bits over interleaved groups of its data
bits. The parity of each way is checked beside the SRAM read. A lookup that
reads a way with bad parity treats that way as invalid, writes it back as all
zero with the row, and snoops every stop but the requester, since the holders
of the line are unknown. The exact rules and the counting are given with the
directory outcomes in :doc:`interface`. ``ERROR_INJECT`` lets software corrupt
one parity bit of the next row that the PUT drains, to test this path.

Way disables
~~~~~~~~~~~~

A disabled way is never allocated and never chosen as victim. An entry that is
already in it keeps working (hit, update, evict) until the line is evicted by
its sharers. A register write that would disable all eight ways of a bank is
ignored, so a miss always has a way to go to.

Directory clear
~~~~~~~~~~~~~~~

After the ring reset each bank writes all 256 sets to zero before it takes a
lookup. It returns no lookup credit until it is done, so the dispatch answers
its home requests with retries meanwhile. ``STATUS`` shows the clear done for
each bank.


Top operation
-------------

Ingress
~~~~~~~

Each bus runs from its ingress register to its egress register in one cycle
(clockwise from the west edge to the east edge, counterclockwise the reverse
way). The ingress register captures the slot straight from the port. When the
slot is valid and its own mask bit is set, a home-bound opcode goes to the
dispatch and any other opcode goes to the staging buffer. The own bit is cleared
when the flit is taken, and a flit whose mask is then zero is dropped, leaving
the slot empty. A copy that the staging buffer cannot take in that cycle keeps
its bit and passes on. A copy enters the staging buffer as it arrived, with its
whole destination mask.

Each bus keeps the order of the flits that each bank sends to the core pair
(the results, ``RETRY`` and ``BACK_INV``, opcodes 0x8 to 0xC), the bank being
given by ``line_addr[6:0]`` (home and bank). The slot of a copy passed on is
back at the ingress exactly one circulation (64 cycles) later, so its position
on the ring (the cycle count modulo 64) identifies the copy until it is taken.
The positions of the bank flits that the bus passed on form a chain for each
bank, from its oldest flit to its newest. A bank flit whose bank has no chain
is taken if the staging buffer has room, and otherwise passes on and starts
the chain. A bank flit whose bank has a chain passes on and joins its tail. A
bank flit that comes back is taken when it is the head of its chain and finds
room, and the next position of the chain then becomes the head. Otherwise it
passes on again and keeps its place. Every other copy (``SNOOP_ACK`` and the
other opcodes that agents send each other) is taken whenever the staging
buffer has room. Flits of different banks therefore never wait for each
other, and a bank flit passes on with room only behind an older flit of its
own bank that is still on the ring.

Each position has a held flag, head and tail flags, the 7-bit bank of its
flit and a 6-bit register that points to the next position of the same
chain. A 64-stage shift register marks the slots that carry copies passed on.
Every held copy occupies a slot of its own, so the chains hold at most 64
positions in all.

Three things are registered a cycle ahead so that the decision on a copy
comes from registers. The bank field of the flit at the ingress port is
compared with the bank of every held position, and the compares are gathered
into four registers, one for each 16 positions. Whether a copy that comes back
is the head of its chain is read for the next position, with a head made in
that cycle. The tail flag and next position of the next slot's copy are read
too, with a link made to it in that cycle. The decision of each cycle (pass,
take, head made) is registered and written to the chain flags in the next
cycle, and reads in that cycle see it. The staging buffer combines the
permission with the registered room flags that it selects with the copy's
valid bit.

Dispatch
~~~~~~~~

The dispatch takes up to three home requests a cycle: one from each ingress and
one local request from the head of the agent-to-ring queue. Ring requests come
first, clockwise in lane 0 and counterclockwise in lane 1 when both go to one
bank. The local request takes a free lane of its bank if two credits remain after
the ring requests, so that one is always left to the ring, and otherwise waits
at the head of the agent-to-ring queue.
It is never retried and never sent round the ring. A ring request whose bank has
no credit or no free lane is replaced in its slot by a retry to its requester.

A local request that has been refused in 16 consecutive cycles goes first from
the next cycle until it is taken. It then takes lane 0 once its bank has two
credits, and every ring request to that bank is retried in the meantime. A
cycle in which the bank's local result buffer is full is not counted, and the
request does not go first in it, because the own requests in that bank's
lookup queue may then be waiting for the agent with credits that no ring
request would free. The wait count and the bank that goes first are
registers, so the ring requests' take depends on registered credit flags
alone.

Injection
~~~~~~~~~

Along each bus there are three injection points, in ring order the near banks,
the agent queue at the centre and the far banks. On the clockwise bus the near
banks are 0 and 2 and the far banks 1 and 3, and on the counterclockwise bus
the reverse. Each point is a 2:1 choice between the slot passed on from
upstream and its own candidate, and the candidate of a bank point is chosen
from its two banks by registers, round robin. One control block at the centre
drives the three fill enables. An injection point fills a slot only when it is
empty on arrival or emptied at the ingress. A rotating claim gives each of the
three points in turn the first right to the next free slot. After the claim
holder the others follow in ring order, and the claim moves on each time a slot
is filled, so an upstream point cannot starve a downstream one.

A result buffer in the top at each injection point holds up to
``RESULT_BUFFER_DEPTH`` flits of its bank port. The clockwise and
counterclockwise buffers inject straight from the port when empty. The local
buffers do not, so a local result reaches the staging buffer one cycle after
the bank's port at the earliest. Every bank message has opcode bit 3 set and
payload bit 7 clear, and the bank drives these bits as constants. The buffers
store the other 110 bits, the lookup number included, and rebuild the fixed
ones at their head, so no top register captures a constant partition output.

Slot reservation
~~~~~~~~~~~~~~~~

A stop whose injection on a bus has waited 32 cycles marks the next slot that
leaves it valid and is not already reserved, setting ``reserved`` and writing
its number into ``owner``. A slot leaves valid when it carries a passing flit, a
retry, or a copy that keeps other mask bits or bounces. The stop then makes no
other such mark on that bus until a slot that it marked comes back to it
empty. A reserved slot of another stop that becomes empty here is not filled
and passes on empty with its mark. A reserved slot of this stop that is empty
here is unmarked and filled by the waiting source that the claim order
selects. The wait count restarts when the stop injects on that bus.

The home also marks every slot of a bus in which its dispatch puts a
``RETRY``, when the slot is not already reserved and a bank result for that
bus was offered in the previous cycle and not sent. The requester takes its
``RETRY``, and the slot passes the other stops empty and comes back to the
home. A home flooded with requests thus gets a slot back for each retry while
its results wait, so a full lookup queue cannot hold its results off the ring
and a backlog drains once the requests slow down. A stop can therefore have
several marked slots on a bus at once, and only the mark after a wait is
limited to one.

Staging and agent queues
~~~~~~~~~~~~~~~~~~~~~~~~

The staging buffer in front of the ring-to-agent queue holds three flits. It
takes up to two ring copies and one local result per cycle and drains one entry
per cycle into the queue through a write register. Local results enter it round
robin from the four banks' local buffers, one per cycle.

The copies take the free entries first. A local result that is refused in a
cycle goes first from the next cycle until it is taken. It then takes an entry
in the first cycle that starts with one free, and the copies take only the
entries left after it and bounce otherwise. Free entries are counted at the
start of each cycle, so an entry that drains in a cycle is free from the next.
The priority is a register, and the copies' take depends only on their valid
bits and registered flags.

Each agent queue holds 64 entries of 128 bits in two register files and crosses
its clock domain with Gray-coded pointers through ``sync_2ff``. Two read stages
follow each queue, so at most 69 flits wait between the ring and ``agent_out``
and at most 66 between ``agent_in`` and the ring.

An entry holds the flit and 14 even byte-parity bits. A parity error on a read
is counted and the flit is still delivered. The errors of the ring-to-agent
queue reach the ring-domain counter as a toggle that moves at most every other
``clk_agent`` cycle, with a backlog of three, so more than seven errors on
consecutive reads can be undercounted.

The head of the agent-to-ring queue is routed by its destination. A home-bound
opcode for the own stop alone goes to the local dispatch, and any other opcode
for the own stop alone is discarded, as is a flit with an empty mask. Any other
flit is injected with its mask unchanged, clockwise when any destination lies
on the clockwise side and counterclockwise otherwise.

Register port
~~~~~~~~~~~~~

The front end registers a request in ``clk_reg``, passes a level handshake into
``clk_ring`` through ``sync_2ff``, performs the access there and returns the
acknowledgement the same way. Bank registers are reached over each partition's
``csr_`` port, which answers two cycles after the request.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - directory
     - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 4 per bank, 16 in all
     - one set per row, two ways per macro
   * - ring-to-agent queue
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 2
     - 64 entries of 128 bits, write ``clk_ring``, read ``clk_agent``
   * - agent-to-ring queue
     - ``fakeregfile_64x64``
     - 2
     - 64 entries of 128 bits, write ``clk_agent``, read ``clk_ring``

The way word and its place in the row are given in :doc:`interface`. A queue
entry is ``{2'b00, parity[13:0], flit[111:0]}`` split over the two macros,
bits 63:0 in one and 127:64 in the other. The shipped simulation model of
``fakeregfile_64x64`` has the wrong ports, so the project keeps its own with the
macro's real pins.


Floorplan and clocking
----------------------

The top is a rectangle of about 1.4:1, longer north-south. The four partitions
stand in a 2 x 2 array with the ring channel running west to east between the
rows and a vertical channel between the columns, each at most 12 um wide. The
orientations turn every partition's pin edge towards the ring channel and put
every partition clock pin at the inner corner by the die centre.

.. list-table::
   :header-rows: 1

   * - Top edge
     - Pins
   * - west, at the ring channel
     - ``ring_cw_in_*``, ``ring_ccw_out_*``
   * - east, at the ring channel
     - ``ring_ccw_in_*``, ``ring_cw_out_*``
   * - north, at the vertical channel
     - ``agent_*``, ``clk_agent``, ``rst_agent_n``
   * - south, at the vertical channel
     - ``reg_*``, ``ring_stop_id``, ``scan_*``, ``clk_reg``, ``rst_reg_n``
   * - south, west end
     - ``clk_ring``, ``rst_ring_n``

The ingress and egress registers sit in the ring channel at their edges. The
cw and ccw result buffers of the two banks of each side, with the injection
points that take them, fill the ring channel from that side's die edge for as
far as their cells need at 55% density. The dispatch sits at the centre and
along the vertical channel next to the banks' lookup pins. The local result
buffers and the arbiter stand in the vertical channel, the four register files
at its north end with the agent logic, and the register port with its front
end at its south end.

The ECO's top keeps the frozen strips and widens the core by a column of
8.64 um at the west and east edges. The chains of the ring buses (the bank,
next-position and flag registers of the 64 positions with their compares and
multiplexers, about 690 um2 a bus) stand in these columns at 55% density,
centred on the ring channel: the clockwise bus's at the west edge beside its
ingress port, the counterclockwise bus's at the east. The rest of each column
is kept free of other cells, which would stand far from the channels that
they serve. The registers of each bus's copy decision stand in its side
region of the ring channel. The partitions move east by the width of the west
column, the M7 to M9 straps with them so that they cross the vertical channel
as before, and every pin keeps its edge and order. The chains' wires run
mostly along the column, and a column of 4 um, which the 53% utilization
allows, could not route them, so the core is at 41% and the die at
100,652 um2, over the limits' die area goal of 92,600 to 96,400 um2, which is
the frozen outline's. The vertical channel is crowded where it leaves the
partitions' strips below the ring channel. The top routes with no violation
and passes every sign-off check but that goal (run 036), so it is not signed
off. The signed-off ECO top is the one of run 032, in the frozen outline and
without the chains.

Inside the partition the four SRAMs stand along the south edge in two pairs,
each pair with its pin edges facing across a channel that holds the read-data
and compare logic. The partition's pins follow the top's data flow.

.. list-table::
   :header-rows: 1

   * - Partition edge
     - Pins
   * - north (pin edge), from 4 um off the west corner to 8 um off the east
       corner
     - ``result_cw_*``, ``result_ccw_*``
   * - north, 6 um from the east corner
     - ``clk_ring``
   * - east, from 4 um to 48 um below the north corner
     - ``lookup_*``, ``result_local_*``, ``csr_*``, ``stop_id``, ``rst_n``,
       ``scan_*``

In every orientation the north edge faces the ring channel and the east edge
the vertical channel, so the result pins stand over the result buffers and the
rest face the dispatch, the local result buffers and the register port. The
east pins stay within 48 um of the corner because the register files stand
against the north-east partition's east edge from about 51 um above the ring
channel. Each partition is moved by less than a routing pitch towards the
channels so that its M5 and M4 pins lie on the top's tracks. The top's own M6
straps stop at the partitions, so the strips carry only the partitions' straps
and the top's signals.

Signal routing uses M1 to M6 in the partitions and M1 to M7 at the top, and M8
and M9 carry power only. The partition routes no signal on M6 in a 50 um strip
along its north edge, where its M6 supply straps (its pins) stand 5.4 um apart,
and the top routes its horizontal wires over the partitions there. M7 is
vertical and free over the partitions. With the pins of the north edge alone,
all horizontal top wires ran in the 12 um ring channel, whose M2, M4 and M6
give about 570 tracks against 1,100 to 1,500 nets across its middle, and global
routing overflowed by 268,000 track-gcells. The strips add about 1,320 M6
tracks beside the channel once the spacing to the partitions' straps is
counted, and the east-edge pins take the lookups, local results and register
accesses out of the ring channel; the first global route of the top then
overflows by 648 to 1,941 track-gcells, all within the physical tracks
(run 016).

Top wires in the strip run over the partition's port wiring on M4 and M5, and
the partition's views are extracted with M6 empty there, so neither level's
extraction sees the coupling between them. No limit of the requirements asks
for crosstalk, and the router's repair of nets that it judges too slow for the
noise of the wires under them is turned off at the top (``tools/``). A flat
extraction of u_bank0's strip bounds the coupling (``make strip-coupling``):
with it doubled for setup and removed for hold, the top of run 022 keeps
+17.0 ps of setup and +4.1 ps of hold, and the partition +86.5 ps and
+12.3 ps, so the existing margins cover it. It stays a risk of the strip to
be measured again on each layout.

``clk_ring`` enters on M7 at the south-west corner. The tree builder moves the
root buffer to the crossing of the ring channel and the vertical channel, and
the trunk reaches it east along the south edge and north up the vertical
channel on M6 and M7. From the root the clock is buffered along both channels
to the four partition clock pins, which lie at the inner corners beside it,
and to the top registers. The SRAM clock pins are taken off the macro tree and hung on the
register tree. ``clk_agent`` is local to the north end and ``clk_reg`` to the
south end. The insertion delay and skew budgets are derived in
`Sizes and margins`_.


Power
-----

The stop has one supply. The partition grid uses M1 and M2 rails and M5 and M6
straps, with its supply pins on M6. The top adds M7 straps over the partitions
and a mesh on M8 and M9 that carries power only. The static drop is shared
between the levels because the drops add (see `IR drop`_). The drop analysis
assumes 5 mW for each ``fakeram_256x128`` (20 mW per partition) and 2 mW for
each ``fakeregfile_64x64`` (8 mW at the top).

Clock gates are placed on wide registers that load rarely, such as PUT entries,
queue and result buffer entries and counters. The sustained workload gives the
activity for the power analysis.


Sizes and margins
-----------------

The figures below use the slow corner (SS, 0.63 V, 100 C). Figures that rest on
the typical-only SRAM view or on cell estimates are marked as estimates and are
replaced after the first synthesis.

Eviction records and PUT_ENTRIES
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With every set full, each read allocates and evicts a line. With one sharer per
victim, an allocation sends two flits (its result and a back-invalidation), and
its acknowledgement comes back as a lookup without a flit. The two egress slots
per cycle then carry one allocation per cycle, and with the acknowledgements the
stop still runs two lookups per cycle. That is 0.25 allocations per bank per
cycle.

A record lives from its result stage until the last acknowledgement passes the
result stage. Every stop holds a passing flit in its ingress and egress
registers, which is two ring cycles a stop, so a ``BACK_INV`` to a sharer d
stops away and its acknowledgement back take 4d cycles on the ring. To this
come 7 cycles in the home pipeline (result to egress, and the acknowledgement
from ingress to result) and about 11 to 14 cycles for the two queue crossings
and the agent's reply. With sharers spread evenly over the other 31 stops, which
lie at distances 1 to 15 twice and 16 once, d averages 256 / 31 = 8.3. The ring
then takes 33 cycles on average and a record lives 51 to 54 cycles.

.. math::

   N_{records} = 0.25 \times (51 \ldots 54) \approx 13

The row updates of the four lookups between issue and result reserve at most
eight entries, which is why eight are kept back. The record cap is
``PUT_ENTRIES - 8``.

.. list-table::
   :header-rows: 1

   * - ``PUT_ENTRIES``
     - Record cap
     - Records in use (average)
     - Headroom
   * - 24
     - 16
     - 13
     - 3
   * - 28
     - 20
     - 13
     - 7
   * - 32
     - 24
     - 13
     - 11
   * - 40
     - 32
     - 13
     - 19

At 24 entries the cap lies within one standard deviation of the average
(a Poisson spread of about 3.6), so retries become frequent in bursts of full
sets and local requests stall. At 28 entries, the chosen size, the cap is about
two deviations above the average, and at 32 three. The full-set bench run reports the records in use and the retries.

The table and the chosen ``PUT_ENTRIES`` assume sharers spread evenly round the
ring. When every sharer is 16 stops away, the ring takes 64 cycles, a record
lives 82 to 85 cycles and about 21 records are in use, which is above the cap
of 20 at 28 entries.

Lookup queue and credit loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup credit is held from the dispatch until it can be used for another
dispatch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - dispatch register loaded, credit count decremented
   * - 2
     - bank input register loaded
   * - 3
     - lookup issued, entry freed, ``lookup_credit`` register set
   * - 4
     - top credit register set
   * - 5
     - credit count incremented
   * - 6
     - earliest dispatch that uses the credit

A credit is thus held for five cycles when the bank issues at once. The
workload sends both ring directions in phase on one bank sequence, so a bank
receives two requests in one cycle and then none for three. At the next pair two
credits are still held, so four credits carry the stream without a retry. Each
cycle in which the bank cannot issue holds the credits of the requests behind
it. At 0.5 requests per bank per cycle, a same-set wait of up to three cycles
and a forced drain hold about two more. Eight entries cover both with two to
spare and keep the queue pointers a power of two.

Result buffer depth
~~~~~~~~~~~~~~~~~~~

A result credit is taken at issue (edge i) and returned by one of two routes.
A local credit that a lookup takes follows the same routes. While the local
port counts as blocked a lookup may hold none
(see `Lookup queue and issue`_).

.. list-table::
   :header-rows: 1

   * - Edge
     - Credit used by a flit
     - Credit not used
   * - i
     - taken at issue
     - taken at issue
   * - i+3
     - flit in the result register
     - returned to the count
   * - i+4
     - flit in the egress register, or in the top buffer when no slot was free,
       and the top credit register set when the flit is sent on
     - next issue that can use the credit
   * - i+5
     - bank credit register set, counted by the issue rule in this cycle
     -
   * - i+6
     - next issue that can use the credit
     -

A used credit is out for six cycles and an unused one for four. In the
sustained workload every lookup sends one flit, half of them clockwise and half
counterclockwise, so a direction port holds a credit for 0.5 x 6 + 0.5 x 4 =
5 cycles per lookup. At 0.5 lookups per bank per cycle a port needs 2.5
credits. Two entries would limit a bank to 0.4 lookups per cycle (1.6 per stop),
and three allow 0.6 (2.4 per stop). ``RESULT_BUFFER_DEPTH`` is 3. A flit that
waits in the buffer for a slot holds its credit longer, which uses up the 20%
margin quickly, so the workload run is the check. A back-invalidation holds a
credit from its send, three cycles fewer than a result, and takes none at
issue.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port except the scan ports is registered inside the partition,
and the top side of each is a register as well, so every boundary path runs
from a register at one level to a register at the other within one ring cycle.
Of the 943 ps, 28 ps go to setup uncertainty. Budgets count from the mean clock
arrival at the port registers, like the ring port budgets. Wire lengths come from
the outline below, with a partition 114 um wide and the die 240 um wide. The
estimates use about 90 ps for clock to output, 35 ps of setup and 0.8 ps/um for
a buffered wire, and are replaced by the figures of the first placement.

.. list-table::
   :header-rows: 1

   * - Path
     - Top wire
     - Top estimate
     - Partition estimate
     - Budget
   * - dispatch register to bank input (``lookup_*``, ``result_*_credit``,
       ``csr_*`` in, ``stop_id``, ``rst_n``)
     - under 20 um, the register sits over the pins
     - 110 ps
     - 210 ps (pin, bypass select and queue fan-out, setup)
     - input delay 300 ps, partition keeps 615 ps
   * - result register to egress (``result_*``, ``lookup_credit``, ``csr_ack``,
       ``csr_rdata``)
     - up to 240 um, from a near bank's pins along the bus to the far edge
     - 350 ps (wire 190, injection selects 125, setup 35)
     - 110 ps (clock to output and the last 20 um)
     - output delay 690 ps, partition keeps 225 ps

On the dispatch path the partition gets the larger share, because the
bank input fans out to the queue entries and the bypass select. On the result
path the top gets it, because the flit may still cross the whole die after the
boundary. The margins on each side exceed the 100 ps skew budget.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ring clock runs about 130 um east along the south edge and 180 um north up
the vertical channel to the root at the crossing of the channels, about 310 um
of trunk, and the partition clock pins lie beside the root. On run 024 the
trunk takes 195.6 to 220.9 ps to the partition clock pins, the partitions up
to 254.9 ps from their pins to their flops, and the whole ring clock 413.1 to
506.4 ps of insertion with 93.3 ps of skew (``make clock-skew``).

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
   * - top trunk, clock port to partition clock pin
     - 250 ps
   * - partition, clock pin to flop and SRAM clock pins
     - 300 ps
   * - total insertion delay
     - 600 ps (50 ps unallocated)
   * - skew across the hierarchy, ring domain
     - 100 ps
   * - ring port registers at both edges, from their mean arrival
     - within 30 ps

The top's own ring registers are balanced to the partition leaves, not to the
partition pins, to keep the skew across the boundary within 100 ps. The west
edge registers lie near the root and are delayed to match the east edge.

IR drop
~~~~~~~

The 3% static drop allowed per rail (18.9 mV at 0.63 V) is split as 1.0% inside
a partition, from its M6 supply pins to any cell, and 2.0% at the top, from the
M9 sources to the partition pins and the top's own cells. The top takes the
larger share because its straps carry the current of all four partitions.

Outlines
~~~~~~~~

Utilization at each level is the area of that level's own standard cells and
macros over its core area less the partitions' footprints, 53% at the start
(synthesized netlist with scan flops, before repair and clock tree). For a
partition of width W and height 1.4 W:

.. math::

   A_p = \frac{N_p a_p + 4 A_{sram}}{0.53}, \qquad W = \sqrt{A_p / 1.4}

The top's core is the partition array plus the two channels of width c. Its own
area must fill the channels at 53%:

.. math::

   c \, (2W + 2H + c) = \frac{N_t a_t + 4 A_{rf}}{0.53}

The estimate below rests on the estimated sizes of 25,000 cells per partition
and 11,000 at the top, and on average cell areas from the cell library (a scan
flop is 0.36 um\ :sup:`2` and a typical logic cell about 0.085 um\ :sup:`2`). The partition is about 27% flops (PUT,
queue and pipeline registers), the top about 55% (mainly the twelve result
buffers). It is an estimate until the first synthesis.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Partition
     - Top
   * - cells
     - 25,000 at 0.16 um\ :sup:`2`
     - 11,000 at 0.24 um\ :sup:`2`
   * - macros
     - 4 x 16.72 x 84.0 = 5,618 um\ :sup:`2`
     - 4 x 8.36 x 28.0 = 936 um\ :sup:`2`
   * - own area
     - 9,618 um\ :sup:`2`
     - 3,576 um\ :sup:`2`
   * - core area at 53%
     - 18,150 um\ :sup:`2`
     - 6,750 um\ :sup:`2` of channel
   * - outline
     - 113.9 x 159.4 um
     - c = 12.1 um, taken as 12 um (53.4%), 239.8 x 330.8 um (1.38:1)

The four SRAMs take 66.9 um of the partition's 113.9 um width and 84 um of its
height, leaving about 47 um for the two compare channels and spacing. The top
estimate lands on the 12 um channel limit. If the first synthesis gives a top
larger than the 12 um channels hold at 53% (about 3,550 um\ :sup:`2`), the
channels stay at 12 um and a band is added along the south edge for the register
port, which moves the ratio towards 1.4:1. The outline joins the limits as a
die-area goal at RTL freeze.


Testbench
---------

The testbench drives ``skua_rs`` as stop 9 of the ring. The other 31 stops, their
agents and the ring between them are modelled with two ring cycles per stop, so
a flit that leaves one egress reaches the opposite ingress after a full
circulation unless a stop on the way takes it. A directory model applies every
home lookup in bank order and gives the flits that the stop must send. A
scoreboard matches every egress slot and every flit on ``agent_out`` against it.
A run is selected by ``+test=`` and a seed by ``+seed=``, and a run fails on any
error, on a scenario it did not reach, and on a figure outside its limit.

Each stop's agent keeps the copies of the lines it requested and follows the
agent obligations in :doc:`integration` with the protocol rules of
:doc:`models`. A snoop or ``BACK_INV`` for a line whose read is at the home acts
at once, and one that arrives after the read's grant is held until the read
finishes. The other stops keep the order of their copies as the stop under test
does. A read finishes only with its grant and all the snoop acknowledgements
it counts, and a retried ``BINV_ACK`` is sent again.

Every run checks the following:

- Every result, back-invalidation and retry leaves once, in the right
  direction and with the fields the model gives, and the results of one bank
  leave each port in lookup order.
- The lookup number in ``payload[21:12]`` equals the model's count of the
  bank's numbered lookups. A request of the own stop takes its number when it
  issues, which can be long after the agent hands it over, so the model gives
  the bank's own lookups, in order, the counts that the numbers on the ring
  ports leave free. A ring flit that leaves while own lookups of its bank are
  unplaced has its number checked once they are placed.
- The flits of each bank reach ``agent_out`` in the order the bank sent them.
  For a bank of another stop this is the order in which that stop put them on
  the ring. For a bank of the stop, local results keep lookup order, counted
  from the model's count and the number on the flit so that the wrap does not
  hide a late flit, and no result follows a ``BACK_INV`` of the same or a
  later lookup.
- An acknowledgement clears the oldest record of its line that lists its stop
  and has sent its ``BACK_INV`` toward it, and no other.
- Passing flits, copies and slot marks follow the ring protocol, every copy
  reaches the agent once and in order, and the counters and ``PUT_USAGE``
  match the model when the stop is idle.
- No line is ever held exclusive by one stop while another stop holds it
  (single writer), checked over the copies of every agent at every change.
- No agent has two requests for one line outstanding, reads a line it holds
  exclusive, or sends ``READ_SHARED`` for a line it holds shared.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Traffic and checks
   * - ``workload``
     - Both directions in phase on one bank sequence, private lines. Over
       4,000 cycles ``lookups_per_kcycle`` must be at least 1,995. Then case F2
       of :doc:`models`: an owner 16 stops away is downgraded by a reader, and
       a second reader next to the home looks the line up while the downgrade
       is on its way (single writer).
   * - ``latency``
     - Uncontended lookups of every kind in every bank.
       ``lookup_latency_cycles`` must be at most 7, with no retry.
   * - ``reset_ring``
     - Ring resets of minimum width in mid-traffic, also with either clock at a
       quarter of its rate. Ports idle in reset, a request in the first cycle
       after it, retries while the banks clear, no stale flit.
   * - ``reset_agent``
     - Agent reset with snoops and back-invalidations queued. Each is
       delivered and answered after the reset.
   * - ``reset_reg``
     - Register reset during an access. Registers keep their values.
   * - ``flood``
     - Every stop floods two banks. Retries, slot reservations and results
       that keep leaving, then every bank's records at their cap. Then case
       F1: a sharer 16 stops away, a writer whose grant circulates once, and a
       second writer whose snoop must reach the first writer after that grant
       (single writer).
   * - ``full_sets``
     - Hot sets where every allocation evicts, records at their cap, record
       hits, two records of one line and victims whose sharer has a request
       outstanding. Then the two-record case, rows of bank 3 written behind a
       row that waits to drain, each line read again, the full-set rate and
       the record staging described below.
   * - ``burst``
     - First the copy recovery case: copies from other agents in a quarter and
       then in half of the clockwise slots, with ``agent_out_ready`` held low
       for 300 agent cycles in each, and then a ring of 31 stops that send the
       agent about one flit every 64 cycles each while they read lines of the
       home.
       No copy may pass on with the staging buffer free from 1,000 cycles
       after a stall, the stop must take 90% of the flits sent to its agent,
       and the home must finish three quarters of the requests. Then the
       ``bank_order`` cases, as below. Then requests
       of the other stops for two sets of 12 lines in every bank at a light
       load, a burst, and the light load again, which the home must then serve
       as fast as it did before the burst (see below).
   * - ``local``
     - Local home requests, and own lines back-invalidated through the local
       port while ``agent_out`` stalls.
   * - ``backpressure``
     - First a record of bank 0 placed in PUT entry 0 and released from
       staging while the agent is in reset, whose ``BACK_INV`` must reach the
       agent exactly once after the reset. Then two cases with the agent in
       reset and a bank's local port
       blocked by three snoops. In the first a record owes its ``BACK_INV`` to
       the stop, and 25 allocations of other stops that evict lines only other
       stops share must all be granted and send their ``BACK_INV`` within
       2,000 cycles. In the second one and then eight ``READ_SHARED`` of the
       agent, as many as the bank has lookup credits, reach the bank after
       the port is blocked, and 20 reads of other stops must be granted within
       2,000 cycles, each time once with the reset and once with
       ``agent_out_ready`` held low. Then ``agent_out`` held off, ``agent_in``
       faster than a bus, and full-rate
       grants with sparse agent flits, which at most two other flits may
       overtake. Then the agent holds a line of the stop shared, and with
       ``agent_out`` held another stop's ``READ_UNIQUE`` snoops it through the
       local port, at least 512 further lookups of the bank complete, and the
       agent upgrades the line before ready returns. The same follows for a
       line of a remote home, whose snoop bounces behind 72 queued copies while
       520 lookups of that bank pass, every 32nd also for the agent. Each case
       prints the lookups in between, and the agent must end as sole owner.
   * - ``registers``
     - Address sweep of every way, register map, way disables, parity error
       injection and a counter carry past 2\ :sup:`16`.
   * - ``starvation``
     - Seven cases, each after a ring reset: a local request to a flooded bank,
       local results against a stream of copies on one bus and on both, the
       home under such a stream, the home while the agent is held by its
       reset, with the retry decisions of a blocked local port, and then by
       ``agent_out_ready``, and rows of a blocked bank at chosen PUT entries.
       The limits are given below.
   * - ``bank_order``
     - Also run within ``burst``. Grants from the 124 banks of the other homes
       in turn, in a quarter and then in half of the clockwise slots, with
       ``agent_out_ready`` held low for 300 agent cycles in each, and then the
       agent reading 600 lines of other homes with 0.6 requests a cycle while
       the other stops read lines of the home, with the same stall after 3,000
       cycles. A copy passed on behind an older flit of its own bank that is
       still on the ring is not counted, and every other copy passed on is,
       those that found no room too. In the 2,000 cycles from 1,000 cycles
       after each stall, and in the 2,000 cycles before the stall of the
       agent's reads, at most one copy taken in ten may be counted. The agent's
       reads must reach 657 grants before that stall and 615 after it, 90% of
       the frozen RTL's 730 and 683 on seed 1. Last, a result that passed on
       with the staging buffer full is taken on its return at each of the 64
       slot positions of each bus, with a result of its bank two slots behind
       it, which must be taken on arrival and reach ``agent_out`` after it.

In the two-record case seven ways of bank 3 are disabled and stop A shares a
line. An allocation evicts the line (first record) while A's ``READ_UNIQUE`` is
on its way, that request then reallocates the line with A as owner, and a
second allocation evicts it again (second record). A's acknowledgement of the first
``BACK_INV`` is held until both have left. A ``READ_UNIQUE`` from a stop next
to the home must then snoop A, and A and that stop never own the line at once.

In the full-set rate window of 4,000 cycles about one lookup in four allocates
into a full set whose victim has one sharer elsewhere on the ring, and
requesters are spread over both directions. A lookup then needs one egress slot
on average, because an allocation sends its result and one ``BACK_INV``, its
acknowledgement comes back as a lookup that sends nothing, and every other
lookup sends one flit. The two buses give two egress slots per cycle, which
bounds the stop at 2,000 lookups per 1,000 cycles. Every taken request frees its
slot, but a result leaves on the other bus from its request and a ``BACK_INV``
can leave later than its lookup. With a request in every slot such a flit finds
only slots freed by later requests or marked on the home's retries, so the ring,
not the bank, sets the rate. Four slots of five therefore carry requests, an
offered 1,600 lookups per 1,000 cycles, and the fifth reaches the stop empty.
Each offered slot belongs to one requester distance in turn, and a stop nearer
the home may fill it when its owner does not, so acknowledgements from the stops
next to the home are not starved.

The stop must take every offered request without a dispatch retry
(``full_sets_retries`` must be 0), and ``full_sets_lookups_per_kcycle`` must be
at least 1,500. Other traffic of the same shape can see up to 3 dispatch
retries among the 6,400 lookups offered in the window: on seeds 1 to 200 of
the full-set run, 14 windows in the simulator and 9 in Verilator saw 1 to 3,
and the others none (``make full-set-seeds``, run 031). Each retried request
is sent again and served, and the stop still takes the offered rate.
``records_in_use_max`` reports the most records read from ``PUT_USAGE``. With
the result credit rule of the bank pipeline (a lookup needs one unreserved
credit on each ring port, and a ``BACK_INV`` waits for a second one until it
is urgent) the stop takes all 1,600 offered lookups per 1,000 cycles with no
retry on the bench's seeds 1 and 2 in both simulators. With the earlier rule,
under which a port owing a ``BACK_INV`` needed two unreserved credits for
every lookup, one of the seeds saw 3 to 10 retries.

In the record staging phase every lookup of banks 0 and 1 allocates into one of
the sets that the full-set rate left full, and every victim has one sharer.
Each of the two banks is offered a slot every two cycles, which its allocations
share with the acknowledgements of their victims, so it allocates about once
every four cycles. The slots of banks 2 and 3 reach the stop empty. Each record
is timed at the ports from the result of its allocation to its ``BACK_INV``,
which carry the same lookup number, and the ``BACK_INV`` flits of the bank's
other records that leave meanwhile are counted. Staged oldest first or in turn
over the PUT entries, a record sees each other entry staged at most once before
its own. One more record may already sit in the staging register, and the flits
of older records may still wait in the result buffers of both ring ports, three
in each. At most ``PUT_ENTRIES`` + 6 (34) other records may therefore send
their ``BACK_INV`` during the wait of one record. The phase lasts 3,000 cycles
and must time at least 500 records.

In the burst run the other 31 stops keep the rules of :doc:`integration` for
neighbour stops. Each fills only empty slots that no other stop has reserved,
reserves a slot after waiting 32 cycles, answers every snoop and ``BACK_INV``,
and sends a retried request again 8 to 80 cycles later. Each of them sends new
requests for two sets of 12 lines in every bank, ``READ_SHARED``,
``READ_UNIQUE`` or ``EVICT`` as its copy allows, with a chance of 0.006 a
cycle, about 0.19 requests a cycle in all. ``agent_out_ready`` stays 1 and the
own agent sends requests as well. After 1,000 cycles to settle and a window of
2,000 cycles, the chance is 0.03 for 1,000 cycles (about 0.93 requests a cycle,
under half the rated two lookups) and then 0.006 again for 4,000 cycles.

A home that keeps its rate serves the burst well within the first 2,000 cycles
after it, so in the 2,000 cycles that follow requests must finish as fast as
they are sent. At least three quarters of the requests sent in that window
must finish in it, which leaves room for the 30 or so in flight at either end.
At the end of the window at most 64 requests may be outstanding. A request that
the home takes finishes within about one circulation and a retried one is sent
again within 80 cycles, so a home at its rate holds the requests of about 150
cycles, some 30.

In the starvation run every figure is in ring cycles, counted from the cycle
in which the bench hands a request to its queue. An uncontended local request is
answered in about 25 cycles (two crossings of about 6, the dispatch and the
lookup in 8, the local buffer and the staging buffer in 3), and a ring read from
a stop at most 15 stops away completes in at most 67 (two stretches of at most
30 stops at two cycles a stop, and the lookup).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Case
     - Traffic
     - Limit
   * - Local request
     - From 1 to 15 stops upstream, every clockwise slot brings a
       ``READ_SHARED`` for a new line of bank 2. After 100 cycles the agent
       offers a ``READ_UNIQUE`` of bank 2 and a ``SNOOP_ACK`` for another stop.
       The flood lasts 1,200 cycles from the offer.
     - Result at ``agent_out`` and ``SNOOP_ACK`` on the ring within 400
   * - Local results
     - Every clockwise slot brings a flit with opcode 0xD for this stop alone.
       From cycle 200 the agent sends 20 ``READ_SHARED`` to its home, one every
       50 cycles, over the four banks. A second pass has the copies on both
       buses, so the staging buffer fills and copies bounce.
     - Each result within 200
   * - Home under copies
     - The same copies, a ring ``READ_SHARED`` every 8 cycles on the
       counterclockwise bus, and 16 local ``READ_SHARED`` at once.
     - From 1,500 cycles after the local requests, 1,000 cycles in which no
       ring read is retried and at least 100 are taken
   * - Agent held
     - The agent holds four lines of each bank. With ``rst_agent_n`` held low
       (or, in a second pass, ``agent_out_ready``), 80 flits with opcode 0xE
       fill the ring-to-agent queue and the staging buffer, other stops read
       the 16 lines unique, which snoops the agent through every bank's local
       port, and 39 ``READ_SHARED`` of other lines follow, one every 25 cycles.
     - Each of the 39 within 300
   * - Reads while blocked
     - After the 39 reads under the agent reset, every bank's local port counts
       as blocked with no local credit. Each of 64 rounds sends 16 ring reads
       from stops at most four away to sets of one bank in which the agent keeps
       seven lines (two of them exclusive), and two reads that evict remote
       lines from a full set while acknowledgements are held.
     - Every read is retried exactly when its result needs the local port
   * - Rows while blocked
     - With the agent in reset, three snoops block the local port of bank 1
       and 16 ring reads of new lines, two at a time, are timed. Each of 20
       rounds then keeps one more record open and sends a hit of way 6, whose
       row takes the PUT entry above the records, and one cycle later a shared
       read of way 7, which the agent shares.
     - The 16 reads in 7 cycles from ingress to egress, and the read of way 7
       answered, not retried

The local request may wait for its bank while ring requests are retried. A bank
that allocates in every lookup issues about one lookup in two cycles, so the
eight lookups queued ahead of the request take about 16 cycles, and the limit of
400 leaves more than 300 cycles for the wait before the request is dispatched.
A local result may wait in its buffer until a copy is refused, and the limit of
200 leaves about 175 cycles for that wait. With 16 results queued at once the
same wait gives about 90 cycles a result, which is why the home case looks at
the ring reads only from 1,500 cycles on. The limit of 300 for the reads during
an agent hold covers one dispatch retry, whose flit needs up to 62 cycles to
reach its requester, who sends the request again within 31 cycles.

While every port is blocked the model expects a ``RETRY`` for a ring read that
would snoop the agent, evict a line that the agent holds or find a parity error,
and the normal result for any other, so a missing ``RETRY`` fails as well as a
wrong one. The held records place the rows of the later rounds in the upper
entries of the pending-update table. The model judges a read when the stop takes
it, so before the flag is cleared retried reads are held back and every queued
read is answered. Each set sees one line besides the agent's seven to avoid
evicting an agent's line that would be acknowledged after the release.

RTL freeze
----------

The RTL is frozen at commit b4ed251. Every bench run and both models pass on it,
the first synthesis has set ``PUT_ENTRIES`` and both outlines, and the first full
pass of both levels to GDS and sign-off (runs 017 and 018) called for no further
RTL change: its open items lie in the top's layout. From the freeze on, the
outline is a die-area goal and coverage is checked, and a later RTL change needs
a reason from a report, a review or a failing test. A functional change asked for
later is made as an ECO on the frozen design's database, with its RTL and
scripts left as they are.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The partition's ``result_local_flit`` narrows to bits 79 to 0. The
       local result port no longer registers a destination mask, and the top
       rebuilds it from the stop number as before.
     - Design review, row A1.7: the top had stopped reading bits 111 to 80, and
       the partition still registered and drove them (32 flops and 32 pins a
       partition).

The ECO after the freeze is a patch of the RTL and a patch of the testbench in
``eco/``, which ``make`` applies to a copy of the frozen sources. Both levels
are laid out again from that copy with the same flow, the partition in its
frozen outline and the top with a column at each side for the ring buses'
chains (`Floorplan and clocking`_), and signed off by
their own configurations in ``signoff/eco/``. The
frozen design still builds from the checkout as it was signed off. The ECO's
changes:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The dispatch lets a local request that has been refused in 16
       consecutive cycles go first, and retries the ring requests to its bank
       meanwhile.
     - A local request waited without bound while ring requests flooded its
       bank (``+test=starvation``, local request case).
   * - The staging buffer lets a refused local result take the next free
       entry ahead of the ring copies.
     - Ring copies to one core pair kept every local result out, which held
       the local credits and stopped the home (``+test=starvation``, local
       result cases).
   * - A bank issues a lookup of another stop without a local credit while
       its local port counts as blocked, and answers it with ``RETRY`` if its
       result turns out to need that port.
     - The home stopped serving every stop while the agent was in reset or
       held ``agent_out_ready`` low (``+test=starvation``, agent reset and
       stall cases).
   * - Each ring bus keeps the ring positions of the flits for the core pair
       that it passes on and takes them back in first-arrival order, so
       the flits of one bank reach the agent in the order the bank sent them.
       Agents order snoops and back-invalidations by arrival, not by lookup
       number.
     - An order by the 10-bit lookup number is wrong for a flit that waits 512
       or more lookups, which an agent reset or stall of any length allows
       (:doc:`models`, planted fault 8; ``+test=backpressure``, held and
       bounced snoop cases, and the order check of every run).
   * - The PUT stages owing eviction records in turn from the entry after the
       one last staged.
     - The lowest entry went first, so a record in a high entry could wait
       hundreds of cycles for its ``BACK_INV`` (``+test=full_sets``, record
       staging phase).
   * - The agent reset and the register port's copy of the ring reset reach
       logic through a flop of the reset synchronizer, so they assert at a
       clock edge.
     - Their asynchronous assertion reached pointers, flags and read data that
       they do not clear (``make reset-structure``, which fails on the frozen
       RTL).
   * - The home also marks the slots in which its dispatch puts a ``RETRY``
       while one of its results waits for that bus.
     - After a burst the home's slots stayed full of requests that it retried,
       and it did not return to its earlier rate (``+test=burst``).
   * - The order of each ring bus applies to the flits that banks send (it
       had applied to every copy of the bus), and other copies are taken
       whenever the staging buffer has room.
     - Once one copy was passed on, every later copy of the bus passed on as
       long as copies kept coming less than a circulation apart, and the stop
       took fewer copies than it was offered (``+test=burst``, copy recovery
       case).
   * - A staged eviction record that owes only the local direction leaves the
       staging register while the local port counts as blocked, and keeps the
       debt in its PUT entry.
     - The record held the staging register, so no later record sent its
       ``BACK_INV`` and the record cap retried allocations that send nothing
       to the own stop (``+test=backpressure``, blocked record case).
   * - A request of the own stop that waits at the head of the lookup queue
       for the blocked local port moves to the tail.
     - It held up every lookup behind it, and the dispatch retried every
       request for the bank (``+test=backpressure``, blocked own request
       case).
   * - The dispatch leaves one lookup credit of each bank to the ring, and a
       local request does not count as refused, nor goes first, while its
       bank's local result buffer is full.
     - Eight requests of the own stop waiting for a blocked local port held
       every lookup credit of their bank, and the dispatch retried every
       request of another stop for it (``+test=backpressure``, eight own
       requests case).
   * - The flits of each bank that a ring bus passes on form a chain of their
       own, so a flit waits only for older flits of its own bank. The chains
       stand in a column at each side of the top, beside the ingress ports,
       which widens the core by 17.28 um.
     - A bank flit that found room passed on behind the flits of the other
       banks of its group of eight homes for as long as the group kept
       sending, after an agent stall and under the agent's reads of other
       homes (``+test=bank_order``).
