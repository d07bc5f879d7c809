Record state between two sends of a flow (tls_between)
======================================================

The record tracker gives a new TLS send its record state at the first payload
byte from one of four sources (specification, Record tracker): the loop's own
registers or the end-of-send register when the flow's last new send was the
last send through the loop, the update register in the cycle that writes the
flow's final state into the slots, and the send's slot after that. The bench
case ``tls_between`` (``make bench-misses``) has three groups of three TLS
sends back to back: a new send A of one flow, a send B of another flow and the
next new send A2 of the first flow. A starts two bytes into the header of an
empty record, so its first word ends that record and an empty one after it. On
the frozen RTL every A2 starts from the record state that A started from
(offset 2, length 0, number 30) in place of the one that A left (offset 62,
length 62, number 32):

::

    BENCH FAIL tls_between at cycle 3183: tls_between segment 2 (send 2, flow 1620) beat 0 of 2 differs
    BENCH FAIL tls_between at cycle 3583: tls_between: context of flow 1620 reads 00000000f0ec004ca4bd74f6aed5cf10, expected 0000000110ec0002003e74f6aed5cf10
    BENCH FAIL tls_between at cycle 4138: tls_between: resync set 84 way 1 reads 0000000000000000, expected 010803eaed5cecbd
    BENCH FAIL tls_between at cycle 4191: tls_between: resync set 84 way 2 reads 00f24bdaed5cec4d, expected 00f0000aed5ce7ed
    BENCH FAIL tls_between: 11 failures

The eleven failures are the first segment of each A2, the three flows'
contexts and five resync entries. The trace below was taken with display probes
in a copy of ``tso_tracker.sv`` built into ``build/``. The RTL is not changed.

Cause
-----

Let t be the cycle in which a new send's last word leaves the loop. The
end-of-send register (``hand_offset``, ``hand_length``, ``hand_number``) takes
the send's final state at the end of t. The event stage raises ``finish`` in
t+1 and loads ``record`` at its end, ``update`` is high in t+2, and the slot
write (``broadcast`` in ``tso_slot.sv``) lands at the end of t+2. A first word
of the flow's next send that enters in t+2 takes ``record`` through
``update_use``, and one that enters from t+3 on takes the slot through
``head_record``. In t+1 only ``kept`` serves, and ``kept`` needs the last word
loaded into the loop to be that send's last word (``same_flow``,
``loaded_end``, ``loaded_new``). When a single word of another TLS send is in
the loop in t+1, ``kept`` is low, ``update`` is still low and the slot has not
been written, so A2 takes its slot. That slot got its record fields at decode
through the context bypass from A's slot, which holds the record state A
started from. The end-of-send register holds the right state in that cycle,
but nothing selects it.

The first group of the case, cycle by cycle (bench cycles):

===== =============================== =============================== ==================================================
Cycle Word taken                      Word in the loop                Record state and events
===== =============================== =============================== ==================================================
3174  A word 0 (flow 1620, first)     none                            A starts from its slot: offset 2, length 0, number 30
3175  none                            A word 0, boundary at lane 3    ``stay``: a second boundary is in the word
3176  A word 1 (last, 6 bytes)        A word 0, boundary at lane 8    leaves
3177  B word 0 (flow 1630, only word) A word 1                        ``send_end``: hand = offset 62, length 62, number 32
3178  A2 word 0 (flow 1620, first)    B word 0                        ``finish`` for A, ``kept`` = 0, ``update`` = 0:
                                                                      A2 takes slot 2, offset 2, length 0, number 30
3179  A2 word 1                       A2 word 0                       ``update`` for A writes the slots of flow 1620,
                                                                      one cycle late, A2 writes a resync entry from its
                                                                      wrong start (set 84, way 2)
3182  none                            none                            ``update`` for A2 carries offset 76, length 42173
                                                                      into the context write-back
===== =============================== =============================== ==================================================

In every variant below without a stall cycle, A2 entered in t+2 and took the
update register.

Traffic that fails
------------------

Variants of the case were generated with the case generator's classes into a
scratch folder and run on the frozen RTL and on the candidate fix. Distance is
the number of cycles from A's last word leaving the loop to A2's first word
entering it, one figure per group.

