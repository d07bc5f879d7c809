Placement: memory supplies, scan_en and the channel mouths
===========================================================

Runs 3 to 8 took the design from the first clean timing at 0.98 ns to a placed
design that meets both clocks with every memory on the supply grid.

Memories cut off the grid (run 2)
---------------------------------

The CI check of the supply grid failed on run 2::

    Cut off from the main part of net VDD: 7 part(s) with 0 cell and 7 block pins ...
    (first u_back.u_out_buffer.g_bank\[0\].u_sram.u_macro/VDD)
    [ERROR PSM-0069] Check connectivity failed on VDD.

A memory reaches the mesh through its own M8 straps, which join an M9 strap
only where one crosses the macro. With M9 straps of one net 21.6 um apart, an
output bank (8.36 um wide) or a resync bank could lie between two of them.
The M9 pitch went to 8.64 um at a width of 1.2 um, so that the gap between two
straps of one net (7.44 um) is below the narrowest memory. From run 3 on, both
grids pass the check. The denser straps put a via stack every 4.32 um along
each rail, and each stack takes one track of each layer from M3 to M7 at its
place.

scan_en in the implementation constraints (runs 3 to 6)
-------------------------------------------------------

The implementation constraints leave ``scan_en`` free, so that the shift paths
get their hold repair. ``scan_en`` also holds both resets inactive, so it
reaches the D pin of every register with a synchronous reset. Run 3 timed those
paths at 0.94 ns and missed them::

    slow  setup 0.94 ns: worst -184.7 ps, TNS -982,477 ps
    The worst path runs from scan_en to u_back.u_out_buffer.u_skid.out_data\[520\]$_DFFE_PP_/D

``scan_en`` changes only between shift and capture, on the 10 ns shift clock.
Run 4 gave its paths into the core ten periods (``set_multicycle_path``). Run 5
then missed by 512 ps from ``scan_en`` into the fabric registers: the input is
timed on ``clk``, so those paths fell under the bound of the clock crossing,
which outranks a multicycle path. Run 6 leaves their setup untimed, with the
reason in the constraints. Sign-off's functional and shift constraints hold
``scan_en`` by case analysis and are unchanged.

Channel mouths (runs 4 and 5)
-----------------------------

Global routing of run 3 overflowed most at the pin edge of a header store
bank (M6, 110% at 351 um, 102 um). Run 4 put partial blockages (50%) within
4 um of every macro's pin edge; legal placement then failed, since the taps
and end caps there lay under them::

    [WARNING DPL-9532] 4816 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

From run 5 the blockages hold for global placement only and go before
legalization. The placer's own estimate of the worst 1% of the routing fell
from 1.167 to 1.141 of the target, and the overflow from 3,829 to 3,491
tracks.

Figures
-------

============================== =========== =========== =========== =========== ===========
Figure                         Run 3       Run 5       Run 6       Run 7       Goal
============================== =========== =========== =========== =========== ===========
Setup at 0.98 ns, slow         -17.5 ps    +50.9 ps    +57.3 ps    +68.8 ps    -49 ps
Setup TNS at 0.98 ns           -17.5 ps    0           0           0
Setup at 0.94 ns, slow         -184.7 ps   -511.8 ps   +32.5 ps    +30.0 ps
Supply grid check              pass        pass        pass        pass
SLVT share                     8.0%        5.3%        5.5%        7.4%        25% at most
Global-route overflow          3,829       3,491       4,628       2,482
Die above 100% of tracks       0.7%        0.5%        0.8%        0.4%
============================== =========== =========== =========== =========== ===========

The RTL changed between these runs (103,451 cells in synthesis for run 3,
104,454 for run 6 and 94,858 for run 7, with 30,230 registers), so much of the
change in overflow is the design's. Runs 7 and 8 have the same flow as run 6;
run 8 (94,666 cells) gave +55.9 ps at 0.98 ns, +28.3 ps at 0.94 ns, 6.3% SLVT
and 3,051 tracks of overflow (0.5% of the die above 100%).

Worst paths of run 8
--------------------

At 0.98 ns and the slow corner, ideal clocks, after the repair:

===================================== ============================================== ====== =========
Start                                 End                                            Cells  Slack
===================================== ============================================== ====== =========
``dma_tuser[38]`` (343 ps outside)    ``u_front.u_ingress.cur_beats[10]``            19     +55.9 ps
``u_front.u_ingress.drain[0]``        ``u_front.u_ingress.ahead[9]``                 27     +67.1 ps
``u_front.u_payload.base[0]``         ``u_front.u_tracker.stays[58]``                22     +75.4 ps
``u_front.u_payload.took``            ``u_front.u_tracker.stays[28]``                21     +78.6 ps
``dma_tuser[24]`` (343 ps outside)    ``u_front.u_ingress.cur_single``               10     +79.2 ps
===================================== ============================================== ====== =========

In run 7 the worst ran from ``u_front.e3_valid`` to
``u_front.u_cutter.u_patcher.ip_length_q[9]`` (26 cells, +68.8 ps), and in
run 6 from ``dma_tvalid`` to ``u_front.u_ingress.ready_q`` (18 cells,
+57.3 ps). The clock tree will take part of this margin: the port paths move
with the mean clock arrival, and the register paths with the skew.

Congestion
----------

In run 6, 4,601 of the 4,628 tracks of overflow are horizontal, nearly all on
M6, and most lie in the columns from 350 to 400 um and from 450 to 500 um. The
first is the middle of the datapath (lane 32 is at 378 um), where the most
nets cross: 3,283 nets span the cut at 350 um, against 2,331 at 300 um and
2,025 at 450 um. Header store bank 2 stands on that cut (351 to 384 um) and
blocks M1 to M4 over the top third of the core, so that the wires there have
only M6. The second column is the channel of header banks 1 and 3. The
rotators' cross-lane wires and the header store's read data are the load;
neither is reduced by placement settings.

Hold was repaired at ideal clocks by the stock repair after placement (1,498
buffers, mostly at memory inputs). Nothing here is routed, and the detailed
router has not been tried on this overflow.
