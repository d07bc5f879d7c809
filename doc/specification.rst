Specification
=============

The TSO engine is the transmit segmentation engine of one 400GbE SmartNIC port.
It takes large TCP sends from the host DMA on a 512-bit AXI4-Stream, cuts each
send into segments of the flow's MSS and hands the segments to the inline crypto
engine on a second 512-bit AXI4-Stream. Every segment carries a copy of the
send's header with its lengths, IPv4 identification and checksum, TCP sequence
number and TCP flags rewritten. For a TLS flow the record tracker follows the
record boundaries across segments, and each segment's metadata gives the record
state at its first payload byte. For a PSP flow the engine inserts the PSP
header after the UDP header and 16 bytes of trailer space after the payload of
every segment. A retransmitted TLS range takes its record state from the resync
table, and a miss drops the send and returns a completion to the host. The
crypto engine computes the TCP checksums. The ports, formats and registers are
given in the interface document.

The chip has two engines, one per port. The engine is one flat partition
``tso`` in ASAP7, with the core clock ``clk`` at 0.98 ns for the base revision
and 0.94 ns after the clock raise (revision ``tso_eco``), and the fabric clock
``hclk`` at 2.0 ns.

Units
-----

The core is split into a front end, which decides what each segment holds, and
a back end, which builds and delivers the output beats.

==================== ========= ==============================================================
Unit                 Module    Job
==================== ========= ==============================================================
Ingress parser       front     input register, descriptor decode and checks, admission,
                               send slot allocation, template capture
Header store         front     templates of queued sends, read once for each later segment
                               and for the rest of a split first segment
Flow-context pipe    front     context read, same-flow bypass, write-back queue, host access
Resync table         front     retransmission lookup and record entry writes
Send slots           front     ``SEND_SLOTS`` records of per-send state
Payload rotator      front     aligns the payload to lane 0 after the template
Cutter and tracker   front     cuts at the MSS and follows TLS records, one beat per cycle
Header patcher       front     rewrites header fields and builds the PSP header
Segment rotator      back      places each segment's payload after its header
Segment assembly     back      merges header, payload and trailer space into output beats
Output buffer        back      128-beat elastic buffer with an empty bypass and a skid stage
Completion queue     top       completions to ``cpl_*`` with admission credits
CSR bridge           top       AHB-Lite subordinate, clock-domain crossing and registers
==================== ========= ==============================================================

Internal interfaces
-------------------

The front end passes two streams to the back end, both with valid and ready.

The payload stream (``pw_*``) carries each admitted, undropped send's payload as
aligned words. Payload byte ``k`` of a send is in word ``k / 64``, lane
``k mod 64``. The last word of a send may be partial, and its upper lanes are
don't care. ``pw_data`` is 512 bits.

The segment stream (``sc_*``) carries one command for each segment. A first
segment whose template's second beat comes late is split into two commands
(see Pipeline).

=============== ===== =======================================================================
Signal          Width Meaning
=============== ===== =======================================================================
``sc_header``   1152  patched output header, byte ``k`` at bits ``[8k+7:8k]``, and for a
                      first segment with a header below 64 bytes whose payload runs past
                      the first beat, the rest of the first input beat
``sc_hlen``     8     lanes taken from ``sc_header``: ``H`` (at most 144), 64 for such a
                      first segment and for an open command, ``H - 64`` for a joined one
``sc_plen``     14    payload bytes taken from the words: ``s``, or ``s - (64 - H)`` for such
                      a first segment (at least 1, and 0 for an open command)
``sc_shift``    6     lane in the current payload word of the first byte taken from it
                      (``64 - H`` for such a first segment)
``sc_trailer``  1     16 bytes of zero trailer space follow the payload
``sc_last``     1     last segment of its send
``sc_tuser``    128   ``cry_tuser`` for the segment's first beat
``sc_open``     1     the command is the first beat of a split segment alone, and ends no
                      segment on ``cry_*``
``sc_joined``   1     the command continues the split segment before it, carries no
                      metadata, and sends its header from byte 64
=============== ===== =======================================================================

The metadata in ``sc_tuser`` keeps ``H`` and ``s`` for such a segment too. The
back end reads the segment's payload from the head payload word onward. A beat
goes out once the words it reads are in the assembly. That is the head word
alone for a beat that takes it as its high word only, for a beat that ends the
segment's payload inside it, and for payload that is not rotated (segment 0
behind a template of 64 or 128 bytes), and the head word and the next one
otherwise. The back end releases every word whose last lane the segment used.
A word that the segment ends inside is kept for the next segment, except after
the last segment of a send, which releases it too. The back end pulses
``beat_out`` for each beat that leaves on ``cry_*``, so that the front end can
count the beats it has committed and not yet delivered.

The segment assembly holds three payload words. A PSP header is 16 bytes
longer than its template, so for templates of 49 to 64 bytes (and 113 to 128)
the output header ends one beat later than the template does on the input.
The segment's first word then stays in the assembly through a header-only beat
and through the beat that takes it as its high word alone, one cycle longer
than for other sends. Two words carry the other sends at one beat per cycle,
and the third takes the word that arrives during that extra cycle, so that the
input does not stop. The PSP rate runs of 8-beat and 16-beat sends, which fell
below one beat per cycle with two words, use a 62-byte template (IPv4, TCP
header without options, output header 78 bytes). That template is in the first
range, so the input stopped for the cycle in which the first word was held,
and the third word is what removes that stop. A template of 74 bytes (IPv4, TCP
with timestamps) ends its output header in the same beat as its template and
never needed the third word.

The host access port joins the CSR bridge to the memories. A request holds
``host_table`` (0 flow context, 1 resync), ``host_write``, ``host_index`` (flow,
or ``{way, set}``) and 128 bits of ``host_wdata`` until ``host_done`` pulses,
with ``host_rdata`` valid in that cycle. For a flow context the front end
stops admitting that flow, waits with the write-backs still running until no
send slot and no write-back queue entry holds the flow, and only then holds the
write-backs and makes the access. The Flow-context pipeline section gives the
rule and its bound.

The completion queue gives one credit to each admitted send (``cpl_reserve``,
allowed while ``cpl_credit`` is high). The send later either pushes its
completion (``cpl_push`` with ``cpl_push_data``) or returns the credit
(``cpl_release``).

Memories
--------

All 24 macros are single-clock on ``clk`` and sit behind wrappers. Their
Liberty views are typical only (0.7 V, 25 C), so sign-off derates them by 10%
and all timing through them is an estimate.

============== ================== ===== ======================================== ============
Function       Macro              Count Organization                             Power (est.)
============== ================== ===== ======================================== ============
Flow context   fakeram_256x128    8     2,048 x 128, bank ``flow[2:0]``,         1.5 mW
                                        address ``flow[10:3]``
Resync table   fakeram_256x64     4     1,024 x 64, one bank per way,            0.8 mW
                                        set ``flow[7:0]``
Header store   fakeram7_64x256    4     64 templates of 128 bytes, bank ``j``    1.5 mW
                                        holds bytes ``32j`` to ``32j+31``
Output buffer  fakeregfile_128x64 8     128 beats, bank ``j`` holds lanes        0.6 mW
                                        ``8j`` to ``8j+7``, one read and one
                                        write port
============== ================== ===== ======================================== ============

The power figures are per active macro at the final clock and are the
specification's estimates for IR analysis. fakeram7_64x256 and
fakeregfile_128x64 ship without a usable simulation model, so the project has
its own, written from the pins of their LEF views.

