Sign-off run 33: the mended RTL of 2d91370
==========================================

Run 33 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
on a clean clone of commit 2d91370, in a build folder of its own. Its RTL
carries the mends of the record tracker (``tls_between``, ``tls_host``), the
resync check (``resync_gap``, ``tls_pause``, ``follow_queued``), the RS_CMD
access (``resync_host``), the admission drain (``paused_input``) and the first
output beat of templates of 64 bytes or less, and its implementation
constraints time ``scan_en`` into the fabric domain
(``scan_enable_fabric.rst``). The RTL that followed it on main (the
admission's two thresholds, the record-stall clear and the early start of
longer templates) is not in this run.

Layout
------

The flow took the RTL to GDS in about four minutes on eight threads. The
router's reports of the routed base, on its own extraction::

    constraints tso_func.sdc
    slow  setup_worst_ps 46.9 setup_tns_ps 0.0 hold_worst_ps 6.5 hold_tns_ps 0.0
    fast  setup_worst_ps 244.0 setup_tns_ps 0.0 hold_worst_ps 1.5 hold_tns_ps 0.0
    constraints tso_impl.sdc
    slow  setup_worst_ps 16.5 setup_tns_ps 0.0 hold_worst_ps 6.5 hold_tns_ps 0.0
    cells 137938 LVT 48482 RVT 75497 SLVT 13959 (10.1%)

Global route ended at an overflow of 3,432 tracks, and the detailed router
left no fault.

Base verdict
------------

The base's sign-off took 4,210 s, most of it in the single-threaded timing
audit behind ``exceptions``, ``clocks``, ``constrained`` and ``sdc``::

    PASS  bench        16 of 16 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 302 s
    PASS  lvs          7 of 7 items passed, 688 s
    PASS  slack        39 of 39 items passed, 973 s
    PASS  rtl          7 of 7 items passed, 1270 s
    PASS  gatesim      24 of 24 items passed, 1614 s
    PASS  ir           2 of 2 items passed, 1857 s
    PASS  drc          3 of 3 items passed, 2372 s
    PASS  mutants      2 of 2 items passed, 2524 s
    PASS  sdc          21 of 21 items passed, 4210 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv`` under ``tso``. In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +45.0    +16.9
func   TT     +191.5   +8.7
func   FF     +248.3   +1.9
shift  SS     +5,800.7 +16.9
shift  TT     +6,098.2 +8.7
shift  FF     +6,268.6 +1.9
====== ====== ======== =======

Power on the workload was 164.9 mW, static IR drop 1.95%, and the synthesized
netlist 112,775 cells by sign-off's count. The rtl check proved all but 2 of
103,476 compare points (``record_next[10]`` and ``[11]`` rest on random
cycles). The default mutant
draw passed with one survivor among all mutants and five in control, the
same mutants that survived run 31 and are traced in ``mutants.rst`` (the fit
compare's copy for a held beat of seven possible stalls, the early peek, the
tracker's send-queue drop, the slot entry write and the payload queue's low
flag).

Own checks
----------

The four-state check of the routed netlist passed. The scan check's shift
simulation passed all 16 chains (33,009 flops), but its trace reported every
chain broken at its scan output gate: repair had buffered ``scan_en`` to the
gates through two inverters, which the trace did not follow. The check was
mended (63a94c8) and passes on this netlist. Because the failure stopped the
recipe, the floorplan, area and clock checks were run by hand afterwards on
the same DEF and sign-off's ``parasitics/SS.spef``::

    check_floorplan: pass
    utilization 61.2% (45959 of 75074 um2), limit 70%
    slvt 10.1% (13959 of 137938 logic cells), limit 25%
    clk slow registers 32941 insertion 328.9 to 382.2 ps (mean 346.0) skew 53.3 ps port registers 1673 within 16.8 ps of the mean

Every port register of this layout is within 16.8 ps of the mean arrival, so
the 30 ps bound that runs 31 and 32 missed (``clock_port_offset``) holds here.

ECO revision
------------

Make went on with the ECO's rounds on the routed base. Both found nothing to
fix, as in run 32, since the base meets 0.94 ns on the router's extraction::

    eco: before slow setup 16.5 ps (tns 0.0) hold 6.5 ps (tns 0.0)
    eco: before fast setup 225.2 ps (tns 0.0) hold 1.5 ps (tns 0.0)
    eco: nothing to fix
    eco: cells added 0 removed 0 resized 0 moved 0

Each round's netlist was proven equivalent to the RTL (EQUIVALENT, exit 0),
and the ECO check counted 0 of 137,962 instances touched. The sign-off of
``tso_eco`` passed 24 checks, ``slack`` among them at 0.94 ns, and stopped
``frozen`` on the tool's refusal of a final layout equal to its start, as in
runs 28, 31 and 32. Its timing audit was stopped by hand after about 50
minutes to free the machine for the sign-off of the later RTL, so
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` have no verdict, and
the run's FAIL line for them is the stop's, not the design's. Its figures
were not recorded.
