Core reset against the write-back queue, and the resync write queue's fill
==========================================================================

The context write-back queue holds the final contexts of up to four sends
until their bank has a cycle without a send read. A core reset clears it, so
the contexts that it held never reach the memory, also those of sends whose
segments and completions have already left (design review, Context write-back
queue, Q6). The interface's Resets section states the outcome that the host
sees. The resync table's write queue holds the tracker's record entries until
each way's bank has a cycle without a lookup, and mutant 7 of the seed-3 draw
sits at its fifth entry.

Core reset case
---------------

The run ``+test=ctx_reset`` of ``make bench-probes`` reads two cases.
``ctx_reset`` has 32 one-beat sends, each of a new flow in context bank 3
(plain, with a PSP flow every fourth and a TLS flow every eighth), and each
returns a completion, so the reads of the bank keep write-backs waiting. Once
ten segments and ten completions are in, the bench asserts ``rst_n`` between
edges in the first cycle with ``dma_tready``, ``cry_tvalid`` and ``cpl_valid``
all high. ``ctx_reset_after`` holds the host's rebuilt contexts: the next
sequence numbers and record states of every send that the host posted, new
IPv4 IDs, a new SPI and IV counter for every PSP flow and a new key index for
every TLS flow. No field that its sends show can then match a write-back queued
before the reset. Its 40 sends go first with the valid bit clear, the first of
them presented at the release, and then again after the host has written the
contexts and set the bit. The expected values come from the reference model
and the host's writes.

================================================ ====================================================
Check                                            Expected
================================================ ====================================================
``dma_tready``, ``cry_tvalid``, ``cpl_valid``    low from the assertion through the third edge after
                                                 the release
CTRL[0] after the release                        0
Sends while the bit is clear                     no output, one completion with status 2 each, and
                                                 SENDS, SEGMENTS and DROPS to match
Stored context of each flow after the reset      the host's first value or that after the flow's one
                                                 send
Context whose write-back was queued (probes)     the host's first value
Sends after the host's writes                    every segment, completion and final context as the
                                                 model gives them from the host's values
Queue at the reset (probes)                      at least one write-back of a send already delivered
                                                 and completed
================================================ ====================================================

The run on the RTL prints::

    ctx_reset: core reset with 13 of 32 sends delivered and completed
    probe: 3 write-backs queued at the core reset, 2 of sends already delivered and completed
    ctx_reset: dma_tready first high before edge 4 after the release
    BENCH PASS

Sign-off's twelve runs took 38.6 s of the 40 s that it gives them in the
seed-3 run below, and this run takes 1.8 s. The probes are also needed to know
which write-backs were queued, so the run is in ``make bench-probes`` and not
in sign-off's bench.

Faulty copies
-------------

Each copy of the RTL under ``build/fault/`` has one change and ran
``+test=ctx_reset`` in a probe build.

========= ======================================================= ==========
Copy      Change                                                  Result
========= ======================================================= ==========
valid     CTRL's valid bit not cleared by the core reset          fails (20)
          (``tso_regs.sv``)
queue     the write-back queue's valid bits not cleared by the    fails (3)
          core reset (``tso_ctx.sv``)
gate      the handshake gate without its asynchronous term,       fails (3)
          ``ready = ready_q`` (``tso_reset_sync.sv``)
early     the gate opened at the synchronizer's output,           passes
          ``ready = sync_q2`` (``tso_reset_sync.sv``)
========= ======================================================= ==========

The first failing lines of the three copies that fail::

    valid: BENCH FAIL ctx_reset at cycle 4689: ctx_reset_after with context valid clear completion 0 differs
          got      tag 5426 flow 3 status 0 seq bf54e454
          expected tag 5426 flow 3 status 2 seq bf54e454
    queue: BENCH FAIL ctx_reset at cycle 5993: context of flow 83 reads ee1184de9d26101c90a90608dc6b67a4 after
           the core reset, which lost its queued write-back, expected ee1184de9d26101c90a90607dc6b679e
    gate:  BENCH FAIL protocol at 4564.694 ns: dma_tready 1 cry_tvalid 1 cpl_valid 1 still high just after rst_n fell
           BENCH FAIL ctx_reset at cycle 4658: dma_tready 1 cry_tvalid 1 cpl_valid 1 high before edge 1 after the
           core reset release

The case's own line for the gate copy was printed before its message told the
reset from the cycles after the release.

In the queue copy the stale entries are written in the first cycles of the
reset, since no send reads a bank then, and the host's writes that follow
replace them. A context command also waits until no queued write-back holds its
flow, so in this RTL a stale entry cannot land after the host's write. Only the
read of the stored contexts before the rewrite sees the fault. The early copy
changes no port, because the core's own handshake registers are still held for
the edge at which the gate opens early. The first version of the case asserted
the reset in any busy cycle, met no handshake high, and passed the gate copy.
It now waits for a cycle with all three high.