The header store takes entries in order as sends are admitted, so an entry is
reused only after 63 later sends, far more than the send slots allow in
flight. The macros need about 50 ps of hold at every input, which is about
five hold buffers an input after placement.

Size
----

The block's size is that of the synthesis of the RTL frozen at 18d402c (see
RTL freeze) at the slow corner with LVT cells, every register kept and
``SEND_SLOTS`` at 6: 113,754 cells, 32,993 of them registers, with 18,364 um2
of standard cells besides the 24 memories. This replaces the plan's estimate of
about 50,000 cells, which is 44% of it. The RTL frozen at 0588554 (see RTL
freeze) gives 117,829 cells, 34,706 of them registers, in the flow's synthesis
(run 58); the table below was not made again for it. Its command buffer has a
fifth entry (see Admission), which adds 1,316 registers to the cutter, and the
tables below count four.

The table splits the block by unit. It comes from a second synthesis of the
same RTL and constraints that keeps every module as a level of hierarchy (run
record Synthesis by unit), which gives 1,199 cells fewer than the flat
synthesis and the same registers in every unit. Cells include the memories,
and the cell area leaves them out.

================================ =============================== ========= ======= ===============
Unit                             Instance                        Registers Cells   Cell area (um2)
================================ =============================== ========= ======= ===============
Ingress parser                   ``u_front.u_ingress``           2,110     8,835   1,355
Decode stages and host access    ``u_front``                     1,407     7,857   947
Send slots                       ``u_front.u_slot``              1,770     2,978   659
Flow-context pipe                ``u_front.u_ctx``               697       2,794   469
Resync table                     ``u_front.u_resync``            1,083     9,497   1,296
Header store                     ``u_front.u_store``             0         17      1
Payload queue and rotator        ``u_front.u_payload``           4,451     16,406  2,603
Cutter and command buffer        ``u_front.u_cutter``            6,220     10,986  2,295
Header patcher                   ``u_front.u_cutter.u_patcher``  2,446     7,332   1,226
Record tracker                   ``u_front.u_tracker``           2,518     12,187  1,761
Segment rotator                  ``u_back.u_assembly.u_rotator`` 720       4,784   726
Segment assembly                 ``u_back.u_assembly``           3,477     9,418   1,685
Output buffer and skid stage     ``u_back.u_out_buffer``         5,046     15,624  2,692
Completion queue                 ``u_cpl``                       564       1,116   230
CSR bridge                       ``u_csr``                       481       1,729   271
Top level                        ``tso``, ``u_reset_sync``       3         995     48
Total                                                            32,993    112,555 18,265
================================ =============================== ========= ======= ===============

The front end's own logic holds decode stages 2 to 4, the same-flow bypass,
the segment count, the completions and the host access. The top level holds
the reset synchronizer and the inverters that drive the output ports.

The size follows from the width of the datapath. A payload beat is 512 bits
and an output header 1,152 bits, and every queue entry and pipeline stage that
holds one costs that many flops. The ten register groups of more than 1,000
bits hold 17,408 of the registers (53%). Of the cells other than registers and
memories, most are in the payload queue with its rotator (11,955), the output
buffer with its skid stage (10,570), the segment assembly with its rotator
(10,005), the tracker (9,669) and the resync table with its write queue
(8,410).

The memories of the block have at least 64 words (fakeram7_64x256) and at
least 64 bits (fakeram_256x64 and fakeregfile_128x64). Each of them returns
read data one cycle after the address, and only fakeregfile_128x64 reads and
writes in the same cycle. A register array of a few entries would leave most
words of such a memory unused. A fakeregfile_128x64 bank takes 275 um2 for 64
bits of width, where four entries of 64 flops take about 75 um2.

======================================== ============== =====
Register                                 Entries x bits Bits
======================================== ============== =====
``u_front.u_cutter.buffer_header``       4 x 1,152      4,608
``u_back.u_out_buffer.meta``             16 x 128       2,048
``u_front.u_payload.beat_data``          4 x 512        2,048
``u_back.u_assembly.words``              3 x 512        1,536
``u_front.u_payload.word_data``          3 x 512        1,536
``u_back.u_assembly.seg_header``         1 x 1,152      1,152
``u_front.u_cutter.u_patcher.header``    1 x 1,152      1,152
``u_front.u_cutter.u_patcher.shifted_q`` 1 x 1,152      1,152
``u_front.u_tracker.candidate``          64 x 18        1,152
``u_front.u_ingress.d_template``         1 x 1,024      1,024
======================================== ============== =====

The command buffer (``buffer_header``) holds the patched headers of five
segments. As a memory it would take 18 fakeregfile_128x64 banks (4,953 um2)
with 5 of their 128 words used, against about 1,680 um2 of flops.

The input beat queue of the payload path (``beat_data``) shifts toward its
head by one or two entries as beats leave, and the payload rotator reads its
two oldest entries in every cycle. The aligned word queue (``word_data``) also
shifts, and in one cycle its head goes to the back end while the tracker
reads any entry and the first bytes of the entry after it. Both need more than
one read a cycle, at entries that move as the queue shifts, where a memory
has one read port and a fixed address for each word.

The payload ring of the segment assembly (``words``) takes one word and gives
two (the low and high words of the segment rotator) in the same cycle, so it
would need two read ports, and it has three entries.

The candidate array of the tracker (``candidate``) holds the next record
start for a record that begins at each of the 64 lanes of a payload word. All
64 entries are written in the cycle that a word enters the loop, and the loop
selects one of them in each cycle. A memory writes one word a cycle.

Four groups hold a single header or template: the decode register of the
template (``d_template``, written as two halves from the input register and
read in stage 2 by the header store and the patcher, and by the header store
in the cycle after a late second beat), the patcher's registers
after its first and second step (``shifted_q`` and ``header``), and the header
of the segment in progress in the assembly (``seg_header``, read in 512-bit
slices beat by beat). A memory does not apply to a single entry.

The segment metadata queue of the output buffer (``meta``) has no such
reason. It is a first-in first-out queue with one write and one read a cycle,
which fakeregfile_128x64 supports. Its entry is read in the cycle after it is
written when a segment's first beat takes the empty-buffer bypass, which a
memory's registered read can't serve. With the read made one cycle ahead and
the bypass carrying its own copy of ``cry_tuser``, two banks (550 um2, 16 of
128 words used) could hold it in place of 2,048 flops (about 597 um2) and
their 16-way read multiplexer. This array could be a memory.

Clocks and modes
----------------

============ ======= ========================== =============== =====================================
Clock        Port    Functional period          Shift period    Registers
============ ======= ========================== =============== =====================================
``clk``      clk     0.98 ns, 0.94 ns after ECO 10 ns           all but the AHB-Lite front end
``hclk``     hclk    2.0 ns                     10 ns           AHB-Lite front end, bridge's fabric half
============ ======= ========================== =============== =====================================

The clocks are asynchronous. The only crossing is the CSR bridge: a held
request (address, write data, direction) goes from ``hclk`` to ``clk`` with a
four-phase request and acknowledge through two-flop synchronizers, and a held
response comes back. The core's reset state is synchronized into ``hclk`` as
well. Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk`` period, and never by clock groups. Their hold is cut by
``set_false_path -hold``, except from ``clk`` to ``hclk`` in the implementation
constraints, where ``set_min_delay 0 -ignore_clock_latency`` takes its place,
because a false path from ``clk`` would also cut the hold of ``scan_en``, whose
input delay is on ``clk``.

