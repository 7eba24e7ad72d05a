Protocol models
===============

The snoop filter's message protocol and the bank pipeline are checked with two
Murphi models in ``model/``, run with the explicit-state checker Rumur. The
message model follows the flits of one line between the agents and the home,
with the ring free to delay any flit and to reorder all but the bank's flits to
one agent. The pipeline model steps one bank through
its registers, one clock edge at a time, with the PUT, the eviction records and
the credits. Both are at the smallest size at which requests collide. The rules
they forced on the design are listed under `Protocol rules`_ and are part of
the specification.

Running
-------

``make -C model`` builds and runs every configuration, and ``make -C model
faults`` runs every planted fault. Both need Debian's ``rumur`` package. Each
run is generated with four checker threads, compiled with ``-O2 -mcx16`` and
stopped after 300 s. A run passes only when the checker reports no error. A
fault run passes only when the checker reports an error, so a time-out, a
missing tool or a constant that could not be set fails either kind. Generated
code and logs go to ``build/model/NAME/``, and ``checker.log`` there holds the
counterexample trace of a failing run.

The ``numbers`` run lets the lookup number wrap, and the Makefile does not
run it. It is run as ``LABEL=ring_messages.numbers sh run_model.sh
ring_messages 0 pass NUMBERS=2`` in ``model/``.

The run times below were measured on a shared 15-core machine under a load of
7 to 20, so they vary by a factor of about 1.5 between runs. Every run used
two checker threads.

=============================  ==================  ===========  ===========
Run                            Checked with        States       Time
=============================  ==================  ===========  ===========
``ring_messages``              stuck states        269,088      15 s
``ring_messages.record_hits``  stuck states        256,080      11 to 12 s
``ring_messages.numbers``      stuck states        1,339,920    75 to 80 s
``bank_pipeline``              stuttering states   32,286,214   352 s
=============================  ==================  ===========  ===========

Message model
-------------

``model/ring_messages.m`` holds three agents at three stops, a home stop with
one bank, and two lines that map to one directory set of one way. The agents
read, write and evict line 0. Line 1 stands for the other traffic of the set. It
is allocated at the bank whenever the lookup port is free, so that line 0 is
chosen as victim at any point of its protocol, and it can itself leave an
eviction record that takes the only record slot.

The bank's results, retries and back-invalidations for each agent wait in a
queue of their own, which the agent takes from the front, because a stop
delivers the flits of one bank in the order the bank sent them. A
back-invalidation joins that queue when it is sent, which can be after results
of later lookups. Requests, acknowledgements and retries from the dispatch are
an unordered set in flight. Any flit can wait while the other steps go on. The
agents take every flit at once. A flit that the
agent may not yet act on is held by the agent, not left on the ring. Requests,
results and back-invalidations are injected only while they fit beside the
flits already in flight in three places (a result is injected as one step,
requester copy and snoop copies together). The
home dispatch takes a request into its one-entry lookup queue or turns it into a
RETRY in the same place. The bank sends a result only when its result buffer is
empty, and an acknowledgement passes without it. Data are a single bit per line
that a store in the exclusive state flips. A copy is written back to memory when
it is dropped or downgraded, and a read that completes takes memory's value.

The model fails on any of the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Condition
   * - single writer
     - an exclusive copy and any other valid copy of the line exist at once
   * - reader sees the last write
     - a valid copy differs from the last value stored
   * - memory current without an owner
     - no exclusive copy exists and memory is stale
   * - directory tracks every holder
     - a valid copy whose stop is neither a sharer nor in a record, and no invalidation is on its way
   * - exclusive holder is the directory owner
     - an exclusive copy that the directory does not record as owner, with no snoop on its way
   * - unexpected flit
     - a grant, retry, evict result or snoop ack that the agent's state does not expect, or an ack that matches no record
   * - order
     - an agent acts on a snoop or back-invalidation, as older than its own read, that the bank handled after the read, or holds a snoop that the bank handled before it
   * - deadlock
     - once the agents stop issuing work, a state with no rule enabled other than the quiescent one

The default run has one record slot, so line 0 can never be allocated again
while its own record is live. The ``record_hits`` run checks that case with two
agents and with line 1 either held or not held.

