Runs
====

Each run takes the RTL through synthesis, floorplan and placement with the
flow in ``flow/``, and from run 10 on through the clock tree and routing to the
GDS. In the placement table, slack is setup at the slow corner after the
repair that follows placement, with ideal clocks and wires estimated from the
placement, and hold is not judged before the clock tree. The base clock is
0.98 ns (the functional constraints, goal: worst slack of -49 ps or better) and
the raised clock 0.94 ns (the implementation constraints that the flow repairs
against). Overflow is that of a global route of the placed design. Area is the
cells and macros that the placer counts (taps included), with its share of the
core. The layout table has its own conventions, given above it.

Synthesis
---------

========== ======= ========= ========== ================================
SEND_SLOTS Cells   Registers Area (um2) Record
========== ======= ========= ========== ================================
6          103,451 35,715    39,608     ``synthesis_send_slots.rst``
8          105,886 36,545    40,041     ``synthesis_send_slots.rst``
10         108,272 37,401    40,460     ``synthesis_send_slots.rst``
12         109,800 38,233    40,875     ``synthesis_send_slots.rst``
========== ======= ========= ========== ================================

The RTL changed after the first synthesis; at six slots it gave 104,454 cells
for run 6, 94,858 cells (30,230 registers) for run 7 and 94,666 cells (30,230
registers) for run 8, where eight slots give 95,886 cells (30,748 registers).
Run 9 took RTL with deeper front-end queues, not yet committed: 98,114 cells
(31,057 registers).

Placement
---------

=== ======================= ========== ============ ========== ============ ======== ============ ============== ===============================
Run Stage reached           Slack 0.98 TNS 0.98     Slack 0.94 TNS 0.94     Hold     Overflow     Area (um2)     Record
=== ======================= ========== ============ ========== ============ ======== ============ ============== ===============================
1   placed, repaired        -109.8 ps  -412.3 ps    -134.6 ps  -2,260.1 ps  not run  2,505 tracks 44,262 (58%)   ``placement_flop_vt.rst``
2   placed, repaired        +51.6 ps   0            +21.4 ps   0            not run  3,186 tracks 44,219 (57%)   ``placement_flop_vt.rst``
3   placed, repaired        -17.5 ps   -17.5 ps     -184.7 ps  -982,477 ps  not run  3,829 tracks 44,374 (58%)   ``placement_grid_scan_en.rst``
4   failed in legalization  --         --           --         --           --       --           --             ``placement_grid_scan_en.rst``
5   placed, repaired        +50.9 ps   0            -511.8 ps  -85,288 ps   not run  3,491 tracks 44,108 (57%)   ``placement_grid_scan_en.rst``
6   placed, repaired        +57.3 ps   0            +32.5 ps   0            not run  4,628 tracks 44,116 (57%)   ``placement_grid_scan_en.rst``
7   placed, repaired        +68.8 ps   0            +30.0 ps   0            not run  2,482 tracks 41,794 (57%)   ``placement_grid_scan_en.rst``
8   placed, repaired        +55.9 ps   0            +28.3 ps   0            not run  3,051 tracks 41,805 (57%)   ``placement_grid_scan_en.rst``
9   placed, repaired        +49.2 ps   0            +28.9 ps   0            not run  5,298 tracks 42,402 (57%)   ``placement_grid_scan_en.rst``
=== ======================= ========== ============ ========== ============ ======== ============ ============== ===============================

Layout
------

Slack is that of the repair after global route against the implementation
constraints (0.94 ns, setup at the slow corner, hold at the fast corner, 10 ps
hold margin), with wires from the global route. Overflow is that of the global
route before its repair. Faults are those that the detailed router leaves.
Area is the placer's, with the tree and the hold buffers.

