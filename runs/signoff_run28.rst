Sign-off run 28: make signoff on a clean clone of d5329a1
=========================================================

Run 28 is ``make signoff NUM_CORES=6 SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record`` on
a clean clone of commit d5329a1: synthesis to GDS in about 15 minutes, then the
base's sign-off and the ECO's rounds and sign-off side by side. Its RTL is that
of d331222 and its floorplan that of run 28D, with the memories off the middle
of the datapath (``route_overflow.rst``). The four timing-audit rows had been
taken out of ``signoff/pending`` for it. Simulations, two other layouts and
CI trials ran on the machine beside it.

Verdict
-------

The run has no verdict. It was stopped after 3 hours 24 minutes, with drc at
about 110 of its 168 windows and mutants, goals, faults and record not ended.
The timing audit behind clocks, sdc, constrained and exceptions ended this
time, 10,984 s into the run, and all four passed::

    PASS  exceptions   3 of 3 items passed, 10975 s
    PASS  constrained  19 of 19 items passed, 10979 s
    PASS  clocks       16 of 16 items passed, 10979 s
    PASS  sdc          21 of 21 items passed, 10984 s

One check had failed::

    FAIL  electrical   12 of 13 items passed, 3216 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: dma_tvalid

The placement's timing repair had rebuilt the cone behind ``dma_tvalid`` and
left the port driving an AND gate; the buffer that port buffering had put there
was gone after the repair (``remap`` cells in the database of the repaired
placement). The flow now holds each port's net from global placement on, and
run 30 has a single buffer or inverter on every used port
(``timing_admission.rst``).

The 20 other checks that ended passed: lock, design, size, structure, placement,
grid, crossings, bench, coverage, lvs, equiv, parasitics, slack (39 of 39),
corners, rtl, macros, power, routing, ir and gatesim (24 of 24).

The ECO's sign-off was stopped by the machine's out-of-memory killer about 35
minutes in, with lock and design passed and frozen open under the tool's row
(``eco_rounds.rst``).

Figures
-------

====================================== ========================================
Figure                                 Run 28
====================================== ========================================
Setup slack, functional, slow corner   +33.6 ps (0.98 ns), ``dma_tdata[52]``
                                       into ``u_front.u_ingress.ready_q``
Setup slack, functional, fast corner   +244.3 ps
Hold slack, worst over modes/corners   +9.1 ps, fast corner, ``dma_tdata[190]``
                                       into ``u_front.u_ingress.in_data[190]``
                                       (+18.9 ps at the slow corner)
Static IR drop                         1.59% VDD, 1.82% VSS
Cells, synthesis and routed            106,016 and 128,668
Bench                                  64 KB PSP send in 1,143 cycles; worst
                                       first beat 11 cycles
====================================== ========================================

The slack figures are the worst paths of sign-off's own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` in the run's folder). The
flow's routed reports had read +36.4 ps and +6.1 ps on the same layout.

Lessons for the next run
------------------------

A whole sign-off of this block takes more than the four jobs a revision had
here. drc alone runs one window at a time in each job, and the timing audit runs
on one core for about 80 minutes a pass. The next run should have eight jobs a
revision and the machine to itself, since the ECO's sign-off holds about 14 GB
and the base's about 20 GB.
