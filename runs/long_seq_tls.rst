Candidate mend of the idle cycle ahead of TLS sends over IPv6 with VLAN tags
============================================================================

A TLS send over IPv6 with one or two VLAN tags has its template sequence
number in its second beat. On the RTL of 0588554 such a send always started
decode with that beat, so its first output beat came 10 cycles after its first
input beat, against 9 for other sends. In the bench case ``long_seq_tls`` a
plain TCP or PSP send over IPv4 comes after an idle spell, and the TLS send of
another flow, in another bank, right behind it. Of the 40 TLS sends, 23
followed an idle output cycle::

    BENCH FAIL long_seq_tls at cycle 48267: long_seq_tls send 1: first output beat 2 cycles after the last beat of the send before, 10 cycles after its first input beat (9 for the send before)

Cause
-----

The ingress kept TLS out of the first-beat start on the grounds that the
resync check and the lookup need the number at decode. Each use of the number
around decode was traced, with S the edge that starts the send. In a start
from the first beat the second beat is taken at S as well, unless the source
pauses, so its number can be read from the input register from S on.

=============================== ================================= ==================
Use                             Reads the number                  From the second
                                                                  beat
=============================== ================================= ==================
resync wait, ``resync_wait``    as the starting beat is taken,    too late
and the port hold               before S, to free a send whose
                                set has a writer
resync lookup, bank read        no, the set is ``flow[7:0]``,     not needed
                                read at S
resync compare, ``seq_q``       at S+1, compared in S+1 to S+2    in time
context clear, ``ctx_clear``    in S to S+1, against the bank     in time
                                word
slot, ``slot_next``             written at S, read by the checks  a cycle later,
                                of later sends of the flow        before any such
                                                                  check
slot, ``continues`` and         written at S from the check       a cycle later
``predicted``
stage 2, ``e2_seq``             at S+1                            in time, already
=============================== ================================= ==================

Only the resync wait needs the number before the start, and only when an
earlier send of the resync set may still write entries. A send whose set has
no such writer needs no wait whatever its number.

Mend
----

The mend is a candidate for the next freeze and is not in the RTL, which
stays the freeze of 0588554 that sign-off run 59 laid out. It is kept as
``long_seq_tls_candidate.patch``, which applies to 2812845 and holds the
RTL, bench, case generator and Makefile changes. The case files it needs are
written by ``python3 model/gen_cases.py`` after the patch is applied. With
the patch, a TLS send whose number lies in its second beat starts from its first beat
when its set had no writer as that beat was taken. The ingress registers
``first_unless`` beside ``cur_alone`` as ``cur_unless``, and ``late_alone``
takes it, so the start is decided from registers. The send is then treated as
a late plain send was before, and the parts above take the number from the
second beat (``tso_ingress.sv``, ``tso_front.sv``, ``tso_resync.sv``,
``tso_slot.sv``):

- The resync compare takes its key as the send leaves decode, and keeps its
  entries while the send waits for a second beat that the source holds back.
- The context clear compares the second beat's number, and is left out when
  the send waited, since the bank word has gone.
- The slot writes the next sequence number and the follow flag in the cycle
  the number arrives, and sets ``continues`` and ``predicted`` from a compare
  with the flow's newest send as it stood at the start. That send's slot may
  have gone to the new send.
- A first-beat start clears ``second_starts``. In its own cycle the
  register-only ``first_alone`` keeps the second beat from being checked as a
  starting beat and from holding the port.

A send whose set has a writer still starts with its second beat.

Results
-------

With the patch, ``long_seq_tls`` also holds turns on eight more flows of these layouts and
a group of sends that wait for their resync set (``gen_cases.py``). The idle
output check applies to 52 of its sends. The figures for 0588554's RTL come
from a run with the bench's failure limit lifted.

======================================================= ========== ========
Sends after an idle output cycle                         0588554    patch
======================================================= ========== ========
TLS sends right behind a plain send (pairs)              23 of 40   0 of 40
New TLS sends right behind a plain send (turns)          2 of 8     0 of 8
Retransmissions that hit, right behind a plain send      3 of 4     0 of 4
``long_seq_tls`` verdict                                 FAIL       PASS
``long_seq_set``, new sends right behind a new send of   2 of 40    18 of 40
their flow after an idle spell
======================================================= ========== ========