In mode ``func`` the scan enable is low. In mode ``shift`` it is high and both
clocks run at 10 ns. Setup uncertainty is 3% of the period in every mode and
hold uncertainty is 8 ps. Hold is checked at the slow and fast corners.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, and apply to every
port of an interface, the ready signal that runs against a stream included.

=================== ======= ================ ================= ================
Interface           Clock   Base (0.98 ns)   Final (0.94 ns)   Share of period
=================== ======= ================ ================= ================
DMA input           clk     343 ps           329 ps            35%
Crypto output       clk     392 ps           376 ps            40%
Completions         clk     490 ps           470 ps            50%
AHB-Lite            hclk    1.0 ns           1.0 ns            50%
Scan                both    3.0 ns           3.0 ns            30% of 10 ns
=================== ======= ================ ================= ================

Port drivers are ``BUFx4_ASAP7_75t_R`` and output loads are 4 fF. The base flow
repairs against the final period and budgets, and sign-off judges the base
against its own, so the routed base already leaves the margin that the clock
raise needs.

Before the clock tree is built, synthesis and placement work to core clock
budgets 35 ps larger, and to DMA input budgets 100 ps larger. With ideal clocks
the 5% derates cost a port path nothing, while after the tree they take about
35 ps of it, 5% of the insertion at the reference register and 5% at the port
register. The DMA inputs take more because the record count of the beat on the
port gathers all 64 byte lanes of the north edge into admission's ready
register (``u_front.u_ingress.ready_q``). From the tree on, the flow works to
the budgets in the table.

Resets
------

``rst_n`` resets the whole core domain, including the DMA's and the crypto
engine's ends of both streams and the completion port, because an AXI4-Stream
interface has one reset. It is asserted asynchronously and released through a
two-flop reset synchronizer, the only flops with an asynchronous reset. All
other core registers reset synchronously, since ASAP7 has no scan flop with
an asynchronous reset. ``dma_tready``, ``cry_tvalid`` and ``cpl_valid`` are
also forced low by the asynchronously asserted reset, so nothing transfers at
the asserting edge. ``ahb_hresetn`` is released synchronously to ``hclk``, so
the fabric registers take it directly and the first access after release is
served. The reset synchronizer stays out of the scan chains, and shift mode
holds both resets inactive. The outcome of each reset alone is stated in the
interface document.

Pipeline
--------

Cycle 0 is the edge that takes a send's first beat. The header path of a short
template with nothing ahead of it runs as follows.

===== ==============================================================================
Cycle Stage
===== ==============================================================================
0     input register: beat, descriptor, beat count and descriptor checks
1     decode: sequence number, slot match and allocation, context and resync reads
2     context bank data and resync entries registered
3     resync compare registered, same-flow bypass merged and registered,
      header patch step 1
4     retransmission decision, resync drop, new context, segment 0 metadata
      without the TLS record fields, completion, patch step 2, tracker and
      cutter load, launch of the second segment of a send whose first
      segment went straight
5     segment command buffer, where a TLS segment meets its record state from
      the tracker
6     back end takes the command (segment assembly)
7-8   assembly merge and empty-buffer bypass
9-10  output skid register, ``cry_tvalid`` high
===== ==============================================================================

A template longer than 64 bytes adds one cycle when the send starts decode with
its second beat (below). A first segment of two output
beats (template, payload and, for PSP, 32 bytes of header and trailer together
128 bytes at most) leaves at once, because the engine launches the send's
second segment in the cycle that loads the send, from the stage 4 values. When
that launch cannot be made (no command credit, or a header store write in that
cycle), the command buffer holds the first segment for one cycle, so that the
second is in before the first has left. The launch does not wait for the
resync drop, so the second segment of a dropped TLS send is discarded at the
command buffer. The second segment of a send whose first segment is split
(below) is never launched early.
The measured worst first beat is 11 cycles for a send that does not wait for
the resync table (see Admission), against the bound of 14. Unless the first
segment is split or finds the engine still launching (see Admission), its
template goes from the ingress registers straight to the patcher, so a
one-segment send does not read the header store.
The payload passes the payload rotator in parallel with the header path, since
its shift follows from the descriptor alone.

The tracker records segment 0's state at cycle 5, as the first segment's
command enters the command buffer, when the send then heads its send queue with
the loop empty. Otherwise it records the state as the send's first word enters
the loop. It never waits for later input beats. The state is therefore there
when the back end takes the command, unless earlier words hold the tracker
back.

For a first segment whose header is below 64 bytes and whose payload runs past
the first beat, the patcher keeps the whole first input beat, and the first
output beat is formed from it alone (see Internal interfaces). A send whose
source pauses after its first beat therefore meets the bound of 14 cycles when
its template has 64 bytes or less.

A longer template starts decode from its first beat alone, in the same cycle
as a short template, when the port is ready for the second beat in the next
cycle. A TLS send whose sequence number lies in that first beat (IPv4, IPv6
without VLAN tags) does so only when it need not wait for its resync set (see
Admission). Otherwise the first beat is kept in the decode template register. The send then
starts with its second beat, or from the first beat alone once the port has been
ready without the source offering a beat, which needs the sequence number in
that beat.

The sequence number of the other templates (IPv6 with VLAN tags, PSP over IPv6)
reaches into their second beat. Such a send that starts from its first beat
stays in decode until the second beat is in the input register, where stage 2
takes the number, so its first output beat comes at the same cycle as that of
a short template unless the source pauses. The context bank word read at
decode is kept for stage 2 in a register of its own while the send waits, and
host reads and write-backs go on meanwhile. The send slot takes such a send's
next sequence number in the cycle in which the number arrives, a cycle after
allocation, so a TLS send of its flow right behind it can be taken to continue
it in the resync check.

If the second beat reaches the input register only as a send whose sequence
number lies in its first beat enters stage 2 or later, the first segment goes
to the back end as two commands. The first is the first beat alone. The second
holds the rest and is launched once banks 2 and 3 of the header store hold the
template's upper half, which is written from the decode register in the cycle
after the beat arrives. Such a send writes the
header store even when it has one segment, and from stage 3 on it holds the
engine and admission until the rest has been launched.

Admission
---------

``dma_tready`` is low before a send's first beat until every condition holds: a
free send slot, a free completion credit, no host context access waiting on the
send's flow, and no earlier work that could delay the new send's first beat
past 14 cycles. The engine holds new sends while it has more than the last
segment of earlier sends to launch, and while a multi-segment send is between
decode and the patch. A plain send of three segments at most whose first
segment went straight holds them only to stage 3, where its second segment is
launched. A send taken when only a last launch is left reaches the patcher
four cycles later, after that launch. If the launch has waited for a command
credit or a header store write until then, the new send's first segment goes
through the header store instead. The segment count adds one segment's beats
to the backlog in its first cycle and two in each later cycle. Admission does
not wait for the tracker's record state. A send of the
same flow as a TLS send in flight is taken at once and gets its record state
inside the tracker (see Record tracker). ``dma_tready`` is low for one cycle
after the beat that starts a TLS send when that beat is also the send's last.
The hold dates from a resync table that registered its result in stage 2, which
a TLS send starting in the next cycle would overwrite before its stage 4. The
table now registers the result in stage 3 and keeps it to stage 4, so the hold
is no longer needed, and it stays until the ingress drops it (design review,
Record tracker hand-off, T6).

