Sign-off run 59: hold margin in the ECO rounds
===============================================

Run 58 signed off the base at 0.98 ns, but its clock-raise revision failed
the frozen check. The ECO rounds repaired only negative slack, and on run 58's
routed base, which meets 0.94 ns, they found nothing to fix::

    eco: before slow setup 7.3 ps (tns 0.0) hold 8.5 ps (tns 0.0)
    eco: before fast setup 212.1 ps (tns 0.0) hold 3.9 ps (tns 0.0)
    eco: nothing to fix

The revision's final layout was therefore the base's, byte for byte, and
sign-off's frozen check stops on that with "frozen.start is the final layout
itself". The same check on the same layout failed the same way with the
command's version 1.6d.

Routing had worn the fast corner's hold down from the 10 ps margin that the
base flow repairs to (``HOLD_SLACK_MARGIN``) to +3.9 ps by the router's
extraction and +2.6 ps by sign-off. A top that times the block flat can read
hold a few ps worse than the block alone, so the rounds now repair hold below
that same 10 ps margin, in both modes (2812845). Setup is still repaired only
where it misses.

Rounds
------

On the base, round 1 found 34 ends below the margin, most of them scan inputs
(the worst ``u_front.u_ingress.d_template[937]/SI`` at +3.9 ps), and round 2
found none in shift mode::

    [INFO RSZ-0046] Found 34 endpoints with hold violations.
    [INFO RSZ-0132] Resized 6 instances.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    eco: 76 nets to route again
    eco: cells added 32 removed 0 resized 6 moved 3
    fast  setup_worst_ps 212.1 setup_tns_ps 0.0 hold_worst_ps 10.0 hold_tns_ps 0.0
    instances 145756 in the base: 32 added, 0 removed, 6 resized, 3 moved; 38 touched (0.03%), limit 5%

The resized cells are three earlier hold buffers and three input buffers. The
detailed router left no fault, and eqcheck proved each round's netlist equal
to the RTL. Before the whole run, ``signoff run --only frozen`` on this layout
passed all ten items.

Run 59
------

Run 59 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of 2812845, in a build folder of its own. Its base layout is
run 58's byte for byte in the DEF, and its base figures are run 58's::

    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       10 of 10 items passed, 444 s
    PASS  sdc          21 of 21 items passed, 4405 s
    SIGNOFF PASS tso_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's figures are 32 cells added, 6 resized, 3 moved and 76 nets
rerouted. Slack in ps, base and ECO revision:

====== ====== ============ =========== ============ ===========
Mode   Corner Setup, base  Hold, base  Setup, ECO   Hold, ECO
====== ====== ============ =========== ============ ===========
func   SS     +35.4        +11.4       +10.6        +12.1
func   TT     +175.8       +10.6       +151.0       +12.3
func   FF     +248.1       +2.6        +226.4       +8.8
shift  SS     +5,785.5     +11.4       +5,785.5     +12.1
shift  TT     +6,083.0     +10.6       +6,083.0     +12.3
shift  FF     +6,253.8     +2.6        +6,253.8     +8.8
====== ====== ============ =========== ============ ===========

The worst setup path of the ECO revision runs from ``dma_tvalid`` into
admission's ``ready_q`` at every corner. Its worst hold at the fast corner
ends at ``u_back.u_assembly.s2_header[455]/SI`` from ``scan_in[2]``. Power on
the workload at 0.94 ns was 173.2 mW and static IR drop 2.10% on the worse
rail. The mutant draw caught 29 of 30 and 16 of 20 in control on both
revisions, with the ``follow_stalls`` case in the bench. Line and branch
coverage were 98.3% and 98.6%.

Own checks
----------

On the base, the four-state check of the final netlist, the scan check (16
chains, 34,704 flops, as traced and in the shift simulation), the floorplan
check, utilization (63.2%) and the SLVT share (10.8%) passed, as in run 58.
The ECO check after the run found every memory and supply shape in place, 38
instances touched (0.03%) and 10.85% SLVT. The clock check on each revision's
slow-corner parasitics gave the same figures, since the rounds leave the tree
alone::

    clk slow registers 34636 insertion 308.2 to 377.2 ps (mean 335.2) skew 69.0 ps port registers 1676 within 26.5 ps of the mean

The hand-off views of both revisions were built from run 59's databases and
checked (``make handoff``).

Not done
--------

The base keeps its +2.6 ps of hold at the fast corner, since it is the signed
off layout and the margin is put back by the ECO revision only. The items of
``signoff/pending`` stand, and the seed-3 mutant draw is below its bar.
