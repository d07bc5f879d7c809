Interface
=========

The engine has one core clock domain (``clk``) for both streams, the completion
port and all memories, and one fabric clock domain (``hclk``) for the AHB-Lite
port. Byte lane ``k`` of a stream beat is ``tdata[8k+7:8k]`` and is qualified by
``tkeep[k]``. Packet bytes are in wire order from lane 0, and multi-byte
protocol fields are big-endian, as on the wire.

Ports
-----

=================== ===== ===== ==========================================================
Port                Dir   Width Description
=================== ===== ===== ==========================================================
``clk``             in    1     Core clock, 0.98 ns (0.94 ns after the clock raise)
``rst_n``           in    1     Core reset, active low, asserted asynchronously
``hclk``            in    1     Fabric clock, 2.0 ns, asynchronous to ``clk``
``ahb_hresetn``     in    1     Fabric reset, active low, released synchronously to ``hclk``
``dma_tvalid``      in    1     Send stream valid
``dma_tready``      out   1     Send stream ready
``dma_tdata``       in    512   Send bytes
``dma_tkeep``       in    64    Byte qualifiers
``dma_tlast``       in    1     Last beat of a send
``dma_tuser``       in    82    Send descriptor, read on the first beat of a send
``cry_tvalid``      out   1     Segment stream valid
``cry_tready``      in    1     Segment stream ready
``cry_tdata``       out   512   Segment bytes
``cry_tkeep``       out   64    Byte qualifiers
``cry_tlast``       out   1     Last beat of a segment
``cry_tuser``       out   128   Segment metadata on the first beat of a segment, zero on other beats
``cpl_valid``       out   1     Completion valid
``cpl_ready``       in    1     Completion ready
``cpl_data``        out   61    Completion record
``ahb_hsel``        in    1     AHB-Lite select
``ahb_haddr``       in    16    Byte address
``ahb_htrans``      in    2     Transfer type
``ahb_hwrite``      in    1     Write
``ahb_hsize``       in    3     Transfer size
``ahb_hwdata``      in    32    Write data
``ahb_hready``      in    1     Previous transfer complete
``ahb_hreadyout``   out   1     This subordinate's transfer complete
``ahb_hresp``       out   1     Transfer response, 1 for ERROR
``ahb_hrdata``      out   32    Read data
``scan_en``         in    1     Scan shift enable, low in functional mode
``scan_in``         in    16    Scan chain inputs
``scan_out``        out   16    Scan chain outputs (low while ``scan_en`` is low)
=================== ===== ===== ==========================================================

Both streams follow AXI4-Stream: a beat transfers on a rising edge of ``clk``
where valid and ready are both high, and an output holds its beat stable while
valid is high and ready is low. Every beat but the last of a send or segment
has all 64 ``tkeep`` bits set. The last beat has ``tkeep`` set on lanes 0 to
``n-1`` only.

Sends
-----

A send is the header template followed at once by its payload, packed from lane
0 of its first beat, and ends with ``dma_tlast``. The template holds the
Ethernet, IP, UDP (PSP only) and TCP headers of the send's first segment. The
descriptor on ``dma_tuser`` is read on the first beat and ignored on the others.
The engine takes a send's length from the descriptor (``hlen`` and ``plen``)
and does not read ``dma_tkeep``, which the source drives as above.

========== ===== ===========================================================
Bits       Name  Meaning
========== ===== ===========================================================
[10:0]     flow  Flow number, 0 to 2047
[18:11]    hlen  Template length in bytes
[20:19]    vlan  Number of 802.1Q tags after the MAC addresses (0 to 2)
[21]       ipv6  1 for IPv6, 0 for IPv4
[23:22]    mode  0 plain TCP, 1 TLS, 2 PSP
[37:24]    mss   Maximum segment payload in bytes
[54:38]    plen  Payload length in bytes
[70:55]    tag   Host tag, returned in the completion
[71]       creq  Return a completion also on success
[77:72]    coff  PSP crypt offset, copied into the PSP header
[81:78]    pver  PSP version, copied into the PSP header
========== ===== ===========================================================