The order check compares the agent's choice with the bank's order of lookups,
which the model keeps apart from the number on the flits. The constant
``NUMBERS`` sets how many values that number takes. With more than one, every
numbered lookup takes the next value modulo ``NUMBERS``, and a lookup of
another set of the bank can take one at any time, so a flit can wait while the
number wraps. The agents do not read the number, and the ``numbers`` run
checks this with a number of two values. A run with four values took 452 s
(7,868,064 states), over the limit, which is why two are used.

Pipeline model
--------------

``model/bank_pipeline.m`` is one bank with two lookup lanes, a two-entry lookup
queue, the stage registers 3 to 5, the SRAM rows, a PUT of four entries with a
record cap of two (the cap scaled from ``PUT_ENTRIES - 8``), and two result
ports of two credits each. Stop 0 and stop 1 send requests, and each receives
its flits on its own port. Stop 1 stands for the home's own stop, so port 0 is a
ring port and port 1 the local port. Lines 0 and 1 share set 0, whose one way
they evict from each other, and line 2 is alone in set 1 and is read by stop 0
only. Requests come in rounds of three, and acknowledgements for the
back-invalidations the bank sent may come at any time. Every stall and bypass of
the specification's bank pipeline is modelled and no other. Issue needs two
unreserved PUT entries, an unreserved credit on port 0, for a request of stop 1
one on port 1 as well (two on a port that the staged record owes once it is
urgent), and no older lookup to the same set that has not yet inserted. While
port 1 counts as blocked a request of stop 0 needs no port 1 credit. It takes
one when the rule above finds one, and is retried at its result stage with no
change when it would snoop stop 1 or evict a line that stop 1 shares without
holding one. Port 1 may turn blocked at any edge at which the top holds both
its credits, which stands for any wait limit, and is no longer blocked from
the first edge at which the top holds none. A PUT row drains in a cycle without
a read, stays searchable until the lookups that read the old row have searched
it, and is marked for another write when an update merges into it after it was
chosen for draining.

The BACK_INVs of one record at a time leave from a staging register, each on a
port that the result stage leaves free and on two unreserved credits, or on one
once the record is urgent. Issue and send both decide on the credits at the
start of the cycle, as in the RTL, so a credit counted by both would show. The
record may turn urgent at any clock edge, which covers every wait limit. The
staging register takes the next record at the edge at which it empties, one or
two cycles sooner than in the RTL.

A reference directory is updated as each lookup leaves the result stage. The
model fails when a lookup reaches the result stage with a row that differs from
the reference, when a PUT entry or a result buffer would overflow, when a flit
is sent without a credit, when a lookup sends on port 1 without holding a credit
there, when the reservations on a port exceed its credits, when the number of
records exceeds the cap, when a lookup is lost or counted twice, when an
acknowledgement matches no record, and when the bank stops making progress
(every enabled rule leaves the state unchanged) before all lookups and records
have drained.

Protocol rules
--------------

The following rules were not fixed by the plan. The first two were changed
after the message model found the counterexamples described under
`Findings`_.

**Order of the bank's flits.** Each stop delivers the results, retries and
BACK_INV flits of one bank to its agent in the order the bank sent them, which
for results is lookup order. A BACK_INV is sent after the lookup that made its
record, and can be sent after results of later lookups.

**Snoops and back-invalidations while the own read is outstanding.** Once an
agent has sent READ_SHARED or READ_UNIQUE for a line, a snoop or BACK_INV for
that line that arrives before the read's grant or RETRY was handled before the
read, so it acts at once on the copy held before the read and is acknowledged
at once. One that arrives after the grant waits, without acknowledgement, until
the read has its grant and all its snoop acknowledgements, and then acts on the
installed copy. A held BACK_INV may belong to an eviction made before the read,
and it then drops the copy that the read installed. An agent with no read
outstanding, or with an EVICT outstanding (its copy is already dropped), acts
on every snoop and BACK_INV at once. The lookup number on the flits is not
used.

