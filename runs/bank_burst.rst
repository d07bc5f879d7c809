One-beat sends behind a full command buffer (bank_burst)
========================================================

The bench case ``bank_burst`` (``make bench-probes``) has 100 bursts of 15 to
40 sends in context bank 3, about half of them one-beat plain sends of one
flow, the rest of other flows of the bank, among them PSP sends, plain sends of
short segments and TLS sends of short records. On the RTL of 4fe5bcc five
sends of one burst miss the first-beat bound:

::

    BENCH FAIL bank_burst at cycle 16847: bank_burst send 2549: first output beat valid 15 cycles after its first input beat (at most 14)
    BENCH FAIL bank_burst at cycle 16849: bank_burst send 2550: first output beat valid 16 cycles after its first input beat (at most 14)
    BENCH FAIL bank_burst at cycle 16851: bank_burst send 2551: first output beat valid 17 cycles after its first input beat (at most 14)
    BENCH FAIL bank_burst at cycle 16853: bank_burst send 2552: first output beat valid 18 cycles after its first input beat (at most 14)
    BENCH FAIL bank_burst at cycle 16855: bank_burst send 2553: first output beat valid 19 cycles after its first input beat (at most 14)
    FIGURE first_beat_cycles 19
    BENCH FAIL bank_burst: 5 failures

The trace below was taken with display probes of the cutter's state in a copy
of the bench built into ``build/``.

Cause
-----

Sends 2545 to 2553 were taken one a cycle from cycle 16828 on, behind the PSP
send 2544, whose first segment has two output beats. At 16835 the first
segment of send 2549 was in stage 2 with the engine idle, while the back end
was on a two-beat segment. The command buffer held two commands and both
patcher stages one each, so with four commands counted against four credits
the segment could not go straight. It went through the header store, and the
sends behind it found the engine busy and went the same way. The engine loaded
send 2549 at 16837 but launched it only at 16840, since the sends behind it
wrote the header store in each cycle up to then, and it then launched one send
every other cycle (16840, 16842, 16844). Admission had counted every one of
them as going straight, so each first beat came two cycles after the one
before.

In a copy of the bench that counted these refusals, every generated stream
with a late send had one or more, and no stream without them had a late send.
With the mend the copy counted none in any stream.

Mend
----

The command buffer has five entries. The engine launches while fewer than
four commands are in the buffer and the stages in front of it, as before, and
a first segment goes straight while fewer than five are (``tso_cutter.sv``,
``launch_credit`` and ``credit``). Only the straight path gains the entry, so the
engine's pace is unchanged.

Results
-------

=============================================== ================ ================
Check                                           4fe5bcc RTL      Mend
=============================================== ================ ================
``bank_burst``, late sends                      5 (15 to 19)     0
``bank_burst``, worst first beat                19               11
Streams of ``case_bank_burst``, seeds 46 to 75  10 of 30 late    0 of 30 late
Seeds 76 to 100                                 not run          0 of 25 late
``make bench-probes``                           not run          21 of 21 pass
``make bench-rates`` (6, 8 and 12 slots)        not run          pass
Synthesis, cells and registers                  114,566, 33,161  116,955, 34,477
=============================================== ================ ================

The generated streams and the rate runs were made on the first version of the
mend (below), which computes the same credits. The late streams
on the RTL of 4fe5bcc had 1 to 7 late sends each, with first beats of 15 to 19
cycles. ``bank_burst`` is seed 58.

The synthesis of 4fe5bcc is that of run 55. The mend adds 1,316 registers,
the fifth entry and a bit of each buffer pointer. By the synthesis's estimate
of the layout the mend meets 0.94 ns with 4 ps to spare, and its latest path
(reset synchronizer to ``cpl_valid``) does not pass the cutter. The same
synthesis of 4fe5bcc's RTL gives 114,566 cells and 33,161 registers, as in run
55, and meets 0.94 ns with 3 ps to spare by that estimate.

Sign-off's bench, coverage and mutants (``make bench-signoff``) pass, with the
same first-beat figure of 9 cycles. The mutant draw caught 29 of 30 and 16 of
20 in control, with the survivors of runs 45 and 55. The draw follows the text
of each expression: a first version of the mend that summed the credits in a
four-bit ``commands`` signal drew the TLS term of ``e3_three`` stuck at 0
(``tso_front.sv``) in place of a caught mutant, and that mutant passes all
twelve sign-off runs when made by hand on the RTL of 4fe5bcc as well. The
credits are therefore summed in three bits as before, which cannot wrap,
since the buffer and its stages never hold more than five commands.

The mend adds one entry to the read multiplexer of the command buffer, from
four to five, on the paths from ``buffer_read`` through ``sc_valid`` and
``buffer_pop`` into the credits, ``fast_take`` and ``launch``, and from
``buffer_read`` to the assembly's command inputs. No DMA port path and no path
of the tracker's loop changes. The layout was not made again, so the routed
timing and size of the mend are unchecked.
