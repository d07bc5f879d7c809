Clear at decode taken by admission as the bank word is read
===========================================================

On the RTL of 0588554, one-segment TLS sends of new flows back to back, in
records whose bodies hold zeros, ran at 40.5 output beats per 100 cycles for
two-beat sends and 75.4 for three-beat sends (``tls_plain_rate`` in ``make
bench-misses``), although no beat held more than one record boundary. Each
beat of zeros counts as seven possible stalls, so the send behind waited for
the clear at decode.

Cause
-----

The cycles were read from a print module bound into the bench (not
committed), on the zero-body two-beat stream of ``tls_plain_rate``. Edge 0
takes the first beat of send A, and each row is the cycle that ends at the
given edge::

    edge  tvalid tready tlast expect_first start read_en d_valid decode_clear ctx_clear stall_sum
    0     1      1      0     1            0     0       0       0            0         0
    1     1      1      1     0            1     1       0       0            0         0
    2     1      0      0     1            0     0       1       1            0         0
    3     1      0      0     1            0     0       0       0            1         7
    4     1      0      0     1            0     0       0       0            0         0
    5     1      1      0     1            0     0       0       0            0         0

The bank is read at edge 1, and its word is out in the cycle up to edge 2.
The compare behind it (``decode_clear`` in the table, the input of
``ctx_clear``) was registered, so the ingress saw the clear in the cycle up to
edge 3 and the next send was taken at edge 5. In the table below, L is the
edge that takes a send's last beat and N the first edge at which the next
send's first beat can be taken.

============ ============== ================ ===================== ================
Send beats   L              N decided in     Bank word out in      Registered clear
============ ============== ================ ===================== ================
2            1              cycle up to 1    cycle up to 2         cycle up to 3
3            2              cycle up to 2    cycle up to 2         cycle up to 3
============ ============== ================ ===================== ================

For a three-beat send the bank word is out in the very cycle in which the next
send's admission is decided. For a two-beat send that decision comes a cycle
before the bank is read, so no clear from the bank can reach it.

Mend
----

The mend is a candidate and is not in the RTL, for the timing given under
Trial layouts below. ``tso_front.sv`` hands the compare behind the bank output to the ingress as
``decode_clear``, beside the register ``ctx_clear``. In ``tso_ingress.sv``,
``decode_cleared`` is that clear in the same window as ``cur_cleared`` (the
current send, started, kept and TLS, while its last beat's count is still to
join the sum). It then selects, ahead of the port's terms, the admission cases
without the send's count: the stall sum alone against each room
(``clean_within``, ``fits_clean``) and the hold of a count of seven without the
send (``some_clean``). The selected cases feed the idle, first-beat and
last-beat readies as before. The count still leaves the sum by the registered
clear a cycle later, so no state register sees the bank output.

Paths that changed, none of them timed:

- Bank output to ``ready_q``: the compare of ``decode_clear`` (already on the
  path into ``ctx_clear``), the slot and window gates, a 2:1 select of the
  idle, first-beat and last-beat cases, then the existing and-or of the port's
  count, the counted select and the final OR into ``ready_q``. This is the new
  memory-output path.
- ``stall_sum`` to ``ready_q``: a second compare bank (``clean_within``) beside
  the existing ones, then the 2:1 select. It is one select longer than before.
- DMA port to ``ready_q``: no gate added. The first-beat case now takes the
  port's need, mode and single flag after the select by held count instead of
  before it.

Results
-------

Rates are output beats per 100 cycles from the notes of each run, all at
``+period_ns=0.98``. Streams placed anywhere are the first four of each size
in ``tls_plain_zeros``, ``tls_plain_small`` and ``tls_plain_headers``, and
streams with record starts are the last four.