=== ============================ =========== ======= ======== ============ ======== ============== ==============================
Run Stage reached                Slack 0.94  TNS     Hold     Overflow     Faults   Area (um2)     Record
=== ============================ =========== ======= ======== ============ ======== ============== ==============================
10  routed, final report failed  +27.5 ps    0       +10.0 ps 4,869 tracks 12,407   45,377 (61%)   ``layout_first_pass.rst``
11  GDS                          +24.3 ps    0       +10.0 ps 3,317 tracks 1,204    45,233 (60%)   ``layout_first_pass.rst``
12  GDS                          +23.7 ps    0       +10.0 ps 2,568 tracks 866      45,198 (60%)   ``layout_first_pass.rst``
13  GDS, sign-off                +17.9 ps    0       +10.0 ps 2,763 tracks 792      45,230 (60%)   ``signoff_first.rst``
14  GDS                          +16.7 ps    0       +10.0 ps 1,219 tracks 5        45,249 (60%)   ``layout_pin_access.rst``
15  global route                 --          --      --       3,283 tracks --       --             ``layout_pin_access.rst``
16  GDS                          +3.8 ps     0       +10.0 ps 2,937 tracks 0        45,694 (61%)   ``layout_pin_access.rst``
17  GDS, full sign-off           +3.8 ps     0       +10.0 ps 2,937 tracks 0        45,694 (61%)   ``signoff_run17.rst``
18  GDS                          +32.4 ps    0       +10.0 ps 3,156 tracks 0        45,470 (61%)   ``power_grid.rst``
19  GDS, partial sign-off        +18.9 ps    0       +10.0 ps 4,157 tracks 0        45,302 (60%)   ``power_grid.rst``
20  GDS, partial sign-off        +30.0 ps    0       +10.0 ps 3,348 tracks 0        45,437 (61%)   ``power_grid.rst``
21  GDS                          --          --      --       3,348 tracks --       --             ``hold_buffers.rst``
21A detailed route, stopped      --          --      --       4,779 tracks --       --             ``hold_buffers.rst``
21B global route                 +18.1 ps    0       +10.0 ps 4,298 tracks --       44,152 (59%)   ``route_overflow.rst``
21C global route                 -4.8 ps     -6.0 ps +10.0 ps 3,088 tracks --       44,560 (59%)   ``route_overflow.rst``
21D global route                 +22.0 ps    0       +10.0 ps 3,735 tracks --       44,513 (59%)   ``route_overflow.rst``
21E global route                 +18.9 ps    0       +10.0 ps 5,274 tracks --       44,320 (59%)   ``route_overflow.rst``
22  GDS, partial sign-off        +22.0 ps    0       +10.0 ps 3,735 tracks 0        44,513 (59%)   ``hold_buffers.rst``
22B global route                 +19.8 ps    0       +10.0 ps 4,086 tracks --       44,572 (59%)   ``hold_buffers.rst``
23  GDS, full sign-off           +32.5 ps    0       +10.0 ps 2,583 tracks 0        44,465 (59%)   ``signoff_run23.rst``
24  GDS, routed reports          +0.6 ps     0       +10.0 ps 4,263 tracks 0        44,952 (60%)   ``signoff_run23.rst``
25  detailed route, failed       -297.9 ps   -11 ns  +1.8 ps  3,285 tracks 240      45,262 (60%)   ``timing_admission.rst``
26  detailed route, failed       -75.1 ps    -1.5 ns +10.0 ps 4,453 tracks 313      45,536 (61%)   ``timing_admission.rst``
27  detailed route, failed       -121.8 ps   -3.7 ns +1.3 ps  4,565 tracks 316      45,660 (61%)   ``timing_admission.rst``
28A global route                 -105.9 ps   -1.1 ns --       2,955 tracks --       --             ``route_overflow.rst``
28B global route                 -84.6 ps    -0.4 ns --       3,508 tracks --       --             ``route_overflow.rst``
28C global route                 -46.7 ps    -84 ps  --       2,448 tracks --       --             ``route_overflow.rst``
28D GDS, routed reports          +2.0 ps     0       +10.0 ps 1,567 tracks 0        45,068 (60%)   ``route_overflow.rst``
28  GDS, full sign-off           +2.0 ps     0       +10.0 ps 1,567 tracks 0        45,068 (60%)   ``signoff_run28.rst``
29  GDS, routed reports          +4.0 ps     0       +10.0 ps 1,744 tracks 0        46,174 (62%)   ``timing_admission.rst``
30  GDS, routed reports          +0.1 ps     0       +10.0 ps 2,711 tracks 0        46,459 (62%)   ``timing_admission.rst``
31  GDS, full sign-off           +0.1 ps     0       +10.0 ps 2,711 tracks 0        46,459 (62%)   ``signoff_run31.rst``
32  GDS, ECO sign-off            +0.1 ps     0       +10.0 ps 2,711 tracks 0        46,459 (62%)   ``signoff_run32.rst``
32F GDS, ECO, frozen check       -19.3 ps    -40 ps  +10.0 ps 2,182 tracks 0        --             ``tls_between.rst``
33  GDS, full sign-off           +16.5 ps    0       +1.5 ps  3,432 tracks 0        45,959 (61%)   ``signoff_run33.rst``
34  detailed route, failed       --          --      --       2,969 tracks 304      --             ``mended_rtl_layouts.rst``
35  GDS, routed reports          -97.9 ps    -357 ps +4.7 ps  3,024 tracks 0        46,293 (62%)   ``mended_rtl_layouts.rst``
36  GDS, full sign-off           -58.8 ps    -84 ps  +8.6 ps  1,245 tracks 0        46,187 (62%)   ``signoff_run36.rst``
37A GDS, routed reports          -47.3 ps    -67 ps  +3.2 ps  910 tracks   0        45,954 (61%)   ``port_path_layouts.rst``
37B detailed route, failed       --          --      --       1,539 tracks 305      --             ``port_path_layouts.rst``
37C detailed route, failed       --          --      --       1,086 tracks 327      --             ``port_path_layouts.rst``
37D detailed route, failed       --          --      --       1,516 tracks 261      --             ``port_path_layouts.rst``
37E GDS, routed reports          -54.1 ps    -105 ps +1.2 ps  882 tracks   0        46,084 (61%)   ``port_path_layouts.rst``
37F GDS, routed reports          -6.6 ps     -7 ps   +8.1 ps  2,728 tracks 0        46,193 (62%)   ``port_path_layouts.rst``
37G GDS, routed reports          +11.7 ps    0       -4.9 ps  1,818 tracks 0        46,141 (61%)   ``port_path_layouts.rst``
38  GDS, sign-off stopped (lvs)  -6.6 ps     -7 ps   +8.1 ps  2,728 tracks 0        46,193 (62%)   ``signoff_run39.rst``
39  GDS, full sign-off           -6.6 ps     -7 ps   +8.1 ps  2,728 tracks 0        46,193 (62%)   ``signoff_run39.rst``
40  GDS, routed reports          +6.0 ps     0       +1.8 ps  1,617 tracks 0        46,162 (61%)   ``short_multi.rst``
41  GDS, routed reports          -32.0 ps    -32 ps  -0.1 ps  831 tracks   0        46,378 (62%)   ``signoff_run45.rst``
42  GDS, routed reports          +3.5 ps     0       +9.3 ps  902 tracks   0        45,955 (61%)   ``signoff_run45.rst``
43  GDS, routed reports          -5.5 ps     -6 ps   +6.9 ps  1,451 tracks 0        46,269 (62%)   ``signoff_run45.rst``
44  GDS, routed reports          -10.7 ps    -11 ps  +7.3 ps  1,521 tracks 0        46,433 (62%)   ``signoff_run45.rst``
45  GDS, full sign-off           -21.6 ps    -25 ps  +5.2 ps  1,982 tracks 0        46,420 (62%)   ``signoff_run45.rst``
53  GDS, ECO, routed reports     -1.5 ps     -2 ps   +8.0 ps  2,826 tracks 0        46,563 (62%)   ``signoff_run55.rst``
54  GDS, ECO, routed reports     -61.0 ps    -316 ps +9.1 ps  3,367 tracks 0        46,670 (62%)   ``signoff_run55.rst``
55  GDS, full sign-off           -1.5 ps     -2 ps   +8.0 ps  2,826 tracks 0        46,563 (62%)   ``signoff_run55.rst``
56  GDS, ECO failed equivalence  -19.7 ps    -32 ps  +0.1 ps  1,803 tracks 0        47,727 (64%)   ``signoff_run58.rst``
57  GDS, ECO, routed reports     +4.1 ps     0       +7.4 ps  3,037 tracks 0        46,561 (62%)   ``signoff_run58.rst``
58  GDS, full sign-off           +7.3 ps     0       +3.9 ps  2,839 tracks 0        47,435 (63%)   ``signoff_run58.rst``
59  GDS, full sign-off           +7.3 ps     0       +3.9 ps  2,839 tracks 0        47,435 (63%)   ``signoff_run59.rst``
60  GDS, ECO, routed reports     -1.2 ps     -1 ps   +7.1 ps  --           0        --             ``long_seq_tls.rst``
61  GDS, ECO, routed reports     +7.3 ps     0       +3.9 ps  2,839 tracks 0        --             ``signoff_run66.rst``
62  GDS, ECO, routed reports     -1.2 ps     -1 ps   +7.1 ps  2,208 tracks 0        --             ``signoff_run66.rst``
63  GDS, ECO, routed reports     -13.6 ps    -21 ps  +4.7 ps  2,723 tracks 0        --             ``tls_plain_rate.rst``
64  GDS, ECO, routed reports     -56.9 ps    -163 ps +4.6 ps  1,937 tracks 0        --             ``tls_plain_rate.rst``
65  GDS, ECO round 1             +3.1 ps     0       +6.7 ps  3,528 tracks 0        --             ``signoff_run66.rst``
66  GDS, full sign-off           +3.1 ps     0       +6.7 ps  3,528 tracks 0        48,001 (64%)   ``signoff_run66.rst``
67  detailed route, faults       --          --      --       --           197      --             ``tls_plain_rate.rst``
68  GDS, ECO, routed reports     -20.9 ps    --      --       --           0        --             ``tls_plain_rate.rst``
69  GDS, ECO, routed reports     -9.6 ps     --      --       --           0        --             ``tls_plain_rate.rst``
70  GDS, ECO, routed reports     +20.2 ps    0       --       --           0        --             ``tls_plain_rate.rst``
=== ============================ =========== ======= ======== ============ ======== ============== ==============================