The header offsets follow from the descriptor. The IP header starts at
``l3 = 14 + 4*vlan``, the next header at ``l4 = l3 + 20`` for IPv4 and
``l3 + 40`` for IPv6, and the TCP header at ``t = l4`` (``l4 + 8`` for PSP, after
the UDP header). IPv4 options and IPv6 extension headers are not supported.

A descriptor is invalid when ``vlan`` is 3, ``mode`` is 3, ``mss`` is below 64,
``plen`` is 0 or above 65,536, or ``hlen`` is below ``t + 20`` or above 128. An
invalid send is consumed without output and returns a completion with status 3,
also while the context valid bit is clear.

A send has at least one beat. The host must set ``dma_tlast`` on beat
``ceil((hlen + plen) / 64)`` of a send and on no other beat. The engine takes
the end of a send from its descriptor, and a stream that breaks this rule is
outside the specification.

Segments
--------

A send of ``plen`` bytes with maximum segment size ``mss`` gives
``n = ceil(plen / mss)`` segments. Segment ``i`` (0 to ``n-1``) carries payload
bytes ``i*mss`` to ``min((i+1)*mss, plen) - 1``. Each segment starts at lane 0
of a new beat and is the output header, the segment's payload and, for PSP, 16
bytes of zero trailer space, ending with ``cry_tlast``.

The output header is the template with these changes. For PSP, template bytes 0
to ``l4 + 7`` are followed by the 16-byte PSP header and then by template bytes
``l4 + 8`` to ``hlen - 1``, so the output header has ``hlen + 16`` bytes and the
TCP header starts at ``t + 16``. Otherwise it has ``hlen`` bytes. Let ``H`` be
the output header length, ``s`` the segment's payload length and ``T`` 16 for
PSP and 0 otherwise.

================= ===================================================================
Field             Value in segment ``i``
================= ===================================================================
IPv4 total length ``H - l3 + s + T``
IPv4 ID           ``(ctx.ipid + i) mod 2^16``
IPv4 checksum     template checksum updated for both fields above (RFC 1624, eqn. 3)
IPv6 payload len  ``H - l3 - 40 + s + T``
UDP length        ``H - l4 + s + T`` (PSP only)
UDP checksum      zero (PSP only)
TCP sequence      ``(seq + i*mss) mod 2^32``, where ``seq`` is the template's
TCP flags         FIN and PSH cleared except in segment ``n-1``, CWR cleared except in segment 0
================= ===================================================================

The RFC 1624 update is ``HC' = ~(~HC + ~m + m')`` in one's complement
arithmetic, applied first for the total length and then for the ID, with ``m``
and ``m'`` the template's and the segment's values. The TCP checksum is left as
in the template, because the crypto engine computes it.

The PSP header holds, in order: next header 6, header extension length 1, a
byte of ``coff`` in bits 5 to 0, a byte of ``pver`` shifted left by 2 with bit 0 set, the
flow's 32-bit SPI, and a 64-bit IV of 16 zero bits followed by
``(ctx.iv + i) mod 2^48``.

Segment metadata
----------------

``cry_tuser`` on a segment's first beat:

=========== ============================================================
Bits        Meaning
=========== ============================================================
[10:0]      Flow
[12:11]     Mode
[13]        First segment of the send
[14]        Last segment of the send
[15]        Retransmission
[29:16]     Segment payload length ``s``
[37:30]     Output header length ``H``
[47:38]     Segment number ``i`` (mod 1024)
[127:48]    Mode fields below, zero for plain TCP
=========== ============================================================

============ ============== ==================================================
Bits         TLS            PSP
============ ============== ==================================================
[63:48]      record length  SPI [79:48]
[78:64]      record offset  IV counter ``(ctx.iv + i) mod 2^48`` [127:80]
[90:79]      key index
[127:91]     record number
============ ============== ==================================================

The TLS fields give the record state at the segment's first payload byte, as
left by every earlier send of the flow, also one whose segments are still in
the engine. The record offset counts from the first byte of the record's 5-byte
header, and the record length is the 16-bit length field of that header. Only
the length bytes that come before the segment's first payload byte are given:
with an offset of 3 or less the length is zero, with an offset of 4 its low
byte is zero. The crypto engine takes the rest from the data.

