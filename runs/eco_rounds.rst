Clock-raise ECO at 0.94 ns (tso_eco)
====================================

The revision ``tso_eco`` raises the core clock from 0.98 ns to 0.94 ns by a
scripted timing ECO on a copy of the routed base database. ``make eco`` runs
the rounds in ``eco/`` on the base's ``6_final.odb``, each a stage with a
content stamp, then writes the final database, DEF, netlist and GDS of the
flow variant ``eco``. Each round times the layout on extracted wires at both
corners under its mode's constraints (``tso_eco_func.sdc`` for round 1,
``tso_eco_shift.sdc`` for round 2), repairs only where a slack is negative,
and routes again only the nets of the cells that it touched. Its netlist is
then proved equal to the frozen RTL by the equivalence check of the base flow,
and ``scripts/check_eco.py`` holds its DEF to the base's.

The base flow repairs against the final period already (``tso_impl.sdc``), so
the routed base met 0.94 ns before the ECO started, and neither round found
anything to fix. The ECO's DEF and netlist are the base's byte for byte, and
its GDS equals the base's by ``strmcmp``. The streams differ only in the
dates of the library's header and of its 314 cells' headers.

The base's stage stamps had been written in another build folder with six
threads, so they name other paths and another thread count, and
``make -n finish`` would have redone the base from synthesis. The ECO took the
base as it stood::

    make -o $PWD/build/flow/orfs/results/asap7/tso/base/6_final.def eco

Rounds
------

Every figure below is on the routed base of run 21 (commit 23b7a83). The
rounds have not been run on run 23's base, nor on a layout of the RTL frozen
at d229eb4.

Slack is in ps, from ``flow/reports/timing.tcl`` on the round's database with
the wires extracted and read at both corners. Cells are counted against the
round's start, and the share is that of the base's 138,821 instances (taps and
fill aside) that differ from the base, over all rounds so far, by
``scripts/check_eco.py``.

===== ===== ===== ======= ======= ===== ===== ======== ===== ======== ======== ===== ======
Round Added Rem.  Resized Moved   Share Mode  WNS SS   TNS   Hold SS  WNS FF   TNS   Hold FF
===== ===== ===== ======= ======= ===== ===== ======== ===== ======== ======== ===== ======
base  --    --    --      --      --    func  +30.9    0     +11.2    +215.2   0     +1.8
                                        shift +5,986.8 0     +11.2    +6,303.8 0     +1.8
1     0     0     0       0       0.00% func  +30.9    0     +11.2    +215.2   0     +1.8
                                        shift +5,986.8 0     +11.2    +6,303.8 0     +1.8
2     0     0     0       0       0.00% func  +30.9    0     +11.2    +215.2   0     +1.8
                                        shift +5,986.8 0     +11.2    +6,303.8 0     +1.8
===== ===== ===== ======= ======= ===== ===== ======== ===== ======== ======== ===== ======

Hold TNS was 0 at both corners in every row. Both rounds logged the same::

    eco: before slow setup 30.9 ps (tns 0.0) hold 11.2 ps (tns 0.0)
    eco: before fast setup 215.2 ps (tns 0.0) hold 1.8 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

The SLVT share stayed at 7.31% (10,149 of 138,797 cells), against the limit of
32%. The memories, all 234,113 supply shapes on M1 to M7 and every instance
were found as in the base. Each round's netlist was proved equal to the RTL by the equivalence check
of the base flow (verdict equivalent, exit 0).

``make eco`` with both rounds took 8 min 11 s on four threads, beside other
jobs on the machine. A round took about four minutes: 40 s for the round's
script, a minute for the timing of both modes, half a minute each for the DEF
and the ECO check, and two minutes for the equivalence proof with its
reference. The final database and GDS were not made again, since the last
round's database had the same content as in the run before, where they took
about a minute.

The repair path was tried outside the flow, with round 1's commands on
the base and the hold margin raised to 4 ps: one endpoint missed it, two hold
buffers mended it, three nets were routed again with no fault left, and
fast-corner hold rose from +1.8 to +4.7 ps on wires extracted afresh. The same
trial with the router's default hold repair padded every end that met hold
narrowly as well, with 1,193 buffers and 292 resized cells, which is why the
rounds keep hold repair to the ends that miss. Neither trial was kept, since
the base meets hold without them.

The ECO check was seen to fail on copies of the base's DEF with one context
bank moved by 1.08 um, with one VDD strap on M5 removed, with 7,000 cells moved
by one site (5.04% of the instances) and, compared with itself, with 40,000
RVT cells renamed to SLVT (36.13%). Each gave exactly its own finding and exit
1. A missing DEF and one cut off inside its components gave exit 2.

Sign-off
--------

Sign-off of the base's layout at 0.94 ns, with the ECO's constraints and only
the slack group, passed 39 of 39 items in 32 minutes, with setup +44.9 ps
(functional, slow corner) and hold +1.5 ps (functional, fast corner, at
``wd_in[87]`` of context bank 7). The flow's own extraction had read +30.9 ps
and +1.8 ps.

