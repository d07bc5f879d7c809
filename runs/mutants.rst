Mutants of the retimed RTL
==========================

Sign-off's mutants check draws 30 mutants of the RTL, 20 of them in control
logic, and runs the bench against each (bars: 26 of 30, 14 of 20). The retiming
of the ingress, the tracker and the patcher and the two fault fixes changed the
text that the draw is taken from, so the default draw changed with them.

Default draw
------------

With the bench as it stood before (``signoff run signoff/tso.toml --only
lock,design,bench,coverage,mutants -j 3``), the new RTL's default draw caught
25 of 30, below the bar. Two new cases catch three survivors:

==================== ==================================================== ==========================
Case                 Traffic                                              Mutants caught
==================== ==================================================== ==========================
``tls_one_group``    two-beat TLS sends whose last beat holds one short   fit compare inverted for
                     record header at lane 0, each with a plain send      a small backlog
                     planned in the cycle after                           (``tso_ingress.sv``)
``resync_last_slot`` a new one-beat TLS send in the sixth send slot and   resync writer check of
                     a retransmission right behind it into the record     slot 5 stuck at 0
                     that the new send starts                             (``tso_ingress.sv``)
``tls_room``         one-word TLS sends whose last word has a record      the tracker's room
                     header that could end inside it, or none, each       compare at lanes 35 and 43
                     followed by a send of its resync set and a plain     (``tso_tracker.sv``)
                     send; the odd turns take exactly one cycle more
==================== ==================================================== ==========================

Each test was seen to fail with its mutant applied by hand to a copy of the
RTL, and to pass on the RTL. The draw caught 27 of 30 (15 of 20 in control)
with the first two cases alone and 28 of 30 (15 of 20) with ``tls_room``
alone, which also catches the inverted fit compare. With all three it catches
29 of 30 (15 of 20 in control), in ``make test`` on a clean clone of the
frozen RTL with these cases.

The survivors left, and why no test catches them:

- The fit compare's copy for a held beat that counts seven possible stalls,
  two of them in the last beat, stuck at 0 (``tso_ingress.sv``). That copy is
  selected only while the current TLS send is still counted as untracked, and
  a beat that counts seven admits only when no TLS send is untracked, so no
  output can change. This is reasoning, not a proof.
- The early peek of a waiting starting beat with ``ready_q`` inverted
  (``tso_ingress.sv``). It only delays admission in the cycles where a waiting
  send of another flow would be let in early (a host context access, an open
  multi-segment slot, three queued resync writes). No bench run checks a cycle
  bound there; the interface's pause of up to eight cycles during a context
  access would give one.
- The tracker's send-queue drop with four queued sends
  (``tso_tracker.sv``), the slot entry write of slots 0 and 4 used only by the
  engine's own queue (``tso_slot.sv``), and the payload queue's low flag on a
  one-beat pop of a high-only head (``tso_front_payload.sv``). Counters in a
  copy of the RTL over every bench run and several stress cases never saw the
  tracker queue hold more than two sends, the engine load a send from its
  queue, or a high-only beat at the head. These are measurements, not proofs.

The bench's twelve runs took 40 to 41 s in all with the new cases, at the
40 s that sign-off gives them, so further cases need time found elsewhere.

Other draws
-----------

With ``--seed 3`` the new RTL and bench catch 25 of 30, below the bar, and 15
of 20 in control (``signoff run signoff/tso.toml --only
lock,design,bench,mutants --seed 3``). Its survivors are the payload's
drop-status queue written past its fill (``status_push`` stuck at 1, and the
fill compare stuck at 0), the cutter's engine queue loading a PSP descriptor
bit of slot 5, a set bit of the resync write queue's drain to its banks, the
slots' segment count and result and allocation compares, the resync queue's
close-up stuck at 0, and bit 5 of the ingress stall sum. The first and the
engine queue survived the earlier RTL's seed-3 draw too; no bench run loads a
send from the engine queue, and the drop-status mutant may change no output
(reasoning only). The resync queue's close-up is reached by no bench run
either: the write queue held three entries at most in ``resync_fill``.

With ``--seed 2`` they catch 26 of 30, at the bar, and 18 of 20 in control.

Seed 3, read again
------------------