Runs 61 to 65 are layouts with eight threads a tool, each in a build folder
of its own, on a replaced machine. Run 61 is 2812845's layout again, and its
DEF and figures are run 58's, so the flow repeats on the new machine. Run 62
is run 60 again, with the same figures. Run 63 is the candidate of
``tls_plain_rate.rst`` on the RTL of 0588554, and run 64 that candidate merged
with the RTL of 9ababb3, which missed 0.98 ns by 28.6 ps. Run 65 is 9ababb3,
stopped during the proof of ECO round 1, and run 66 is ``make signoff`` on a
clean clone of 9ababb3, whose layout is run 65's: SIGNOFF PASS for ``tso``,
and a sign-off of ``tso_eco`` killed for want of memory, whose slack checks
passed when run alone (``signoff_run66.rst``).
Runs 67 to 70 are layouts with six threads a tool of the candidate in
``tls_plain_rate.rst`` merged with 9ababb3, in four steps of restructuring,
and are not in the RTL. Their hold, overflow and area were not read.

Run 60 is a trial layout of the candidate mend in
``long_seq_tls_candidate.patch``, not in the RTL; its overflow and area were
not read (``long_seq_tls.rst``).

Run 59 is ``make signoff`` on a clean clone of 2812845, whose base layout is
run 58's byte for byte, with ECO rounds that repair hold below a 10 ps margin:
SIGNOFF PASS for ``tso`` and for ``tso_eco``, where the rounds added 32 hold
buffers and took hold at the fast corner from +2.6 to +8.8 ps by sign-off
(``signoff_run59.rst``).