Admission counts a one-beat send as going straight, and its first segment needs
a command credit in stage 2 to do so. The engine launches only while fewer than
four commands are in the command buffer and the stages in front of it, and a
first segment goes straight while fewer than five are. One-beat sends that come
at one a cycle while the back end is still on segments of two or more beats
therefore keep the straight path. A first segment that found no credit would go
through the header store, and every send behind it would follow through the
engine at one every other cycle, each first beat two cycles later than the one
before.

Admission keeps two estimates of the backlog: the committed beats not yet
delivered, and the drain, the cycles until the last of them leaves. A send is
taken when the committed beats and its own beats come to 13 at most, the drain
and its own beats to 14 at most, and either of them with the possible stall
cycles (below) to 16 at most. The drain counts ten cycles, the latency, from a
send's start, three more than the send needs when the output runs at one beat
per cycle. One of those cycles lets a send that starts decode with its second
beat (see Pipeline), and whose first beat therefore comes a cycle later, be
taken right behind the send ahead. The other two take stall cycles without a
margin, so the drain's threshold leaves room for two stall cycles and the
committed beats' threshold, one lower, for three. Each further stall cycle
lowers the threshold by one.

While the source owes a later beat of a started send (``dma_tvalid`` low), the
drain does not run down, unless it exceeds the committed beats by more than the
latency (10 cycles) plus one. A send taken right behind a send whose source
pauses therefore still has its first beat within 14 cycles (9 cycles in the
``paused_input`` run of ``make bench-probes``). The cost is that the output can
idle for 4 to 14 cycles after such a send before the next send's first beat.

Record-boundary stalls are not known at admission, so a TLS send can delay the
first beat of the send after it. The ingress therefore counts, for each TLS
send and on the port as each beat is taken, the groups of four lanes that may
hold a record header whose length is below 59. Only such headers can stall the
tracker, and a group holds one record start at most, so each group can cost one
stall cycle. A beat with three such groups or more counts as seven. Admission
adds up the counts of the TLS sends that the tracker has neither finished nor
cleared, that of a send's last beat included. A send whose count reaches seven
holds the next send until the tracker has finished or cleared it. A send with
more than one segment has no hold of its own. The tracker waits for room in its
state queue only while it is ahead of the command buffer, so beyond the counted
stalls it does not delay the next send's first beat. At most
four TLS sends are between their first beat and the tracker's take of their
last payload word, the depth of the tracker's send queue.

The tracker clears a TLS send when the send's first word enters the loop
through the initial-state path at a record offset of 5 or more (past the
record's header), in a record that ends at or after the send's last byte. No record starts in such a send, so
it cannot stall the tracker. A new TLS send that reads its context from the
bank (no slot or queued write-back of its flow) is cleared by the same rule one
cycle after decode, from the bank word as it is read, two cycles after its first
beat is taken. The tracker also clears a send when a word before the send's
last one leaves the loop with the record state known and the next record start
at or past the send's last byte. The stalls of the words before are over by
then, and no record starts in the rest of the send. The loop runs about seven
words behind the port, so this clear comes in time for the next send only when
the send's last record start has its length bytes at least eight words before
its last word (``tls_early_record`` in ``make bench-probes``).
The clear removes the send's count from the sum.
While the send's beats are still being taken, the count is set to zero
instead, and its later beats, the last beat on the port included, add nothing.
A clear in the cycle after the last beat is taken also keeps that beat's count
out of the sum. A later clear that comes before the count is recorded is not
used, and the count then stays until the tracker has finished the send. A send
whose state stays in the loop's registers (a send of the same flow right behind
the one before, see Record tracker) is not cleared as its first word enters.
The ``tls_plain_mix`` case of ``+test=tls`` checks the clear at the first word
and at decode.

