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
Flow-context pipe    front     context read, same-flow bypass, write-back, host access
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

The segment stream (``sc_*``) carries one command for each segment.

=============== ===== ===============================================================
Signal          Width Meaning
=============== ===== ===============================================================
``sc_header``   1152  patched output header, byte ``k`` at bits ``[8k+7:8k]``
``sc_hlen``     8     output header length ``H`` (at most 144)
``sc_plen``     14    segment payload length ``s`` (at least 1)
``sc_shift``    6     lane of the segment's first payload byte in the current payload word
``sc_trailer``  1     16 bytes of zero trailer space follow the payload
``sc_last``     1     last segment of its send
``sc_tuser``    128   ``cry_tuser`` for the segment's first beat
=============== ===== ===============================================================

The back end reads the segment's payload from the head payload word onward. It
releases every word whose last lane the segment used. A word that the segment
ends inside is kept for the next segment, except after the last segment of a
send, which releases it too. The back end pulses ``beat_out`` for each beat
that leaves on ``cry_*``, so that the front end can count the beats it has
committed and not yet delivered.

The host access port joins the CSR bridge to the memories. A request holds
``host_table`` (0 flow context, 1 resync), ``host_write``, ``host_index`` (flow,
or ``{way, set}``) and 128 bits of ``host_wdata`` until ``host_done`` pulses,
with ``host_rdata`` valid in that cycle. For a flow context the front end blocks
admission of that flow and waits until no slot holds it before the access.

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
``clk`` period with ``set_false_path -hold``, and never by clock groups.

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