Runs 56 and 57 are trial layouts of the mends of the freeze of 0588554, with
eight threads a tool, and run 58 is ``make signoff`` on a clean clone of
0588554, whose layout is that of the same RTL and flow laid out beforehand,
byte for byte in the DEF. On run 56 the clock tree's hook had moved two gated
registers to an ungated leaf, and the proof of the ECO round's netlist failed;
the hook leaves gated registers alone since (``signoff_run58.rst``).

Runs 46 to 54 are trial layouts of the port paths into admission and of the
clock of the port registers, made to judge each change at ECO round 1 (runs 46
to 52 are in ``signoff_run55.rst`` alone, since their routed reports were not
kept), and run 55 is ``make signoff`` on a clean clone of 4fe5bcc, whose layout
is run 53's, byte for byte in the DEF (``signoff_run55.rst``). Run 54 took the
candidate mend of the admission's clear at decode on top of run 53 and missed
0.98 ns by 36.2 ps, so that mend is not in the freeze. From run 53 on, the
routed reports read the constraints again on the extracted wires.

Runs 41 to 44 are layouts of the RTL as the mends of the freeze of 875408c
were merged, with four threads a tool, and run 45 is ``make signoff`` on a
clean clone of 875408c: SIGNOFF PASS for ``tso`` with setup +6.8 ps and hold
+4.2 ps at 0.98 ns, and SIGNOFF FAIL for ``tso_eco``, one endpoint 9.6 ps short
of 0.94 ns after the ECO rounds (``signoff_run45.rst``). Their figures are the
routed reports' on extracted wires, hold under the functional constraints at
the fast corner, since the implementation constraints now repair the DMA
inputs' hold with 10 ps in hand, and overflow the global route's final figure.

