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

The RTL now starts every send whose sequence number lies in its second beat
from its first beat, TLS sends included. It holds the candidate of
``long_seq_tls_candidate.patch`` (which applies to 2812845) and extends it to
a send whose resync set had a writer as its first beat was taken. Such a send
is checked as its number arrives in the input register, by the rule of the
resync check, against the slots as they stood at its start. The ingress
registers ``parent_others`` beside ``parent_follow``, ``parent_new`` and
``parent_next`` for this. A send that must wait stays in decode
(``resync_now`` in ``d_wait``), holds the port while another send of its set
may still write entries, and looks its set up again (``relookup``) in the
cycle in which a start after the wait would have made the lookup before. The
compare then takes the new entries, and the send leaves decode in the cycle
after, as it would have after such a start. For the beat after the second
one, the port compare that frees a starting beat from its wait
(``later_gate``) serves this send too, and ``late_open`` holds that beat
otherwise. The beat after a second beat that is also the last is held as
after a TLS starting beat. A send whose source pauses after its first beat is
never freed at the port and loses at most that one input cycle. The context
clear is made in the first decode cycle that has the number
(``d_pause`` instead of ``d_wait``), so a send that waits for its set is still
cleared.

Results
-------

The idle output checks of the bench, with the figures for 0588554's RTL from
a run with the bench's failure limit lifted:

================================================== ========== ========= ========
Sends after an idle output cycle                    0588554    patch     RTL now
================================================== ========== ========= ========
``long_seq_tls``, 52 checked sends                  28         0         0
``long_seq_set``, 40 checked sends                  2          18        1
``long_seq_flow``, 48 checked sends                 34         --        0
================================================== ========== ========= ========

``long_seq_flow`` is new. It puts such TLS sends over IPv6 with one or two
VLAN tags, with templates of up to 127 bytes, right behind a send of their
set after an idle spell, in five turns on each of 24 flows. The checked sends
continue a first send of their flow in a random layout, or a new send of
another flow of the set that itself waited for the set. The turns also hold a
retransmission that hits an entry of the long new send ahead of it, one that
misses, and a continuing send whose source idles after its first beat. The
worst first output beat of the run is 13 cycles after the first input beat.
Two faults in copies of the RTL, not kept, fail it. Without the second lookup
the retransmissions that wait give wrong completions and data, and miss the
first-beat bound (81 cycles for one send). Without the decode wait the
retransmissions that hit right behind a send of their flow give wrong data.
Both runs report 20 failures.

On the RTL now, ``make bench-probes`` (26 runs, ``long_seq_flow`` among them),
``make bench-rates`` at 6, 8 and 12 slots, the model tests and the four-state
check pass, and ``make bench-misses`` fails on its six runs, five of them with
the figures of 0588554's RTL. Sign-off's lock, design, bench, coverage and
mutants pass (``make bench-signoff``). Its default draw catches 29 of 30 and
16 of 20 in control. One control survivor lies in the new logic: the own-slot
compare of ``busy_other`` inverted, which keeps a waiting send in decode for
good. It stops the engine in ``long_seq_flow`` (no progress after 6 of 264
sends), a run that sign-off's bench does not make.

The send left in ``long_seq_set`` (send 53) starts from its first beat and
leaves decode on time. Its template has 128 bytes, so its first payload word
lies in its third beat. Its first command reaches the assembly one cycle
after the last beat of the one-segment TLS send of its flow ahead of it, and
the output idles for that cycle. The cause was not traced further. A trial with
templates of at most 127 bytes in that case, not kept, had no idle cycle
(0 of 40, 1 on 0588554's RTL, 19 with the patch alone).
``long_seq_set`` stays a listed miss.

Timing
------

No logic was added between the ``dma_*`` ports or ``dma_tready`` and a
register. ``cur_unless`` is one more load on the net ``first_unless``, which
already fed ``cur_alone``, ``second_starts``, ``first_more`` and the resync
wait. The paths that grow are these:

- ``port_starts`` replaces ``second_starts & ~early_start`` in
  ``taking_start``, ``later_unfreed`` and ``last_ready``, with one more input
  from registers (``in_valid``, ``in_first`` and the layout).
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

The decode wait adds these, all from registers:

- ``hold_now`` takes ``late_hold``, which comes from a 32-bit compare of the
  second beat's number, through the offset select, with ``parent_next``, and
  from the set's writers other than the send's own slot. It reaches
  ``ready_q`` through the ready terms of every case, ahead of the port terms.
- ``d_wait`` takes the same decision, and with it ``e2_valid``, ``d_valid``,
  ``read_kept`` and the resync compare enable.
- ``lookup_en`` is or-ed with ``relookup``, which reaches the resync banks and
  the write queue's drain.
- ``later_unfreed`` and ``last_ready`` take ``late_open``, and ``later_gate``
  takes ``d_pause`` and ``first_alone``, all on their register side. The port
  compare into ``ready_q`` is unchanged.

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
The extension of the mend to sends whose set has a writer has not been laid
out or synthesized.
