Sign-off run 45: the freeze of 875408c
======================================

The RTL of 875408c carries the mends of the open port faults that were found
after cb02814: the port beat's record count held at zero where it selects
nothing (the four-state check of the netlist), the assembly's beat of
unrotated payload, the start of decode from the first beat for templates over
64 bytes and for sends that wait for their resync set, the clear of a new TLS
send at decode from the context bank with the multi-segment hold dropped, and
the engine's release of admission at a send's last launch. The flow adds one
change to that of abd922a: the implementation constraints repair the DMA
inputs' hold with 10 ps more in hand (043a680), after run 40 had left
``dma_tdata[337]`` at +1.8 ps at the fast corner.

Trial layouts
-------------

Runs 41 to 44 are layouts with four threads a tool in a reused build folder,
made to judge the RTL as it was merged; run 45 is the sign-off's own layout,
with eight. The figures are the routed reports' on extracted wires: setup at
the slow corner under the functional constraints (0.98 ns) and the
implementation ones (0.94 ns), and hold at the fast corner under the
functional ones, since the implementation constraints now hold the DMA inputs
10 ps short. Overflow is the global route's final figure.

=== =================================== ========== ========== ======== ============
Run RTL                                 Setup 0.98 Setup 0.94 Hold     Overflow
=== =================================== ========== ========== ======== ============
41  1363b51, count hold behind lanes    -7.2 ps    -32.0 ps   -0.1 ps  831 tracks
42  f1c43e5, count hold in the lanes    +28.3 ps   +3.5 ps    +9.3 ps  902 tracks
43  c1ab4cf with the clear of 4b4e128   +26.7 ps   -5.5 ps    +6.9 ps  1,451 tracks
44  fa18757, without the engine release +14.1 ps   -10.7 ps   +7.3 ps  1,521 tracks
45  875408c                             +3.4 ps    -21.6 ps   +5.2 ps  1,982 tracks
=== =================================== ========== ========== ======== ============

Run 41 put the count's hold behind the lane compare, one gate deeper on the
DMA port's path into ``ready_q``, which then missed 0.98 ns. From f1c43e5 the
hold gates the registered payload lanes instead. The worst path of runs 41,
44 and 45 runs from a DMA data input through the record count into
``ready_q``, and that of run 43 at 0.94 ns ends in a resync entry register.
The detailed router left no fault in any of them.

Run 45: base verdict
--------------------

Run 45 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of 875408c, in a build folder of its own. The layout took about
six minutes and the base's sign-off 4,426 s::

    PASS  slack        39 of 39 items passed, 971 s
    PASS  drc          3 of 3 items passed, 2657 s
    PASS  mutants      2 of 2 items passed, 2775 s
    PASS  sdc          21 of 21 items passed, 4426 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +6.8     +13.7
func   TT     +164.8   +10.7
func   FF     +242.9   +4.2
shift  SS     +5,809.3 +13.7
shift  TT     +6,105.2 +10.7
shift  FF     +6,273.3 +4.2
====== ====== ======== =======

The worst setup path runs from ``dma_tdata[385]`` into ``u_front.u_ingress.ready_q``,
and the worst hold path from ``dma_tuser[74]`` into
``u_front.u_ingress.cur_desc[74]``, a register clocked late (see the clock check
below). Synthesis gave 114,041 cells by sign-off's count, and the layout
138,664 (11.0% SLVT, 61.8% utilization). The global route ended at an
overflow of 1,982 tracks by the router's final figure and 2,130 in its
congestion report, and the detailed router left no fault. Power on the
workload was 165.9 mW (116.9 mW in the memories), static IR drop 2.04% on the
worse rail, and line and branch coverage 98.3% and 98.6%. The mutant draw
caught 29 of 30, and 16 of 20 in control (``mutants.rst``).

Own checks
----------

The four-state check of the final netlist passed (600 core and 293 fabric
cycles), as did that of the synthesized netlist in the flow of ``make test``.
The scan check passed all 16 chains (33,159 flops) as traced and in the shift
simulation, the floorplan check passed, and utilization (61.8%) and the SLVT
share (11.0%) are inside their limits. The clock check, on sign-off's
``parasitics/SS.spef``, failed::

    clk slow registers 33091 insertion 302.4 to 369.9 ps (mean 335.0) skew 67.5 ps port registers 1677 within 31.2 ps of the mean
    finding: clock clk: a register on a port path is 31.2 ps off the mean arrival, over 30 ps (u_front.u_ingress.cur_desc\[75\]$_DFFE_PP_ at 366.3 ps)

Sign-off's measure, midway between early and late arrivals, puts the port
registers within 29.0 ps of the mean. The skew over all registers (67.5 ps) is
inside the specification's 75 ps.

ECO revision
------------

Make went on with the ECO's rounds on the routed base. Round 1, at 0.94 ns,
added 216 buffers, resized 401 cells and routed 1,152 nets again, and round 2,
in shift mode, found nothing to fix::

    eco: before slow setup -21.4 ps (tns -25.2) hold 16.2 ps (tns 0.0)
    eco: cells added 216 removed 0 resized 401 moved 68
    slow  setup_worst_ps -13.7 setup_tns_ps -26.6 hold_worst_ps 16.1 hold_tns_ps 0.0
    instances 138688 in the base: 216 added, 0 removed, 401 resized, 68 moved; 618 touched (0.45%), limit 5%

Each round's netlist was proven equivalent to the RTL (EQUIVALENT, exit 0),
and the ECO check found every memory and supply shape below M8 as in the base.
After round 1, eight endpoints still missed 0.94 ns on the router's wires,
``ready_q`` by 13.7 ps and the others by 3.7 ps or less. A trial third round
on a copy, with pin swaps and gate cloning allowed and a 5 ps setup margin,
resized 27 cells and reached -12.4 ps. The tree is kept out of the ECO, and
the flow's useful skew already clocks ``ready_q`` late (+23.0 ps after the
mean at the tree's build, on estimated wires), close to the specification's
30 ps for port registers, so its clock offers little more. The revision's sign-off failed on that one endpoint::

    FAIL  slack        38 of 39 items passed, 975 s
            fail setup/func/SS: -0.009619 ns (at least 0), dma_tdata[379] to u_front.u_ingress.ready_q$_DFF_P_/D; 1 of 70907 endpoints miss, by 0.009619 ns in all
    PASS  frozen       10 of 10 items passed, 533 s
    PASS  sdc          21 of 21 items passed, 4289 s
    SIGNOFF FAIL tso_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, the frozen check included. Power on the workload at
0.94 ns was 171.7 mW (120.7 mW in the memories), and static IR drop 2.12% on
the worse rail. The ECO check after the run found every memory and supply
shape in place, 0.45% of the instances touched and 11.2% SLVT.

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     -9.6     +13.1
func   TT     +143.1   +9.1
func   FF     +222.7   +4.4
shift  SS     +5,809.0 +13.1
shift  TT     +6,105.0 +9.1
shift  FF     +6,273.2 +4.4
====== ====== ======== =======

The path runs through the record count of the beat on the port, about twenty
gates from the DMA input to ``ready_q``, so closing 0.94 ns needs fewer levels
in the RTL (``signoff/pending``, ``tso_eco:slack``). The hand-off views of both
revisions were built from run 45's databases and checked (``make handoff``).