Resync write queue
------------------

The tracker makes at most two entries a cycle, one for the boundary that its
loop resolves and one for the record open at a send's start. In every cycle
without a lookup each way's bank writes the oldest entry of its way. TLS sends
are taken at least two cycles apart, so lookups are too. Admission holds the
queue down further. With TLS sends between the port and the tracker, a send is
taken only while the queue holds at most one entry (``clear_some``, which reads
``rs_pending_valid[1]``), and the send behind a last beat only while it holds at
most two (``blind``, ``rs_pending_valid[2]``). Once two entries wait, the only
lookups still to come are those of sends already taken, and the queue drains in
at least every other cycle.

Five entries with way 1 fifth and alone need duplicate ways that survive a
drain and two lookups close behind them, for instance four one-word TLS sends
whose words enter the tracker in consecutive cycles, starting in records of
ways 1, 1, 2 and 0 with one boundary each, and lookups two and four cycles
after the second of them enters. One-word TLS sends reach the tracker at most
every other cycle from the port, so this needs the tracker held back by
record-boundary stalls of an earlier send for several cycles while the lookups
still come.

The bench's deepest fill is three (``resync_fill``, probe line of
``tls_follow`` in ``make bench-probes``). About 4,500 runs of generated TLS
traffic were made in a probe build: random sends of one to eight beats with
records of 0 to 200 bytes, start offsets inside record headers, plain sends
between them, and crypto stalls of 0% and 30%, then hill-climbing searches
toward a deeper fill. They reached four entries and never five. This is a
measurement, not a proof: the admission rules above limit the lookups, but
they were not shown to exclude the pattern. No case was added, and mutant 7
survives.

Mutants of seed 3
-----------------

``signoff run signoff/tso.toml --only lock,design,bench,mutants --seed 3 -j 3``:

============================ ============== ==============
Bench                        Caught         In control
============================ ============== ==============
before (run 31, ce07789)     25 of 30       15 of 20
this change (15e1307)        25 of 30       15 of 20
============================ ============== ==============

Sign-off's twelve runs are unchanged. The new runs are in ``make
bench-probes`` and ``make bench-misses``.

Runs
----

On commit 15e1307, ``make bench-signoff TEST_JOBS=3`` ended with::

    PASS  bench        16 of 16 items passed, 309 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  mutants      2 of 2 items passed, 1176 s
    SIGNOFF PARTIAL tso (not signed off): 5 passed; not run: gatesim, size, ...

with the default draw at 29 of 30 and 15 of 20 in control, and coverage at
98.7% of lines and 98.4% of branches, as in run 31. ``make bench-probes
TEST_JOBS=3`` printed, besides the collision probes::

    one_beat     FIGURE one_beat_beats_per_100_cycles 100, FIGURE first_beat_cycles 11, BENCH PASS
    ctx_host     FIGURE ctx_starve_read_cycles 23, FIGURE ctx_late_read_cycles 33, BENCH PASS
    ctx_reset    probe: 3 write-backs queued at the core reset, 2 of sends already delivered and completed
                 BENCH PASS
    tls_follow   FIGURE first_beat_cycles 13
                 probe: the resync write queue held at most 3 entries, and five or more in 0 cycles
                 BENCH PASS

Listed miss
-----------

The generated traffic also found sends whose output differs from the model.
Three TLS sends back to back, a new send of one flow, one of another flow and
the first flow's next new send, leave the third send starting from the record
state that the first one started from: its metadata, its resync entries and the
flow's context are wrong. Case ``tls_between`` holds three such turns, where the
first send begins two bytes into the header of an empty record, and fails in
all three in ``make bench-misses``. With three idle cycles between the sends,
or with a template of 66 bytes for the first flow, the same sends pass. The
cause was not traced in the RTL. The target prints::

    tls_between
    BENCH FAIL tls_between at cycle 3183: tls_between segment 2 (send 2, flow 1620) beat 0 of 2 differs
    BENCH FAIL tls_between at cycle 3212: tls_between segment 5 (send 5, flow 1621) beat 0 of 2 differs
    BENCH FAIL tls_between at cycle 3243: tls_between segment 8 (send 8, flow 1622) beat 0 of 1 differs
    BENCH FAIL tls_between at cycle 3583: tls_between: context of flow 1620 reads 00000000f0ec004ca4bd74f6aed5cf10,
      expected 0000000110ec0002003e74f6aed5cf10

Open
----

- Mutant 7 of seed 3 needs a fill of five that no traffic reached, so the draw
  stays below the bar.
- ``tls_between`` fails (open item ``tls_between``).
- Two generated patterns gave a first output beat 15 cycles after the first
  input beat. They were not checked against the interface's exception for
  sends that wait on their resync set.
- Q9 has no bench test. The context pipeline model covers it, and Q6 as well
  (Models of the write-back queue and the tracker hand-off, ``runs/model_context.rst``).
