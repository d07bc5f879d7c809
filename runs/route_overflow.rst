Global-route overflow at the western header banks (runs 21 to 28)
=================================================================

The global route of run 21 overflowed by 3,348 tracks, 2,450 of them on M6::

    M6             1379503        660805           47.90%             3 /  0 / 2450
    Total          8874091       2699515           30.42%             8 /  5 / 3348
    [INFO GRT-9011] Tightest area (354.5, 92.3) (356.8, 94.6) um: 115% of what detailed routing can fill

The congestion report puts 2,172 of the 3,091 horizontal tracks in the 25 um
from x = 350 to 375, over the whole height of the core, and most of them over
the header bank that stood at x = 354.8 to 388.0 on the north edge. Over a macro
the horizontal capacity is M6 alone, about 6 tracks a gcell against about 20 in
the band. Of the nets through the gcells over that bank, 4,443 were nets of the
ingress parser between its input registers under the pins and the template
registers, 660 ingress to payload rotator, and 621 header store to patcher
(counted by the units that the cells on each net belong to, as in the unit
picture). The payload rotator is placed as one block from about x = 270 to 410
um, and its cross-lane wires pass its middle at the same place.

Attempts
--------

All on the chain order and memory clocks of run 22, judged at global route:

====== ============================================== ======== ============ ==========
Run    Change                                         Overflow Setup 0.94   Wires
====== ============================================== ======== ============ ==========
21     none (run 20's flow)                           3,348    --           1,878.7 mm
21B    chains by leaf, memories one level up          4,298    +18.1 ps     1,885.2 mm
21C    21B, cells at most 40% from x = 328 to 362     3,088    -4.8 ps      1,951.8 mm
21D    21B, western header channel 36 um              3,735    +22.0 ps     1,843.4 mm
21E    21D, cells at most 40% in that channel         5,274    +18.9 ps     1,904.3 mm
22     21D, the full layout                           3,735    +22.0 ps     1,843.4 mm
22B    22's placement, memory hold margin at the tree 4,086    +19.8 ps     --
23     22B, placed again in a clean build             2,583    +32.5 ps     --
====== ============================================== ======== ============ ==========

The density limit of run 21C spread the cells out of the column but cost 23 ps
of setup at global route. The wider channel of run 21D moved the eastern bank
of the pair off the middle of the rotator and kept the setup margin, and the
tightest area moved with the bank's corner to (368.2, 88.9). Limiting the
density in the wider channel (run 21E) drew the rotator's wires over both
banks. Run 22 keeps the wider channel. Its detailed route ends with no fault,
as in runs 16 to 20, so the overflow is taken up by detours.

Run 23 differs from run 22B only in a placement made under the memories'
larger hold margin, and overflowed by 2,583 tracks against 4,086: the figure
moves by a third with any change of the placement, so the attempts above are
judged by where the overflow sits more than by its sum. In every run most of it
lies over the header banks on M6.

The global route still overflows, and the item stays open with 2,583 tracks
(run 23).
The cause is the horizontal traffic of the ingress parser and the payload
rotator across the north band, where the header banks leave only M6. Moving the
header store off the north edge, or giving the ingress' template registers the
lanes under the banks, would be the next attempts; neither was run.

Memories off the middle of the datapath (runs 28A to 28D)
---------------------------------------------------------

Run 27, the layout of the RTL retimed at d331222, overflowed by 4,565 tracks
(425 on M2, 439 on M4, 3,514 on M6), and the detailed router left 316 faults.
Each net in the congestion report was traced to the units of the cells it
joins. Three places held most of the overflow:

- 1,483 tracks over and beside header bank 2 (x = 364 to 410 um), the ingress
  parser's and the payload rotator's cross-lane wires, mostly the input
  multiplexers of the template registers, with the bank's own wires to the
  patcher;
- 944 tracks over output buffer bank 3 (x = 340 to 365 um), 611 nets of the
  segment rotator and assembly crossing the middle of the datapath;
- 889 tracks at the corner between the control band and the datapath (x = 195
  to 230 um, y = 75 to 142 um), where the control band's wires to the datapath
  had only the 11 um between the resync banks and the context banks.

The middle of the datapath (x = 375.7 um) carries the most cross-lane wires of
the rotators, the ingress parser and the assembly, and over a macro only M6
runs east to west. The trials move memories away from it, on the RTL of
d331222, each from synthesis to global route with four threads. Setup is at
0.94 ns, after the repair at global route and after the repair at placement:

===== ================================================== ====================== ==================== ============
Run   Change                                             Overflow (M2/M4/M6)    Setup, TNS at GR     Setup placed
===== ================================================== ====================== ==================== ============
27    none                                               4,565 (425/439/3,514)  -121.8 ps, -3.65 ns  -58.1 ps
28A   output banks 3 and 4 at the outer ends of their    2,955 (183/237/2,354)  -105.9 ps, -1.09 ns  -43.0 ps
      slices, pins facing the middle
28B   28A, resync banks into the control region's north  3,508 (188/211/3,041)  -84.6 ps, -0.37 ns   -23.0 ps
      edge, header pairs at the ends of the north edge,
      descriptor pins beside them
28C   28A, header bank 2 back to back with bank 1, so    2,448 (217/224/1,876)  -46.7 ps, -0.08 ns   -26.9 ps
      that the western pair's channel spans the middle
28D   28C, resync banks 12 um into the datapath          1,567 (114/134/1,257)  +2.0 ps, 0           -12.5 ps
===== ================================================== ====================== ==================== ============

Run 28B cleared the middle but moved the overflow to the context row: 1,251
tracks at x = 75 to 125 um, where the flow-context pipe's wires crossed
context banks 3 and 4, since the resync banks had taken the control band's only
east-west band. It was not kept. In run 28D the tightest area is 112% at
(411.5, 88.9) and 0.4% of the die is above 100% (1.5% in run 27), and the
global route's wires are 1.903 m against 1.998 m. Its repair at global route
ended at +2.0 ps, and a report on the global-routed database with the flow's
wire estimate read -2.0 ps at ``u_front.u_ingress.ready_q``.

Run 28D routed with no fault (17,435 in the router's first pass, 0 after seven
passes), and on extracted wires it met both clocks (``make routed-reports``)::

    tso_func.sdc   slow  setup_worst_ps 36.4  hold_worst_ps 18.1
                   fast  setup_worst_ps 239.7 hold_worst_ps 6.1
    tso_impl.sdc   slow  setup_worst_ps 7.0   hold_worst_ps 18.1
                   fast  setup_worst_ps 220.9 hold_worst_ps 6.1

The floorplan check now requires that no memory stands within 30 um of the
datapath's middle, that the resync banks start 10 to 115 um east of the control
region, and that each header bank's pin edge lies within 40 um of its lanes. It
was seen to fail on run 27's layout (four findings) and on a copy of run 28D's
with header banks 0 and 1 swapped (one finding).

The 1,567 tracks left lie over output banks 2 and 3 (470, x = 290 to 345 um,
where about 700 nets of the segment rotator still cross), at the pin edges of
header banks 2 and 1 (472, their 520 pins a side escaping beside the crossing
traffic), near resync way 0 (321) and at the bottom of the context row (119).
The item stays open with 1,567 tracks, and the detailed router takes them up
with no fault.