Run 31 is the sign-off of a clean clone of commit ce07789 (the RTL frozen at
18d402c, the flow of run 30), with ``--record``: SIGNOFF PASS for ``tso``.
Its layout is run 30's byte for byte. The ECO revision's sign-off was stopped
by the out-of-memory killer beside the base's, and has no verdict
(``signoff_run31.rst``).

Run 32 is the sign-off of the ECO revision alone, on a clean clone of commit
682d7d9, which rebuilt a layout with run 31's figures (the base's and the ECO's DEF
have one checksum). It ended SIGNOFF OPEN for ``tso_eco``: 28 checks passed, with setup
+28.1 ps and hold +7.4 ps at 0.94 ns, and the frozen check open under its tool
row (``signoff_run32.rst``).

Run 33 is ``make signoff`` on a clean clone of commit 2d91370, whose RTL
carries the mends of the record tracker, the resync check, the RS_CMD access,
the admission drain and the first beat of short templates, and whose
constraints time ``scan_en`` into the fabric domain: SIGNOFF PASS for ``tso``
with setup +45.0 ps and hold +1.9 ps at 0.98 ns. Its hold column is the
router's fast-corner figure at 0.94 ns. The ECO revision's sign-off was
stopped by hand in its timing audit (``signoff_run33.rst``). Runs 34 and 35
are the layouts of the later RTL on main, fd20c7d and 29f5cb8: the first
stopped in detailed routing, the second routed and missed setup on the
DMA port's paths into admission (``mended_rtl_layouts.rst``). Run 36 is
``make signoff`` on a clean clone of 17d1b3b, with those paths restructured:
SIGNOFF FAIL for ``tso`` on one endpoint 23.0 ps short at 0.98 ns and on the
mutant draw, which the bench of dc11723 then met; the ECO's first round left
-42.2 ps at 0.94 ns (``signoff_run36.rst``).

