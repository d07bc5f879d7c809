The idle cycles of ``short_multi`` (run 40)
===========================================

In the bench case ``short_multi`` a one-beat plain send follows a plain send of
three to five segments of 64 to 74 bytes behind a 54-byte template, and 7 of
the 12 one-beat sends start their output two to four cycles after the send
ahead has ended (88 and 91 output beats per 100 cycles by group).

Cause
-----

Admission holds the one-beat send, not the back end. The cutter keeps
``engine_busy`` (``tso_cutter.sv``) high until it has launched the last segment
of the send ahead, and ``engine_busy`` clears ``settled`` in
``tso_ingress.sv``, which gates ``first_last``. In the traced group the
multi-segment send (four input beats, three segments of two output beats) had
its first beat taken at cycle 2291, its first segment went the straight path
at 2294, the second was launched early at 2295 and the last at 2297. ``settled``
stayed low through 2297, ``dma_tready`` rose at 2299, and the one-beat send's
first output beat came at 2308, while the send ahead had ended at 2305. A send
of five segments or more hides the hold behind its own output beats, which is
why three and four segments show it. The early launch of the second segment
plays no part, and the loss is older than it.

Candidate mend
--------------

A send taken now reaches the straight path four cycles later, so the engine
need not be empty when it is taken, only done launching by then. In a trial
copy of 9b1ed9a, ``engine_busy`` falls while the engine has one segment left to
launch: two flags, that ``cur_left`` covers at most one and at most two
segments, are registered beside ``cur_left``, and the check uses the second in
the cycle after an early launch, while ``cur_left`` still holds that segment.
If the last launch then waits two cycles or more for a command credit or the
header store, the new send's first segment goes through the header store. No
bench run was checked for reaching that fallback.

With it, ``short_multi`` ran at 100 output beats per 100 cycles in both groups
with a worst first beat of 10 cycles, and the sign-off bench with its mutants,
the probe runs, the rate runs at 6, 8 and 12 slots, the model tests and the
four-state check passed. The mend adds a multiplexer and an AND gate between
registers and ``settled``, outside the port's record count.

Its layout (run 40, eight threads, on abd922a's flow) routed with no fault:

===================== ============ ============
Figure                Run 37F      Run 40
===================== ============ ============
Setup 0.98 ns, slow   +18.2 ps     +37.3 ps
Setup 0.94 ns, slow   -6.6 ps      +6.0 ps
Hold, fast            +8.1 ps      +1.8 ps
===================== ============ ============

The fast-corner hold of run 40 is the DMA port's own, ``dma_tdata[337]`` into
``u_front.u_ingress.in_data[337]``, whose late clock comes 23.6 ps after the
reference register's early one at the fast corner. Sign-off read the fast-corner hold of
run 36 4 ps below the router's figure, so run 40 would likely miss it, and the
mend was kept out of the freeze that run 39 signs off. The item stays open.

Mend in the freeze of 875408c
-----------------------------

The mend of 9adedfc takes the candidate's release of ``engine_busy`` at the
last launch (a registered ``closing`` flag beside ``cur_left``) and two more
holds that a stream of 24 such pairs showed after an idle spell: the stage-3
term of ``engine_pending``, which now lets a plain send of three segments at
most go once its second segment is launched, and the segment count, which now
counts two segments a cycle after its first. ``short_multi`` and the new run
``short_pairs`` ran at 100 output beats per 100 cycles (88, 91 and 91 before),
and both are in ``make bench-probes``. A probe counts first segments sent
through the header store behind a last launch that waited: none in any probe
run, rate run or run of the sign-off bench, so that path is not covered
(``signoff/pending``, ``launch_fallback``). The freeze's layout is run 45
(``signoff_run45.rst``), where the DMA inputs' hold is repaired with 10 ps
more in hand.