The seed-3 draw was run again on commit ce07789 (``signoff run signoff/tso.toml
--only lock,design,bench,mutants --seed 3 -j 4``): 25 of 30 caught, 15 of 20
in control, as before. Each survivor of the draw of all logic was traced in
the mutated netlist that the check writes, and a copy of the RTL with a
message on every load of the cutter's engine queue ran ten of the bench's
runs (backpressure, one_beat, random with seeds 1 and 2, workload, tcp, psp,
tls, tls_follow, errors). The queue was loaded in none of them, 600 cycles of
a stopped crypto stream included.

=== ============================================ =============================================
No. Mutant                                       Why no bench run sees it
=== ============================================ =============================================
2   the payload's drop-status push stuck at 1    it writes only the entry just past the
    (``tso_front_payload.sv``)                   queue's fill, which holds no status; entry 0
                                                 is read without the count only for a TLS
                                                 word done before its status, which no run
                                                 showed; reasoning only
3   a PSP descriptor bit of a send loaded from   the engine queue is never loaded (the probe
    the engine queue (``tso_cutter.sv``)         above): admission waits until no multi-segment
                                                 send is pending from decode on, so a send
                                                 reaches the engine only when it is idle.
                                                 Measured, not proved
7   bit 5 of way 1's set address inverted at     the mutated stage is the fifth of the
    the fifth entry of the resync write queue    queue's nine; it shows only when the queue
    (``tso_resync.sv``)                          holds five entries and none of the first
                                                 four is for way 1, and the bench's deepest
                                                 fill is three (``resync_fill``)
13  the segment count's done flag inverted, so   admission waits for the engine, so no new
    a slot no longer waits for the cutter's      send can take the slot before its last
    last segment (``tso_slot.sv``)               segment is launched; reasoning only
25  bit 5 of the ingress stall sum stuck at 0    a send is admitted only while the sum and its
    (``tso_ingress.sv``)                         own count stay within the room of at most
                                                 16, and a send adds at most 7, so the sum
                                                 stays below 32 and bit 5 never sets;
                                                 reasoning only
=== ============================================ =============================================

No new case was written for these. Mutant 7 would need the resync write
queue five deep with the ways in that order, which no case reaches; the other
four rest on admission rules that keep their logic out of use, by reasoning or
by the probe. The draw stays below the bar and ``mutant_seeds`` stays open. No
proof of equivalence was run for any of them.

Seed 3 and the resync write queue
---------------------------------