Run 32F takes the RTL with the candidate fix of ``tls_between``, uncommitted,
on a clean clone of aae0a31. Its layout missed 0.94 ns on extracted wires by
14.6 ps, which the ECO's first round mended with two resized cells and one
move, and sign-off's frozen check passed on that ECO (``tls_between.rst``).

Runs 28A to 28D take the RTL of d331222 with memories moved off the middle
of the datapath; run 28D's floorplan is commit 614c59e, and its routed layout
met 0.94 ns on extracted wires with +7.0 ps (``route_overflow.rst``). Run 28
is ``make signoff`` on a clean clone of commit d5329a1, whose layout is run
28D's. Run 29 is the layout of the retimed RTL with the two fault fixes, on the
same floorplan, and run 30 the same with the port nets held from global
placement on (``timing_admission.rst``).

Run 25 is ``make signoff`` on a clean clone of commit 8f7bc54, the first layout
of the RTL frozen at d229eb4, run 26 is the same flow on the ingress retiming
of 3846f08, and run 27 on the resync retiming of d331222 as well. All three
stopped in detailed routing (``timing_admission.rst``), and their area is the
utilization before legalization at global route.

Run 23 is ``make signoff`` on a clean clone of commit 267df15, with six
threads a tool and eight sign-off jobs, and ``--record``. Run 22B is the same
commit built in a reused folder, where placement kept the implementation
constraints of run 22, since the netlist stage's stamp did not hash them (fixed
in 8784e51). The only difference is that run 23's timing-driven placement saw
the memories' larger hold margin, and the global route's overflow came out at
2,583 tracks against 4,086, which is the spread to expect from any change of
the placement. Run 24 is the layout of commit 3e6ae15, whose RTL carries the
PSP and context-bank rate fixes, with ``make routed-reports`` and no sign-off.

Run 17 is ``make signoff`` on a clean clone of commit 7c926fb, in a build
folder of its own, with four threads a tool. Its layout is the same database as
run 16's, stage by stage (equal checksums), although run 16 ran with eight
threads.

Run 10's hold after the tree was -229.6 ps (memories clocked late), and the
repair at global route hid it only at its own estimate. The routed timing of
run 12, with the clocks propagated and wires estimated from the placement
(extraction refuses a layout with shorts), is +47.5 ps at 0.98 ns and +16.2 ps
at 0.94 ns, with +3.1 ps of hold at the fast corner.

Clock-raise ECO
---------------

The revision ``tso_eco`` (0.94 ns) is a timing ECO in rounds on a copy of the
routed base. On the base of the current flow neither round found anything to
fix, so the ECO's layout is the base's. The rounds, their figures and the
sign-off of the revision are in ``eco_rounds.rst``.

CI flow
-------

``make ci-flow`` on an empty build folder, with the RTL as it stood after run 7 (94,666 cells),
took 12 min 4 s with four threads a tool and exited 0.

============================================= =========== =======================
Step                                          Time        Result
============================================= =========== =======================
Synthesis                                     25 s        94,666 cells
Netlist to global placement and stitch        1 min 40 s  16 chains, 30,228 flops
Flow checks under the three SDCs              20 s        0 findings each
Sign-off's early checks (beside the next two) 9 min 34 s  partial, 5 of 5 passed
Equivalence with the RTL                      74 s        equivalent (exit 0)
Floorplan check                               about 2 min pass
============================================= =========== =======================

The flow checks were seen to fail on the layout of run 2 (seven VDD and four
VSS parts of the memories' supply pins cut off from the grid), on an RTL whose
clock gate had its enable tied low (68 unclocked flops in functional mode), and
on copies of the functional
constraints with a mistyped port (``cpl_redy``: an input without a delay; and
``rst_m`` in an exception: "port 'rst_m' not found"). The floorplan check was
seen to fail on a copy of the global placement with one context bank turned to
S and a configuration with M9 as the top signal layer (two findings, exit 1).