======================================== =============== ===============
Case and stream                          0588554         Mended RTL
======================================== =============== ===============
``tls_plain_rate``, zeros, 2 beats       40.5            67.1
``tls_plain_rate``, zeros, 3 beats       75.4            100
``tls_plain_rate``, below 61, 2 beats    88.1            93.2
``tls_plain_rate``, below 61, 3 beats    91.7            100
``tls_plain_rate``, 4, 8 and 16 beats    100             100
zeros anywhere, 2 beats                  40.0 to 40.5    64.9 to 67.1
zeros anywhere, 3 beats                  68.2 to 75.4    85.7 to 100
below 61 anywhere, 2 beats               78.0 to 84.2    88.9 to 91.4
below 61 anywhere, 3 beats               87.3 to 92.9    99.3 to 100
headers anywhere, 2 beats                40.0 to 40.5    64.9 to 67.1
headers anywhere, 3 beats                75.4            100
record starts, 2 and 3 beats             29.4 to 83.5    32.8 to 87.3
4, 8 and 16 beats, every stream          54.2 to 100     the same
``tls_plain_pairs``                      1 of 30 at 99   the same
``tls_plain_clear``, three streams       75.4 to 94.1    100
``tls_plain_clear``, short records       36.2            38.4
======================================== =============== ===============

The three-beat streams placed anywhere that stay below 100 hold sends in which
a record starts (send 46 of stream 1, send 42 of stream 2 and four sends of
stream 3 of ``tls_plain_zeros``), and the cycles are lost behind them.

The new run ``tls_plain_clear`` (``make bench-probes``) fails on the RTL of
0588554 with 30 failures and passes on the mended RTL. Its fourth stream puts
three sends of records of 17 to 20 bytes ahead of every three sends without a
record start, and each send behind one of the latter must follow it without
an idle output cycle. A copy of the mended RTL whose ``decode_clear`` skips
the record compare fails the run, with 6 to 7 idle cycles ahead of 8 sends,
and runs the stream of short records at 45.0 with a first beat at 13 cycles.

In ``tls_lanes`` (run ``tls_follow``) the sends whose middle beat counts as
seven lay inside a long record, so the mended clear freed the plain send
behind them at once, and the run failed on 4 sends. Those sends are now of new
flows whose record ends at payload byte 110, which the clear does not take,
and the run passes on both RTLs.

On the mended RTL:

- ``make model-test``: 11 passed.
- ``make xcheck``: XCHECK PASS.
- ``make bench-probes``: all 25 runs BENCH PASS, first beats at most 13 cycles.
- ``make bench-rates NUM_CORES=1``: BENCH PASS at 6, 8 and 12 slots, with
  ``bank_mix`` at 77, 78 and 80 and 51 to 52 in its last group.
- ``make bench-signoff``: lock, design, bench (16 of 16), coverage and mutants
  pass, 29 of 30 and 17 of 20 caught, ``bench_first_beat_cycles`` 9.
- ``make bench-misses``: still fails on every listed miss.

Open and unchecked
------------------

Two-beat sends stay at 67 for zero bodies, because their bank word is read
after the next send's admission. Reaching 100 needs the record state a cycle
earlier, which would mean reading the bank from the port's first beat, a
change of the send start. Sends in which a record starts still hold the next
send on the full count. A bound from the record state on where the next
header lies was not made. ``tls_plain_rate`` and its family therefore stay in
``MISS_RUNS``.

For a two-beat send the count still joins the sum for one cycle before the
registered clear removes it. A one-beat send right behind it, or a source that
idles there, can therefore wait one cycle more than the clear allows. No bench
run measures that case.

Trial layouts
-------------

The figures above are those of the mend on the RTL of 0588554 (f51e670). Two
layouts were made with ``make eco routed-reports NUM_CORES=8``, each in a
build folder of its own, and neither was signed off. Run 63 laid out the RTL
of 0588554 with the mend, and run 64 the RTL of 9ababb3, which also starts TLS
sends whose sequence number lies in their second beat from their first beat
(``long_seq_tls.rst``), with the mend merged. Run 65 laid out 9ababb3 alone.
Figures are the router's, at the slow corner on extracted wires.