The next send is admitted while a send's last beat is on the port. For a send
of two or three beats that is before the clear at decode can be used, so the
send right behind it is admitted on the full count, or waits for the clear when
that count is seven (see the interface's Ordering and rates section).

A retransmission must see every resync entry of the sends before it, and the
tracker writes those entries only as it passes their words. A TLS send therefore
waits in the input register while its resync set has an earlier TLS send that
may still write entries. Such a send is one that is not known from stage 4 to be
a retransmission and whose last word has not left the tracker's loop. A word in
which no record can end leaves in the cycle it enters, and then counts as gone
in that cycle already. The lookup compares the entries read from the banks,
replaced by the newest write to the same set and way that is still queued or
reaches the write queue in the compare cycle, so it sees every entry of a send
as soon as the send's last word has left the loop.

A send that continues the newest send of its flow does not wait, because it is
a new send and needs no lookup. The slots keep that send for this check also
after it has handed its context to the write-back queue and left its slot,
until another send takes the slot or a host access reaches the flow's context.
A send continues it when its sequence number equals that send's sequence number
plus its payload length and that send is new (known from stage 4 or by the same
rule one send earlier), or is the only send of the set that may still write
entries. The check is made as the send's starting beat is taken, so that
``dma_tready`` is low for the beat after it. A retransmission, or the first
send of its flow since a host access to the flow's context or since another
send took the slot of the flow's last send, therefore waits whenever an earlier
TLS send of its resync set may still write entries, however long ago that send
was taken. The tracker passes the earlier send's words ahead of the back end,
so only their record-boundary stalls delay the waiting send's first beat (see
the interface's Ordering and rates section, where this is open). For a template
over 64 bytes whose sequence number lies in its first beat, the check is also
made as that beat is taken, and a send that needs no wait starts from it (see
Pipeline). The port is not held after that beat, and the second beat, when it
starts the send, is checked again.

A TLS send whose sequence number lies in its second beat starts from its first
beat whatever its resync set holds. If the set had a send that may still write
entries as that beat was taken, the check is made as the number reaches the
input register, against the slots as they stood at the start. A send that
must wait then stays in decode with the port held until no other send of its
set may write entries, and looks its set up again in the cycle in which a
start after the wait would have made the lookup. The compare takes the entries
of that second lookup, and the send leaves decode in the cycle after. The
context clear at decode compares the number in the first decode cycle that has
it, so a send that waits for its set is still cleared there.

Flow-context pipeline
---------------------

Every send slot holds the complete context as it will be after its send, so a
later send of the same flow takes every field from the newest pending slot of
that flow and skips the SRAM read. Only the newest pending slot of a flow
writes back. Once its context is final, the slot hands it to the write-back
queue and is freed, and a send of a flow with a queued write-back takes the
youngest such entry's context and skips the read as well. The match over the
slots and the queue is taken in the cycle of the SRAM read. A pending slot of
the flow takes precedence over every queue entry of that flow, and the queue is
searched only when no slot of the flow is pending. A send that
matches a queue entry keeps a copy of it, because the entry can be written
before the send reaches the bypass. A retransmission changes only the IPv4 ID
and the IV counter in the merged context and tracks its own sequence and
record state apart.

A one-segment send of any mode is final at stage 4, where a send of its flow
right behind it takes the merged context, and a multi-segment send is final once
its segments are counted. Until then a later send of the flow waits at
admission. The TLS record fields (record length, offset and number) are the
exception. They are final only after the tracker has passed the send, and a
later send takes them from the tracker, whatever the bypass gave it. When the
tracker finishes a new TLS send, it writes the send's final record state into
the slot of every send of that flow, three cycles after the send's last word
left the loop. A slot that has taken such a write before its own stage 4 result
keeps the written record fields.

A TLS slot is final for the write-back only once the tracker has finished its
send, and it hands its context to the queue no earlier than the cycle after the
tracker's write, so the context SRAM takes the record fields in the same
128-bit write as the other fields. The tracker's write never needs to reach a
queue entry. Sends are tracked in order, so when the tracker finishes a send,
every queue entry of its flow comes from an earlier send, and the slots of the
send and of every later send of the flow are still held and take the write.

A dropped send that is its flow's newest pending slot still hands the context
it took to the queue, unchanged, because it may have taken over the write-back
of an earlier send.

The queue holds four entries in age order. Reads have priority over
write-backs, and the banks share one write port, so in each cycle the oldest
entry whose bank no send reads is written, and the others wait. The entries of
one flow share a bank and are therefore written in age order. A one-segment
send that is not TLS hands its result over in stage 4, ahead of the other
slots, which hand over one a cycle. A slot that becomes final later, such as a
TLS send after tracking, waits as long as stage-4 results take every free
entry, which a stream of one-segment sends in one bank does while it keeps the
queue full. Such a slot hands over once the stream pauses or the slots run
out, and at the first free entry while a host context access waits on its
flow. A slot that is final while the queue is
full keeps its write-back, and a younger send of its flow that hits the slot
drops it. A send that skips the read keeps the match it took at decode, and a
slot that hands over in that decode cycle still gives the send its context.

A host context access has two phases. When it opens, admission of its flow
stops, and from then on admission takes a send's first beat at most every
other cycle. The access then waits two cycles for beats already taken to reach
the input register, and after that until no send slot, no queue entry and no
send at decode holds its flow. The write-backs keep running during this wait.
Only then are the write-backs held, and the access is made in the first cycle
without a send read, so that no older write-back of the flow can follow it and
a read returns the newest context. Once the access has lost two cycles to send
reads, admission stops for all flows until it is made, so it is made within
three cycles of the hold. The same stop serves resync accesses.

The wait ends once the flow's admitted sends are final and written back. While
an access waits, the final slot of its flow goes ahead of every other
hand-over, including the result of stage 4. The queue is written at least every
other cycle, because admission is spaced and a read blocks only the entries of
its own bank. The slot is therefore handed over within two cycles, its entry
is written within eight more behind at most three older ones, and the access is
made at most 14 cycles after the flow's last send is final, at any
``SEND_SLOTS``.

A TLS slot is held until the tracker has finished its send, so no record-state
write of the tracker is pending for the flow when the access is made. A host
context write of the flow of the last send that the tracker passed makes the
tracker forget that send's record state, so the next send of the flow reads the
host's value. A write of another flow leaves the tracker's record state in
place.

A core reset clears the slots, the write-back queue, the tracker and its
queues. The context SRAM keeps the write-backs made before the reset, and the
cleared context valid bit drops every send until the host has rewritten the
contexts.

Each one-beat send reads its bank and hands its write-back over four cycles
later. Every send needs one read and one write of its flow's bank, except that
a send whose flow still has a pending send shares them with it. Each bank has a
single port, so N sends of different flows in one bank take at least about 2N
cycles, and the last output beat comes at least 2N - (4 + ``SEND_SLOTS``)
cycles after the first beat is taken, the write-backs still waiting at that
beat being the four queue entries and the slots. Where a stream's sends of one
bank come closer together than that, the engine falls below one beat per cycle.
This is a deviation from the requirement of one beat per cycle for every
stream, and it cannot be removed with the single-port banks that hold all
2,048 contexts. A stream of one-beat sends runs at one send per cycle, at any
``SEND_SLOTS`` from 6 to 12, when no two sends of different flows that start in
consecutive cycles use the same bank. A write-back is blocked only in a cycle
that reads its bank, and two entries could be blocked together only after two
such consecutive reads, so one entry is written every cycle, the queue never
holds more than two and every hand-off finds room. A slot then lives four
cycles, which six slots carry. Sends of different flows that read one bank in
consecutive cycles leave write-backs waiting in the queue, and whether the
stream keeps one send per cycle depends on the pattern. The two spare entries
hold the write-backs of runs of reads of one bank while the hand-offs go on.

The bench measures these patterns with sends of a new flow each
(``make bench-rates``), in output beats per 100 cycles. The sends are one-beat
sends unless the pattern says otherwise.

========= ===== ============================================ ======= ======= ========
Run       Sends Pattern                                      Slots 6 Slots 8 Slots 12
========= ===== ============================================ ======= ======= ========
bank_rate 200   banks 0, 1, 2 and 3 in turn                  100     100     100
bank_mix  64    two banks in turn                            100     100     100
bank_mix  64    random order, no bank twice in a row         100     100     100
bank_mix  54    runs of seven down to two sends to one       100     100     100
                bank, each followed by as many to different
                other banks
bank_mix  256   random banks (the bench's stream; a random   100     100     100
                stream can lose a cycle where one bank takes
                about half of a dozen consecutive sends)
bank_mix  64    two-beat sends, one bank                     100     100     100
bank_mix  96    one-beat and two-beat sends in turn, one     77      78      80
                bank
bank_mix  192   one bank for every send                      51      51      52
========= ===== ============================================ ======= ======= ========

The last two groups are bound by their bank, which the bench checks against
floors of 75 and 50. Their spans from the first to the last output beat agree
with 2N - (4 + ``SEND_SLOTS``):

============================== ========== ======= ======= ========
Group                          Bound      Slots 6 Slots 8 Slots 12
============================== ========== ======= ======= ========
96 sends, one and two beats    rule       182     180     176
                               measured   185     183     179
192 one-beat sends             rule       374     372     368
                               measured   375     372     369
============================== ========== ======= ======= ========

Record tracker
--------------

The tracker takes one aligned payload word per cycle and resolves one record
boundary per cycle. A word with more boundaries stalls the payload one cycle
for each extra boundary. The remaining-byte update is a one-cycle loop. The
candidate record length at every lane is extracted one stage earlier, so the
loop holds only the lane select, the subtraction and the compare.

Plain and TLS sends share the aligned word queue. The tracker is offered the
oldest TLS word that it has not taken, and passes over any plain send's word
between two TLS words. The queue position comes from registers that hold the
two oldest such words, and the second is offered in the cycle after a take.

Sends enter a queue of four at stage 4 and are tracked in order. The queue also
takes each send's payload length, which the clear of Admission needs. The
record state at a send's first payload byte is chosen from registers as its
first word enters the loop, or for segment 0 as the send heads the send queue
with the loop empty:

=============================== ================================================
Source                          Taken by
=============================== ================================================
end-of-send register            a new send whose flow's last new send was the
                                last send through the loop, or left the loop in
                                the cycle before
update register                 a new send whose flow's last new send is being
                                written into the slots in this cycle
send slot                       every other new send
resync result of stage 4        a retransmission, whose record number the
                                tracker completes from the flow's record number
                                in the update register or the slot
=============================== ================================================

The end-of-send register takes the state after a send's last word, with the
record offset counted to the send's end, in the cycle that word leaves the
loop. This is the same-flow bypass of the tracker, and it enters the loop only
through the initial-state path at the register's input. When the next send's
first word enters in the very cycle that the last word leaves, the register is
not written yet, and the loop's register keeps the state instead. For this the
loop moves its positions on by the byte count of the word it leaves, which is
64 for every word but a send's last, so that after a send's last word they
count from the send's end. The loop still holds only the lane select, one
subtraction and the compare. Segment 0 of such a send takes its state in its
first word's first loop cycle. When a record header starts within the last
four bytes of the previous send, or began earlier and is still cut off, the
state comes instead from the loop's registers, which hold the record's start
and its header bytes so far, and enters through the initial-state path with
the length bytes of the new word. The bypass costs no cycle in either case.
In the cycle after a new send's last word leaves the loop, the register also
serves the next new send of the flow, because a word of another send may have
passed the loop in between and the update register is not yet written.

When a send starts inside the first four bytes of a record header, the
initial-state path takes the missing length bytes from the first bytes of the
send's first word, whichever source gave the state. A send that starts with a
record header writes that record's resync entry from the same path.

The tracker keeps the record state at every segment's first payload byte in a
queue of four, later segments from the loop and segment 0 from the initial
state, taken as the send heads the send queue with the loop empty and no send's
last word in the event stage, or as its first word enters. The early take waits
for that last word because the slots and the update register take its send's
final state only in the two cycles after. A later segment that starts at lane 0
of a word takes its state as the word before leaves the loop, counted from that
word's end like the end-of-send register. The back end can pass a word of
unrotated payload in the cycle after the tracker takes it, so the state from the
segment's own word would reach the command buffer a cycle after the segment
before has ended. The head of the command buffer waits
for its state, so the record fields of every TLS segment's metadata are bound
after the tracker, while the key index comes from the header path. A dropped
send's words are skipped and leave no state.

Resync table
------------

The table has one single-port bank for each way. A lookup reads its set in all
four banks in the decode cycle, so it takes every port for that cycle. Entries
from the tracker wait in a write queue, oldest first. In every cycle without a
lookup, each bank writes the oldest queued entry of its own way, so up to four
entries leave together and the others close up in order. An entry never passes
an older entry of its way, and the lookup's merge with the queue (see
Admission) sees the same newest entry as before. The choice of entries depends
on the queue's registers alone, and the lookup only enables it. A host access
takes the first cycle without a lookup, and the queued entries wait for that
cycle.

