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
(-14.0 ps). The two mends together therefore do not close, and the mend is
kept out of the RTL, which is frozen at 9ababb3 with the other mend alone.

The mend is kept as ``tls_plain_clear_candidate.patch``, written by ``git
diff`` from 9ababb3 to the merge of both mends, with the RTL, bench, case
generator and Makefile changes. It applies to 9ababb3 with ``git apply``, and
``python3 model/gen_cases.py`` then writes ``tls_plain_clear.txt`` and the
changed ``tls_lanes.txt``. On the merge, ``make bench-probes`` passed its 28
runs. ``make bench-rates``, ``make bench-signoff`` and ``make xcheck`` were
not run on the merge, and the equivalence of the merge's netlist was not
checked beyond the ECO rounds of run 64, which proved round 1 equal to the
merged RTL.