============================================ ========== ========== ==========
Setup                                        Run 63     Run 64     Run 65
============================================ ========== ========== ==========
0.98 ns, routed base                         +21.3 ps   -28.6 ps   not read
0.94 ns, before ECO round 1                  -13.6 ps   -56.9 ps   +3.1 ps
0.94 ns, after ECO round 1                   +5.2 ps    -28.4 ps   +4.2 ps
============================================ ========== ========== ==========

Run 63's ECO round 1 first ran with no setup margin and stopped 0.016 ps
short by its own estimate, leaving -0.0 ps on the extracted wires. With the
5 ps margin that round 1 now has, it resized 33 cells and reached +5.2 ps.
Run 64's worst path at 0.94 ns runs from ``ctx_clear_slot`` through the
clear of the current send (``cur_cleared``, ``clean_now``), the held beat's
count and its sums, and the select of the cleared cases into ``ready_q``
(-28.4 ps), followed by the DMA port into ``start_new`` (-16.2 ps) and the
decode descriptor into the resync bank's enable through ``relookup``
(-14.0 ps). The two mends as merged did not close, so the RTL was frozen at
9ababb3 with the other mend alone. The restructuring below (runs 67 to 70)
closes the merge at both clocks, but came after that freeze.

The mend is kept as ``tls_plain_clear_candidate.patch``, written by ``git
diff`` from 9ababb3 to the merge of both mends with the restructuring of
cfd5d44 below, with the RTL, bench, case generator and Makefile changes. It
applies to 9ababb3 with ``git apply``, and ``python3 model/gen_cases.py`` then
writes ``tls_plain_clear.txt`` and the changed ``tls_lanes.txt``. On the
merge, ``make bench-probes`` passed its 27 runs, and the checks of the
restructured RTL against the merge are given below. The ECO rounds of run 64
proved round 1 equal to the merged RTL.

Timing of the merged RTL
------------------------

The merge of both mends (5c729ac) was laid out as run 64, which missed timing
at both clocks. Its worst path at 0.94 ns ran from ``ctx_clear_slot`` through
the slot compare in ``cur_cleared`` and ``clean_now`` into the held beat's
lanes and count, the held total and its sums, and the select of the cleared
cases into ``ready_q``. The clear therefore waited on a compare and then
passed through every level of the held count.

The RTL was restructured in four steps, each meant to leave every register
and output as it is in every cycle. The checks below show that for the bench
traffic, and no proof of it was reached.

============ ==========================================================================
Commit       Change
============ ==========================================================================
9f58717      The held beat's lanes, count, total and stall sums leave the clear out, and
             ``clean_now`` or the clear at decode selects the cleared case last
             (``admit_clean``, ``held_total``, ``stall_clean``). A cleared send has no
             count, so its cases are those that the clear at decode already used.
             ``ctx_clear_slot`` is ``d_slot`` a cycle late, so its compare with
             ``cur_slot`` and its slot decode are registered (``ctx_same``,
             ``ctx_clear_at``).
1cae50e      The offset of the template sequence number is decoded into ten flags as
             the descriptor is taken (``seq_lane``), which takes the offset's sum off
             the sequence selects and compares.
4adae6e      ``dma_tvalid`` clears the port's record count instead of its sixty lanes,
             and the sequence compare of a later beat joins ahead of the count's select
             in ``ready_next``. A counted beat is a last beat, where ``later_gate`` is
             low.
cfd5d44      The offset flags are also kept split by ``in_first`` (``seq_pick``), so the
             sequence number reaches the compare with the context bank word through one
             and-or level.
============ ==========================================================================

Each new register is loaded in every cycle with the value that the compare or
decode it replaces takes after the same edge, so the two agree from the first
edge on.

Each step was laid out with ``make eco routed-reports NUM_CORES=6`` in one
build folder, one run after the other. Setup is at the slow corner on
extracted wires: the routed base at 0.98 ns, and at 0.94 ns as ECO round 1
found it before and after its repair. Run 64's figures are those of its own
record, laid out with eight threads.

=== ======= ========== =========== ========== ==================================================
Run RTL     0.98 ns    0.94 ns,    0.94 ns,   Worst path at 0.94 ns before the ECO
                       before ECO  after ECO
