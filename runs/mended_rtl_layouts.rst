Layouts of the mended RTL after run 33
======================================

Each run below is ``make routed-reports NUM_CORES=6`` in the working tree of
main at the commit named, with the flow of run 33. Slack is the router's, on
its own extraction, at the slow corner.

Run 34: fd20c7d, detailed route stopped
---------------------------------------

Commit fd20c7d adds to run 33's RTL the admission's two thresholds
(committed beats against 13, drain against 14), the command buffer's release
of a first segment of three beats or more, and the tracker's clear of a TLS
send that holds no record boundary. Synthesis gave 114,095 cells (33,092
registers). After placement repair the worst path at 0.94 ns was
``dma_tdata[304]`` into ``u_front.u_ingress.ready_q`` at -21.1 ps, against
-5.7 ps for run 33. Global route ended at an overflow of 2,969 tracks, and the
detailed router gave up with faults left::

    [INFO DRT-9993] 963 violations give way slowly: the die is routed as a hard one from here.
    [WARNING DRT-9910] 304 violations are left after 4 rounds; this layout does not close.
      21 at ( 411.86 91.27 ) - ( 412.87 92.05 ): more nets than tracks
      12 at ( 229.50 96.50 ) - ( 230.27 97.09 ): more nets than tracks
      12 at ( 479.80 91.52 ) - ( 479.87 92.06 ): more nets than tracks
    Error: detail_route.tcl, 79 Design has unrouted nets.

The places lie at the ends of rows beside memories, where the header store
and the resync table bring their pins in. Run 33 went through the same
passes from 1,305 faults to none, and this one stopped at 304 after the
router had switched to its slower mode at 963. No setting was changed for
it, since the RTL changed again before the next layout.

Run 35: 29f5cb8, routed, setup missed
-------------------------------------

Commit 29f5cb8 adds the early start of a send whose template is longer than
64 bytes and whose second beat is late. It routed clean (global-route overflow
3,024 tracks, 139,643 cells, 9.5% SLVT, utilization 62%), and missed setup::

    constraints tso_func.sdc
    slow  setup_worst_ps -73.1 setup_tns_ps -123.9 hold_worst_ps 22.5 hold_tns_ps 0.0
    constraints tso_impl.sdc
    slow  setup_worst_ps -97.9 setup_tns_ps -356.7 hold_worst_ps 22.5 hold_tns_ps 0.0

At 0.98 ns the worst paths all start at the DMA port and end in admission:

============================================ ===========
Endpoint                                     Slack
============================================ ===========
``u_front.u_ingress.ready_q``                -73.1 ps
``u_front.u_ingress.early_ok``               -13.4 ps
``u_front.u_ingress.start_continues``        -13.1 ps
``u_front.u_ingress.start_new``              -13.1 ps
``u_front.u_ingress.resync_wait``            -11.1 ps
============================================ ===========

The worst path runs ``dma_tdata[97]`` through the stall count of the port
beat (AO21, AND4, two OR3, OA332, AO332), the fit compares and four
inverters of wire repair into ``ready_q``, 18 levels after an input delay of
343 ps. After placement repair the same path was at -68.4 ps at 0.94 ns,
against -21.1 ps for run 34, so the early start and the two thresholds
together cost about 60 ps on this cone. The ECO's rounds mend tens of
picoseconds at most, so the cause goes back to the RTL.