The queue's depth follows from three rules of the design:

- TLS sends are taken at least two cycles apart at the port, and a one-beat
  TLS send holds the port for the cycle after its beat (see Admission). Each
  send looks the table up once, so no two lookups fall in consecutive cycles,
  and every bank can write at least once in two cycles, except that a host
  access holds the writes for one cycle.
- The tracker makes at most two entries a cycle, one for the record boundary
  that its loop resolves and one for the record open at a send's start. The
  entries of one send belong to consecutive records, so they take the ways in
  turn.
- A send of B beats carries at most B payload words. With records of 59 bytes
  or more a word holds at most one boundary, so the send makes at most B + 1
  entries and gives each way at most one of them for every four. Its time at
  the port leaves at least max(B, 2) - 1 cycles without a lookup, which is at
  least the number of entries it gives any one way.

No way therefore fills faster than its bank can write, and the queue holds only
the entries made since each way's last write. A search over orders of sends of
one to eight beats and their ways, counting the queue cycle by cycle under
these rules, found five entries at most. It is a search and not a proof. Around
a host access the queue can hold more, and the tracker's stop keeps it within
the nine below. The tracker stops while the queue holds more than five entries,
so the queue holds at most seven in the cycle it stops, and the tracker's event
stage still delivers two entries in that cycle. The queue therefore holds nine.

Records shorter than 59 bytes can put more boundaries into one word. The
tracker then resolves one boundary a cycle and stalls the payload for each
extra one, which admission counts already. In such traffic the stop keeps the
queue from overflowing, and the tracker waits for room.

The bench's ``resync_fill`` case sends two-beat TLS sends of eight flows back
to back whose records start two bytes into a header. Each of the first eight
sends makes three entries, for the empty record open at its start and the two
records after it. The queue holds three entries at most in that run, and the
tracker never stops for it.

The ``resync_host`` run of ``make bench-probes`` makes RS_CMD reads and writes
beside a long TLS send of short records, which keeps the write queue busy. Every
access is made within one cycle of opening, 12 of them with entries queued, and
the longest RS_CMD transfer on the AHB-Lite port takes 18.4 core cycles.

Model checking
--------------

Two Murphi models, run by ``make model``, check the protocol state that the
engine reads and writes back later. Both finish in about three minutes
together, with four threads each.

============ ============================================== ============= ========
Model        Size                                           States        Time
============ ============================================== ============= ========
ctx_pipe     3 flows in two banks, 3 slots, 2 write-back    2,998,962     140 s
             queue entries, counters modulo 3, up to 2
             segments a send, core resets
exchange     2 flows of one resync set, 2 slots, 2          9,940,356     39 s
             completion credits, 2 resync ways, one send
             of each flow before the run and 2 in it, 1
             reset of each domain
============ ============================================== ============= ========

The context pipeline model runs cycle by cycle with the slots, the write-back
queue and two banks, and checks that every send sees the newest context, also
when it takes a queued write-back, that no update is lost, that IVs and IPv4
IDs of a flow follow one another between host writes, that record numbers of
new sends never fall, that a host write is taken within three cycles, that a
final slot of the flow of a waiting host access is handed over ahead of every
other, that no write-back from before a core reset lands on a context that the
host has rewritten, and that the engine always drains. The record number takes
the tracker's way in it. The bypass gives a slot only a first value, and the
cutter, which stands for the tracker, gives a send its record number as it
starts, from the last send it tracked when that was a new send of the flow and
from the send's slot otherwise. A new send's final record number goes into every slot of its flow
as its tracking ends, and a slot hands its context to the queue, with the
record number from the slot, only after its own tracking has ended. The
exchange model checks the resync lookup against every entry written by
earlier sends, completion order and credits, IV reuse across a core reset, and
the CSR crossing under both resets, where an acknowledge must never answer
another access and no access may take effect after its ERROR. In it a send is
admitted once the send before it has taken its context, and a retransmission
looks the table up only once every earlier send has passed the tracker. Its
two flows share one resync set, and a send of either waits for the set unless
it continues the newest send of its flow.

The models found these rules, which the design follows:

- A dropped write-back forwards its context, or a slot that a later send
  still needs can be freed before the send takes its context.
- A send that skips the read keeps its decode match, and a write-back handed
  to the queue in its decode cycle is forwarded to it.
- A host access could starve while sends of other flows read the bank every
  cycle. Admission now stops once it has lost two cycles.
- A retransmission could look the table up before an earlier send's entry was
  written. A TLS send waits while its resync set has a send that may still
  write entries, unless it continues its flow's newest new send.
- A slot can take the tracker's record number between the read of its first
  value and its own stage 4 result. It keeps the tracker's, or a send tracked
  from the slot starts from an old record number.
- A host context write replaces the record number that the tracker keeps for
  the flow of its last send, which must then be forgotten.
- The core holds its reset indication until the fabric side has seen it and the
  cut-off request has fallen at the core, and the fabric side waits until the
  core has seen the request low. The 16-cycle and seven-cycle waits of the
  crossing give these with margin at the specified clocks.

