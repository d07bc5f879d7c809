First sign-off of the routed layout (run 13)
============================================

Run 13 is the first layout of ``tso`` that sign-off has judged whole: the RTL
as it stood before the last change to the context pipeline, synthesized at eight send slots (99,925 cells, 31,723
registers), placed, with the clock tree, routed on M2 to M7 and streamed to GDS.
The run took 12 min 48 s with six threads from synthesis to GDS. Sign-off ran
with four cores (``signoff run signoff/tso.toml -j 4 --out build/signoff/full``).

Verdict
-------

The run had not ended when this record was written (after 61 minutes, with
``patience = 2``). The checks that had reported are below. Setup and hold met
in every mode and corner (``slack``: 39 of 39), the supply grid passed, and
the run cannot pass as it stands: the router left 792 faults, which show as
shorts in ``lvs``.

============ ======= =================================================================
Check        Result  Items
============ ======= =================================================================
lock         PASS    2 of 2
design       PASS    14 of 14
size         PASS    2 of 2
bench        PASS    15 of 15
structure    FAIL    5 of 6
placement    PASS    4 of 4
grid         PASS    7 of 7
crossings    FAIL    5 of 6
lvs          FAIL    6 of 7
coverage     PASS    3 of 3
rtl          FAIL    4 of 6
equiv        PASS    6 of 6
electrical   FAIL    12 of 13
parasitics   PASS    3 of 3
slack        PASS    39 of 39
corners      PASS    11 of 11
power        PASS    4 of 4
macros       PASS    19 of 19
============ ======= =================================================================

Failing items
-------------

``structure``, unread inputs. Sixty-five inputs are read by nothing, among
them ``ahb_htrans[0]`` and the ``dma_tkeep`` bits::

    fail unread_input: 65 unread inputs not listed under [[allow]] what = "unread_input":
    ahb_htrans[0], dma_tkeep[0], dma_tkeep[10], dma_tkeep[11], dma_tkeep[12] and 60 more

``crossings``, ``other/rst_n``. The entry for ``rst_n`` in shift mode matched
nothing, since shift mode is not searched (``mode shift only shifts scan
chains, and was not searched``). The entry was taken out of the configuration
after this run. That change has not been run.

``lvs``, shorts. The router's faults at the memories' pin edges short 17 groups
of nets, two of them to the supply::

    fail shorts: 17 shorts: VDD to _034095_ to _034105_ to _034111_, VSS to _034097_ to ...

``rtl``, registers and macros. Seven registers and 80 inputs of the context
banks differ from the RTL. The RTL of the context pipeline changed after this
run's synthesis (a host context write was moved off the write-back cycles), so
the layout is older than the RTL. ``equiv``, which holds the layout to its own
synthesis, passed.

``electrical``, port buffers. Each ``scan_out`` is driven by its AND gate with
no buffer between the gate and the port::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

Own checks
----------

================================== =================================================== ======
Check                              Result on run 13                                    Limit
================================== =================================================== ======
Utilization (``check_area.tcl``)   60.2% (45,230 of 75,081 um2)                        70%
SLVT share (``check_area.tcl``)    7.2% (9,859 of 137,377 logic cells)                 25%
Insertion delay, clk               383.4 to 512.7 ps, mean 420.0 ps (slow, estimated)  450 ps
Skew, clk                          129.2 ps                                            60 ps
Port-path registers, clk           1,435 within 76.7 ps of the mean arrival            30 ps
Insertion delay, skew, hclk        144.1 to 151.9 ps, 7.9 ps; port registers 5.0 ps     --
Floorplan and scan plan            pass (16 chains, 31,721 flops, scan outputs gated)  --
Four-state check, final netlist    pass (600 core and 293 fabric cycles)               --
Scan shift, final netlist          pass (16 chains, 31,721 flops, 2,365 edges)         --
================================== =================================================== ======

The clock figures come from ``check_clocks.tcl`` on wires estimated from the
placement, with the SDC's 5% late derate. The tree builder reported 327 to
360 ps and 32 ps of skew on its own estimate, and 83.5 ps between the registers
of ``clk`` over all paths once its clock gates were counted. Each check was seen
to fail once: the area check at a limit of 5% SLVT, the clock check on the
placement of run 9 (no tree: 20.8 ns of skew), and the floorplan check on the
placement of run 9, whose scan outputs have no gate (16 findings).

The scan shift simulation first traced each chain through buffers and
inverters only, so it stopped at the AND gate that now drives each
``scan_out``::

    scan shift: chain 15 broken: after u_csr.u_ahb.xfer_addr_q[2]$_DFFE_PP_ the chain reaches nothing
    scan shift FAILED

With its tracer passing an AND gate whose other input comes from ``scan_en``,
it passed on the final netlist (``SCAN PASS: 16 chains over 2365 edges``).
The four-state check of the placed netlist of run 9, whose scan outputs came
straight from the chains' last flops, had failed with ``XCHECK FAIL: 600
unknown samples`` on ``scan_out``.

Not checked
-----------

The checks that had not reported when this record was written are ``drc``
(15 of its windows done), ``ir`` (started), ``routing``, the clock, constraint
and exception checks of ``timing``, ``gatesim`` and ``mutants``. The drop on the
supply and the router checker's count at sign-off are therefore not known.
The routed timing of the flow's own reports uses wires estimated from the
placement, since extraction refuses a layout with shorts. Hold at the macros'
inputs rests on the macros' typical views with a 10% derate.
