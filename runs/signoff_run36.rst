Sign-off run 36: the mended RTL of 17d1b3b
==========================================

Run 36 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
on a clean clone of commit 17d1b3b, in a build folder of its own. Its RTL adds
to run 33's the admission's two thresholds, the record-stall clear, the early
start of templates over 64 bytes with the split first segment, the early
launch of a send's second segment, and the restructured port paths of
admission (``mended_rtl_layouts.rst``). The bench's catches of the three
mutants below came after it (dc11723), so this run's bench lacks them.

Layout
------

The flow reached GDS in about five minutes on eight threads. Synthesis gave
112,521 cells (33,139 registers), and its estimate missed 0.94 ns by 4 ps on a
path of the context queue. Global route ended at an overflow of 1,245 tracks,
and the detailed router left no fault.

Base verdict
------------

The run took 4,587 s::

    PASS  lvs          7 of 7 items passed, 805 s
    PASS  power        4 of 4 items passed, 1141 s
    PASS  electrical   13 of 13 items passed, 1201 s
    FAIL  slack        38 of 39 items passed, 1211 s
            fail setup/func/SS: -0.023022 ns (at least 0), dma_tdata[37] to u_front.u_ingress.ready_q$_DFF_P_/D; 1 of 70861 endpoints miss, by 0.02302 ns in all
    PASS  ir           2 of 2 items passed, 1563 s
    PASS  drc          3 of 3 items passed, 2731 s
    FAIL  mutants      1 of 2 items passed, 2916 s
            fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
    PASS  sdc          21 of 21 items passed, 4587 s
    SIGNOFF FAIL tso (not signed off): 26 passed; failed: mutants, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     -23.0    +12.7
func   TT     +138.1   +12.8
func   FF     +222.7   +4.6
shift  SS     +5,895.3 +12.7
shift  TT     +6,165.5 +12.8
shift  FF     +6,315.1 +4.6
====== ====== ======== =======

Power on the workload was 165.9 mW (116.9 mW of it in the memories), static
IR drop 2.06%, the 64 KB PSP send took 1,142 cycles, and the first output beat
came 10 to 13 cycles after the first input beat over the bench's runs.

The missed path
---------------

The one endpoint that misses is admission's ``ready_q``, from the DMA port.
Sign-off's report (``timing/func/SS/setup.rpt``) puts the input delay of
343 ps on the clock arrival of the port's reference register
(``u_front.u_payload.u_rotator.fine_amount[14]``, 363.3 ps), while
``ready_q`` is clocked at 313.9 ps, so 49.4 ps of the cycle go to the tree's
spread between the two. The data path after the port is 559 ps in 16 cells:
the port buffer, the record count of the last beat (OR3, OR5, OA331), the
fit compares and the final select. The router's own report of the layout of
the same RTL made with four threads (the port paths' restructuring, 8865e4c)
had +30.8 ps on this path at 0.98 ns, so the miss rests on where the tree
puts ``ready_q``'s leaf as much as on the logic. The next layout needs a later
leaf for ``ready_q``, within the own clock check's 30 ps bound on port
registers, or a shorter count of the last beat.

Mutants
-------

The default draw left seven of the 20 control mutants alive. Five are the
survivors of runs 31 and 33 (``mutants.rst``). Two were new with this RTL: the
record-stall clear's slot condition inverted (``tso_ingress.sv``) and a term
of the output buffer's hold stuck at 0 (``tso_out_buffer.sv``). Among all
mutants, the held wait's ``later_writers`` term stuck at 0 survived. The
bench now catches all three (dc11723, ``mutants.rst``): with it, sign-off's
mutant check on that commit passed with 15 of 20 in control and 30 of 30 of
all mutants.

Own checks
----------

The four-state check of the routed netlist passed, and the scan check passed
all 16 chains (33,137 flops), as traced and in the shift simulation. The
floorplan check passed, with utilization 61.5% and SLVT 10.3%.

The clock check, on sign-off's ``parasitics/SS.spef``, passed::

    clk slow registers 33069 insertion 341.3 to 392.0 ps (mean 361.4) skew 50.7 ps port registers 1674 within 24.8 ps of the mean

Its insertion range does not contain the 313.9 ps at which sign-off's setup
report clocks ``ready_q``; the two measures were not reconciled in this run.

ECO revision
------------

Make went on with the ECO's rounds on the routed base. The first round, at
0.94 ns, started from the same path and resized 47 cells and moved 11, with
129 nets routed again, and left it short::

    eco: before slow setup -58.8 ps (tns -83.9) hold 6.9 ps (tns 0.0)
    eco: 129 nets to route again
    eco: cells added 0 removed 0 resized 47 moved 11
    slow  setup_worst_ps -42.2 setup_tns_ps -70.0 hold_worst_ps 6.9 hold_tns_ps 0.0

The round's netlist was proven equivalent to the RTL (EQUIVALENT, exit 0),
and the ECO check counted 47 of 138,541 instances touched (0.03%). The second
round, in shift mode, found nothing to fix. The ECO revision's sign-off was
still running when this record was written and has no verdict here.