============================================================ ======== ======= =====
Change against the case                                      Distance Without With
============================================================ ======== ======= =====
none                                                         1 1 1    fail    pass
a record of 10 to 55 bytes after the open empty record, in   1 1 1    fail    pass
place of the second empty one
a record of 56 or 60 bytes there (one boundary in the word)  2 2 2    pass    pass
A starts 2 bytes into the header of a 62-byte record, with   2 2 2    pass    pass
no empty record
A in records of 20 or 25 bytes from a record start           1 1 1    fail    pass
A in records of 30, 40, 62 or 1,000 bytes, or inside one     2 2 2    pass    pass
record of 16,000 bytes
A in records of 1,000 bytes or inside one of 16,000 bytes,   1 1 1    fail    pass
behind a 70-byte send of a third flow in records of 25 bytes
the same behind a 118-byte send (three input beats)          4 2 4    pass    pass
two empty records after the start (two stall cycles)         1 1 1    fail    pass
B a retransmission of a flow of another resync set (hit)     1 1 1    fail    pass
the same with A in records of 1,000 bytes                    2 2 2    pass    pass
B a retransmission of A's flow, or of another flow of A's    6 to 8   pass    pass
resync set
B a new send of A's resync set, first of its flow            6 to 8   pass    pass
B continues a send of its own flow in A's resync set         2 2 2    pass    pass
the same with two stall cycles                               1 1 1    fail    pass
B plain TCP or PSP (the tracker passes over its word)        1 or 2   pass    pass
B with two payload words                                     2 2 2    pass    pass
============================================================ ======== ======= =====

Idle cycles between A and B (first figure) and between B and A2 (second) were
swept from 0 to 3. With the case's single stall cycle only 0/0 and 0/1 fail,
and 0/1 only in the group whose B is a one-beat send, where the idle cycle
falls on the cycle that admission holds after a one-beat TLS send anyway (A2
is taken two cycles after B in both). With two stall cycles, 0/0 and 0/1 fail
in every group, and 0/2 and 1/1 in the one-beat group. Other gaps were not
tried with two stall cycles.

A2 therefore starts from a stale state whenever the tracker takes A's last
word, B's only word and A2's first word in three consecutive cycles, where A
and A2 are new TLS sends of one flow and B is a TLS send of another flow, new
or a hitting retransmission, whose one payload word leaves the loop in its
first cycle. Sends at one beat per cycle never brought the words that close in
these trials, so the tracker must run at least one cycle behind its input. Any
record-boundary stall does that, in A or in an earlier send. The empty record
and the two-byte start are only one way to reach it. Admission does not space
the sends for a few stall cycles, since its backlog estimate needs no margin
for the first three (specification, Admission). A B of A's resync set that waits before decode
(design review, Record tracker hand-off, T2 and T3) comes too late to fail.

Candidate fix
-------------

The end-of-send register is selected in the ``finish`` cycle of a new send as
well, by a registered flow compare built like ``update_same``:

