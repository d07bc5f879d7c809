Sign-off runs 38 and 39: the freeze of abd922a
===============================================

Both runs are ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``
on a clean clone, in a build folder of its own. Their RTL is that of cb02814,
the mended RTL of run 36 with the next ready selected by the record count last,
and their flow adds the pin-edge keep-outs, the late clock of ``ready_q`` and
the port shares before the tree (``port_path_layouts.rst``). The layout is run
37F's, cell for cell.

Run 38: lvs
-----------

Run 38, a clone of 9b1ed9a, passed slack (39 of 39) and every check before it,
and failed lvs::

    FAIL  lvs          6 of 7 items passed, 746 s
            fail wells: 723 n-wells reach no tap (fill every row): 490.725,113.67 um, ...

No filler cell had been placed in the keep-outs, so the row pieces between
them were cut off from the taps at the row ends. The run was stopped there.
From abd922a the keep-outs are removed before the fill. On run 37F's layout
made again with that, ``signoff run --only lvs`` passed 7 of 7.

Run 39: base verdict
--------------------

Run 39 is a clone of abd922a. The layout took about six minutes and the base's
sign-off 5,093 s::

    PASS  lvs          7 of 7 items passed, 772 s
    PASS  slack        39 of 39 items passed, 1464 s
    PASS  drc          3 of 3 items passed, 2757 s
    PASS  mutants      2 of 2 items passed, 2934 s
    PASS  sdc          21 of 21 items passed, 5093 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +33.1    +19.6
func   TT     +177.4   +14.8
func   FF     +237.6   +8.1
shift  SS     +6,125.5 +19.6
shift  TT     +6,273.0 +14.8
shift  FF     +6,350.4 +8.1
====== ====== ======== =======

Synthesis gave 113,309 cells by sign-off's count, and the layout 140,592 (9.7%
SLVT, 61.5% utilization). Global route ended at an overflow of 2,728 tracks,
and the detailed router left no fault. Power on the workload was 164.9 mW
(116.9 mW in the memories), static IR drop 1.40% on VDD and 1.94% on VSS, and
line and branch coverage 98.2% and 98.3%. The port registers of ``clk`` lie
within 29.7 ps of the mean arrival at the slow corner by sign-off's measure
(``u_front.u_ingress.cur_desc[72]``, against its bound of 49 ps).

The mutant draw caught 30 of 30, and 14 of 20 in control, at the bar. The six
control survivors are in the tracker's queue (``queue_pop`` stuck at 0), the
slots' entry select (two mutants), admission's peek (``~ready_q`` inverted),
the port count's first group (``last_group[0]`` stuck at 1) and the payload
queue's shift (``beat_pops == 1`` stuck at 0). After the run the bench gained
cases that catch the peek and group-0 mutants, shown on copies of the RTL, and
the other four act on states that no run reaches (``mutants.rst``). With
them the same draw catches 16 of 20 in control (25ee4d5).

Own checks
----------

The scan check passed all 16 chains (33,137 flops) as traced and in the shift
simulation, the floorplan check passed, and utilization (61.5%) and the SLVT
share (9.7%) are inside their limits. Two own checks failed.

The four-state check of the final netlist found ``dma_tready`` unknown for 20
cycles after the reset, then a send beat that was never taken::

    ERROR: tb/tso_xcheck_tb.sv:118: XCHECK dma_tready unknown at 20.580 ns: X
    ERROR: tb/tso_xcheck_tb.sv:123: XCHECK send beat not taken at 4275.250 ns

The synthesized netlist of cb02814 fails the same way, and the RTL passes. The
testbench drives ``dma_tdata`` unknown while ``dma_tvalid`` is low, and bytes
beyond ``dma_tkeep`` unknown, as the stream protocol allows. Since cb02814 the
record count of the beat on the port selects the next ready last, so an
unknown count makes ``ready_next`` unknown in the gates, although all four
choices are equal whenever the count is unknown; the RTL's conditional
operator merges equal choices and the gates do not. A mend holds the count at
zero unless the beat is a later beat of a TLS send that is not clean (the
only case where the choices differ)::

    assign count_used = dma_tvalid & ~expect_first & (mode == MODE_TLS) & ~cur_clean;
    last_group[j] = count_used & |(short_lane[4*j +: 4] & last_payload[4*j +: 4]);

It was proven equal to the RTL of 41b3695 at every register and output by a
structural equivalence run with induction (6,174 points), which failed on a
copy with ``dma_tvalid`` inverted, and its synthesized netlist passed the
four-state check (600 core and 293 fabric cycles). It is not in this freeze.

The clock check, on sign-off's ``parasitics/SS.spef``, found one port register
over the specification's 30 ps by its own measure, the late arrival::

    clk slow registers 33069 insertion 322.1 to 386.9 ps (mean 347.6) skew 64.8 ps port registers 1674 within 33.4 ps of the mean
    finding: clock clk: a register on a port path is 33.4 ps off the mean arrival, over 30 ps (u_front.u_ingress.cur_desc\[72\]$_DFFE_PP_ at 381.0 ps)

Sign-off's measure of the same register, midway between early and late, is
29.7 ps. The skew over all registers (64.8 ps) is inside the 75 ps of the
specification.

ECO revision
------------

Make went on with the ECO's rounds on the routed base. Round 1, at 0.94 ns,
resized three cells and routed seven nets again, and round 2, in shift mode,
found nothing to fix::

    eco: before slow setup -6.6 ps (tns -6.6) hold 20.0 ps (tns 0.0)
    eco: cells added 0 removed 0 resized 3 moved 0
    slow  setup_worst_ps 4.1 setup_tns_ps 0.0 hold_worst_ps 20.0 hold_tns_ps 0.0
    instances 140616 in the base: 0 added, 0 removed, 3 resized, 0 moved; 3 touched (0.00%), limit 5%

Each round's netlist was proven equivalent to the RTL (EQUIVALENT, exit 0),
and the ECO check found every memory and supply shape below M8 as in the base.
The revision's sign-off took about 5,100 s::

    PASS  frozen       10 of 10 items passed, 616 s
            note: nothing fails under the pending row tso_eco:frozen in signoff 1.6d: remove the row if its fault is mended
    PASS  slack        39 of 39 items passed, 1089 s
    SIGNOFF PASS tso_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +19.3    +19.6
func   TT     +158.6   +14.8
func   FF     +218.8   +8.1
shift  SS     +6,127.7 +19.6
shift  TT     +6,280.8 +14.8
shift  FF     +6,353.3 +8.1
====== ====== ======== =======

Power on the workload at 0.94 ns was 170.6 mW (120.7 mW in the memories), and
static IR drop 2.01% on the worse rail. The frozen check ran and passed, since
the ECO's layout differs from its start by three cells, so the tool row that
stood for no-change ECOs was taken out of the pending list. The mutant draw
and its survivors are the base's.

The hand-off views of both revisions were then built from run 39's databases
and checked (``make handoff``): 140,616 instances, 1,558 port bits, each
timing model written in a session of its own corner.
