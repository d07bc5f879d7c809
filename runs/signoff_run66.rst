Sign-off run 66: the freeze of 9ababb3
======================================

The freeze of 9ababb3 takes one RTL change over 0588554. A TLS send whose
sequence number lies in its second beat (IPv6 with VLAN tags) starts decode
from its first beat, as other such sends did, and when its resync set has a
send that may still write entries it is checked as the number arrives and
waits in decode if it must (``long_seq_tls.rst``). The ECO's round 1 now
repairs setup below a margin of 5 ps (d643b2b). A second change, in which
admission takes the clear at decode from the context bank's output, was laid
out with it and missed 0.98 ns by 28.6 ps, so it is kept out
(``tls_plain_rate.rst``).

Trial layouts
-------------

Runs 61 to 65 ran on a replaced machine with eight threads a tool, each in a
build folder of its own. Run 61 laid out 2812845 again and gave run 58's DEF
and figures, so the flow repeats on the new machine. Run 62 laid out run 60's
candidate again with run 60's figures. Figures are the router's, slow corner,
extracted wires:

=== ======================================== =========== =========== =========== ============
Run RTL                                      0.98 ns     0.94 ns     0.94 ns     Overflow
                                             routed      before ECO  after ECO   (tracks)
=== ======================================== =========== =========== =========== ============
61  0588554 (2812845)                        +42.1 ps    +7.3 ps     +7.3 ps     2,839
62  run 60's candidate                       +17.6 ps    -1.2 ps     +0.2 ps     2,208
63  0588554 with the admission clear         +21.3 ps    -13.6 ps    +5.2 ps     2,723
64  9ababb3 with the admission clear         -28.6 ps    -56.9 ps    -28.4 ps    1,937
65  9ababb3                                  not read    +3.1 ps     +4.2 ps     3,528
=== ======================================== =========== =========== =========== ============

Run 63's round 1 first ran with no setup margin. Its repair stopped 0.016 ps
short by its own estimate of the wires and left -0.0 ps on the extracted
wires. With a margin of 5 ps it resized 33 cells and reached +5.2 ps, so the
margin went into ``eco/round_1.tcl``. On run 58's layout, at +7.3 ps, the
margin changes nothing. Run 65 was stopped during the proof of its ECO
round 1, and its base DEF is run 66's byte for byte.

Run 66
------

Run 66 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of 9ababb3, in a build folder of its own::

    PASS  mutants      2 of 2 items passed, 3226 s
    PASS  sdc          21 of 21 items passed, 5764 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO rounds then ran as in run 65, with the same DEF byte for byte. Round
1 found setup +3.1 ps and hold +6.7 ps at 0.94 ns on the router's wires. Its
setup repair, aiming at the 5 ps margin, changed no cell, and its hold repair
inserted 16 buffers and resized 2 cells, after which the router read setup
+4.2 ps and hold +10.1 ps. Round 2 found nothing in shift mode, and eqcheck
proved both rounds' netlists equal to the RTL. The whole sign-off of
``tso_eco`` passed lock, design, size, bench, structure, coverage, placement,
grid, crossings and equiv, and was then killed by the kernel's out-of-memory
killer (14.6 GB resident), while the hand-off views and an ECO layout of run
65 and a trial layout were built beside it::

    PASS  equiv        6 of 6 items passed, 406 s
    /bin/bash: line 2: 23053 Killed                  signoff run signoff/tso_eco.toml -j 8 --record --out build/signoff/eco_full

``tso_eco`` is therefore not signed off. The run was not repeated, since it
takes about 95 minutes. The command's frozen, parasitics, slack and corners
checks were run alone on the revision (``signoff run signoff/tso_eco.toml
--only lock,design,frozen,parasitics,slack,corners -j 8``), and passed::

    PASS  frozen       10 of 10 items passed, 285 s
    PASS  slack        39 of 39 items passed, 1118 s
    PASS  corners      11 of 11 items passed, 1118 s
    SIGNOFF PARTIAL tso_eco (not signed off): 6 passed

The frozen check found no change of ports, logic, pins, pin order, outline,
clock tree or the M8, M9, V7 and V8 layers.