The new listed miss ``long_seq_set`` shows the part left open. Its second send
has a writer in its set, the send ahead of it, and starts with its second beat
on both RTLs. On 0588554's RTL the send ahead started a cycle late too, which
hid most of the idle cycles, so more of them show with the mend.

On the patched tree, ``make bench-probes`` (25 runs, ``long_seq_tls`` among
them, which moves there from ``make bench-misses``), ``make bench-rates`` at
6, 8 and 12 slots, the model tests and the four-state check pass. Sign-off's bench, coverage and mutants pass (``make bench-signoff``), and
the default draw catches 29 of 30 mutants and 16 of 20 in control, with the
survivors of 0588554's draw. A first draw, before ``follow_late`` was added,
caught 15 of 20 in control, the fifth survivor being ``d_keep`` stuck at 0 in
``late_valid``, which drops the slot's late write. ``follow_late`` fails with
that fault (two sends at 15 cycles against 14) and passes on both RTLs. The rate figures
are those of 0588554 (77, 78 and 80 for one-beat and two-beat sends in turn in
one bank, 51, 51 and 52 for one-beat sends in one bank).

With the patch, the sign-off bench's ``tls_follow`` run also takes ``follow_late``, the
``follow_stalls`` pattern with the continued flow over IPv6 with a VLAN tag.
Its new send starts from its first beat, and the send that continues it, right
behind a send of the set whose short records stall the tracker, must not wait
and is held to the first-beat bound.

Three hand-made faults in copies of the mend were run on ``long_seq_tls``. A
compare that does not wait for a paused send's key failed on data, and a
lookup keyed by the decode register failed on completions and the first-beat
bound. A slot that never sets the follow flag passed ``long_seq_tls``, because
the sends it delays are not checked for an idle cycle there, and gave 36 of 40
idle cycles in ``long_seq_set`` against 18.

Timing
------

No logic was added between the ``dma_*`` ports or ``dma_tready`` and a
register. ``cur_unless`` is one more load on the net ``first_unless``, which
already fed ``cur_alone``, ``second_starts``, ``first_more`` and the resync
wait. The paths that grow are these:

- ``port_starts`` replaces ``second_starts & ~early_start`` in
  ``taking_start``, ``later_unfreed`` and ``last_ready``, with one more input
  from registers (``in_valid``, ``in_first``, the layout and ``cur_unless``).
  It meets the port terms in the same gates as before.
- ``second_starts`` is cleared by ``start`` instead of ``early_start``, so
  ``beat_start`` reaches its D input.
- The parent registers take ``later_hit``, an and-or of ``slot_next`` and
  ``slot_new`` at each start.
- The second beat's number, from ``in_data`` through the offset select,
  also reaches a 2:1 select into ``seq_q`` and into the compare of
  ``ctx_clear``, and a 32-bit compare into ``continues`` and ``predicted``.
- ``slot_next``, ``follow``, ``continues`` and ``predicted`` gain a write
  enable from ``late_valid`` and the decode slot.
- The resync compare enable gains ``compare_wait`` and the decode wait.

The tracker's loop is not touched.

Trial layout
------------

Run 60 laid out the patched tree (``make eco`` and ``make routed-reports``
with eight threads on the branch of the patch, eb8e298) in a build folder of
its own. It was not signed off. Its routed reports and ECO rounds, against
run 58's layout of the same flow:

======================================= ============ ============
Routed figure                           Run 58       Run 60
======================================= ============ ============
Setup at 0.98 ns, slow corner           +42.1 ps     +17.6 ps
Hold, fast corner                       +3.9 ps      +7.1 ps
Setup at 0.94 ns before ECO round 1     +7.3 ps      -1.2 ps
Setup at 0.94 ns after ECO round 1      +7.3 ps      +0.2 ps
Hold after ECO round 1, fast corner     +10.0 ps     +10.1 ps
Instances touched by the ECO rounds     38           18
======================================= ============ ============

The detailed router left no fault, and eqcheck proved each round's netlist
equal to the patched RTL. The patch therefore closes at 0.98 ns by the
router's figures but leaves the clock raise with almost no setup margin, and a
freeze with it needs the whole sign-off of both revisions.