The draw was run again on commit 15e1307, which adds the core reset run and
the listed miss ``tls_between`` outside sign-off's bench (``signoff run
signoff/tso.toml --only lock,design,bench,mutants --seed 3 -j 3``): 25 of 30
caught, 15 of 20 in control, with the five survivors above. For mutant 7 a
probe build ran about 4,500 runs of generated TLS traffic in search of a write
queue five deep, and the deepest fill was four. Admission takes a send while a
TLS send is still short of the tracker only with at most one entry queued, and
the send behind a last beat only with at most two, which leaves few lookups to
hold the queue once it fills. That is a measurement and not a proof (run record
Core reset against the write-back queue, and the resync write queue's fill). No
case reaches mutant 7, and the draw stays below the bar.

Record-stall clear, output hold and held wait
---------------------------------------------

The default draw on the RTL with the record-stall clear caught 13 of 20 in
control, below the bar. Two survivors were new: the clear's condition in the
ingress's ``tls_flags`` update inverted (``tso_ingress.sv``), and the output
buffer's hold of a beat behind a full skid buffer stuck at 0
(``tso_out_buffer.sv``). The held wait of a long template's first beat with
``|later_writers`` stuck at 0 (``tso_ingress.sv``) survived in the draw over
all logic.

With the clear's condition inverted, a slot's flags are zeroed in the cycle
after its send's count enters them, so the count never leaves the stall sum.
The mutant is drawn on one slot, and the bench's counted TLS sends reached
slots 0 to 2 only. A copy of the RTL with the mutant on one slot passed
``+test=tls`` for slots 3, 4 and 5. The new case ``tls_slots`` (in
``+test=tls``) puts counted one-beat TLS sends into every slot and then plans
a one-beat send in the cycle after the last beat of a 16-beat send, which a
stale count delays. The same change on ``tls_dirty`` alone still passes in
every slot.

The hold mutant sends the first beat behind a full skid buffer into the beat
store, so the output idles for one cycle after a crypto stall. The bench's
check of one beat per cycle within a send skipped every send that saw
``cry_tready`` low, and it now leaves out only the stalled cycles. The held
wait mutant lets a retransmission start from its held first beat before its
resync entry is written. ``resync_gap`` catches it and now also runs in
``+test=tls_follow``.

=============================== ====================== ==========================
Mutant                          Run failing on a copy  Failing check
=============================== ====================== ==========================
clear inverted on slot 5        ``test=tls``           planned spacing
hold stuck at 0                 ``test=backpressure``  one beat per cycle
held wait stuck at 0            ``test=tls_follow``    completion and data
=============================== ====================== ==========================

The first failing lines on the mutated copies were::

  BENCH FAIL tls at cycle 115187: tls_slots send 85: first beat taken 4 cycles after the last beat of the send before, planned 1
  BENCH FAIL backpressure at cycle 96616: one_beat woven with random_2 send 129: 559 output beats took 1402 cycles with 842 stalled, expected one beat per cycle
  BENCH FAIL tls_follow at cycle 36910: resync_gap completion 0 differs

With the three changes the default draw catches 30 of 30 and 15 of 20 in
control (``signoff run signoff/tso.toml --only lock,design,bench,mutants
-j 4``), and the check names ``test=tls`` for the clear, ``test=random,seed=1``
for the hold and ``test=tls_follow`` for the held wait. The control survivors
are the five traced in Default draw. The bench's twelve runs took 21 s of
simulation and 38 s with the build. Which slot the clear mutant is drawn on
was not read from the check's netlist, and the case reaches slots 3 to 5 only
through the timing of the sends that hold the lower slots, so a change of
admission can move it.

Survivors of the control draw of sign-off run 39
------------------------------------------------

The default draw on the RTL frozen at cb02814 (sign-off run 39) caught 14 of
20 in control, exactly at the bar. Two of the six control survivors now fail a
bench run. Each mutant was applied by hand to a copy of the RTL outside the
repository, and the bench was built from that copy as ``bench_build`` does.
The run named below passed on the copy with the bench as it stood before,
failed with the new case, and passed on the RTL.

================== ===================================== ============================ ================================
Case               Traffic                               Mutant caught                How it was shown
================== ===================================== ============================ ================================
``host_pass``      19-beat TLS sends in records of 60    early peek with ``ready_q``  ``+test=one_beat``, sends behind
                   to 400 bytes, each followed at once   inverted                     the long send taken 13 cycles
                   by one-beat plain sends of other      (``tso_ingress.sv``)         after it, at most 9 allowed
                   flows, with a context read of the
                   long send's flow from its first beat
``tls_two_groups`` two-beat TLS sends whose last beat    group 0 of the last beat's   ``+test=tls_follow``, plain send
                   holds two short record headers        count stuck at 1             taken 2 cycles after the TLS
                   outside lanes 0 to 3, behind a TLS    (``tso_ingress.sv``)         send's last beat, planned 1
                   send still in the tracker, each with
                   a plain send planned in the cycle
                   after
================== ===================================== ============================ ================================

The first failing lines on the mutated copies were::

  BENCH FAIL one_beat at cycle 63512: host_pass send 1: taken 13 cycles after the send before, at most 9 while a read waits
  BENCH FAIL tls_follow at cycle 37677: tls_two_groups send 2: first beat taken 2 cycles after the last beat of the send before, planned 1

The peek mutant lets no waiting send of another flow in while a context
access is open, so the stream stops until the access is made. A read that
waits only for a plain send stopped it for about six cycles, within the
pause of eight that the interface allows. The long sends are therefore TLS
sends, whose read also waits for the tracker. The group mutant raises the
last beat's count from two to three only when group 0 holds no short header,
and a count of three blocks the next send only while another TLS send is in
the tracker, which is why each two-beat send follows a short TLS send.

The four survivors left, and why no test catches them:

- The payload queue's ``beat_low`` shift on a one-beat pop stuck at 0
  (``tso_front_payload.sv``). Applied to the whole register, or to entry 1
  or 2, the mutant fails ``+test=tcp`` as the bench stood, so the draw's
  mutant must be the head entry alone. That entry matters only when a beat
  that is no low beat reaches the head, and none can. A beat that only
  completes the word before it is queued right behind its low beat and
  leaves with it in a two-beat pop, because the low beat is neither alone nor
  followed by a low beat. After every one-beat pop the new head is a low beat
  or the beat just pushed, which is written with its own flag. This is
  reasoning, not a proof.
- The tracker's ``queue_drop`` shift stuck at 0 (``tso_tracker.sv``). It
  changes the head's drop flag only when a send leaves the queue with a
  second send behind it. A probe in a copy of the bench saw the queue hold
  one send at most in ``one_beat``, ``backpressure``, ``tls``, ``tls_follow``,
  ``errors`` and ``random`` (seed 1), and in trial traffic of dropped
  retransmissions next to TLS sends of short records. This is a
  measurement, not a proof.
- The slot entry write with its slot compare stuck at 0, and with it inverted
  (``tso_slot.sv``). ``slot_entry`` is read only when the cutter loads a send
  from its engine queue, and the same probe saw no such load in those runs
  nor in ``tcp``, ``psp`` and ``workload``. Admission waits for the engine
  from decode on, as noted for the seed-3 draw, so this is a measurement
  backed by reasoning, not a proof.

With the two cases, ``signoff run signoff/tso.toml --only
lock,design,bench,coverage,mutants -j 6`` on 25ee4d5 drew the same mutants and
caught 30 of 30, and 16 of 20 in control; the four survivors above remain.

Run 45 (875408c)
----------------

Sign-off run 45 drew the default set on the RTL of 875408c and caught 29 of
30, and 16 of 20 in control. The four control survivors are the four above.
Their notes rest on probes of earlier RTL, and since 875408c admission lets a
send in while the engine has the last launch of the send ahead to make, so the
slot entry's note (admission waits for the engine from decode on) no longer
holds as written; no run was probed for engine-queue loads on 875408c.

The other survivor is new: ``|port_hlen[7:6]`` stuck at 1 in admission's
``first_more`` (``tso_ingress.sv``), which lets a first beat of a template of
64 bytes or less be followed at once when the payload queue has one free place
rather than two. A probe in a copy of the bench found that state in no bench
case, with or without stalls of ``cry_tready``, and in three generated mixes
of TLS sends of 9 to 11 beats in records of 30 to 100 bytes followed by short
plain sends (seeds 2, 6 and 12 of that generator, one cycle each). There a
copy of the RTL with the mutant took the send's second beat one cycle earlier
into the input register and then matched the RTL in every traced signal, and
the output streams matched in cycle, data and ``tlast`` (1,634, 1,823 and
1,452 beats). The interface bounds ``dma_tready`` only before a send's first
beat, so no check at the ports can tell the two apart in that state. That no
beat is lost or reordered there is argued from the logic and seen in those
runs, not proven.

Run 55 (4fe5bcc)
----------------

Sign-off run 55 drew the default set on the RTL of 4fe5bcc and caught 29 of
30, and 16 of 20 in control, with the same five survivors as run 45. The
rewrite of the ingress moved the ``first_more`` survivor's line from 1262 to
1271 and changed no function: the ingress of 4fe5bcc was proven equal to that
of 875408c at every register and output, so the notes of run 45 stand as they
are. No survivor was probed again.

Run 58 (0588554)
----------------

Sign-off run 58 drew the default set on the RTL of 0588554 and caught 29 of
30, and 15 of 20 in control. Five survivors are those of runs 45 and 55, with
the ``first_more`` survivor at line 1293 of the ingress. The sixth, in the
send slots' follow clear, is a mutant that the draw on 4fe5bcc did not pick,
and the section below gives it a test. The sign-off bench of run 58 did not
yet hold that test.

Follow clear of the send slots (0588554)
----------------------------------------

The default draw on the RTL of 0588554 left a control survivor in the send
slots (``tso_slot.sv``, line 271): the flow compare of the ``follow`` clear
stuck at 1, so every allocation ends the newest-send mark of every other slot
rather than only that of its own flow. Data, order and record state at the
ports stay the same. A new TLS send that continues the newest send of its flow
then no longer finds that send once a send of another flow has been allocated,
and waits before decode while a TLS send of its resync set may still write
resync entries. Its first output beat comes later. A send of another flow that
is allocated in the cycle in which the starting beat is taken changes nothing,
because the check reads the mark before the clear, so a one-beat send between
the two sends of the flow hides the mutant.

The mutant was applied by hand to a copy of the RTL. Every run of ``make
bench-probes`` passed with it, and so did ``make bench-rates-6``. In
``follow_queued`` the worst first beat went from 13 to 14 cycles, and a monitor
in a copy of the bench counted 261 cycles with a starting send held by its
resync set, against 4 on the RTL, but every wait stayed inside the 14-cycle
bound.

The interface lets only a send that does not continue the newest send of its
flow wait for its resync set, and such a wait costs one cycle beyond the bound
for each record-boundary stall of the sends waited for. The new case
``follow_stalls``, run by ``+test=tls_follow``, gives each turn a new TLS send
of 200 to 600 bytes in one long record, a new TLS send of 60 to 180 bytes of
another flow of its resync set in records of 5 to 8 bytes, and a new send of 10
to 60 bytes that continues the first. The monitor saw the first send keep its
slot until the second was allocated in every turn, so its place is not reused.
The bench checks that all 24 continuing sends are held to the first-beat bound.

==================== =========================== ===========================
``+test=tls_follow`` RTL of 0588554              with the mutant
==================== =========================== ===========================
``follow_stalls``    24 sends measured, worst    7 of 24 sends at 15 to 17
                     first beat 12 cycles        cycles, BENCH FAIL
==================== =========================== ===========================

With the case, ``make bench-signoff`` drew the same mutants and caught 29 of 30,
and 16 of 20 in control. Mutant 100 now fails ``test=tls_follow``, and the
survivors are the five of runs 45 and 55. The twelve bench runs took 26 s of
the 40 s that sign-off gives them, 2.4 s of it in ``tls_follow``. The mutant
was not tried in the rate runs at 8 and 12 slots.

Seed 3 on 0588554
-----------------

On commit 2812845, whose RTL is the freeze of 0588554, the seed-3 draw caught
23 of 30, below the bar, and 15 of 20 in control (``signoff run
signoff/tso.toml --only lock,design,bench,mutants --seed 3 -j 4``). Mutants
2, 4, 7, 13, 29, 91, 94, 96 and 105 were each run against every test of the
bench but the six listed misses, on the mutated netlist that the check
writes (``+signoff_mutant=N``), and only 105 failed one (``ctx_reset``). The
fill, slot and entry that mutants 2, 91, 94, 96 and 105 act on were read
from that netlist. Counters in a copy of the RTL ran over the same tests
(the twelve sign-off runs, the probe runs and the rate runs at 6 slots).

Four cases now catch four survivors. Each run failed on the mutated netlist,
a copy of the RTL with the mutant applied by hand (for 105 on every slot)
failed the case too, and both passed on the RTL.

=================== ====================================== =================== =========================
Case (run)          Traffic                                Mutant caught       With the mutant
=================== ====================================== =================== =========================
``wait_idle``       retransmissions that wait for their    27, the held first  40 of 40 sends over the
(``tls_follow``)    resync set, source idle after the      beat's early start  bound, 30 cycles at
                    first beat (a probe run until now)     stuck off           worst (13 on the RTL)
``tls_word_ends``   TLS sends in one-word segments, each   24, the tracker's   the first beat of
(``tls``)           word ending with a record from lane    whole-record flag   segment 4 differs
                    5 to 59 that ends exactly at the       at lane 58 stuck
                    word's end                             at 0
``long_seq_psp``    PSP sends over IPv6 with no VLAN tag   93, ``seq_later``   12 of 24 PSP sends one
(``psp``)           right behind a short send with no      without its PSP     cycle late
                    backlog                                term
``ctx_reset``       a core reset in a one-bank stream,     105, every stage 4  a host write gets no
(``core_reset``)    then the host's rebuilt contexts and   result written to   response
                    their sends (a probe run until now)    slot 5
=================== ====================================== =================== =========================

The first failing lines were::

  BENCH FAIL tls_follow at cycle 57728: wait_idle send 2: first output beat 30 cycles after its first input beat (at most 14)
  BENCH FAIL tls at cycle 115392: tls_word_ends segment 4 (send 0, flow 1996) beat 0 of 2 differs
  BENCH FAIL psp at cycle 15279: long_seq_psp send 1: first output beat 2 cycles after the last beat of the send before, 10 cycles after its first input beat (9 for the send before)
  BENCH FAIL core_reset at cycle 34836: AHB write 0110: no response after 4001 hclk cycles

Mutant 105 makes slot 5 take ``need_track`` from every stage 4 result, so
once its own send is done a TLS result of another slot leaves it waiting for
the tracker for good, and a host access to its flow waits with it. A copy
of the RTL with the change on every slot showed slot 4 still live with
``need_track`` set at the end of ``ctx_reset``. Mutant 93 starts a PSP send
over IPv6 from its second beat, so the output idles for one cycle ahead of
it, as it does ahead of the TLS sends of ``long_seq_tls``.

The survivors left, and why no bench run sees them:

=== ============================================ =============================================
No. Mutant                                       Why no bench run sees it
=== ============================================ =============================================
2   the payload's drop-status push stuck at 1    it writes entry 1 whenever the fill is 1,
    in the copy for fill 1                       which is then past the valid entries, and a
    (``tso_front_payload.sv``)                   pop shifts only a stale entry into it;
                                                 reasoning only
4   bit 78 (``pver[0]``) of slot 5's descriptor  the engine queue took no send in any test
    loaded from the engine queue                 (0 pushes by the counters)
    (``tso_cutter.sv``)
7   bit 5 of way 1's set address inverted at     needs five queued entries with no way 1 in
    the fifth stage of the resync write queue's  the first four (Seed 3, read again); the
    drain (``tso_resync.sv``)                    deepest fill was 3, and no drain left an
                                                 entry behind an older one of its way
13  the segment-done clear of ``need_segments``  a slot is then freed before its last
    inverted (``tso_slot.sv``)                   launch; the cutter keeps the send's fields
                                                 in its own registers from the load, so only
                                                 the slot that the next send takes and its
                                                 time change, which matters only for a TLS
                                                 send that continues its flow, and in trials
                                                 of multi-segment TLS sends no slot waited
                                                 for its segments alone (counters)
29  bit 5 of the ingress stall sum stuck at 0    a first beat is admitted only while the
    (``tso_ingress.sv``)                         sum, with the count of the send just ended,
                                                 is 16 at most, and its send then adds 7 at
                                                 most, so the sum stays below 24 (14 at most
                                                 by the counters); reasoning
91  the drop-status write at fill 6 stuck off    needs seven TLS sends' statuses queued; the
    (``tso_front_payload.sv``)                   fill reached 2
94  slot 2's ``need_segments`` written from      the flag then follows ``engine_push`` cycle
    ``result_segments`` in every cycle           by cycle, which frees the slot early as
    (``tso_slot.sv``)                            mutant 13 does, or a cycle late
96  entry 8's stay flag of the resync write      needs the write queue full, nine entries;
    queue stuck at 0 (``tso_resync.sv``)         the fill reached 3
=== ============================================ =============================================

Generated TLS traffic of two to six sends back to back over 24 flows, in
records of 0 to 3,000 bytes (40 seeds, outside the bench), filled the write
queue to 3 at most and left an entry behind an older one of its way in 9
drains, at entries 1 and 2 only. Mutant 96 passed the seven seeds that did.
No proof of equivalence was run for any survivor.

With the four cases the seed-3 draw catches 25 of 30, still below the bar,
and 17 of 20 in control (same command, on 52247bb), so ``mutant_seeds``
stays open. The default draw (``make bench-signoff``) catches 29 of 30, and
16 of 20 in control, with the five survivors of run 58. The twelve bench
runs took 28 s of simulation in the seed-3 check, and the cases add about
2 s to them.

Seed 2 on 0588554
-----------------

The seed-2 draw was run on commit e56c141, whose RTL is the freeze of 0588554
and whose bench holds the four cases above (``signoff run signoff/tso.toml
--only lock,design,bench,mutants --seed 2 -j 7``): 27 of 30 caught and 17 of
20 in control, which passes. The draw was run again on 8df1bbc with the same
command and gave the same figures and the same six survivors.

Mutant 9 turns the constant of lane 38 in ``first_lane`` into 46, as read
from the mutated netlist, so lane 38 of a first beat counts as payload for a
template of 39 to 46 bytes. Every other template length gives the same
compare. A valid descriptor has ``hlen`` of at least 54 (``t + 20`` with
``t`` at 34 or more, Interface, section Sends), so only an invalid send
can reach the change, and such a send makes no output. Whether its lane count
can move the admission of the send behind it was not probed. This is
reasoning for valid sends only.

Mutant 103 loads ``cur_pver`` from the load values in every cycle without a
load, which is the descriptor at stage 3 while the engine's queue is empty and
zero while it holds a send. A send's later segments then carry the version of
whatever descriptor stands there. A probe in a copy of the RTL with the
mutant counted the cycles in which the engine still had the last launch of
a send to make while the load values held another version, and found none in
``test=psp``, ``test=random`` (seed 1) and ``test=backpressure``. Admission
lets the next send in once only the last launch is left, but in these runs
that launch was always made before the next descriptor reached stage 3. Two
trial cases in ``test=backpressure`` did not change this: 32 PSP sends of two
to four segments (``mss`` of 500 to 1,448), and 32 of one to three short
segments and a last one of 1 to 40 bytes (``mss`` of 64 to 200), each followed
at once by a short send of a flow of another version, with crypto stalls of
30% and long stalls of 40%. The probe saw three launches with another
version in ``test=backpressure``, each of a PSP template longer than 64 bytes
just after its load, and the run still passed. These were not traced further.
No case was kept, because neither trial caught the mutant. This is a
measurement, not a proof.

Counters in a copy of the tracker ran ``test=tls``, ``test=tls_follow``,
``test=backpressure``, ``test=random`` (seed 1), ``test=errors`` and
``test=one_beat``. The tracker's send queue held one send at most in all of
them, so mutant 25, which acts on the queue's third entry, was not reached.
Mutant 101 lets ``leaving`` rise while the held state is full (four
entries). The held state was full in 3,996 cycles of ``test=random`` (seed 1)
and 3 of ``test=backpressure``, and ``leaving`` would have risen in 18 and 2
of them. Both runs passed with the mutant in the draw, so the early notice
reached no output there. ``leaving`` only ends a slot's standing as a resync
writer early, so a retransmission waiting for its resync set is the one
user that could see it. A trial case of 40 new TLS sends in records of 1 to
5 bytes, each followed at once by a retransmission of its flow into one of
its last records, never filled the held state beyond one entry, and the
RTL and the mutant gave the same results. In both, seven of the
retransmissions had their first output beat 15 cycles after their first
input beat, one over the bench's bound of 14. Whether the interface's
allowance for a wait behind record-boundary stalls covers them was not
checked. The case was not kept. Which traffic would turn the mutant into a
change at the ports was not worked out.

Mutant 24 acts on the fifth entry of the resync write queue, as read from
the mutated netlist (the compare ``3'h4 < fifo_count`` beside it). With that
entry valid and of the set being looked up, way 1 is taken from the queue
when the entry is of another way, and from the macro when it is of way 1.
Like mutant 7 of the seed-3 draw it needs the queue five deep, which no bench
run reached (the deepest fill was 3, and 4 in trial traffic, section Seed 3
and the resync write queue). No new probe was run for it. Mutant 91 was not
looked at.

No bench file changed. The default draw on 8df1bbc (``make bench-signoff``)
caught 29 of 30 and 16 of 20 in control, with the five survivors of run 58.

Seed 3 on 9ababb3
-----------------

On 9ababb3, whose RTL starts TLS sends with the sequence number in the second
beat from their first beat, the seed-3 draw (``signoff run signoff/tso.toml
--only lock,design,bench,mutants --seed 3 -j 6`` on a clean clone) caught 25
of 30 and 17 of 20 in control, as on the RTL of 0588554 with the bench of
de2a048::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The survivors of the draw of all logic are mutants 2, 4, 7, 13 and 29 of that
section, and those in control are 91, 94 and 97. No survivor lies in the logic
that the mend changed, and no survivor was traced again.
