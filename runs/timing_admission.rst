Timing of the admission logic (runs 25 to 30)
=============================================

Run 25 is ``make signoff`` with six threads on a clean clone of commit
8f7bc54, the first layout of the RTL frozen at d229eb4. It stopped in detailed
routing, before sign-off started. The RTL that added the record tracker's
hand-off to the next send, the context write-back queue and the host access
rule had been simulated but not laid out, and the admission logic of the
ingress parser had grown well past one cycle. Run 24, on the RTL before those
changes, had met 0.94 ns with +0.6 ps at global route.

Run 25
------

=================================== ============ ========== =========
Stage (0.94 ns, slow corner)        Worst slack  TNS        Endpoints
=================================== ============ ========== =========
Placement, before repair            -455.3 ps    -56,532 ps 886
Placement, after repair             -252.7 ps    -9,384 ps  90
Clock tree, after repair            -292.3 ps    -11,718 ps 112
Global route, after repair          -297.9 ps    -10,985 ps 172
=================================== ============ ========== =========

The worst paths at placement, with wires estimated from the placement::

    dma_tuser[13] (input)               -> u_front.u_ingress.ready_q          -248.2 ps
    u_front.u_ingress.last_count[0]     -> u_front.u_ingress.ready_q          -185.0 ps
    u_front.u_resync.lookup_set_q[3]    -> u_front.u_resync.hit_number[1]     -119.3 ps
    u_front.e3_base[26]                 -> u_front.u_ingress.ahead[0]         -100.6 ps

From the DMA port, the descriptor went through the resync check (flow compare
with every slot, the sequence number's window select and compare) into the
port hold and ``ready_q``, and the beat's short-record count went into the send
counts and the stall sum. The DMA inputs arrive 329 ps after the edge, and
these paths needed about 790 ps after them. From registers, the stall sum's
adds went into the admission compares that the comments described as coming
from registers.

The global route overflowed by 3,285 tracks, and the repairs at global route
resized 9,486 cells and added 1,052 buffers. Detailed routing left 240
violations after four rounds, with unrouted nets, and the run stopped there.

Ingress retiming (3846f08)
--------------------------

The ingress admission was retimed without changing a cycle at the ports. The
backlog register ``ahead`` is gone, and the backlog's sums are formed with and
without a send started now, as carry-save steps and a prefix adder. A beat's
short-record count is made from the input register in the cycle after it is
taken, and only the last beat of a send is also counted on the port. Each
admission case is formed for every count of the held beat and selected late.
The resync check of a first beat compares bytes 38, 42 and 46 only, where a
template of 64 bytes or less has its sequence number.

All twelve bench runs, the two probes and the six rate runs (6, 8 and 12 send
slots) gave the same trace of ``dma_tready`` and every output, cycle by cycle,
on the RTL of d229eb4 and on the retimed one. The trace comparison was seen to
differ on three deliberately broken versions. Synthesis gives 107,003 cells.

============================================ ============ ==============
Path at placement (0.94 ns)                  d229eb4      3846f08
============================================ ============ ==============
``dma_tuser`` to ``ready_q``                 -248.2 ps    -0.2 ps
``dma_tdata`` to ``ready_q``                 -212.6 ps    -12.9 ps
``last_count[0]`` to ``ready_q``             -185.0 ps    -1.1 ps
``last_dirty``                               -208.5 ps    +81.4 ps
``resync_wait``                              -172.8 ps    +8.0 ps
``e3_base`` to ``ahead`` (now ``committed``) -100.6 ps    -15.7 ps
============================================ ============ ==============

Run 26
------

Run 26 is the layout of 3846f08's RTL on the flow of 8f7bc54, built with
``make routed-reports`` in a scratch clone with six threads.

=================================== ============ ========== =========
Stage (0.94 ns, slow corner)        Worst slack  TNS        Endpoints
=================================== ============ ========== =========
Placement, after repair             -27.9 ps     -113 ps    17
Clock tree, after repair            -41.0 ps     -199 ps    20
Global route, after repair          -75.1 ps     -1,533 ps  90
=================================== ============ ========== =========

The worst path at global route still ends at ``ready_q``. It starts at
``u_front.u_ingress.in_valid``, and its clock arrives 53 ps later than that of
``ready_q``. Global route overflowed by 4,453 tracks (run 24 had 4,263 and
routed clean), and detailed routing left 313 violations after four rounds,
again with unrouted nets. Most of them lie at x 345 to 385 um and y 70 to
105 um, in the channel between header banks 0 and 2 (x 333 to 369 um above
y 92 um) and south of it, where 4,589 cells of the payload queue, the payload
rotator and the ingress parser stand. They are on M4, M2 and M6 most. The
same place was the global route's tightest area in runs 14 and 16
(``layout_pin_access.rst``).

Resync retiming and run 27 (d331222)
------------------------------------

The resync table now registers each way's chosen entry (the bank's read data
or the newest write to that way still queued) and the lookup key in stage 2,
and compares and picks the first hitting way from those registers in stage 3.
The result reaches its only reader, stage 4 of the front end, in the same
cycle as before, so the ports see no change: the traces of all bench, probe
and rate runs were identical before and after, and a unit simulation of 3
million random cycles matched the old unit's result delayed by one cycle. The
change adds 292 registers. At placement the unit's worst path went from
-119.3 ps to +52.9 ps (``hit_length[3]``).

