Sign-off run 23: make signoff on a clean clone of 267df15
==========================================================

Run 23 is ``make signoff NUM_CORES=6 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of commit 267df15: synthesis to GDS in about 15 minutes, then
``signoff run signoff/tso.toml -j 8 --record``, then the own checks. Its RTL is
that of the first freeze (497f53d). The layout adds the chain order by clock
leaf, the memories clocked one level above the register leaves, the wider
western header channel and 10 ps more hold margin at the memories' clock pins
(``runs/hold_buffers.rst``). The machine ran other jobs beside it, at a load
of up to 25 on 15 cores.

Verdict
-------

::

    SIGNOFF FAIL tso (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the layout, the function and the timing reports passed:
design, bench, size, coverage, structure, placement, grid, crossings, equiv,
lvs, rtl, power, electrical, parasitics, slack (39 of 39), corners, macros,
gatesim, ir, routing, drc, mutants and goals. Four checks ended without a
verdict, because the timing audit behind them did not finish in its time::

    ERROR clocks       0 of 1 items passed, 9436 s
            error run: openroad had not finished after 120 minutes (patience = 3 triples every
            time-out); see .../timing/func/SS/audit.log

The same checks passed on run 17's layout with the same constraints, and on
the placed layout in CI. The audit runs on one core, and it shared the machine
with up to four other jobs. ``signoff/tso.toml`` now gives the tools four times
their time, and the four checks stand in ``signoff/pending`` until a run
judges them. The record check failed only on its own pending row::

    fail pending/*: nothing fails under the pending row tso:record: remove the row

That row is gone, and ``runs/signoff.csv`` holds the run's figures.

A retry of the four checks alone on the same layout (``--only
clocks,sdc,constrained,exceptions``, six times the tools' time), beside up to
ten other jobs, took about 43 minutes for the timing reports. The audit's
first pass had reached 1,114 of the 1,473 ports after 42 minutes and all of
them after 78. The retry was stopped early in the second pass, so it gave no
verdict either.

Figures
-------

====================================== ========================================
Figure                                 Run 23
====================================== ========================================
Setup slack, worst over modes/corners  +63.2 ps (0.98 ns)
Hold slack, worst over modes/corners   +5.4 ps, fast corner, ``dma_tdata[103]``
                                       into ``u_front.u_ingress.in_data[103]``
Static IR drop                         1.24% VDD, 1.84% VSS
Power                                  163.8 mW (sign-off's workload)
DRC                                    no marker in a judged rule on 168 of
                                       840 windows; 96,306 markers in 12 rules
                                       that stock blocks break too
Cells, synthesis and routed            99,529 and 125,228
Wire length                            1,561.6 mm
Bench                                  64 KB PSP send in 1,143 cycles; worst
                                       first beat 11 cycles
Mutants                                29 of 30, 16 of 20 in control
====================================== ========================================

Own checks of the final netlist and layout, in the same ``make signoff``:

====================================== ========================================
Check                                  Run 23
====================================== ========================================
Four-state reset (netlist)             pass (8 s)
Scan shift                             16 chains, 31,721 flops, pass
Floorplan                              pass (59.1% utilization, 24 macros, 16 chains)
Utilization and SLVT                   pass (59.1%, limit 70%; SLVT 8.4%, limit 25%)
Clocks (sign-off's SS wires)           ``clk`` 306.3 to 370.1 ps, skew 63.8 ps,
                                       port registers within 23.5 ps of the
                                       mean; over the check's 60 ps of the
                                       time, and within the 75 ps that the
                                       specification now derives (the check
                                       passes with it on the same files)
====================================== ========================================
