The pause after segment 0 of ``resync_pairs``
==============================================

In the bench case ``resync_pairs`` a new one-segment TLS send of 60 to 250
bytes behind a template of 54 to 64 bytes is followed, three to five cycles
after its first beat, by a TLS send of another flow of its resync set that
waits for the set: a new send after plain sends have taken its flow's slot, or
a retransmission that hits. That send has a 64-byte template and 150 to 900
bytes in segments of 64 to 300 bytes. On the RTL of 4fe5bcc, the output of
such a send paused for one cycle after its segment 0 whenever its segments
held a whole number of words. The first turn's send of 782 bytes in segments
of 256, taken five cycles after the send ahead, gave::

    BENCH FAIL resync_pairs at cycle 2100: resync_pairs send 11: 17 output beats took 18 cycles with 0 stalled, expected one beat per cycle

Cause
-----

The send heads the tracker's send queue with the loop empty, so segment 0
takes its record state early and its command reaches the back end before the
payload. Behind a 64-byte template the payload is not rotated, and the back end
passes each word in the cycle after the tracker takes it. A later segment took
its state in the loop cycle of the word it starts in. When it starts at lane 0
of a word, that state was registered one cycle after the last beat of the
segment before, and its command waited a cycle at the head of the command
buffer, where ``sc_valid`` needs ``state_valid`` (``tso_cutter.sv``). With
other templates the back end waits for two words per beat and stays a cycle
behind the tracker, so no pause shows.

Mend
----

As a word is loaded, ``segment_after`` (``tso_tracker.sv``) marks that the
next segment starts at lane 0 of the following word. The state at the word's
end is captured as the marked word leaves the loop, counted from that end like
the end-of-send register. A record that ends exactly on the word's end is found
per lane at the load (``next_whole``), and the segment then takes offset 0 and
the next record number. The state is written in every loop cycle of the word
and counted only as it leaves, so the stay select drives ``held_count`` alone.
The loop's registers and the DMA port paths are not touched.

Results
-------

``make bench-probes`` runs ``resync_pairs``, which stops after 20 failures on
4fe5bcc's RTL. The figures for that RTL below come from a run with the bench's
failure limit lifted. Sends in records shorter than 64 bytes are not counted.

================================================= ============ ========
Waiting sends behind a 64-byte template           4fe5bcc      Mend
================================================= ============ ========
New sends, segments of whole words                31 of 32     0 of 32
Retransmissions, segments of whole words          30 of 30     0 of 30
New sends and retransmissions, other segments     0 of 58      0 of 58
All counted sends                                 61 of 346    0 of 346
================================================= ============ ========

The probe runs, the rate runs at 6, 8 and 12 slots and the model tests pass
with the mend. Sign-off's bench, coverage and mutants pass (``make
bench-signoff``), and the default draw catches 29 of 30 mutants and 16 of 20 in
control, with the five survivors of runs 45 and 55. None of the draw lies in
the new logic.

Timing
------

The mend lengthens two groups of paths, none of them in the loop or at the
ports. The capture into ``held_state`` gains a select between the state at the
word's end and that of a record starting on the next word, after the length of
a record that starts in the word. The load of a word gains a compare of the
segment position with the next word's index, which joins the enable of
``segment_position``. The loop's registers each drive one more gate
(``chosen_whole``), and ``stay`` one more gate into ``held_count``.

The project's synthesis at 0.94 ns (slow corner, no layout) moves more with its
buffering than with the change, so its figures show no trend:

=============================== ============ ============ ============
Worst endpoint, slack           4fe5bcc      First mend   Mend
=============================== ============ ============ ============
``held_state``                  -21.6 ps     -127.1 ps    -226.7 ps
``same_flow``                   -158.5 ps    -310.4 ps    -245.1 ps
``record_next``                 -214.0 ps    -72.2 ps     -214.5 ps
``segment_position``            -18.2 ps     -40.0 ps     -82.4 ps
From ``dma_*``                  -161.7 ps    -163.7 ps    -153.4 ps
=============================== ============ ============ ============

In every run the worst paths into the tracker pass the loop's leave net, which
synthesis leaves with a fan-out of 89 on one inverter (388.9 ps on INVx1 for
4fe5bcc). The mend has not been laid out, so its routed timing is unchecked.