Run 27 is the layout of d331222, built as run 26 was, with eight threads.
Synthesis gives 106,016 cells, 32,623 of them registers.

=================================== ============ ========== =========
Stage (0.94 ns, slow corner)        Worst slack  TNS        Endpoints
=================================== ============ ========== =========
Placement, after repair             -58.1 ps     -761 ps    45
Clock tree, after repair            -58.5 ps     -399 ps    34
Global route, after repair          -121.8 ps    -3,651 ps  115
=================================== ============ ========== =========

No resync path is among the failing ends, and the worst end is again
``ready_q`` of the ingress parser. Runs 26 and 27 differ by 47 ps there,
although the ingress RTL is the same, which shows how far a different
placement moves this path. The global route overflowed by 4,565 tracks, and
detailed routing left 316 violations after four rounds, 94 of them at x 350 to
375 um and y 75 to 125 um.

A trial that took the late inputs off the backlog (the cutter's count from a
register, the refund split into its registered beats and a late drop bit, and
the backlog sums formed for each value of that bit) kept every port trace, but
placed worse: the worst end went from -45.3 ps to -136.0 ps, since the sums
themselves then set the path, at about 985 ps. It was not kept.

Second retiming and the fixed faults (runs 29 and 30)
-----------------------------------------------------

Run 28D showed that the floorplan, not the RTL, had cost most of the timing at
global route. The remaining ends at placement were still in the ingress parser
(``ready_q`` at -45.3 ps from the DMA inputs, ``cur_beats`` at -34.6 ps,
``held_payload`` at -25.2 ps), the tracker (``loaded_single`` at -36.3 ps,
``record_next`` at -15.0 ps) and the patcher (``ip_length_q`` at -12.5 ps).
Each was retimed without a change of any cycle at the ports:

- The cutter's count of added beats and the front end's refund now leave
  registers. The refund is a one-bit flag with its beats on a port of their
  own, and the committed and drain sums are formed for every value of the late
  bits and selected last. The fit of a send against the threshold compares the
  stall total with each possible room, and the low backlog picks one.
- ``cur_beats`` selects one of seven precomputed high parts by the carry of a
  9-bit low sum, and ``held_payload`` no longer depends on ``dma_tlast``.
- The tracker compares flows against the send at the head one cycle early for
  each way the head can change, and its end-of-send flag is nine registers of
  lane groups in place of one wide compare.
- The patcher's length sums add a constant per header layout to the low byte
  and select the high byte by the low carry.