A sign-off of ``tso_eco`` with every group but drc, gatesim, bench, coverage
and mutants was tried three times on the shared machine. Two attempts ran out
of memory beside other jobs, and the third was stopped after almost four hours
in the timing audit, so clocks, sdc, constrained, exceptions, levels, goals,
faults and record have no verdict. Of the groups that finished, design, size,
structure, placement, grid, equiv, crossings, lvs, rtl, electrical,
parasitics, corners, macros, routing, slack (39 of 39), power (169.6 mW) and
ir (1.58% VDD, 1.94% VSS) passed. frozen ended in an error, because the ECO's
layout is the base's and sign-off does not take a layout as its own start; the
own ECO check stands in (``tso_eco:frozen`` in ``signoff/pending``). These
results were read from the console of those runs, since no run left a report.

Run 28
------

``make signoff`` on a clean clone of d5329a1 ran the rounds on run 28's base,
side by side with the base's sign-off. Both rounds found nothing to fix::

    eco: before slow setup 7.0 ps (tns 0.0) hold 18.1 ps (tns 0.0)
    eco: before fast setup 220.9 ps (tns 0.0) hold 6.1 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

The own ECO check found all 24 memories in place, all 234,257 supply shapes
below M8, 0 of 128,692 instances touched, and 8.43% SLVT. The sign-off of
``tso_eco`` passed lock and design, and frozen stayed open under the tool's
row. About 35 minutes in, the machine's out-of-memory killer stopped it (14 GB
resident), while the base's sign-off and other jobs ran beside it. Its other
checks shared one console with the base's run and can't be told apart, so the
revision has no verdict from this run (``tso_eco_signoff`` in
``signoff/pending``).

Run 31
------

``make signoff`` on a clean clone of ce07789 ran the rounds on run 31's base
(the layout of the RTL frozen at 18d402c, run 30's byte for byte). Round 1
(functional mode, 0.94 ns) and round 2 (shift mode) found nothing to fix::

    eco: before slow setup 23.1 ps (tns 0.0) hold 24.2 ps (tns 0.0)
    eco: before fast setup 225.5 ps (tns 0.0) hold 7.4 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

=====  ===== ======= ======= ===== ===== ============= ============= ============= =============
Round  Added Removed Resized Moved Share WNS slow      WNS fast      Hold slow     Hold fast
=====  ===== ======= ======= ===== ===== ============= ============= ============= =============
1      0     0       0       0     0%    +23.1 ps      +225.5 ps     +24.2 ps      +7.4 ps
2      0     0       0       0     0%    +5,802.9 ps   +6,265.1 ps   +24.2 ps      +7.4 ps
=====  ===== ======= ======= ===== ===== ============= ============= ============= =============

Round 2's setup is that of the shift mode's 10 ns. Both rounds' netlists were
proven equivalent to the frozen RTL (equivalence exit 0). The own ECO check
found all 24 memories in place, all 234,257 supply shapes below M8, 0 of
140,338 instances touched (limit 5%), and 11.99% SLVT (limit 32%).

The sign-off of ``tso_eco`` ran side by side with the base's, seven jobs each.
Its frozen check ended open under the tool's row again (signoff 1.6d), and
about half an hour in the out-of-memory killer stopped both runs. The base was
then signed off alone (``signoff_run31.rst``); the ECO revision's whole
sign-off was not run again, so it has no verdict. ``make signoff`` now runs the
two one after the other.

Run 32
------

``make eco-signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on a
clean clone of 682d7d9 rebuilt the base and ran both rounds again, with the
same log lines and table as run 31: nothing to fix, 0 cells touched, both
netlists equivalent (exit 0), 11.99% SLVT. The ECO's final DEF has the base's
checksum.

Its sign-off then ran alone and ended SIGNOFF OPEN for ``tso_eco``: every check
passed but ``frozen``, which stopped on "frozen.start is the final layout
itself" as before (``signoff_run32.rst``). Sign-off's own timing at 0.94 ns
gave setup +28.1 ps at SS (``dma_tdata[82]`` into ``u_front.u_ingress.ready_q``)
and +231.6 ps at FF, and hold +24.4 ps at SS and +7.4 ps at FF, in both modes.

The rounds were also run on a layout of the RTL with the candidate fix of
``tls_between`` (Record state between two sends of a flow, ``runs/tls_between.rst``),
which missed 0.94 ns by 14.6 ps at the slow corner before the ECO. Round 1
resized two cells, moved one and routed five nets again, and setup rose to
+2.2 ps. Sign-off's frozen check passed all 10 items on that ECO, so its
refusal in runs 28, 31 and 32 comes only from a layout equal to its start.

Run 39
------

The rounds on the freeze of abd922a, which resized three cells, and the
revision's sign-off are in ``signoff_run39.rst``.