They leave out the header store, tracker stalls, more than two banks, segment
delivery, host reads, host resync writes and descriptor errors. ctx_pipe also
leaves out the settle cycles and the spaced admission of a host access, and
its counters cannot see a context that is off by a multiple of three. The
exchange model leaves out the write-back queue, and with three sends in a run
over two flows it did not finish within the time limit. The bench covers both
host cases in the ctx_host run of ``make bench-probes``. The models were
written from the documents, their banks, hand-over, core reset and second flow
against the RTL, and they do not model latency.

Floorplan
---------

The outline is 4:1, with the long edges north and south, because the block
sits between the host DMA block on the north edge and the crypto engine on the
south edge. At the starting utilization of 52% (standard cells and macros over
the core, as the floorplan initializer counts it), the synthesized cells and
the 22,516 um2 of macros give a core of about 543 um by 135 um. The plan's
estimate of 7,500 um2 of cells would have given 480 um by 120 um; the RTL's
registers took it to about 17,000 um2.

The west end, 194 um wide, holds the control region. The eight context banks
(16.72 um by 84 um each) stand in one row on the south edge as four facing
pairs, N and FN, with their pin edges facing across shared channels of 15.12
um, so that the rows left in each channel are at least 14 um wide. The control
band between them and the north edge takes the descriptor pins, the send slots,
the context pipeline, the tracker and the completion queue. The four resync
banks stand on the north edge east of the control region as two facing pairs,
14 um clear of it (10 um at least). The control band's wires to the datapath
pass below the resync banks. With the banks at the control region's edge they
had only the 11 um between the resync and the context banks, and 889 tracks of
the global route overflowed there (run 27).

The datapath to the east is sliced by byte lane from west to east, so that each
byte of ``dma_tdata`` enters above its lane and each byte of ``cry_tdata``
leaves below it. The rotators, the ingress parser and the segment assembly
carry the most cross-lane wires at the middle of the datapath (x = 375.7 um),
and over a macro only M6 runs east to west. No memory therefore stands within
30 um of the middle on either edge. In run 27 header bank 2 (x = 369 to 402 um)
and output buffer bank 3 (x = 350 to 358 um) stood there, and 1,483 and 944 of
the 4,565 overflowing tracks lay over and beside them.

The header store banks stand on the north edge in two facing pairs, with their
520 pins a side toward the channel between them. Banks 1 and 3 (lanes 32 to 63)
stand over their lanes with a 21.6 um channel. Bank 0 stands east of the resync
banks over lanes 20 to 26, and bank 2 back to back with bank 1, so that the
channel of the western pair (68 um) spans the middle of the datapath. Bank 2
thus stands east of the lanes whose bytes it holds, with its pin edge 37 um
from them, and no header bank's pin edge may lie more than 40 um from its
lanes. The output buffer banks stand on the south edge, each under its 64-bit
slice. Each is centred in its slice, except banks 3 and 4 beside the middle,
which stand at the outer ends of theirs with their pins facing the middle. The
rotators and the assembly fill the band between the two edges. Their cross-lane
wires, the main routing load, use M4 and M6 in the band and M5 to M7 over the
macros, which block only M1 to M4.

Pins follow the data. ``dma_*`` are on the north edge above their byte lanes
and ``cry_*`` on the south edge below theirs, on M5 at two tracks apart.
AHB-Lite, the completions and ``hclk`` are on the west edge, ``clk`` and
``rst_n`` at the centre of the north edge, and the scan ports on the east
edge. Rows narrower than 14 um beside a macro are blocked, since they would
get no taps. From legal placement on, no cell stands within 1.5 um of a
memory's pin edge, along the memory and 3 um beyond its ends, because rows
filled up to the pins left the detailed router faults there that it could not
clear (runs 37B and 37C).

Signals route on M1 to M7, and M8 and M9 carry power. The M1 and M2 rails join
M5 straps (0.216 um, one of each net every 4.32 um, about 12% of the M5
tracks), the M5 straps join M8 straps (1.6 um every 5.4 um) where they cross,
and the M8 straps join M9 straps (2.0 um every 8.64 um). Stacks from the rails
straight to M9 would put a pad on M6 at every crossing and take the horizontal
M6 tracks where the datapath is most crowded, so M6 and M7 see a stack only
where an M5 strap crosses an M8 strap, and those stacks are held to three rows
of cuts. The macros get M5 straps of their own over their M4 supply pins
(0.408 um every 2.16 um), joined to the M8 straps. At 163 mW (2.2 W/mm2) the
narrower grid of run 17 dropped 7.3% on VDD and 10.0% on VSS, and this one
1.52% and 1.86% (run 20).

The chip's bumps above the block feed the M9 straps. Each rail has bumps on a
45 um grid, the other rail's offset by half a pitch in both directions, and
each bump is 16 um across. Static IR analysis therefore feeds each rail at
every M9 strap of its net that runs under one of its bumps, at the bump's
centre: 69 points on VDD and 63 on VSS over the block. The limit is 3% of the
0.7 V supply (21 mV) on each rail, with the memories at their estimated active
power (1.5 mW for each context and header bank, 0.8 mW for each resync bank and
0.6 mW for each output buffer bank).

Clocking
--------

The clock pin stands at the centre of the north edge. The tree is built by the
router's tree builder with its skew bounded to 40 ps, with the memories' clock
pins taken off the net while it is built. Each memory then gets a buffer of its
own beside its clock pin, driven from the net one level above the buffer that
drives the nearest leaf of the register tree, so that it is clocked about one
buffer delay ahead of the flops around it. Its inputs need about 50 ps of hold,
and the earlier clock gives that hold from the setup margin of the paths into
the memory instead of from delay cells. Hung on the leaf net itself, the pin's
long wire slowed the leaf and left hold at the memory inputs unrepairable.
Synthesis puts clock gates on register
groups of 16 bits and more that idle, and ``scan_en`` has a buffer tree of its
own.

Admission's ready register (``u_front.u_ingress.ready_q``) is clocked late on
purpose. Its data comes from the DMA port through the record count of the beat
on the port and fills the cycle, while its own outputs have 85 ps to spare at
0.94 ns (run 55). After the tree is built and before the timing repair, while
it is clocked less than 12 ps after the mean arrival at the slow corner, it is
moved to a leaf of the ungated tree within 40 um that takes it 12 to 26 ps
after the mean. Only where no leaf does so does it get a buffer in front of
its clock pin, and a buffer that would take it more than 26 ps from the mean
at either corner is taken out again, since a buffer adds at least 21 ps.
Arrivals are taken midway between early and late, as the port budgets take
them.

The tree builder hangs some registers on a second leaf buffer below a leaf, a
level deeper than the rest, and port registers there came up to 31.8 ps after
the mean late arrival on extracted wires (run 50). So a port register clocked
more than 18 ps after the mean late arrival at the slow corner is then moved to
the nearest leaf within 60 um whose buffer is clocked 2 to 16 ps after the
mean, and the move is kept only if it leaves the register within 18 ps. Only
registers on leaves of the ungated tree are moved, since a register behind a
clock gate would lose its enable on another leaf. A port register that takes a
port's data loses setup time when it is clocked earlier,
so such registers are not moved a whole level up, which clocked them about
35 ps earlier and cost the DMA paths up to 60 ps (run 51).

