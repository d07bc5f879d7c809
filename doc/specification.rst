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
