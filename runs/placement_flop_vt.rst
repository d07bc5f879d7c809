Placement: flops lost their LVT
===============================

The first placement of the full RTL (six send slots) missed the base clock at
the slow corner by 110 ps. Eight endpoints failed, all in the ingress, and
28,000 of the 35,713 scan flops were RVT.

::

    slow  setup_wns_ps -109.8 setup_tns_ps -412.3       (0.98 ns, functional constraints)
    slow  setup_wns_ps -134.6 setup_tns_ps -2260.1      (0.94 ns, implementation constraints)
    Startpoint: dma_tvalid (input port clocked by clk)
    Endpoint: u_front.u_ingress.ready_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      343.0  input external delay, then 20 cells to 1031.1 against 921.2 required

The floorplan step of the flow runs a setup repair before the scan swap, and
that step, unlike placement and resizing, does not apply the barred cells.
The repair traded slack for leakage and moved 28,000 flops to RVT, and the
swap kept their Vt. The plan wants flops and clock buffers in LVT.

Fix: a hook sets the barred cells before that repair, the barred list holds
every flop and clock gate but LVT, and the scan swap always takes the LVT scan
flop. The repair after placement has the same gap, which left 77 flops in RVT
or SLVT in the run after this one; the same hook now runs there too.

====================================== ============ ============
Figure                                 Before       After
====================================== ============ ============
Scan flops in LVT                      2,691        35,636
Setup WNS at 0.98 ns, slow corner      -109.8 ps    +51.6 ps
Setup TNS at 0.98 ns, slow corner      -412.3 ps    0
Setup WNS at 0.94 ns, slow corner      -134.6 ps    +21.4 ps
Global-route overflow                  2,505 tracks 3,186 tracks
Placed cells, SLVT share               not counted  123,189, 11.2%
====================================== ============ ============

The ingress paths still carry the most logic: ``dma_tvalid`` reaches
``ready_q`` through 20 cells, and ``u_front.u_cutter.a_rem`` reaches
``u_front.u_ingress.committed`` through 29, two full adders among them. Both
pass now, with 52 and 60 ps to spare at 0.98 ns. Hold was not judged here,
since the clocks are ideal before the tree.
