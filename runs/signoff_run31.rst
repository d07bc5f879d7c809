Sign-off run 31: the base on a clean clone of ce07789
=====================================================

Run 31 is the sign-off of commit ce07789 on a clean clone, in a build folder of
its own. Its RTL is the freeze of 18d402c, and its flow that of run 30, with
the port nets held from global placement on.

First attempt: both revisions side by side
-------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` built the
layout from the RTL to GDS in about 10 minutes. Its final DEF is run 30's byte
for byte (the same checksum), so the layout repeats exactly. The ECO's two
rounds then found nothing to fix at 0.94 ns::

    eco: before slow setup 23.1 ps (tns 0.0) hold 24.2 ps (tns 0.0)
    eco: before fast setup 225.5 ps (tns 0.0) hold 7.4 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

Each round's netlist was proven equivalent to the frozen RTL (equivalence
exit 0), and the own ECO check found the 24 memories in place, all 234,257
supply shapes below M8, 0 of 140,338 instances touched and 11.99% SLVT.

The two sign-off runs then started side by side, with seven jobs each. About
half an hour in, the machine's out-of-memory killer stopped both (the base's
run held 13.4 GB and the ECO's 8.6 GB, beside their tools). Before that, the
ECO's frozen check had ended open under its tool row again (signoff 1.6d:
"frozen.start is the final layout itself"), and every other check that had
ended had passed. ``make signoff`` now runs the two revisions one after the
other.

The own checks of the base's final netlist and layout ran after the stop:

- four-state check of the routed netlist: passed (600 core and 293 fabric
  cycles);
- scan shift: 16 chains, 32,991 flops, every chain as stitched;
- floorplan: passed (core 548.4 x 136.9 um, 24 memories);
- utilization 61.8% (limit 70%), SLVT 12.0% of 140,314 logic cells;
- clocks, on sign-off's extracted wires at the slow corner: ``clk`` 319.5 to
  372.6 ps (skew 53.1 ps, limit 75 ps); ``hclk`` 96.0 to 101.1 ps. Failed: the
  port register ``u_front.u_ingress.start_new`` is 32.2 ps after the mean
  arrival, over the specification's 30 ps (``clock_port_offset`` in
  ``signoff/pending``).

Second attempt: the base alone
------------------------------

``make signoff-base NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in the
same clone reused the layout (no stage was redone) and ran the base's sign-off
with nothing else on the machine but a CI trial on six cores. Its peak memory
was about 32 GB.

The verdict, after 10,241 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  crossings    5 of 5 items passed, 438 s
    PASS  equiv        6 of 6 items passed, 860 s
    PASS  lvs          7 of 7 items passed, 1230 s
    PASS  parasitics   3 of 3 items passed, 1804 s
    PASS  electrical   13 of 13 items passed, 1804 s
    PASS  slack        39 of 39 items passed, 1816 s
    PASS  corners      11 of 11 items passed, 1816 s
    PASS  rtl          7 of 7 items passed, 2148 s
    PASS  power        4 of 4 items passed, 2182 s
    PASS  macros       19 of 19 items passed, 2661 s
    PASS  ir           2 of 2 items passed, 2955 s
    PASS  gatesim      24 of 24 items passed, 3377 s
    PASS  routing      6 of 6 items passed, 3958 s
    PASS  drc          3 of 3 items passed, 4661 s
    PASS  mutants      2 of 2 items passed, 4772 s
    PASS  exceptions   3 of 3 items passed, 10237 s
    PASS  constrained  19 of 19 items passed, 10238 s
    PASS  clocks       16 of 16 items passed, 10239 s
    PASS  sdc          21 of 21 items passed, 10241 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its notes that bear on the figures: drc ran its deck on 168 of the die's 840
windows, and 94,095 markers in 13 rules that stock blocks break too are not
judged; the memories are black boxes taken as their LEF pins there; paths
through the memories rest on typical views; one set of RC rules serves both
corners; power leaves out glitches and takes the memories' power from the
specification's estimates.

Electrical passed, so every used port now meets a single buffer or inverter,
which run 28 had failed on ``dma_tvalid``. The own checks that follow the
sign-off in ``make signoff-base`` gave the same results as after the first
attempt, the clock check's finding on ``start_new`` included.

Figures
-------

====================================== ========================================
Figure                                 Run 31
====================================== ========================================
Setup slack, functional, slow corner   +52.9 ps (0.98 ns), ``dma_tdata[82]``
                                       into ``u_front.u_ingress.ready_q``
Setup slack, functional, fast corner   +256.4 ps
Hold slack, worst over modes/corners   +7.4 ps, fast corner,
                                       ``u_front.u_cutter.buffer_side[403]``
                                       into ``buffer_side[553]`` (+24.4 ps at
                                       the slow corner)
Static IR drop                         1.56% VDD, 2.01% VSS
Power                                  166.6 mW
Cells, synthesis and routed            113,730 (sign-off's count) and 140,314
Mutants, default draw                  29 of 30, 15 of 20 in control
Bench                                  64 KB PSP send in 1,143 cycles; worst
                                       first beat 11 cycles; every rate run
                                       of the bench at 100 beats per 100
                                       cycles
====================================== ========================================

The slack figures are the worst paths of sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's folder); the
rest come from its report and ``runs/signoff.csv``.

Hand-off views
--------------

``make handoff NUM_CORES=8`` in the same clone then built and checked the views
of both revisions from their final databases (GDS, LEF abstract, gate netlist,
Liberty and SPEF at SS and FF from one session a corner, SDC of each mode). The
base's timing models carry a ``clk`` tree of 261.7 to 327.2 ps at SS and 154.2
to 193.1 ps at FF. The ECO revision's views are the same database's, since its
rounds changed nothing.

What is not signed off
----------------------

- ``tso_eco`` has no verdict: its sign-off was stopped by the out-of-memory
  killer in the first attempt and was not run again, since a whole sign-off
  takes close to three hours on this machine.
- The own clock check fails on the port register ``start_new`` (32.2 ps from
  the mean arrival against 30 ps).
