Design review
=============

The architecture was reviewed twice before design work, and each later change
of it once more, each time by readers who had no part in it and worked concrete
cases through it. Every case that
held is listed with its fix and the test or run that covers it. Bench runs are
named by their plusargs (``+test=NAME``) and the case files they read.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Two short sends of one PSP flow back to back. The first send's
       write-back lands between the second send's SRAM read and its bypass
       compare, so the second send matches no pending slot, reads the stale
       context and reuses the IV and IPv4 ID.
     - The bypass match is taken in the cycle of the SRAM read, and a
       write issued between read and compare is forwarded. Only the newest
       pending slot of a flow writes back.
     - Context pipeline model. ``+test=psp`` (back-to-back short sends of one
       flow, no IV or IPv4 ID repeated).
   * - R2
     - serious
     - New TLS send, retransmission inside an older record, new send, all of
       one flow. If the retransmission writes back its own sequence and
       record number, the flow rolls back and a record number is reused.
     - A retransmission advances only the IPv4 ID and the IV counter, tracks
       its own record state apart, and writes no resync entries.
     - Exchange model. ``+test=tls`` (case ``tls_rtx``).
   * - R3
     - serious
     - Records of 100 bytes give 28 boundaries in one 1,448-byte segment,
       far more than 128 bits of metadata can hold, and the last is parsed
       after the segment's first beat has left.
     - The metadata gives the record state at the segment's first payload
       byte only. The crypto engine follows later boundaries in the data.
     - ``+test=tls`` (small records, every segment's metadata compared).
   * - R4
     - serious
     - The host rewrites a flow's key index while a send of that flow is in
       flight. The send's 128-bit write-back restores the old value.
     - A host context access blocks admission of the flow and is made only
       once no slot holds the flow.
     - ``+test=errors`` (case ``host_write``).
   * - R5
     - serious
     - One-beat sends each write and read the header store and read and
       write the context, so the output falls to half rate.
     - The first segment's header bypasses the store, a same-flow hit skips
       the context read, and the rate for one-beat sends to one context bank
       is stated in the interface.
     - ``+test=one_beat`` (prints output beats per 100 cycles).
   * - R6
     - serious
     - Core reset alone in mid-send. Synchronously reset handshake flops
       transfer one more beat at the asserting edge, and a payload beat is
       later decoded as a descriptor.
     - The core reset covers both stream ends and the completion port, and
       the handshake outputs are forced low asynchronously.
     - ``+test=core_reset``.
   * - R7
     - serious
     - After a fabric reset the first access meets a synchronizer still in
       reset and is lost, and no ERROR is returned during core reset.
     - The fabric registers take the fabric reset directly, the handshake is
       four-phase and reset to 0 on both sides, and the core reset state is
       synchronized to the fabric side and answered with ERROR.
     - ``+test=fabric_reset`` and ``+test=core_reset``.
   * - R8
     - serious
     - Core reset after part of a PSP send has left. The SRAM still holds the
       IV counter from the start of the send, so the next send reuses IVs.
     - Core reset clears the context valid bit, and sends complete with
       status 2 until the host rewrites the contexts and sets it.
     - ``+test=core_reset`` (IV uniqueness across the reset).
   * - R9
     - serious
     - A one-segment TLS send ending in small records is followed at once by
       another send. Tracker stalls not known at admission push the second
       send's first beat past 14 cycles.
     - After a TLS send the next send is admitted only once that send's last
       beat has passed the tracker.
     - ``+test=tls`` (``first_beat_cycles``).
   * - R10
     - serious
     - Eight context banks and four resync banks in one row need about 285 um
       with channels against a control region of 160 um.
     - The context banks alone stand in the west row as four facing pairs,
       and the resync banks move to the north edge east of them.
     - Floorplan check script and the placed layout picture.
   * - R11
     - serious
     - Two log-shifter rotators need about 1,760 crossing wires over the lanes
       that have a macro above and below, against about 1,300 tracks.
     - Two-level byte mux rotators (about 1,250 wires for both), with M6 over
       the header store and output buffer banks kept for them.
     - Global-route congestion and overflow of the placed run.
   * - R12
     - serious
     - A base that closes its 512-bit stages with little margin cannot reach
       0.94 ns by an ECO that may touch only 5% of the instances.
     - The base flow repairs against 0.94 ns with the final budgets and is
       signed off at 0.98 ns. The routed base is reported at 0.94 ns.
     - Implementation constraints in the flow, placed and routed timing
       reports at 0.94 ns, and the ECO round records.
   * - R13
     - minor
     - ``cpl_ready`` is held low until the completion queue is full, then a
       resync miss arrives and can neither queue its completion nor stall the
       fixed header path.
     - A send is admitted only against a free completion credit.
     - ``+test=backpressure``.
   * - R14
     - minor
     - 128 one-beat segments in the output buffer would need 128 metadata
       entries.
     - The metadata queue holds 16 segments, and assembly stalls when it is
       full.
     - ``+test=backpressure`` (crypto backpressure with one-beat segments).
   * - R15
     - minor
     - Every macro has only a typical Liberty view, so the context and resync
       read paths are estimates as well.
     - Timing through every macro is marked as an estimate under a 10%
       derate.
     - Sign-off timing notes in the run records.
   * - R16
     - minor
     - About five hold buffers are needed at each of about 1,270 macro inputs,
       and the pin channels had no room for them.
     - Pin channels of at least 14 um, and the hold buffers counted in the
       cell and area budgets.
     - Hold buffer count after the clock tree, in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A retransmission is pending when a new send of its flow arrives. The
       new send hits the retransmission's slot at decode, which never held
       the next sequence or record state, so it gets neither. In the other
       order a new send is no longer the newest slot and its next sequence is
       never stored.
     - Every slot holds the complete merged context and forwards and writes
       back all of it. A retransmission changes only the IPv4 ID and the IV
       counter in it and keeps its working state apart.
     - Context pipeline model. ``+test=tls`` (case ``tls_rtx``).
   * - S2
     - serious
     - A retransmission that starts inside a record looks the table up by a
       sequence number that no entry holds as its key, and misses although
       the record's entry is present.
     - The set is chosen by the flow alone, each entry holds the record's
       start and length, and a way hits when the sequence lies inside the
       record. The offset follows by subtraction.
     - ``+test=tls`` (retransmission from 5,344 inside a record that starts at
       1,000, offset 4,344).
   * - S3
     - serious
     - A segment starts inside a record header whose length bytes belong to
       the next send, or arrive after a pause of the DMA, so the first beat
       would wait for them.
     - The metadata carries only the length bytes that precede the segment
       and zero for the rest. A first beat never waits for them.
     - ``+test=tls`` (record headers split across segments and sends).
   * - S4
     - serious
     - A 128-bit context is updated in four 32-bit writes, and a send admitted
       between two of them uses a new key with an old IV counter, or the
       reverse.
     - The four words are held in data registers, and one command write
       commits all 128 bits in one access between two sends of the flow.
     - ``+test=errors`` (case ``host_write``).
   * - S5
     - serious
     - A fabric reset arrives while a core access waits. After release the
       host starts a new access, and the old access's acknowledge answers it.
     - The core side marks an access abandoned when the request falls before
       its acknowledge, finishes it without acknowledging, and only then
       serves a new request.
     - ``+test=fabric_reset``. Exchange model.
   * - S6
     - serious
     - After every TLS send the next send waits until the last beat has passed
       the tracker, so short TLS sends back to back cannot sustain one beat
       per cycle.
     - Partly fixed. A TLS send whose beats can cost at most one tracker
       stall no longer holds the next send, which is taken one cycle after
       its last beat. Sends of other flows of 2, 4 and 8 beats rose from 19,
       33 and 50 to 65, 78 and 84 output beats per 100 cycles. Sends of one
       flow and sends with small records still wait for the tracker, and
       stay open.
     - ``+test=rates`` (tls_rate at 100 output beats per 100 cycles to eight
       flows and to one, 6, 8 and 12 slots), after the record tracker hand-off
       below.

The first two reviews also checked these and found them sound: the 64 KB PSP arithmetic
(1,133 output beats and 1,026 input beats, at most 13 idle cycles), the header
path of ten cycles with four spare, the macro area and the 4:1 core at 52%, the
port budgets counted from the mean clock arrival, the pin counts per edge, the
static IR drop of an M8 and M9 mesh, and the handling of shift mode.

Context write-back queue
------------------------

The change under review gives the context pipeline a write-back queue of four
entries: a slot hands its final context to the queue and is freed, the queue
writes its oldest entry whose bank the waiting send does not read, and queue
entries take part in the same-flow match. The segment assembly holds three
payload words. Both are in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - serious
     - A host context access opened while its flow has a write-back in the
       queue: if write-backs are held first and the access then waits for the
       queue to clear the flow, the engine hangs; if it waits for slots only,
       the queued write-back overwrites the host's data.
     - None needed in the RTL, which already waits with write-backs running
       until no slot and no queue entry holds the flow, and only then holds
       them. The three places in the documents now state that one rule with its
       bounds.
     - ``+test=ctx_host`` (cases ``ctx_host``, ``ctx_host_read``) in ``make
       bench-probes``: host commands opened 4 cycles before to 13 after the
       hand-over. A copy that waits on slots alone fails it.
   * - Q2
     - serious
     - One-beat sends of different flows that all use one bank need a read and a
       write-back each on one single-port bank, so N of them take at least 2N -
       (4 + SEND_SLOTS) cycles, and one beat per cycle cannot hold. The
       documents' list of patterns was also wrong for one-beat and two-beat
       sends alternating in one bank.
     - No design fix with single-port banks. The rule is stated as a deviation
       from one beat per cycle in the specification and the interface, and
       checked against the bench.
     - ``bank_mix`` at 6, 8 and 12 slots: 51 to 52 per 100 one-bank, 77 to 80
       alternating, 100 for two-beat sends.
   * - Q3
     - moderate
     - A final slot that misses its stage-4 hand-over waits while stage-4 hand-
       overs go first, so a context read of its flow waited 493 cycles behind a
       one-bank stream.
     - While a host access waits on a flow, that flow's final slot is handed to
       the queue ahead of the stage-4 result and of every other slot. The read
       now takes 29 cycles.
     - Cases ``ctx_starve`` and ``ctx_late`` in ``+test=ctx_host``, which fail
       on the earlier RTL.
   * - Q4
     - minor
     - A pending slot and a queue entry of the same flow both match one decode,
       and the text did not say which wins.
     - The slot wins, as in the RTL, and the text now says so.
     - ``+test=one_beat`` (case ``ctx_choice``): the third send of flow 5 decodes
       while the second one's slot is pending past stage 4 and the first one's
       write-back is queued. A copy that also takes the queued context fails it.
   * - Q5
     - minor
     - A dropped retransmission that took over a waiting slot's write-back could
       be read as writing nothing back.
     - The text states that a dropped newest slot hands its unchanged context to
       the queue.
     - ``+test=one_beat`` (case ``ctx_choice``): dropped retransmissions take
       over a waiting TLS slot, and the flow's next send reads the memory once
       their slots are freed. A copy in which the dropped slot hands nothing to
       the queue fails it.
   * - Q6
     - minor
     - A core reset loses queued write-backs of sends already delivered and
       completed.
     - The interface's reset section states it, and that the host rebuilds
       contexts with a new SPI.
     - ``+test=ctx_reset`` (cases ``ctx_reset`` and ``ctx_reset_after``) in
       ``make bench-probes``: a reset in a stream of one-beat sends to one
       context bank, asserted with ``dma_tready``, ``cry_tvalid`` and
       ``cpl_valid`` high while the probes find write-backs of sends
       already delivered and completed in the queue, then sends with the
       valid bit clear and the host's rebuilt contexts. A copy whose reset
       leaves the valid bit set fails it, and so does a copy whose reset
       leaves the queue's entries valid, which are then written during the
       reset.
       Context pipeline model: a core reset in any cycle loses the slots and
       the queue and clears the context valid bit, and the host then rewrites
       every flow and sets the bit. No write-back from before the reset lands on
       a rewritten context, and every later send starts from the host's context.
       A copy that keeps the queue and lets a host write pass queued write-backs
       while the bit is clear fails it, and a copy that leaves the bit set
       reuses an IV. The model leaves out the clearing of the data registers.
   * - Q7
     - minor
     - A context access can lose two cycles to reads, not one, once the ingress
       same-bank hold was removed.
     - The text states up to two lost cycles and the access within three, with
       the stop applied to both tables.
     - Probe in ``+test=ctx_host``: at most 2 lost cycles measured.
   * - Q8
     - minor
     - The plan did not name the PSP template whose first word the ring holds.
     - The specification names the 62-byte template and the held first word.
     - ``+test=rates`` (psp_rate at 100 per 100 at 6, 8 and 12 slots).
   * - Q9
     - minor
     - The context pipeline model has one bank, no late hand-over and no core
       reset.
     - The model has two banks, where the queue writes another bank's entry
       while a read blocks the oldest, the late hand-over with the priority of
       a waiting host access, and a core reset with the context valid bit.
     - ``make model``. Copies that write the youngest entry outside the read
       bank, or hand a stage-4 result over ahead of the host's flow, fail it.
       Two banks stand for the eight and the queue has two entries. The model
       leaves out the settle cycles and spaced admission of a host access and
       tracker stalls, and its counters count modulo three.

The review found these sound: banks cycled in turn and two banks in turn at
one beat per cycle with at most two queue entries, same-flow runs through the
queue, a retransmission through the queue, a resync miss with the newest
context queued, and the 14-cycle bound with a full queue.

Record tracker hand-off
-----------------------

The change under review lets admission stop waiting for the tracker: the
tracker hands a flow's record state from its loop register to the next send of
the flow as that send's first word enters it, and the record fields of the
metadata are bound at the command buffer. The review was made on the first
text of the change. The RTL that followed answers the rows marked below, and
the rest stay open.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - serious
     - Sends of one TLS flow back to back: each waits a cycle in the tracker for
       the previous send's end state, which admission does not count. Two-beat
       sends (hlen 54, plen 74) every two cycles reach a first beat at 15 to 16
       cycles and 2 output beats in 3 cycles.
     - Subtract the last word's valid bytes in place of 64, chosen a stage
       earlier, so the loop register holds the next send's starting state
       without a wait.
     - Fixed: the loop steps by the last word's byte count, so a send of the
       flow right behind starts without a wait. ``+test=rates`` (tls_rate to one
       flow at 100 per 100, 6, 8 and 12 slots).
   * - T2
     - serious
     - A TLS retransmission right after a new send of its resync set waits in
       the input register for the new send's entries, and its first beat comes
       at about 15 cycles (20 with six short records). The 14-cycle bound allows
       no exception.
     - Look the retransmission up as its first word enters the tracker, the
       write queue included, and bind hit or miss with the record fields at the
       command buffer.
     - Open: a retransmission still waits before decode while its resync set has
       a send in the tracker, and the interface states the exception to the
       14-cycle bound.
   * - T3
     - serious
     - A new TLS send of another flow of the same resync set (flows 5 and 261)
       waits in the same way.
     - As T2.
     - Open, as T2.
   * - T4
     - serious
     - After a host write of a flow's context, the next send of the flow takes
       the tracker's end-of-send register of the flow's last send and ignores
       the host's record state.
     - A host context write and a core reset clear the flow match of the
       tracker's end-of-send and update registers.
     - Fixed: a host context write clears the tracker's record state of the
       flow. Context pipeline model, which fails without it, and
       ``+test=tls_host`` (``make bench-probes``).
   * - T5
     - serious
     - The tracker's record-state write into a later send's slot lands in that
       send's stage 4, which keeps its own merged state, so the send starts from
       a stale offset and record number.
     - The tracker's write wins from allocation up to and including stage 4.
     - Fixed: a slot keeps the tracker's write over its own stage-4 result.
       Context pipeline model (no lost update), ``+test=tls_follow``.
   * - T6
     - serious
     - The one-cycle wait of any send after a TLS send's start halves the rate
       of one-beat TLS sends.
     - Register the resync result at stage 3 and drop the wait.
     - Open: the resync result is registered at stage 3 since the retiming of
       the resync table, and the wait has not been dropped yet. ``+test=tls``
       (case ``tls_groups``) sends one-beat TLS sends back to back, of eight
       resync sets and of one flow, and checks that each is taken two cycles
       after the one before.
   * - T7
     - moderate
     - Holding a send whose flow has a host access waiting needs a path from
       dma_tuser to dma_tready in one cycle, 254 ps at 0.94 ns, which the plan
       does not budget.
     - Stop admission for every flow while a host context write waits, and state
       the pause.
     - Timed after layout and met: on the routed base of run 32 (``make review-paths``,
       router's extraction, slow corner) the compare of ``dma_tuser`` with
       the waiting host flow into ``ready_q`` has +79.5 ps at 0.98 ns and
       +54.7 ps at 0.94 ns, and the stop from ``host_lost`` +311.6 ps and
       +272.8 ps. Sign-off's timing covers both with every other input path.
   * - T8
     - moderate
     - The record-state queue in the control band and the command buffer 200 to
       350 um east form a same-cycle round trip of about 700 um.
     - Move the state queue to the command buffer, with a registered push and
       credits.
     - Timed after layout and met without the move: on the routed base of run 32
       (``make review-paths``, slow corner) the state queue's fill into the
       cutter has +100.0 ps at 0.98 ns and +61.2 ps at 0.94 ns, and the
       cutter's pop back into the queue +184.2 ps and +145.4 ps.
   * - T9
     - serious
     - The context pipeline model has no tracker registers, slot write or held
       write-back, and the exchange model one flow, so T3 to T5 are out of
       reach.
     - Add the tracker's sources, the slot write, host writes and a second flow
       of the same set.
     - The context pipeline model has the tracker's record state and the slot
       write, and the exchange model two flows of one resync set, where a new
       send of the other flow waits for the set as in T3. A copy whose lookup
       waits only for its own flow's sends, and one whose host write leaves the
       flow's record state, fail it. A run of the exchange model starts after
       one send of each flow and has two more, because three sends over two
       flows did not finish within the time limit.
   * - T10
     - minor
     - A new send after an unresolved retransmission of its flow waits about two
       cycles.
     - Test continuation against the newest new send.
     - Open: the wait stays. ``+test=tls_follow`` (case ``tls_resume``) sends
       new sends right behind one or two retransmissions of their flow, which
       pass the tracker's loop in between, and checks their record state and
       first beat.
   * - T11
     - minor
     - Segment 0's record length field shows length bytes at or after its first
       byte.
     - Zero the length bytes at or after the segment's first byte at the command
       buffer.
     - Fixed: the tracker zeroes them as it records segment 0's state.
       ``+test=tls`` (case ``tls``, sends that start at header offsets 1 to 5)
       and ``+test=tls_follow`` (cases ``tls_follow`` and ``tls_resume``). A
       copy that shows the length bytes of the send's first word fails them.

The review found these sound: TLS sends of 2, 4 and 8 beats to eight flows at
one beat per cycle, record boundaries inside a word and across segments,
mixed TLS, TCP and PSP sends taking the right source of record state, a core
reset with four TLS sends queued, and the other paths of the 14-cycle bound.
Its timing figures for the loop were estimates, not a tool's.
