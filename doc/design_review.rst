Design review
=============

The plan was reviewed against the requirements before design work began. The
review worked concrete cases through the plan step by step, recomputed its
budgets and reported only faults that it could show with a failing case. The
faults below were fixed in the plan, and each high finding is covered by a
test or run. One finding (R3.2) was checked and needed no change. Later work
that changes the architecture is reviewed in the same way.

Bench runs are selected by plusarg (``+test=``, with ``+seed=`` for the seed
variants), and the Murphi message model is run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1.1
     - The top learns that a slot is free in the cycle it takes the bank's
       result, but the bank sees a registered ready a cycle later and offers the
       result again. A second free slot sends it twice, and the snooped stops
       acknowledge twice.
     - high
     - Result ports run on credits, with three entries per port in the top at
       the injection point and one registered credit returned per flit sent on.
     - ``+test=latency`` and ``+test=workload``, with the scoreboard's check
       that every result flit leaves once and is delivered once
   * - R1.2
     - Stop S holds L shared and has ``READ_UNIQUE`` for L outstanding when L
       is chosen as victim. If S holds back an evict, its own grant counts it as
       a snoop target and it waits forever. If it sends one, the evict clears S
       from the new exclusive entry.
     - high
     - A separate ``BINV_ACK``, sent at once, clears only the eviction record. A
       requester found in a record is left out of its own snoop mask and count.
     - ``model/ring_messages.m``, and ``+test=full_sets`` (seeds 1 and 2)
       with the victim sharer's request outstanding
   * - R1.3
     - In full sets a read and the victim's answer need three flits for two
       slots. Records live about 53 cycles, so 0.25 allocations per bank per
       cycle need 13 records, more than half of a 24-entry PUT.
     - high
     - The acknowledgement produces no flit, and records may take every PUT
       entry but eight.
     - Occupancy derived in the specification (sizes and margins), and
       ``+test=full_sets`` (seeds 1 and 2), which reads the records in use from
       ``PUT_USAGE`` and reaches the record cap
   * - R1.4
     - Both ingresses carry bank-interleaved streams in phase and select the
       same bank every cycle, so the second request has no lane.
     - medium
     - Two lookup lanes per bank and a lookup queue that takes two entries a
       cycle.
     - ``+test=workload``, both directions in phase on one bank sequence
   * - R1.5
     - A request of the local pair homed at its own stop passes 31 stops
       (64 cycles) before its own ingress takes it, and bounces instead of
       stalling.
     - medium
     - A third dispatch input takes flits from the agent-to-ring queue that
       address only the own stop.
     - ``+test=local`` checks that no local home request reaches a ring egress
   * - R2.1
     - Every other stop requests lines of home H. H's results need more slots
       than its arrivals free, so its result queues, banks and lookup queues
       fill, every slot then carries a request that H bounces, and no result
       leaves.
     - high
     - A home never bounces a request but answers it with a retry in the same
       slot. A stop whose injection has waited 32 cycles reserves a passing
       slot, which comes back empty.
     - ``model/ring_messages.m`` (a full lookup queue answers with a retry in
       the same slot), and ``+test=flood``, which fills the lookup queues,
       checks that results keep leaving and sees slots reserved and released
   * - R2.2
     - A ring reset of one stop destroys the passing flits of other stops, and
       the cleared directory grants a line that another stop still holds.
     - high
     - The ring reset is chip-wide, the ring is empty after it and the core
       pairs are reset or flushed with it. Each bank clears its sets, and
       requests are retried until it is done.
     - ``+test=reset_ring``, reset in mid-traffic, ports idle during the reset,
       a request in the first cycle after it and retries while the banks
       clear
   * - R2.3
     - An agent reset throws away snoops and back-invalidations already taken
       off the ring, so a requester never gets its acknowledgement and an
       eviction record never frees.
     - high
     - Queue pointers reset only with the ring reset. An agent reset alone keeps
       the queued flits and holds the agent ports until it ends.
     - ``+test=reset_agent`` with queued snoops, checking that each is delivered
       after the reset
   * - R2.4
     - Four lookups between the bank input and the result stage each may add
       two PUT entries and two flits per direction, so a 24-entry PUT reaches
       25 entries and a result queue with room for one result loses three.
     - high
     - Each lookup reserves two PUT entries and its worst-case result credits
       at issue and returns the unused ones at the result stage.
     - The bank's assertions (every PUT insert finds an entry, result credits in
       range, no lookup queue overflow) and the result buffer's overflow
       assertion in every bench run at the chosen ``PUT_ENTRIES``, with
       ``+test=full_sets`` and ``+test=flood`` holding the records at their
       cap. No pipeline model exists.
   * - R2.5
     - A short reset clears one side's queue pointer before the other. The agent
       side then offers stale entries and the Gray pointer jumps by several
       bits.
     - high
     - Each queue is reset as one unit. Both sides hold their ports inactive as
       soon as either sees the reset and leave it only after a handshake. The
       minimum reset width is specified.
     - ``+test=reset_ring`` with short ring resets during agent traffic, also
       with either clock at a quarter of its rate, checking that no stale flit
       is delivered
   * - R2.6
     - The port-register rule makes ``scan_en`` a scan flop in the chain, so
       the clock gate test enables carry chain data and gated flops miss shift
       clocks.
     - medium
     - Scan ports are exempt, and ``scan_en`` reaches the flops and gates
       through a buffer tree only.
     - ``scripts/scan_shift.py``, scan shift through every chain at both
       levels
   * - R2.7
     - A register write disables every way of a bank, after which every miss is
       retried forever.
     - medium
     - Such a write is ignored.
     - ``+test=registers`` attempts it and reads the disables back unchanged
   * - R3.1
     - Partitions at 53% need about 18,100 um\ :sup:`2` each, so 12 um
       channels leave about 6,700 um\ :sup:`2` to a top that holds about
       2,470 um\ :sup:`2` (37%).
     - high
     - The result buffers move from the banks into the top at the injection
       points, and both outlines are derived from the first synthesis with that
       split.
     - ``scripts/check_floorplan.py`` measures utilization at both levels and
       the channel widths
   * - R3.2
     - The case adds the full clock insertion delay to the 470 ps ring output
       budget.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so insertion does not enter them. The ring port registers at
       both edges must lie within 30 ps of their mean.
     - Sign-off port budget and skew check at the port registers
   * - R3.3
     - Same fault as R2.4 from the result side. Four lookups pass a room check
       on successive cycles while passing traffic holds the egress.
     - high
     - As R2.4.
     - The assertions listed for R2.4, and ``+test=backpressure`` (seeds 1
       and 2) with the egress held by passing traffic
   * - R3.4
     - With requesters spread evenly, two lookups per cycle send one grant per
       cycle each way. The near-bank injection point sees every free slot first,
       so the agent and the far banks wait without bound.
     - high
     - A rotating claim across the injection points of each bus, and the slot
       reservation of R2.1.
     - ``+test=backpressure`` (seeds 1 and 2) with full-rate grants and sparse
       agent injection, checking that at most two other flits fill the bus
       ahead of an agent flit
   * - R3.5
     - Same fault as R1.4, costed. A quarter of the cycles with two arrivals
       select one bank, which limits the stop to 1.75 lookups per cycle.
     - high
     - As R1.4.
     - ``+test=workload`` measures lookups per 1,000 cycles
   * - M1
     - Found by the message model after the plan review (F1 in the protocol
       models chapter). A snoop overtakes its grant in a bounce and the agent
       acknowledges it at once. A later READ_UNIQUE then completes while an
       earlier sharer still holds the line.
     - high
     - Result and BACK_INV flits carry the bank's lookup number in
       ``payload[21:12]``, and an agent holds a snoop for a line with its own
       read outstanding until the grant or RETRY arrives, then orders by the
       number (agent obligations in the integration notes).
     - ``model/ring_messages.m`` (make model), and ``+test=flood``, whose
       snoop overtakes the grant and whose single-writer check fails on the
       RTL without the number
   * - M2
     - Found by the message model (F2). A READ_SHARED downgrades the owner and
       the entry becomes plain shared. A second READ_SHARED hits shared, is not
       snooped and completes while the owner's downgrade is still on the ring.
     - high
     - A shared-after-downgrade state (3) whose READ_SHARED hits snoop every
       sharer but the requester.
     - ``model/ring_messages.m`` (make model), and ``+test=workload``, whose
       single-writer check fails on the RTL without state 3
   * - M3
     - Found by the pipeline model (F3). With a record cap of
       ``PUT_ENTRIES - 1`` an acknowledgement waits behind a request that
       waits for two PUT entries, and the bank deadlocks.
     - medium
     - None needed. The specified cap, ``PUT_ENTRIES - 8``, leaves eight
       entries free of records.
     - ``model/bank_pipeline.m`` planted fault, ``+test=full_sets`` and
       ``+test=flood`` with records at the cap
   * - S1
     - Second review of the plan. Seven ways are disabled and A shares L. A's
       READ_UNIQUE is on its way when an allocation evicts L (record R1 holds
       A). A's request reallocates L with A as owner, and a second allocation
       evicts it again (R2 holds A). A's acknowledgement of the first BACK_INV
       names only the line and the stop. If it cleared both records, or R2 had
       been merged into R1, a READ_UNIQUE from a stop near the home would be
       granted without snooping A.
     - high
     - Already handled. An acknowledgement clears the stop from exactly one
       record, the oldest that lists it and has sent it its BACK_INV, and
       records are never merged.
     - ``+test=full_sets``, two-record phase: the later READ_UNIQUE must snoop
       A and the single-writer check must hold
   * - S2
     - Second review. Each lookup reserves the worst case of two result credits
       per port at issue and returns the unused ones four cycles later, so with
       three credits per port four banks reach one lookup per cycle.
     - high
     - The case's general form did not hold: a lookup reserves one credit per
       port, and the workload run reaches 2,000 lookups per 1,000 cycles. Its
       form with allocations into full sets did: while a BACK_INV was owed a
       lookup needed two free credits, and at 1,600 offered lookups per 1,000
       cycles the dispatch retried up to 10 requests. Fixed: a BACK_INV leaves
       on a credit no lookup has reserved, and takes the lookups' second credit
       only once it has waited 12 cycles.
     - ``+test=full_sets`` (seeds 1 and 2), no retry at 1,600 offered; the
       ``binv_bounded`` and ``credit_in_range`` assertions; the pipeline model
   * - S3
     - Second review. The top's IR-drop check loads only the register files
       (4 x 2 mW) and not the partitions, whose 16 SRAMs alone draw 80 mW, so
       the top can pass its 2.0% share with most of its current missing.
     - high
     - Handled by the sign-off command, which counts each copy of a hardened
       block with the power of the block's own run (37.87 mW), but only when
       that run is found; a top run made while the partition's run was being
       repeated counted the partitions with nothing. The top's configuration
       now names the partition's report, so its run depends on it.
     - The top's power report (each ``filter_bank`` counts with 37.87 mW,
       190.7 mW in all); the top's IR drop with that load is 3.68%, over its
       share, and listed
   * - A1
     - Change of architecture after the first top placements. The partition
       pins all stood on the north edge and every horizontal top wire had to
       run in the 12 um ring channel, which gives about 570 tracks against
       1,100 to 1,500 nets across its middle. Global routing overflowed by
       268,000 track-gcells.
     - high
     - The partition leaves M6 free of its own signals in a 50 um strip along
       its pin edge, where the top routes horizontally between the
       partition's supply straps. Only the cw and ccw result pins stay on the
       north edge; the lookup, local result, register and static pins move to
       the east edge, which faces the vertical channel in every orientation.
       The local result buffers rebuild the destination mask from the stop
       number. The requirement's layers (M1 to M6 in the partition, M1 to M7
       at the top) and the 12 um channels are kept.
     - Partition sign-off with the strip, the view's check that no partition
       signal lies in the strip, and the top's global routing (runs/016)
   * - A1.1
     - Review of A1. The pin placer put 14 ``csr_wdata`` pins 143 um down the
       east edge. In the north-east partition the register files stand against
       that edge there, with 0.1 um of free M4 in front of the pins, so no via
       can reach them.
     - high
     - The east pins stay within 48 um of the north corner.
     - The top's detailed routing (no pin without an access point)
   * - A1.2
     - Review of A1. With hold repair off at the top's global-route stage, no
       later stage repairs hold, so the partition-to-top paths reach sign-off
       with up to -86 ps.
     - high
     - The global-route stage re-balances the partitions' clock pins to the
       top's registers on the global routes and repairs hold again.
     - Top sign-off, slack at the fast corner
   * - A1.3
     - Review of A1. The top's core-grid M6 straps ran across the partitions'
       strips and took about 17% of their tracks.
     - medium
     - An M6 obstruction over each partition while the top's grid is built.
     - The top's power grid DEF and global routing
   * - A1.4
     - Review of A1. Top wires in the strip couple to the partition's port
       wiring, and neither level's extraction sees the other's wires.
     - medium
     - Bounded on run 022 by a flat extraction of u_bank0's strip, as in run
       019. The partition's wires add up to 3.4 fF (15%) to a top net there
       and the top's up to 1.9 fF to a partition net. With the coupling
       doubled for setup and left out for hold, the top's worst setup slack at
       SS is +17.0 ps (+21.0 ps with the top alone) and its worst hold at FF
       +4.1 ps (+4.2 ps). The partition's are +86.5 ps (+90.5 ps) and
       +12.3 ps (+12.2 ps). The largest loss through the strip is 32.8 ps, at
       the top's ``scan_out[0]`` in the functional mode from +176.4 ps. Among
       endpoints under +100 ps the largest is 17.1 ps at the top
       (``u_ccw_bus.out_flit[55]``, +51.2 to +34.1 ps) and 6.2 ps in the
       partition. Every figure stays positive, so nothing was changed. The
       other three strips and later layouts are covered only where the study is
       run on them.
     - ``make strip-coupling`` (runs/019, runs/022), ``make coupling-faults``
   * - A1.5
     - Review of A1. ``stop_id`` of the north partitions is about 200 um from
       its port on the south edge and took the port's input budget; it missed
       setup by 118 ps on global routes.
     - medium
     - The partitions take the top's stop register, which settles during the
       ring reset.
     - ``+test=reset_ring`` and the top's timing
   * - A1.6
     - Review of A1. The floorplan check holds only each partition pin's edge,
       not the east span, the room in front of the pins or the top's M6 out of
       the strips.
     - low
     - The floorplan check holds the east span (east-edge pins within the
       configured span of the pin edge). At the top it also holds the room in
       front of every partition pin. Within 0.5 um of the pin on its own layer
       no macro, routing blockage or top supply wire may stand, and cells may
       cover no more than the configured 45% of the vertical channel where the
       south partitions' east-edge pins end. The strip check of the routed top
       holds every top shape on M6 over a partition inside that partition's
       strip, and allows the top's supply there only as vias on the
       partition's own supply pins. Cell density in front of the other pins
       has no limit.
     - ``make checks-faults`` (short span) and ``make checks-faults-skua_rs``
       (pins blocked by a register file, a routing blockage and a supply
       strap, a tighter cap at the end of the pin span, top wires and supply
       over partition bodies), ``place.check`` and ``make strips-check`` on
       run 022 (the top's ``place.check`` also lists ``rst_agent_n`` on the
       north edge as a fault, against the check's pin table of that time,
       which has since been corrected)
   * - A1.7
     - Review of A1. The top no longer reads ``result_local_flit[111:80]``, but
       the partition still registers and drives them.
     - low
     - Closed. The port narrows to bits 79 to 0 and the local port registers
       no mask (an RTL change after the freeze, listed in the specification's
       section RTL freeze).
     - The bench at both levels, equivalence and the top's sign-off

   * - E1
     - Found at the ports after sign-off. Every clockwise slot brings a ring
       request for one bank, and the agent's local request for that bank
       never gets a lookup credit, so the flits behind it wait too.
     - high
     - Mended by the ECO (specification, section RTL freeze): a local
       request refused in 16 consecutive cycles goes first.
     - ``+test=starvation``, local request case
   * - E2
     - Found at the ports after sign-off. Ring copies to the core pair in
       every slot keep every local result out of the staging buffer. The
       local buffers fill and the home stops.
     - high
     - Mended by the ECO: a refused local result takes the next free entry
       ahead of the copies.
     - ``+test=starvation``, local result cases
   * - E3
     - Found at the ports after sign-off. With the agent in reset or
       ``agent_out_ready`` low, three local flits waiting in a bank stop all
       its lookups, and the dispatch retries every ring request to it.
     - high
     - Mended by the ECO: lookups of other stops issue without a local
       credit while the local port counts as blocked, and a lookup that turns
       out to need it is retried.
     - ``+test=starvation``, agent reset and stall cases
   * - E4
     - Found at the ports after sign-off. A snoop held in the stop for more
       than 512 lookups of its bank is ordered wrongly against the agent's
       own grant by the 10-bit lookup number, and two stops end up holding a
       line exclusive.
     - high
     - Mended by the ECO: each stop delivers the flits of one bank in the
       order the bank sent them, and agents order by arrival.
     - ``+test=backpressure`` (held and bounced snoop cases), the order check
       at ``agent_out`` in every run, ``model/ring_messages.m`` with the
       number wrap (fault 8)
   * - E5
     - Found at the ports after sign-off. Owing eviction records are staged
       lowest entry first, so a record in a high entry waits hundreds of
       cycles while later records are served.
     - medium
     - Mended by the ECO: owing records are staged in turn.
     - ``+test=full_sets``, record staging phase
   * - E6
     - Found in the RTL's reset structure after sign-off. The asynchronous
       assertion of the agent reset, and of the register port's copy of the
       ring reset, reaches through logic flops and memories that these resets
       do not clear.
     - high
     - Mended by the ECO: those resets reach logic from a flop of the
       synchronizer, at a clock edge.
     - ``make reset-structure``, which fails on the frozen RTL
   * - E7
     - Found at the ports after sign-off. After a 1,000-cycle burst at under
       half the rated lookups, every slot reaching the home carries a request
       that it retries, and the home does not recover.
     - high
     - Mended by the ECO: the home marks the slots of its retries while a
       result waits for that bus, and gets them back empty.
     - ``+test=burst``