**Shared after downgrade.** A READ_SHARED hit on a line held exclusive by
another stop leaves the entry in state 3 (shared after downgrade) with both
stops as sharers. A READ_SHARED hit in state 3 snoops every sharer except the
requester and leaves the state at 3. READ_UNIQUE treats state 3 like state 1,
EVICT leaves it at 3 while sharers remain, and an allocation victimises it like
any valid entry.

**Acknowledgement matching.** A BINV_ACK from stop s for line V clears s from
exactly one record of V that lists s and has already sent its BACK_INV to s.
A request whose line is in several records adds the remaining sharers of all of
them.

**Retried acknowledgement.** A RETRY whose original opcode is BINV_ACK makes the
agent send the acknowledgement again.

**Record cap.** The record cap must leave at least two PUT entries free of
records, because an acknowledgement can wait in the lookup queue behind a
request that waits for two free entries. ``PUT_ENTRIES - 8`` meets this at every
allowed ``PUT_ENTRIES``.

Findings
--------

Four faults were found in the protocol, and each must become a case of the
named testbench run. F2 and F3 are kept as planted faults (fault7 and fault9
below), so that ``make faults`` shows the models still catch them. F1 came from
a first version of the agent rule, and fault4 keeps its simplest form. F4 came
from ordering by a wrapping lookup number, and fault8 keeps that rule.

.. list-table::
   :header-rows: 1
   :widths: 6 70 24

   * - No.
     - Counterexample
     - Testbench run
   * - F1
     - Stop A holds a line shared. Stop B's READ_UNIQUE snoops A, and stop C's READ_UNIQUE then snoops only B. C's snoop reaches B before B has its acknowledgement from A, and B acknowledges it at once, as the first version of the agent rule did. C completes exclusive while A still holds the line shared, because B's snoop to A is still on the ring.
     - ``+test=flood``
   * - F2
     - Stop A holds a line exclusive. Stop B's READ_SHARED downgrades A, and the entry becomes plain shared. Stop C's READ_SHARED then hits shared, gets no snoop and completes while A, whose downgrade is still on the ring, holds the line exclusive.
     - ``+test=workload``
   * - F3
     - With a record cap of ``PUT_ENTRIES - 1``, records fill the PUT but one entry. A request at the head of the lookup queue waits for two entries, and the BINV_ACK that would free a record waits behind it. The bank deadlocks.
     - ``+test=full_sets``
   * - F4
     - Agents hold a snoop until their grant and order it by a 2-bit lookup number. Stop A's READ_SHARED is looked up as number 0, two lookups of other sets follow, and stop B's READ_UNIQUE is looked up as number 3 and snoops A. The snoop overtakes A's grant, and A takes 3 as older than 0, acts on its copy from before the read and acknowledges at once. B completes exclusive, and A then installs the line shared, which the directory no longer lists. A BACK_INV numbered 3 that overtakes the grant is taken as older in the same way.
     - ``+test=reset_agent``, with the home looking up 512 or more lines while the agent is held in reset

F1, F2 and F4 make a line readable by one stop while another may still write
it. F3 cannot occur at the specified cap and shows the margin the cap must
keep. F4 needs the wrap, since the same rule passes with ``NUMBERS`` at 1
(387,228 states).

Planted faults
--------------

``make faults`` runs each fault below, selected by the constant ``FAULT`` of
its model, and passes only when every one ends in an error. Faults 8 and 9 of
the message model are not in the Makefile's list and are run as ``sh
run_model.sh ring_messages 8 fail NUMBERS=4`` and ``sh run_model.sh
ring_messages 9 fail`` in ``model/``. With two checker threads the number of
states before the error varies a little from run to run. The counts are from
one run of each.