Flow context
------------

Each flow has a 128-bit context, written by the host and advanced by sends.
Each mode reads the upper bits in its own way, so the sends of a flow between
two host writes of its context must all have the same mode.

=========== ================ ================ ================
Bits        Plain TCP        TLS              PSP
=========== ================ ================ ================
[31:0]      next sequence    next sequence    next sequence
[47:32]     IPv4 ID          IPv4 ID          IPv4 ID
[63:48]     unused           record length    SPI [79:48]
[78:64]     unused           record offset    IV counter [127:80]
[90:79]     unused           key index
[127:91]    unused           record number
=========== ================ ================ ================

A send whose template sequence number equals the context's next sequence is a
new send. Any other is a retransmission. A send sees the context as left by
every send of its flow that was admitted before it and by every host write to
that flow that completed before it was admitted.

A new send advances the context: next sequence by ``plen``, the IPv4 ID by
``n`` (for IPv6 sends too), the IV counter of a PSP send by ``n``, and for TLS
the record state to that after the send's last byte. A retransmission advances
only the IPv4 ID and, for PSP, the IV counter, by ``n``. Other fields and bits
stay as they were. A send that is dropped changes no context.

TLS record tracking
-------------------

The payload of a flow's new sends forms one stream of TLS records, each a
5-byte header, whose bytes 3 and 4 hold the length ``L``, and ``L`` more bytes.
At a payload byte with record offset ``o``, record length ``L`` and record
number ``r``, the next byte has offset ``o + 1``, unless ``o + 1`` is
``L + 5``, in which case it starts record ``r + 1`` at offset 0. Bytes 3 and 4
set the high and low byte of the length as they pass, and nothing else
changes it, so the length of a record that straddles sends or segments is
carried in the context, and a record with ``L`` of 0 ends at offset 4. The
record offset and the stored length are 15 bits wide, so records must be
shorter than 32,768 bytes.

A new TLS send writes a resync entry for every record whose length byte (offset
4) it carries. The entry goes to set ``flow[7:0]`` and way ``r mod 4``:

=========== =======================================================
Bits        Resync entry
=========== =======================================================
[0]         valid
[3:1]       ``flow[10:8]``
[35:4]      sequence number of the record's first header byte (that
            of its offset-4 byte less 4)
[50:36]     ``L`` (15 bits)
[63:51]     ``r mod 2^13``
=========== =======================================================

A TLS retransmission with sequence ``q`` looks up set ``flow[7:0]``. Way ``w``
hits when it is valid, its flow bits match and ``(q - start) mod 2^32`` is
below ``L + 5``. The lowest hitting way gives offset ``o = q - start``, length
``L`` and record number ``ctx.r - ((ctx.r - rlow) mod 2^13)``, where ``ctx`` is
the flow's context as the send sees it. From there the retransmission is
tracked like a new send, writes no entries and leaves the record state in the
context alone. A miss drops the send and returns a completion with status 1. A
lookup sees every entry written by sends admitted before it. Host writes to
the table take effect for sends admitted after the write completes, and
Registers gives their order against the writes of sends already in flight.

Completions
-----------

A send returns one completion when it is dropped, or when ``creq`` is set.

=========== ====================================================
Bits        Meaning
=========== ====================================================
[15:0]      tag
[26:16]     flow
[28:27]     status: 0 sent, 1 resync miss, 2 context invalid, 3 descriptor invalid
[60:29]     template sequence number (zero for status 3)
=========== ====================================================

Completions leave in the order in which their sends arrived. The completion
port follows the stream rules: ``cpl_data`` holds while ``cpl_valid`` is high
and ``cpl_ready`` is low. A send is admitted
only while the completion queue can take its completion, so a stalled
``cpl_ready`` stops admission and never the segment stream.

Ordering and rates
------------------

Segments leave in the order of their sends' arrival. With ``cry_tready`` high,
a send's first output beat comes at most 14 clock cycles after its first input
beat (but see the TLS sends below), counted from the edge that takes the send's
first beat to the edge that transfers its first output beat. A 65,536-byte PSP
send in 1,448-byte segments (IPv4, TCP with timestamps) leaves its last beat at
most 1,160 cycles after its first beat is taken.
``dma_tready`` is low before a send's first beat until the engine can meet this
bound for it. When the source pauses after a send's first beat, a send whose
sequence number is not in that beat waits for its second beat, because the
first output beat needs that number (see the specification's Pipeline
section).

