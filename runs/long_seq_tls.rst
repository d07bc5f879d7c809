Idle cycle ahead of TLS sends over IPv6 with VLAN tags
======================================================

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
The whole mend, with its extension to sends whose set has a writer, is the
freeze of 9ababb3, laid out and signed off by run 66 (``signoff_run66.rst``).


The idle cycle left in ``long_seq_set``
---------------------------------------

Send 53 was traced cycle by cycle with a print module bound into the
testbench, which was not kept. S is the cycle in which the send starts
(26497). Send 52, the one-segment TLS send of its flow ahead of it, has a
110-byte template and 136 bytes of payload, and its first segment went
straight to the patcher.

===== ===================================================================
Cycle Frozen RTL
===== ===================================================================
S+2   the tracker takes the last payload word of send 52
S+3   that word leaves the loop, and the end-of-send register is written
S+4   the word is in the event stage (``finish``), so ``early_capture``
      stays low, although send 53 heads the tracker's queue with the
      loop empty
S+5   send 53's first command heads the command buffer, with the
      assembly idle (``sc_ready``), and ``sc_valid`` is low because
      ``state_valid`` is low. Send 53's first payload word reaches the
      tracker, which takes the record state.
S+6   ``state_valid`` is high and the assembly takes the command
S+8   no output beat (``cry_tvalid`` low)
===== ===================================================================

The signal that holds the command back is the tracker's ``state_valid``,
which gates ``sc_valid`` while a TLS segment heads the command buffer. The
record state of segment 0 is taken by the early take or by the send's first
word, whichever comes first. The early take waited for the cycle in which
the last word of the send ahead is in the event stage, but the first word
has no such wait.

The first payload word reaches the tracker three cycles after the input beat
that holds the first payload byte enters the payload queue. For a template of
65 to 127 bytes that is the second beat, which enters at S+1, so the word
takes the state at S+4, in time for the command at S+5. A 128-byte template
fills the second beat, so the first payload beat enters at S+2 and the word
comes at S+5. In a trial of 188 pairs (templates of 82 to 128 bytes, four
pairs for each length, each right behind a one-segment TLS send of its flow),
every send with a template up to 127 bytes took its state at S+4 through
its first word, 73 of them in a cycle in which the send ahead's last word
was in the event stage. Of the four sends with 128-byte templates, two took
it by the early take at S+4 and two waited for their word at S+5. Those two
followed an idle output cycle.

Reach of the cause
~~~~~~~~~~~~~~~~~~

Trials of the same kind, not kept, placed each send right behind a
one-segment send after an idle spell, with four pairs for each template
length from the shortest template (at least 65 bytes) to 128 bytes. The
send ahead is of the same flow or of another flow with a resync set of its
own, and has one segment unless noted. The figures are the sends that
followed an idle output cycle, with their template lengths.

============================================================ ===== =============== ==========
Send checked, send ahead                                     Pairs Frozen RTL      Mended RTL
============================================================ ===== =============== ==========
TLS, IPv6, two VLAN tags, same flow                          188   2 (128)         0
TLS, IPv6, one VLAN tag, same flow                           204   2 (128)         0
TLS, IPv6, no VLAN tag, same flow                            220   3 (128)         0
TLS, IPv4, no VLAN tag, same flow                            256   6 (77, 78, 128) 2 (77, 78)
TLS, IPv4, two VLAN tags, same flow                          256   5 (111, 128)    1 (111)
TLS, IPv6, two VLAN tags, another TLS flow                   188   2 (128)         0
TLS, IPv6, two VLAN tags, same flow, several segments        188   2 (90, 128)     1 (90)
TLS, IPv6, two VLAN tags, another TLS flow, several segments 188   1 (102)         1 (102)
TLS, IPv6, no VLAN tag, same flow, several segments          220   0               0
TLS, IPv6, two VLAN tags, plain TCP or PSP                   188   0               0
TCP, IPv6, two VLAN tags, same flow                          188   0               0
PSP, IPv6, no VLAN tag, same flow                            188   0               0
PSP, IPv6, two VLAN tags, same flow                          156   0               0
============================================================ ===== =============== ==========

The cause reaches TLS sends with 128-byte templates, in every layout tried,
right behind a TLS send of any flow whose last word is in the event stage at
S+4. Plain and PSP segments never wait for record state at the command
buffer, and a plain send ahead leaves nothing in the tracker. Other template
lengths were not reached in these trials, because their first word takes the
state at S+4.

The other idle cycles of the trials have other causes and were not mended.
Behind a 58-byte template of its flow, the first word of an IPv4 send with a
77-byte or 78-byte template entered the loop at S+4 together with the last
word of the send ahead, so its state came from the loop's same-flow bypass in
the next cycle, and ``state_valid`` held the command for that cycle. For the
111-byte, 90-byte and 102-byte sends the command buffer never held a command
while the assembly was idle. Ahead of the 111-byte send the input port refused
the beat after the last one of the send ahead for one cycle, and ahead of the
90-byte send it stopped for six cycles while the segments of the send ahead
were launched. The 102-byte send was not traced. A
trial of sends right behind a send of another flow of their resync set
followed an idle cycle in all 94 pairs, on both RTLs, because such sends wait
for their set as the interface states.

Mend of the early take
~~~~~~~~~~~~~~~~~~~~~~

The mend is a candidate and is not in the RTL, which is frozen at 9ababb3
and laid out by sign-off run 66. It is kept as
``long_seq_set_candidate.patch``, which applies to the commit that adds
``long_seq_end`` and moves both runs from ``make bench-misses`` into ``make
bench-probes``. With it, the early take is also made while the last word of
the send ahead is in the event stage (``~finish`` removed from
``early_capture``). In that cycle a
first word entering takes the same sources, as the trial shows: the
end-of-send register for a new send of the same flow (``kept`` or
``handed``), which is written as the word leaves the loop, and otherwise the
slot or the update register. The state
needs none of the word's bytes, so the early take and the word give the same
state.

No path grows. ``early_capture`` loses an input, and the select of the start
state into ``held_state``, ``held_count`` and ``head_captured`` is now used
in one more cycle, through logic that the first word already used. The RTL has
not been synthesized or laid out.

========================================== ========== ==========
Sends after an idle output cycle           Frozen RTL Mended RTL
========================================== ========== ==========
``long_seq_set``, 40 checked sends         1          0
``long_seq_end``, 96 checked sends         37         0
========================================== ========== ==========

``long_seq_end`` is new. It puts TLS sends with 128-byte templates right
behind a one-segment TLS send after an idle spell, 16 in each layout of up to
two VLAN tags over IPv4 and IPv6, half of them behind a send of their flow and
half behind a send of another flow with a resync set of its own. On the
frozen RTL both are listed misses in ``make bench-misses``, and the patch moves
them into ``make bench-probes``.

On the mended RTL, ``make bench-probes`` (28 runs, both of these among them), ``make bench-rates`` at 6,
8 and 12 slots, the model tests and the four-state check pass.
``make bench-misses`` fails on its five runs, with the same figures and
failure lines as with the frozen tracker, and the 26 earlier probe runs give
the same figures with both trackers. Sign-off's lock, design, bench, coverage
and mutants pass (``make bench-signoff``), both before and after
``long_seq_end`` was added to the testbench. Its default draw catches 29 of 30
and 16 of 20 in control, with the survivors of the frozen RTL.

The mended RTL has not been synthesized, checked for equivalence or laid out.
The print module and the trial cases were not kept. The other idle cycles of
the trials were not traced past the command buffer and the input port, and
the trials held no pause of the source, host access or retransmission.