::

    --- a/rtl/tso_tracker.sv
    +++ b/rtl/tso_tracker.sv
    @@ -100,6 +100,8 @@
       logic                 head_shift;
       logic                 same_flow;
       logic                 update_same;
    +  logic                 hand_same;
    +  logic                 handed;
       logic                 loop_valid;
       logic                 cut_now;
       logic signed [17:0]   cut_start;
    @@ -300,6 +302,8 @@
         end else begin
           same_flow <= head_load ? (loaded_flow == load_flow) : (head_shift ? (loaded_flow == queue_flow[1]) : same_flow);
         end
    +    hand_same <= head_load ? (loaded_flow == load_flow) :
    +                 (head_shift ? (loaded_flow == queue_flow[1]) : (loaded_flow == send_flow));
         if (finish) begin
           update_same <= head_load ? (event_flow == load_flow) :
                          (head_shift ? (event_flow == queue_flow[1]) : (event_flow == send_flow));
    @@ -312,6 +316,11 @@
       // the last word of that send left counted from its end. This is the tracker's same-flow bypass.
       assign kept = send_new & loop_valid & loaded_end & loaded_new & same_flow;
     
    +  // In the cycle after a new send's last word leaves the loop, another send's word may have passed the
    +  // loop already while the update register is not yet written, so the end-of-send register serves the
    +  // next send of the flow then as well.
    +  assign handed = finish & event_new & hand_same;
    +
       // otherwise the record state at the first byte is a new send's from its slot, which the update register
       // reaches a cycle late, or a retransmission's from stage 4, with the record number below the flow's
       // that matches the entry's low bits
    @@ -340,7 +349,7 @@
           start_offset = 16'(18'(loaded_bytes) - cut_start);
           start_length = cut_length;
           start_number = record_number + {36'd0, boundary};
    -    end else if (kept) begin
    +    end else if (kept | handed) begin
           start_offset = hand_offset;
           start_length = hand_length;
           start_number = hand_number;

In the ``finish`` cycle ``hand_*`` still hold the finished send's state,
because the word in the loop writes them only at the end of that cycle, and
``hand_same`` compares the flow of the word that left against the send at the
head. A retransmission's record number (``flow_number``) is left as it is,
because a retransmission of the flow waits before decode until the flow's
send has left the loop and cannot reach the tracker in that cycle.

The fix adds one register, ``hand_same``. Its input is three 11-bit compares of
registers and a select by ``head_load`` and ``head_shift``, the same late
selects that already end in ``same_flow`` and ``update_same``. Two of the
compares are those of ``same_flow``. ``handed`` is an AND of five registers
(``event_valid``, ``event_end``, ``event_leave``, ``event_new``,
``hand_same``), and its OR with ``kept`` drives the select of an existing arm of
the start-state multiplexer, whose data are registers. A synthesis of the
tracker alone with LVT cells at the slow corner and 0.98 ns, with the ports at
zero delay, gave these slacks in its timing report of the netlist:

========================================== =========== ===========
Path                                       Without fix With fix
========================================== =========== ===========
worst path of the tracker                  +9.2 ps     +20.1 ps
into ``hand_same``                         --          +133.3 ps
``hand_same`` to ``record_next``           --          +92.1 ps
``same_flow`` to ``record_next``           +53.8 ps    +32.0 ps
into ``same_flow``                         +85.1 ps    +74.8 ps
========================================== =========== ===========

``hand_same`` reaches the select through three cells (OA33, INV and AND3), the
last of which is on the path from ``same_flow`` as well. The worst path of the
tracker ends in ``record_next`` in both syntheses. The new paths are no deeper
than the existing ones through ``same_flow``, but the path from ``same_flow``
to ``record_next`` lost 21.8 ps with the select built differently. That is one
synthesis of one unit, and it was not checked in the block's layout, whose
signed-off setup margin at 0.98 ns is +52.9 ps.

Bench results
-------------

The fix was run from a copy of ``rtl/`` in ``build/``, built as the Makefile
builds the bench, with every test name of the testbench and ``random`` with
seeds 1 and 2. The frozen RTL was built the same way (``make bench-misses``),
and sign-off's lock, design and bench checks pass on it (16 of 16 bench
items).

========================================================= ========= ========
Run                                                       Without   With
========================================================= ========= ========
``tls_between``                                           fail (11) pass
workload, tcp, tls, psp, one_beat, errors, backpressure,  pass      pass
core_reset, fabric_reset, random (seeds 1 and 2),
tls_rate, psp_rate, bank_rate, rates, bank_mix, ctx_host,
tls_follow, ctx_reset
probe runs one_beat, ctx_host, ctx_reset and tls_follow   pass      pass
rates and bank_mix at 8 and 12 send slots                 pass      pass
variants of ``tls_between`` (56 cases)                    20 fail   2 fail
========================================================= ========= ========

All 53 figures of the bench runs, the probe runs' output and the rate figures
at 8 and 12 slots are the same with and without the fix. The two variants
that fail with the fix have B of A's resync set waiting before decode behind
two stall cycles, and report the first output beat 15 cycles after the first
input beat. This is the open exception to the 14-cycle bound (design review,
Record tracker hand-off, T2 and T3), and it is the same without the fix.

Not checked
-----------

The fix was not run through sign-off, whose bench builds from ``rtl/`` only,
nor through coverage, mutants, the four-state check, the Murphi models or an
equivalence check, and it was not synthesized with the whole block or laid
out. Other ways for the tracker to fall behind its input, such as its stops for
the state queue or the resync write queue under backpressure from the crypto
engine, were not tried. The rule that a retransmission of the flow cannot
reach the tracker in the ``finish`` cycle rests on the admission rule and was
not tested.

Laid out
--------