With ``cry_tready`` high and the DMA source keeping up, the engine delivers one
beat per cycle once a send's output has started. A send with a template over 64
bytes whose second beat is late can deliver its first output beat before that
beat is taken, and its output then pauses until the beat is in. Between sends,
the rate is limited by the context banks (bank ``flow mod 8``), each of which
has a single port. Every send needs one
read and one write of its flow's bank, except that a send whose flow still has
a pending send shares them with it. N such sends in one bank therefore take at
least about 2N cycles, and their last output beat comes at least
2N - (4 + ``SEND_SLOTS``) cycles after the first beat is taken. A stream of
one-beat sends runs at one per cycle when no two sends of different flows that
follow each other use the same bank. Two-beat sends alone in one bank keep one
beat per cycle, one-beat and two-beat sends in turn in one bank give 3 beats in
4 cycles, and one-beat sends in one bank give one beat in 2 cycles. This is a
deviation from one beat per cycle for every stream, and the single-port banks
that hold all 2,048 contexts cannot remove it. The Flow-context pipeline
section of the specification gives the measured figures. The stream can also
pause while a host memory access is open (see Registers). A TLS send whose beat
holds more than one record boundary stalls the stream for one cycle per extra
boundary. A one-beat TLS send holds ``dma_tready`` low for the cycle after its
beat, so one-beat TLS sends back to back are taken every other cycle (open).

Two kinds of traffic fall below one beat per cycle for reasons other than
those above, and are open. One-segment TLS sends of new flows back to back,
inside records whose bodies hold zeros, give 40 and 75 output beats per 100
cycles for sends of 2 and 3 beats, and 88 and 91 when the bodies hold values
below 61, although no beat holds more than one record boundary
(``tls_plain_rate`` in ``make bench-misses``). Sends of 4, 8 and 16 beats lose
up to 6 cycles before the next send behind each send in which a record starts,
when its plaintext holds zeros, values below 61 or copies of a short record
header, unless the record start's length bytes lie at least eight words before
the send's last word. In streams of 48 sends of new flows placed anywhere in
records of 1,000 bytes or more, they give 91.4 to 100, 95.3 to 100 and 98.0 to
100 output beats per 100 cycles (``tls_plain_zeros``, ``tls_plain_small`` and
``tls_plain_headers``). A one-beat plain send behind a TLS send of three
segments with random bodies can lose two cycles (``tls_plain_pairs``). A TLS
send with a 128-byte template, right behind a one-segment TLS send with no
backlog, can follow an idle output cycle (``long_seq_set``,
``long_seq_end``), and trial traffic showed idle cycles of other causes ahead
of a few TLS sends right behind a TLS send. Until these are mended, the rates
and limits above do not hold for such streams.