.. list-table::
   :header-rows: 1
   :widths: 18 36 22 10 14

   * - Run
     - Fault
     - Caught by
     - States
     - Testbench run
   * - ring_messages.fault1
     - a request ignores the eviction records of its line (record-hit run)
     - single writer
     - 1,771
     - ``+test=full_sets``
   * - ring_messages.fault3
     - BINV_ACK does not clear the record
     - deadlock
     - 5,326
     - ``+test=full_sets``
   * - ring_messages.fault4
     - a snoop that arrives after the own grant is acted on at once
     - order
     - 5,849
     - ``+test=flood``
   * - ring_messages.fault5
     - a BACK_INV that arrives after the own grant is acted on at once
     - order
     - 6,365
     - ``+test=full_sets``
   * - ring_messages.fault6
     - the home bounces a request it cannot take instead of retrying it
     - deadlock
     - 65,258
     - ``+test=flood``
   * - ring_messages.fault7
     - F2: the entry is plain shared after a downgrade
     - single writer
     - 16,123
     - ``+test=workload``
   * - ring_messages.fault8
     - F4: the bank's flits reach an agent in any order, and the agent holds a snoop or BACK_INV until its grant and orders it by a lookup number of four values
     - order
     - 6,672
     - ``+test=reset_agent``
   * - ring_messages.fault9
     - the bank's flits reach an agent in any order, with the agent rules above
     - order
     - 149
     - ``+test=backpressure``
   * - bank_pipeline.fault1
     - no set-hazard stall
     - stale directory row
     - 374
     - ``+test=workload``
   * - bank_pipeline.fault2
     - no result credit reservation at issue
     - reservations within the credits
     - 7,637
     - ``+test=backpressure``
   * - bank_pipeline.fault5
     - a merge into an entry chosen for draining is not written again
     - stale directory row
     - 18,799,574
     - ``+test=workload``
   * - bank_pipeline.fault6
     - BINV_ACK does not clear the record
     - deadlock
     - 185,944
     - ``+test=full_sets``
   * - bank_pipeline.fault8
     - a PUT entry is freed when it is chosen for draining
     - stale directory row
     - 2,730,960
     - ``+test=workload``
   * - bank_pipeline.fault9
     - F3: record cap ``PUT_ENTRIES - 1``, with a PUT of three entries
     - deadlock
     - 5,801,700
     - ``+test=full_sets``
   * - bank_pipeline.fault10
     - a BACK_INV that is not urgent leaves on a single unreserved credit
     - reservations within the credits
     - 1,067
     - ``+test=full_sets``

What the models leave out
-------------------------

Both models were cut down until each run finished in under five minutes. The
following are therefore not checked by them.

* Slot timing on the ring: the injection claim, the 32-cycle wait, the slot
  reservation and the marks on the home's retries. The message model bounds the
  flits in flight and lets any waiting source take a free place, which assumes
  that every waiting injection is eventually served. Starvation and the flooded
  home are left to ``+test=flood``.
* Snoop and back-invalidation acknowledgements do not wait for ring space in
  the message model.
* The home's own agent, whose requests are never retried by the dispatch, and
  the local result port. Every agent in the message model sends through the
  ring.
* More than one line per agent, more than one request per stop, and more than
  two stops with a request outstanding at once.
* Two eviction records for one line at once. The acknowledgement matching rule
  above is therefore argued, not checked. Runs with two record slots did not
  finish within seven minutes, with two stops or three.
* How a stop keeps the order of its copies. The message model delivers the
  bank's flits to each agent in order and does not model the chains of slots
  passed on, their circulation of 64 cycles or the staging buffer. Assertions
  of the ring bus check that logic in every bench run. A marked slot comes back
  with its copy, no copy is taken while an older one of its bank is on the
  ring, the marks agree with the chains, and the registered compares of banks
  agree with the held positions.
* A wrapping number of more than two values under the rules above, which took
  longer than the limit. The agents do not read the number.
* Parity, way disables, the directory clear after reset, the register port and
  every reset.
* In the pipeline model, the second ring port, registered credit returns (the
  top returns a credit at once and may send any number of flits between two
  edges), and the wait limit of a staged record. The model checks that no
  credit is counted twice for every time at which a record turns urgent, but
  not that an urgent BACK_INV leaves, which an exhaustive check with a free
  environment cannot show. The RTL asserts that bound in every bench run.
* In the pipeline model, the order in which records that owe a BACK_INV are
  staged. With a record cap of two, at most one record waits while the other
  is staged, so the model never has a choice of record to stage.
* PUT overflow with reservations removed. At this size a set has at most one
  row entry and records stay within the cap, so the PUT cannot overflow even
  without reservations. The overflow check holds but is not seen to fail;
  the bench assertion at the chosen ``PUT_ENTRIES`` covers it.
