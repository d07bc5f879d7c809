Sign-off run 55: the freeze of 4fe5bcc
======================================

Run 45 left the clock-raise revision 9.6 ps short of 0.94 ns on the DMA
port's path through the record count of the beat on the port into admission's
ready register, and one port register 31.2 ps after the mean clock arrival,
over the specification's 30 ps. The freeze of 4fe5bcc takes three changes for
them:

- the ingress forms the same functions with the port's data last
  (e41665d): the count picks one of four readies in the last and-or level,
  the sequence compare that frees a later starting beat from its resync wait
  joins there too, each port offset of a long template's sequence number is
  compared with every slot before the offset selects, and the shortest
  template of each header layout is a constant compare. The ingress before
  and after was proven equal at every register and output by induction;
- after the clock tree is built, admission's ready register is clocked late
  from a nearby leaf before a buffer is tried, and port registers clocked
  more than 18 ps after the mean are moved to a nearby leaf clocked 2 to
  16 ps after it (232985a);
- the ECO rounds and the routed reports read the constraints again once the
  wires are extracted, so that the port budgets count from a register that
  is at the mean on those wires (4fe5bcc).

Trial layouts
-------------

Runs 46 to 54 are layouts with eight threads a tool (seven for runs 47 and
48, which ran side by side) in reused build folders. The figures are setup
at the slow corner at 0.94 ns on extracted wires, as ECO round 1 found it
before and after its repair, and for runs 50, 53 and 54 also the routed
reports at 0.98 ns and the own clock check. Up to run 52 the ECO read the
constraints before the wires were extracted, so its reference register could
sit away from the mean; the figures of those runs carry that error (on run
52, -16.2 ps after round 1 was -11.9 ps with the register found on the
extracted wires).

=== ========================================== ========== ========== ========== ============
Run RTL and flow                               0.94 before 0.94 after 0.98       Clock check
=== ========================================== ========== ========== ========== ============
46  count picked last; late port registers     -52.0 ps   -47.1 ps
    over 20 ps moved a level up (5)
47  as 46, with run 45's hook                  -54.5 ps   -45.0 ps
48  875408c; registers over 20 ps moved a      -29.7 ps   -11.0 ps
    level up (34)
49  46 with constant and per-offset compares,  -35.8 ps   -14.7 ps
    ready_q's skew from a leaf, over 26 ps up
50  49 with the freeing compare last           +22.6 ps   nothing    +52.2 ps   31.8 ps, fails
51  50, over 20 ps moved a level up (59)       -62.5 ps
52  50, over 22 ps to a leaf within 12 ps of   -23.4 ps   -16.2 ps
    the mean, else a level up
53  50, over 18 ps to a leaf 2 to 16 ps late,  -1.5 ps    +4.4 ps    +17.3 ps   24.3 ps, passes
    constraints read again after extraction
54  53 with the admission's clear in its own   -61.0 ps   -52.3 ps   -36.2 ps
    cycle (candidate, below)
=== ========================================== ========== ========== ========== ============