=== ======= ========== =========== ========== ==================================================
64  5c729ac -28.6 ps   -56.9 ps    -28.4 ps   ``ctx_clear_slot`` to ``ready_q``
67  9f58717 not routed not routed  not routed ``cur_desc[20]`` to ``ready_q``, on global route
68  1cae50e +3.9 ps    -20.9 ps    -10.5 ps   ``dma_tdata`` to ``ready_q`` through the count
69  4adae6e +19.9 ps   -9.6 ps     -0.9 ps    ``seq_lane`` to ``ready_q`` through the bank
                                              compare
70  cfd5d44 +45.0 ps   +20.2 ps    +20.2 ps   ``dma_tdata`` to ``start_new``
=== ======= ========== =========== ========== ==================================================

The detailed router stopped run 67 after four rounds with 197 faults (95 dead
ends and 16 shorts among them) and unrouted nets. The faults lie at the context
banks near (412, 95) um, next to the tightest area of the global route of runs
64 and 65 (near (412, 90) um). On run 67's global route, timed on wires from the placement
against the implementation constraints, the worst path ran from
``cur_desc[20]`` (a VLAN bit) through the offset's sum and the sequence
select into the later compare and ``ready_q`` (-84.4 ps), which led to
1cae50e. The synthesis estimates left 0 ps at 0.94 ns for 5c729ac,
4 ps for 9f58717, 1 ps for 1cae50e, 13 ps for 4adae6e and 3 ps for cfd5d44.

In run 68 the slot compare was gone from the worst paths, and the port's word
led them, through the record count into ``ready_q`` (-20.9 ps) and through the
later compares into ``start_continues`` (-18.0 ps) and ``start_new``
(-11.8 ps). In run 69 none of them was among the twelve worst paths, which
reached +10.6 ps. There the offset flags led, through the select of the
sequence number and the compare with the bank word in ``decode_clear`` into
``ready_q`` (-9.6 ps), and through the sequence compares into the resync
bank's write data (-7.9 ps). The number crossed to
the banks over about 190 ps of buffers after five levels of select.

Run 70 meets both clocks. At 0.94 ns its worst path runs from the port's word
through the later compares into ``start_new`` (+20.2 ps), followed by the
cutter (+22.6 ps) and the context bank output into ``ready_q`` (+25.2 ps).
ECO round 1 found no setup to repair and added 11 cells for hold, since the
routed base held -2.1 ps at the fast corner under the implementation
constraints.

Checks against the merge
~~~~~~~~~~~~~~~~~~~~~~~~

The merge's RTL was run from a copy of 5c729ac, where sign-off's lock has
nothing to compare. On 9f58717 and on cfd5d44:

- ``make bench-probes``: every run BENCH PASS, and each run's log is that of
  the merge line for line, but for the simulator's own time lines.
- ``make bench-rates NUM_CORES=1``: BENCH PASS at 6, 8 and 12 slots, with the
  six logs equal to the merge's in the same way.
- ``make xcheck``: XCHECK PASS, 600 core and 293 fabric cycles, as on the
  merge.
- ``make bench-signoff``: lock, design, bench (16 of 16), coverage and mutants
  pass, with the merge's figures and the same five surviving mutants.

The equivalence checker was run on the reference of the merge's RTL against
the synthesized netlist of 9f58717 (twice) and of cfd5d44, with the project's
job otherwise unchanged and the resets named in the last run. None of the
three gave an answer within its 1,500 s, so the equal cycle behaviour rests on
the bench runs above and is not proven.

Every ECO round of runs 68, 69 and 70 was proven equal to its own RTL by the
flow's equivalence job (exit 0).

Open
~~~~

The four steps are on top of the merge and not in the frozen RTL, and run 70
was not signed off. ``make xcheck-netlist`` and ``make bench-misses`` were not
run on them. The port's word into ``start_new``, ``start_continues`` and
``ready_q`` now leads at 0.94 ns, and the context banks remain the tightest
area of the global route, where run 67 failed to route.
