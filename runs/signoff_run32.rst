Sign-off run 32: the ECO revision alone on a clean clone of 682d7d9
===================================================================

Run 32 is the whole sign-off of the clock-raise revision ``tso_eco``, run
alone on a clean clone of commit 682d7d9 in a build folder of its own, with
``make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. Its RTL
is the freeze of 18d402c and its flow that of runs 30 and 31.

Layout and rounds
-----------------

Make built the base from the RTL to GDS, then the ECO's two rounds, in about
18 minutes before the sign-off started. The base's final DEF has the SHA-256
sum ``c70efde8...d8a``, and the ECO's final DEF is the same file content. The
base's figures repeat those of run 31 (global-route overflow 2,711 tracks,
140,314 logic cells, 12.0% SLVT). Both rounds found nothing to fix at 0.94 ns::

    eco: before slow setup 23.1 ps (tns 0.0) hold 24.2 ps (tns 0.0)
    eco: before fast setup 225.5 ps (tns 0.0) hold 7.4 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

Each round's netlist was proven equivalent to the frozen RTL (verdict
EQUIVALENT, exit 0), and the own ECO check found the 24 memories in place, all
234,257 supply shapes below M8, 0 of 140,338 instances touched and 11.99%
SLVT.

Verdict
-------

The verdict, after 11,476 s, with bench runs, model checks and a CI trial on
six cores beside it in its first two and a half hours, but no other sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    OPEN  frozen       0 of 1 items passed, 69 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  size         2 of 2 items passed, 112 s
    PASS  placement    4 of 4 items passed, 148 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  grid         7 of 7 items passed, 230 s
    PASS  crossings    5 of 5 items passed, 446 s
    PASS  equiv        6 of 6 items passed, 984 s
    PASS  lvs          7 of 7 items passed, 1605 s
    PASS  electrical   13 of 13 items passed, 2734 s
    PASS  parasitics   3 of 3 items passed, 2747 s
    PASS  slack        39 of 39 items passed, 2762 s
    PASS  corners      11 of 11 items passed, 2764 s
    PASS  power        4 of 4 items passed, 2824 s
    PASS  rtl          7 of 7 items passed, 3121 s
    PASS  gatesim      24 of 24 items passed, 3882 s
    PASS  ir           2 of 2 items passed, 4518 s
    PASS  macros       19 of 19 items passed, 4769 s
    PASS  routing      6 of 6 items passed, 4931 s
    PASS  mutants      2 of 2 items passed, 5857 s
    PASS  drc          3 of 3 items passed, 5935 s
    PASS  exceptions   3 of 3 items passed, 11468 s
    PASS  constrained  19 of 19 items passed, 11472 s
    PASS  clocks       16 of 16 items passed, 11473 s
    PASS  sdc          21 of 21 items passed, 11476 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN tso_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Every check but ``frozen`` passed. The ECO's figures went into
``runs/signoff.csv`` under ``tso_eco`` (26 figures): setup slack +28.1 ps and
hold +7.4 ps at 0.94 ns, power 172.3 mW on the workload at 0.94 ns, 113,730
synthesized cells. Static IR drop was 1.62% on VDD and 2.09% on VSS (limit
3%), coverage 98.7% of lines and 98.4% of branches, and the default mutant
draw caught 29 of 30 and 15 of 20 in control. The timing audit of the
functional mode at the slow corner, a single-threaded session, took most of
the run's last 5,500 s.

The frozen check stopped at once on the same message as in runs 28 and 31,
since the ECO's DEF is the base's::

    OPEN  frozen       0 of 1 items passed, 69 s
            error run: frozen.start is the final layout itself

It stays under its tool row (``tso_eco:frozen`` in ``signoff/pending``), and
``make eco-check`` stands in for it as before.

Timing at 0.94 ns
-----------------

The worst paths of sign-off's own reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` in the run's folder), in ps:

====== ====== ======== ======= ============================================================
Mode   Corner Setup    Hold    Worst path
====== ====== ======== ======= ============================================================
func   SS     +28.1    +24.4   setup: ``dma_tdata[82]`` into ``u_front.u_ingress.ready_q``;
                               hold: ``u_front.u_cutter.buffer_header[3451]`` into ``[4603]``
func   TT     +173.5   +13.1
func   FF     +231.6   +7.4    setup: ``dma_tdata[1]`` into ``u_front.u_ingress.start_continues``;
                               hold: ``u_front.u_cutter.buffer_side[403]`` into ``[553]``
shift  SS     +5,846.6 +24.4
shift  TT     +6,126.6 +13.1
shift  FF     +6,283.7 +7.4
====== ====== ======== ======= ============================================================

Setup and hold are at or above zero at every corner and in both modes, under
the ECO's budgets (DMA 329 ps, crypto 376 ps, completions 470 ps, AHB-Lite
1.0 ns) and a setup uncertainty of 28.2 ps.

Own checks of the layout
------------------------

``make signoff-checks NUM_CORES=8`` in the same clone, beside the sign-off,
gave the same results as in run 31: four-state check of the routed netlist
passed, 16 scan chains of 32,991 flops shifted as stitched, floorplan passed,
utilization 61.8% and SLVT 12.0%. The clock check ran there without sign-off's
wires (the base's sign-off was not run in this clone) and failed on estimated
wires (skew 128.3 ps). Run again on this run's ``parasitics/SS.spef``, which
is the same layout's, it gave run 31's figures: ``clk`` 319.5 to 372.6 ps
(skew 53.1 ps) and the port register ``u_front.u_ingress.start_new`` 32.2 ps
after the mean, over the specification's 30 ps (``clock_port_offset``).

The paths that the design review's rows T7 and T8 name were timed on the same
base with ``make review-paths`` (the router's extraction, slow corner):

====================================== ============ ============
Path                                   0.98 ns      0.94 ns
====================================== ============ ============
``dma_tuser`` host-flow compare into   +79.5 ps     +54.7 ps
``ready_q``
``host_lost`` into ``ready_q``         +311.6 ps    +272.8 ps
tracker state queue into the cutter    +100.0 ps    +61.2 ps
cutter pop into the state queue        +184.2 ps    +145.4 ps
====================================== ============ ============

Hand-off views
--------------

``make handoff NUM_CORES=8`` in the same clone built and checked the views of
both revisions from their final databases in 5 min 20 s, after the sign-off.
The timing models carry a ``clk`` tree of 261.7 to 327.2 ps at SS and 154.2 to
193.1 ps at FF, as in run 31, and the two revisions' views differ only in
their SDCs and the period that the models record.

What is not signed off
----------------------

- ``tso_eco`` ends OPEN, not PASS, on its frozen check alone.
- The own clock check fails on ``start_new`` (32.2 ps against 30 ps).
- The bench found a functional miss after this run (``tls_between`` in
  ``signoff/pending``), which this RTL has and the sign-off's bench does not
  contain.