Run 46 took the count's pick alone. Its first tree clocked ``ready_q`` 7.8 ps
after the mean, where each buffer would have taken it past 26 ps, so it got
no useful skew, and the worst path moved to the sequence compare of a long
template's second beat, through the multiplexer of the port's word, into
``ready_q`` and ``start_new``. Run 47 (the same RTL with run 45's hook) and run
48 (875408c with the registers moved) separate the two changes: the RTL's
layout was as poor with the old hook, and the moves alone left 875408c's
layout as run 45 left it. Run 49 added the constant and per-offset compares
and the leaf search for ``ready_q``, and run 50 the freeing compare in the last
level; its layout met 0.94 ns before any ECO, and the own clock check found
``u_front.u_ingress.cur_desc[72]`` 31.8 ps after the mean on its extracted
wires. Runs 51 and 52 moved the late port registers a level up, which clocked
them about 35 ps earlier and cost the DMA paths into them (``start_new``,
``start_continues``, ``u_cpl.head_q``, ``in_data``, ``cur_desc``) up to 60 ps.
Run 53 moved them to leaves 2 to 16 ps after the mean instead (73 moved, 32
left where no nearby leaf served), and read the constraints again after the
extraction in the ECO rounds and the routed reports.

Run 54 took the candidate mend of the admission's clear at decode
(``admission_clear_at_decode.patch``, below) on top of run 53. Its layout
missed 0.98 ns by 36.2 ps and 0.94 ns by 61.0 ps, on the sequence compare of a
long template's second beat into ``start_new`` and on DMA paths into
``ready_q`` and the resync hit registers, and ECO round 1 resized 23 cells and
reached -52.3 ps. The same round with the router's weight of area against
period raised from 1.2 to 20 gave the same 23 cells and -52.2 ps, so the weight
is not what stopped it, and it stays at the default. The layout differs from
run 53's from synthesis on, and the mend is kept out of this freeze.

Candidate mend for ``tls_plain_rate``
-------------------------------------

A new TLS send that the context bank word clears at decode (``ctx_clear``)
leaves the stall sum, and drops its seven-count hold (``tls_dirty``), only at
the edge after the clear, so admission of the send behind it waits one cycle
longer than the clear allows. The candidate registers, at decode, the stall
sum and the dirty flags without the send in decode, and admission uses them in
the cycle in which ``ctx_clear`` is high. It adds the bench run
``tls_two_beat_rate`` (48 two-beat TLS sends of new flows, each second beat
with two possible short headers and no record boundary): 80 output beats per
100 cycles on 378c369, 100 with the mend. ``tls_plain_rate`` goes from 40 to 50
for two-beat sends of zero bodies and from 88 to 94 for small values, and
stays at 75 and 91 for three-beat sends. On 378c369 with the mend, ``make
model-test``, ``make bench-probes``, ``make bench-rates``, ``make xcheck`` and
``make bench-signoff`` passed; the merged ingress was proven equal to the
candidate's at every register and output, and ``make bench-probes``, ``make
bench-rates`` and ``make xcheck`` passed on the merge. The patch,
``runs/admission_clear_at_decode.patch``, was written by ``git format-patch``
from the candidate's commit and applies to 4fe5bcc with ``git am``. Two-beat
sends decide the next send's admission before the bank is read and three-beat
sends while it is read, so neither can reach 100 from the registered clear.

Run 55: base verdict
--------------------

Run 55 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of 4fe5bcc, in a build folder of its own. Its final DEF is run
53's, byte for byte. The layout took about ten minutes and the base's
sign-off 4,837 s::

    PASS  slack        39 of 39 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 2697 s
    PASS  mutants      2 of 2 items passed, 2832 s
    PASS  sdc          21 of 21 items passed, 4837 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +26.1    +11.9
func   TT     +153.1   +12.8
func   FF     +217.5   +5.8
shift  SS     +5,848.9 +11.9
shift  TT     +6,134.2 +12.8
shift  FF     +6,295.1 +5.8
====== ====== ======== =======

The worst setup path runs from ``cpl_ready`` into ``u_cpl.head_q[51]``, and the
worst hold path ends in ``u_front.u_slot.slot_seq[29]`` at its scan input.
Synthesis gave 114,542 cells by sign-off's count, and the layout 141,708
(11.7% SLVT, 62.0% utilization). The global route ended at an overflow of
2,826 tracks by the router's final figure and 2,711 in its congestion report,
most of it at the north edge near x = 215 to 230 um, at the pin edges of the
northern memories and between memories of the south row near x = 330 and
410 um, and the detailed router left no fault. Power on the workload was
166.3 mW (116.9 mW in the memories), static IR drop 1.99% on the worse rail,
and line and branch coverage 98.3% and 98.6%. The mutant draw caught 29 of
30, and 16 of 20 in control, with run 45's survivors (``mutants.rst``).

Own checks
----------

The four-state check of the final netlist passed (600 core and 293 fabric
cycles), as did that of the synthesized netlist in the flow of ``make test``.
The scan check passed all 16 chains (33,159 flops) as traced and in the shift
simulation, the floorplan check passed, and utilization (62.0%) and the SLVT
share (11.7%) are inside their limits. The clock check, on sign-off's
``parasitics/SS.spef``, passed::

    clk slow registers 33091 insertion 306.2 to 366.0 ps (mean 334.2) skew 59.8 ps port registers 1677 within 22.7 ps of the mean

Sign-off's measure, midway between early and late arrivals, puts the port
registers within 23.2 ps of the mean. The clock check was seen to fail on run
50's layout (31.8 ps, above).

ECO revision
------------

Make went on with the ECO's rounds on the routed base. Round 1, at 0.94 ns,
resized one cell and routed two nets again, and round 2, in shift mode, found
nothing to fix::

    eco: before slow setup -1.5 ps (tns -1.5) hold 12.3 ps (tns 0.0)
    eco: cells added 0 removed 0 resized 1 moved 0
    slow  setup_worst_ps 4.4 setup_tns_ps 0.0 hold_worst_ps 12.3 hold_tns_ps 0.0
    instances 141732 in the base: 0 added, 0 removed, 1 resized, 0 moved; 1 touched (0.00%), limit 5%

Each round's netlist was proven equivalent to the RTL, and the ECO check found
every memory and supply shape below M8 as in the base.

The revision's sign-off on 4fe5bcc met every timing limit, but its slack check
failed on the open items, since the row ``tso_eco:slack`` of run 45 still
stood and nothing failed under it::

    FAIL  slack        39 of 40 items passed, 1106 s
            fail pending/*: nothing fails under the pending row tso_eco:slack: remove the row

Every check that had finished by then passed (lock, design, size, bench,
structure, placement, grid, coverage, crossings, equiv, frozen, lvs,
electrical, parasitics, corners, rtl, gatesim, power, macros, ir, routing).
The run was stopped there, the row and the own clock check's row were dropped
from ``signoff/pending`` (f13cb65), and ``make eco-signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` ran again in the same clone on f13cb65, whose other
files are those of 4fe5bcc:

    PASS  frozen       10 of 10 items passed, 518 s
    PASS  slack        39 of 39 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 2549 s
    PASS  mutants      2 of 2 items passed, 2653 s
    PASS  sdc          21 of 21 items passed, 4408 s
    SIGNOFF PASS tso_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +14.5    +11.9
func   TT     +137.6   +12.8
func   FF     +200.7   +5.8
shift  SS     +5,848.9 +11.9
shift  TT     +6,134.2 +12.8
shift  FF     +6,295.1 +5.8
====== ====== ======== =======

The worst setup path at 0.94 ns runs from ``cpl_ready`` into
``u_cpl.head_q[51]``. Power on the workload at 0.94 ns was 172.1 mW (120.7 mW
in the memories), and static IR drop 2.06% on the worse rail. The ECO check
after the run found every memory and supply shape in place, one instance
touched and 11.75% SLVT. The hand-off views of both revisions were built from
run 55's databases and checked (``make handoff``), and a CI trial of f13cb65
with an empty home folder passed in 1,412 s on six cores beside the sign-off.