A TLS send that does not continue the sequence of the newest send of its flow,
a retransmission or the first send of a flow whose last send the engine no
longer holds (after a host access to its context, or once the engine has reused
that send's place), must see the resync entries of every send before it. It
waits while an earlier TLS send of its resync set (``flow mod 256``) that may
write resync entries is still in the record tracker, however long ago that send
was taken, and its first beat then comes one cycle later than the bound above
for each record-boundary stall of the sends it waits for. This misses the
required fixed bound of 14 cycles and is open.

Registers
---------

The AHB-Lite port takes word accesses only (``ahb_hsize`` 2, address bits
[1:0] zero). A transfer is taken where ``ahb_htrans[1]`` is high: SEQ and
NONSEQ are served alike, and IDLE and BUSY are not transfers, so
``ahb_htrans[0]`` is not read. Any other access, an unmapped address, and an access to a core
register while the core is in reset complete with a two-cycle ERROR response.
An access answered with ERROR has no effect, except one that a core reset cuts
off (see Resets). Writes to read-only registers are ignored. Fabric registers
answer with no wait state. Core registers are reached through the clock-domain
crossing and answer after some wait states.

====== ============ ====== ====== ==================================================
Offset Name         Domain Access Description
====== ============ ====== ====== ==================================================
0x000  ID           fabric RO     0x54534F01
0x004  STATUS       fabric RO     [0] core in reset
0x010  CTRL         core   RW     [0] context valid, cleared by core reset
0x014  SENDS        core   RO     sends taken, dropped ones included, wraps
0x018  SEGMENTS     core   RO     segments delivered, wraps
0x01C  DROPS        core   RO     sends dropped, wraps
0x100  CTX_DATA0    core   RW     context bits [31:0]
0x104  CTX_DATA1    core   RW     context bits [63:32]
0x108  CTX_DATA2    core   RW     context bits [95:64]
0x10C  CTX_DATA3    core   RW     context bits [127:96]
0x110  CTX_CMD      core   WO     [10:0] flow, [31] 1 write, 0 read
0x200  RS_DATA0     core   RW     resync entry bits [31:0]
0x204  RS_DATA1     core   RW     resync entry bits [63:32]
0x210  RS_CMD       core   WO     [7:0] set, [9:8] way, [31] 1 write, 0 read
====== ============ ====== ====== ==================================================

A read of CTX_CMD or RS_CMD returns zero. Bits that the table does not list
read as zero and ignore writes.

A write to CTX_CMD copies the four data registers into flow ``flow``'s context,
or reads that context into them. Either way the engine first stops admitting
sends of that flow and waits, with its context write-backs still running, until
no send of the flow is in flight and none of its write-backs is queued. It then
holds the write-backs, makes the one 128-bit access, and the AHB write
completes after that. The access is made at most 14 core cycles after the
flow's last admitted send is final. A send is final once its last beat is
taken, the engine has cut its last segment and, for TLS, the record tracker has
passed it. While ``cry_tready`` holds a flow's segments back, a context access
of that flow therefore waits, with its AHB transfer. A context update takes
effect as a whole, between two sends of the flow. A context write replaces the
IV counter, so the host must give a PSP flow a new SPI with every context
write, or an IV counter beyond every IV that the flow has used.
RS_CMD works the same way on one resync entry, without waiting for sends. Host
accesses to the memories give way only to the reads of sends, and the engine's
own writes to that memory wait until the access is made. An RS_CMD access to an
entry that a send in flight still writes can be made before or after that
send's write. While a context access is open, the engine
takes a send's first beat at most every other cycle. Once an access has lost
two cycles, admission of new sends stops until it is made, so it is made within
three cycles once it may go ahead, and the send stream can pause for up to
eight cycles.

Resets
------

``rst_n`` resets the whole core domain, including the ends of both streams and
the completion port. From its assertion until one cycle after its release has
passed the two-stage synchronizer, ``dma_tready``, ``cry_tvalid`` and
``cpl_valid`` are low. Sends and segments in flight are lost, the counters
clear, and CTRL's context valid bit clears. Memory contents are kept, but
context write-backs still queued are lost, so a stored context can lack the
updates of any send taken before the reset, also of a send whose segments and
completion were already delivered. The host therefore rebuilds the contexts
from its own records and gives every PSP flow a new SPI. While the
bit is clear every send is consumed without output and returns a completion
with status 2, so that an IV counter advanced only by a lost send is never used
again. The host sets the bit once it has rewritten the contexts. The data registers
of CTX and RS clear as well.

``STATUS[0]`` reads 1, and core registers answer ERROR, for every access whose
address phase comes three fabric cycles or more after ``rst_n`` is asserted.
The core holds its reset indication for 16 core cycles after the release, so
that the fabric side sees even a short reset pulse, and ``STATUS[0]`` falls
about three fabric cycles after that. Only then are core registers served
again. An access that a core reset cuts off may already have taken effect in
the core and still end with ERROR.

``ahb_hresetn`` resets the fabric domain only, and the core keeps running. The
first access after its release is served. A core register access that the core
had already started still takes effect in the core, its response is discarded,
and the next access is served only after it has finished. The fabric side
also waits seven fabric cycles after the release before it starts a core
access.

In shift mode (``scan_en`` high) both resets are held inactive.
