Runs
====

Each run takes the RTL through synthesis, floorplan and placement with the
flow in ``flow/``. Slack is setup at the slow corner after the repair that
follows placement, with ideal clocks and wires estimated from the placement;
hold is not judged before the clock tree. The base clock is 0.98 ns (the
functional constraints, goal: worst slack of -49 ps or better) and the raised
clock 0.94 ns (the implementation constraints that the flow repairs against).
Overflow is that of a global route of the placed design. No run is routed yet,
so there is no DRC count. Area is the cells and macros that the placer counts
(taps included), with its share of the core.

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
=== ======================= ========== ============ ========== ============ ======== ============ ============== ===============================