The plan gave the tree 60 ps of skew over all registers. The tree of run 23
spreads ``clk`` over 63.8 ps at the slow corner on sign-off's extracted wires
(insertion 306.3 to 370.1 ps), and the timing needs less than that bound. The
worst setup paths at 0.94 ns on the flow's extracted wires (run 23) run from
``cpl_ready`` into ``u_cpl.head_q``, whose capture comes 35 ps before the mean
arrival that its budget counts from, and from the payload rotator's
``fine_select`` into the tracker's ``stays``, whose capture comes 53 ps before
its launch. They keep 44 and 46 ps of slack, so each of them would still meet
with about 80 ps of skew against it. The limit is therefore 75 ps, which
leaves about 5 ps on the worst of them. Hold costs skew only buffers, since it
is repaired path by path (8,517 buffers in run 23), and the port registers,
which the budgets count from, must stay within 30 ps of the mean arrival
(23.5 ps in run 23). The tree of the layout of run 58 spreads ``clk`` over
69.0 ps at the slow corner by late arrivals on sign-off's wires, and the port
registers lie within 26.5 ps of the mean late arrival, and within 25.9 ps
midway between early and late, as sign-off measures.

A trunk along the length feeding local trees was built as planned, on the same
placement, and not kept. The tree builder does not balance gated branches
against free registers under one tap, so the gated registers came 52 to 63 ps
late, and seven trunk stages over the 543 um length cost about 311 ps before the
local trees began. Its insertion delay was about 115 ps longer than the stock
tree's, for a skew lower only by the check's own wire estimate.

Scan chains
-----------

The layout flow swaps every core flop for a scan flop after the floorplan and
stitches 16 chains after global placement: 15 on ``clk`` in horizontal bands of
equal length, each running west along the lower half of its band and back east
along the upper half, and one on ``hclk``. A synchronizer's first stage is
followed in its chain by the stage that it drives. Each chain ends in an AND
gate with ``scan_en`` and a port buffer, so that ``scan_out`` is low in
functional mode.

Once the tree is built, the chains are ordered again within their bands so that
consecutive flops share a clock leaf, leaf by leaf and each leaf by nearest
neighbour. A shift hop between two leaves sees their skew, and the 21,140 such
hops of the first order took 13,830 hold buffers, against none on the 10,565
hops that stayed under one leaf. Ordered by leaf, 2,584 of the 31,705 hops
change leaf, and the chains are 76.9 mm long against 63.7 mm.

RTL freeze
----------

The RTL is frozen at commit 497f53d. Its synthesis gives 99,553 cells, 31,723
of them registers, and the outline that 52% utilization gave for them at an
aspect ratio of 0.25 is fixed in the floorplan from then on:

============ ======================================= ============ =============
Outline      Corners (um)                            Size (um)    Area (um2)
============ ======================================= ============ =============
Die          (0, 0) to (552.509, 141.127)            552.509 x    77,973
                                                     141.127
Core         (2.052, 2.160) to (550.476, 139.050)    548.424 x    75,074
                                                     136.890
============ ======================================= ============ =============

A later RTL change needs a reason from a report, a review or a failing test.
Three rate runs of the testbench failed against the interface's one beat per
cycle (short TLS sends, PSP sends of 8 and 16 beats, and one-beat sends that
cycle through the context banks), and were such reasons. The changes that met
them (the payload ring of the assembly, the context write-back queue and the
record tracker's hand-off) were each reviewed (design review, Context
write-back queue and Record tracker hand-off).

The RTL is frozen again at commit d229eb4, with ``SEND_SLOTS`` at 6, the value
of 6 to 12 whose synthesis comes nearest the plan's estimate of about 50,000
cells. The Size section gives its synthesis by unit. The outline stays as
above.

The first layout of that freeze missed 0.94 ns by 298 ps after global route,
all in the ingress parser's admission and the resync table's lookup result,
and was the reason for the next change. The ingress admission was retimed at
commit 3846f08, and the resync table's compare moved from stage 2 to stage 3
after it, both without a change of any cycle at the ports (run record Timing
of the admission logic). Its synthesis gives 107,003 cells, 32,331 of them
registers: the ingress parser has 1,989 registers and 7,559 cells, against
1,932 and 5,802 in the Size section's table. The other units keep their
registers, and their cells differ by up to 4% (``make unit-size``), as
synthesis maps their logic anew.

The layout of that RTL missed 0.94 ns until the memories were moved off the
middle of the datapath (see Floorplan), and the bench found two faults that traffic within this specification reaches
(cases ``tls_mixed`` and ``resync_fill``, see Record tracker and Resync
table). Both were reasons for the next change. The RTL is frozen again at
commit 18d402c, with the two faults fixed and the ingress parser, the
tracker and the patcher retimed without a change of any cycle at the ports
(run record Timing of the admission logic). Its synthesis gives 113,754 cells,
32,993 of them registers, which the Size section splits by unit. The outline
stays as above.

After 18d402c the RTL changed for bench runs that it failed, in the record
tracker, the resync check of admission, the resync table's host access, the
first output beat, the command buffer's hold of a first segment, and the
admission estimates and stall count, as their sections describe. Their first
layout missed 0.98 ns on one path from the DMA port into admission (run record
Sign-off run 36), and the next ready is now selected by the port beat's record
count last, without a change of any cycle at the ports. The RTL was frozen
again at commit cb02814 (run records Layouts for the port path into admission's
ready register, and Sign-off runs 38 and 39).

After cb02814 the RTL changed for bench runs that it failed and for the
four-state check of its netlist. The port beat's record count is held at zero
where it selects nothing. The segment assembly forms a beat of unrotated
payload from its low word alone. A template over 64 bytes whose sequence
number lies in its first beat, and a send that waits for its resync set, start
decode from the first beat. A new TLS send
that reads its context from the bank is cleared at decode, and a multi-segment
TLS send no longer holds the next send. The engine lets the next send in at
the last launch of the send ahead. Their sections describe each change. The
RTL was frozen again at commit 875408c (run record Sign-off run 45).

After 875408c the ingress forms its paths from the DMA port into admission's
ready and start registers with the port's data last, without a change of
function: it was proven equal to that of 875408c at every register and output.
The record count of the beat on the port picks one of four readies in the last
level, the sequence compare that frees a later starting beat from its resync
wait joins that level too, each offset of a long template's sequence number
that reaches into the port is compared with every slot before the offset
selects, and the shortest template of each header layout is compared as a
constant. The RTL is frozen again at commit 4fe5bcc, whose synthesis gives
114,566 cells, 33,161 of them registers (run 55).

After 4fe5bcc the RTL changed for bench runs that it failed. A template over
64 bytes whose sequence number lies in its second beat starts decode from its
first beat unless it is TLS, a segment that starts at lane 0 of a word takes its
record state as the word before leaves the tracker's loop, the command buffer
has a fifth entry that only the straight path may take, and the tracker clears
a TLS send once the rest of it holds no record start. Their sections describe
each change. The RTL was frozen again at commit 0588554, whose synthesis gave
117,829 cells, 34,706 of them registers.

After 0588554 a TLS send whose sequence number lies in its second beat starts
decode from its first beat as other such sends do, and checks its resync set
as the number arrives (Pipeline and Admission). The RTL is frozen again at
commit 9ababb3, whose synthesis gives 121,532 cells by the sign-off command's
count, 34,745 of them registers. Its layout passes the sign-off command at
0.98 ns and the project's own layout checks, and the clock-raise revision on
it passes the command's slack checks at 0.94 ns (run record Sign-off run 66).
The figures of the Size section's table are still those of 18d402c.