The port traces of every bench run, the probes and the rate runs at 8 and 12
slots were equal cycle by cycle before and after each change. A copy with one
bit broken was seen to differ each time. At placement the ingress change alone
took the worst end of the block from -45.3 ps to -3.8 ps, and the tracker and
patcher change alone took the tracker's worst end from -36.3 ps to +15.2 ps and
every patcher end to +42 ps or better.

Two faults that the bench found were fixed in the same RTL. The payload path
offered the tracker the word one past the one it took last, which could be a
plain send's word (case ``tls_mixed``), and now offers the oldest TLS word not
yet taken, from two registers. The resync write queue wrote one entry in each
cycle without a lookup, fewer than back-to-back TLS sends make (case
``resync_fill``), and now writes the oldest entry of every way in such a cycle
(specification, Resync table). Apart from those two cases, the fixes keep
every port trace, except that in ``+test=tls`` and ``+test=tls_follow``
``dma_tready`` rises a few cycles earlier in cycles without a beat, since the
queue empties sooner.

Run 29 is the layout of that RTL with run 28D's floorplan, with four threads.
Synthesis gives 113,754 cells, 32,993 of them registers (4,900 more cells than
d331222, most in the resync write queue):

=================================== ============ ========== =========
Stage (0.94 ns, slow corner)        Worst slack  TNS        Endpoints
=================================== ============ ========== =========
Placement, after repair             -4.9 ps      -4.9 ps    1
Clock tree, after repair            +3.2 ps      0          0
Global route, after repair          +4.0 ps      0          0
Routed, extracted (tso_impl.sdc)    +21.8 ps     0          0
Routed, extracted (tso_func.sdc)    +50.3 ps     0          0
=================================== ============ ========== =========

Hold on extracted wires is +12.0 ps at the slow corner and +5.8 ps at the fast
one. The global route overflows by 1,744 tracks, and the detailed router leaves
no fault. 11.5% of the 138,982 routed cells are SLVT.

An earlier layout of the ingress change and the word-select fix alone, on the
same floorplan, read -0.9 ps at global route but stopped in detailed routing
with 340 faults, 107 of them at x 400 to 425 um and y 75 to 100 um, the lower
corner of header bank 2's pin edge. The same floorplan routed clean in runs
28D and 29, so the pin edge of that bank has little room to spare.

Run 30 is run 29's RTL with the port nets held from global placement on
(``flow/after_global_place.tcl``). Run 28's sign-off failed its electrical
check on ``dma_tvalid``, whose buffer the placement's repair had folded into an
AND gate (``signoff_run28.rst``). The repair may size a port's buffer but no
longer rebuild the net between the port and its buffer. In run 30 every port
but the unused ones drives a single buffer or inverter:

=================================== ============ ========== =========
Stage (0.94 ns, slow corner)        Worst slack  TNS        Endpoints
=================================== ============ ========== =========
Placement, after repair             -0.0 ps      -0.0 ps    1
Clock tree, after repair            +1.9 ps      0          0
Global route, after repair          +0.1 ps      0          0
Routed, extracted (tso_impl.sdc)    +23.1 ps     0          0
Routed, extracted (tso_func.sdc)    +47.9 ps     0          0
=================================== ============ ========== =========

Hold on extracted wires is +24.2 ps at the slow corner and +4.6 ps at the fast
one under ``tso_impl.sdc`` (+7.4 ps under ``tso_func.sdc``). The global route
overflows by 2,711 tracks, the detailed router leaves no fault, and 12.0% of
the 140,314 routed cells are SLVT.

Open
----

Runs 28D, 29 and 30 meet 0.94 ns on extracted wires, with +7.0, +21.8 and
+23.1 ps.
Placements that differ only slightly still move single paths by 30 to 50 ps,
and one layout of an intermediate RTL failed detailed routing at header bank
2's pin edge, so the margin of any one layout is small. Run 28D's layout
(RTL of d331222) is the one that ``make signoff`` judged as run 28. The RTL
of runs 29 and 30 has not been signed off.