Slack in ps, base and ECO revision:

====== ====== ============ =========== ============ ===========
Mode   Corner Setup, base  Hold, base  Setup, ECO   Hold, ECO
====== ====== ============ =========== ============ ===========
func   SS     +28.3        +19.9        +4.1        +19.9
func   TT     +160.3       +10.3        +140.7      +14.3
func   FF     +221.8       +6.7         +203.0      +7.8
shift  SS     +5,744.0     +19.9        +5,744.0    +19.9
shift  TT     +6,057.6     +10.3        +6,057.6    +14.3
shift  FF     +6,230.9     +6.7         +6,230.9    +7.8
====== ====== ============ =========== ============ ===========

The base's worst setup path at the slow corner runs from ``dma_tuser[23]``
into admission's ``ready_q``, and at the fast corner from ``cpl_ready`` into
``u_cpl.claimed_q[3]``. Its worst hold at the fast corner ends at a scan input
of the decode template register (``u_front.u_ingress.d_template[450]/SI``).
The ECO revision's worst setup path at the slow corner is the same, and its
worst hold at the fast corner runs from ``scan_in[13]`` to
``u_front.u_ingress.d_template[980]/SI``. The ECO figures come from the
checks run alone.

Synthesis gave 121,532 cells by sign-off's count (117,805 for 0588554), 34,745
of them registers, and the layout 151,067 logic cells at 63.9% utilization
with 12.6% SLVT. The global route ended at an overflow of 3,528 tracks by the
router's final figure and 3,300 in its congestion report, most of it at the
north edge near x = 215 to 230 um and 145 to 165 um, at the pin edges of the
northern memories near x = 410 um and between memories of the south row near
x = 305 to 340 um and 410 to 445 um, as ``doc/tso_congestion.png`` draws it,
and the detailed router left no fault. Power on the workload was 167.8 mW at 0.98 ns, static IR drop
2.04% on the worse rail, and line and branch coverage 98.3% and 98.6%.

The default mutant draw caught 29 of 30, and 16 of 20 in control. Four
survivors are those of run 59 (``mutants.rst``). The fifth, in control, is
new: ``d_slot != SLOT_BITS'(s)`` inverted in ``busy_other``, which sign-off ran
against the ``backpressure`` run alone. A copy of the RTL with that compare
inverted for every slot, not kept, fails ``+test=tls_follow`` in its
``wait_idle`` part (no progress after 15 of 180 sends), with and without the
probes. Inverted for one slot alone, as the draw makes it, the compare passes
``tls_follow``; for slot 0 ``long_seq_flow`` (``make bench-probes``) fails
with wrong data in 7 segments, and for slot 5 it passes too. No test is known
to catch every such mutant, and the item stands in ``signoff/pending``.
The seed-3 draw on 9ababb3 caught 25 of 30 and 17 of 20, as on 0588554.

Own checks
----------

On the base, the four-state check of the final netlist, the scan check (16
chains, 34,743 flops, as traced and in the shift simulation), the floorplan
check, utilization (63.9%) and the SLVT share (12.6%) passed. The clock check
on the base's slow-corner parasitics::

    clk slow registers 34675 insertion 324.6 to 386.1 ps (mean 346.3) skew 61.5 ps port registers 1678 within 26.2 ps of the mean
    hclk slow registers 94 insertion 62.3 to 63.8 ps (mean 63.1) skew 1.5 ps port registers 78 within 0.9 ps of the mean

The ECO check after the killed run found every memory and supply shape in
place, 18 of 151,091 instances touched (0.01%) and 12.62% SLVT. The clock
check on the ECO revision's slow-corner parasitics gave the base's figures,
since the rounds leave the tree alone. The hand-off views of both revisions
were built and checked from run 65's databases (``make handoff``).

Not done
--------

``tso_eco``'s whole sign-off, and with it its power, IR drop, routing, DRC,
LVS, mutants and timing audit at 0.94 ns, did not finish. The items of
``signoff/pending`` stand. ``long_seq_set`` keeps one idle output
cycle in 40 sends, the ``tls_plain_rate`` family is unchanged from 0588554,
and the seed-3 mutant draw is below its bar.