The candidate fix was applied to a clean clone of commit aae0a31, left
uncommitted, and taken through the flow with ``make bench-misses`` and ``make
finish routed-reports NUM_CORES=6`` (16 min 37 s). ``tls_between`` passed
(``BENCH PASS``). The routed layout has 137,844 logic cells (10.3% SLVT), and
the routed reports on extracted wires gave, in ps:

============= ============ ============ ========= =========
Clock         Setup slow   Setup fast   Hold slow Hold fast
============= ============ ============ ========= =========
0.98 ns       +24.2        +233.0       +12.1     +6.2
0.94 ns       -14.6        +214.2       +12.1     +6.2
============= ============ ============ ========= =========

The worst path at both clocks runs from ``u_front.e2_hit[2]`` into
``u_front.u_cutter.u_patcher.shifted_q[425]``, through a chain of four
inverters on a long net, and does not pass through the tracker. At 0.94 ns
it misses by 14.6 ps (TNS -45.0 ps), where the signed-off layout met with
+23.1 ps, so the new layout differs from the signed-off one beyond the
tracker.

``make eco NUM_CORES=6`` then ran the clock-raise rounds on that layout (9 min
14 s). Round 1 resized two cells, moved one and routed five nets again::

    eco: before slow setup -14.6 ps (tns -45.0) hold 12.1 ps (tns 0.0)
    eco: before fast setup 214.2 ps (tns 0.0) hold 6.2 ps (tns 0.0)
    eco: 5 nets to route again
    eco: cells added 0 removed 0 resized 2 moved 1

after which setup at the slow corner was +2.2 ps and hold unchanged. Round 2
found nothing to fix. Both rounds' netlists were proven equivalent to the RTL
of the clone (exit 0), and ``make eco-check`` found the memories and supply
shapes in place, 2 of 137,868 instances touched and 10.30% SLVT.
``signoff run signoff/tso_eco.toml --only frozen`` on that ECO passed all 10
items in 528 s, and noted that nothing failed under the row
``tso_eco:frozen``. The frozen check therefore refuses only an ECO that
changes nothing. No other sign-off check was run on this layout, and it is
not the signed-off one.

Fix
---

The candidate fix is now in the RTL as given above. ``tls_between`` has left
the listed misses and runs with the probe runs of ``make test`` (``make
bench-probes``), because sign-off's bench already holds the twelve runs that it
takes. The same start-state select also lost the bypass when the host wrote the
context of another flow while the tracker ran behind, since every host context
write cleared ``loop_valid``. The tracker now clears it only for a write of the
flow of the word in the loop, and the probe run ``tls_host`` sweeps such a
write across two sends of one flow.

The runs below were made on the mended RTL at 0.98 ns. The frozen RTL's column
gives the runs made again on it for this comparison, and the earlier results
above for the rest.

========================================================= =============== ========
Run                                                       Frozen RTL      Mended
========================================================= =============== ========
``tls_between``                                           fail (11)       pass
``tls_host``                                              fail (stopped   pass
                                                          after 20)
sign-off's design and bench checks (twelve runs)          16 of 16 items  16 of 16
                                                                          items
sign-off's coverage                                       pass (run 31)   pass
sign-off's mutants, default draw                          29 of 30, 15 of 29 of 30,
                                                          20 in control   15 of 20
                                                          (run 31)        in control
probe runs one_beat, ctx_host, ctx_reset and tls_follow   pass            pass
rates and bank_mix at 6, 8 and 12 send slots              pass            pass
four-state check of the RTL                               --              pass
========================================================= =============== ========

Every figure of sign-off's bench is the same with and without the mend. The
rate runs gave 100 output beats per 100 cycles in every TLS and PSP rate at 6,
8 and 12 slots, 77, 78 and 80 for mixed sends in one bank, and 51, 51 and 52
for one-beat sends in one bank. The surviving mutants are those traced in
``runs/mutants.rst``. In ``tls_host``, 15 of the 44 host writes fell while the
first send's last word was in the loop and 4 after it had left, before the next
send of its flow entered.

A synthesis of the whole block at 0.94 ns with the implementation constraints,
at the slow corner, met the clock by the synthesis estimate of the layout with
19 ps to spare and one register more (``hand_same``), against 1 ps for the
frozen RTL synthesized the same way. The two syntheses also differ by tens of
ps on paths outside the tracker, so this shows no more than that the mend adds
no critical path. The mended RTL has not been laid out or signed off.
