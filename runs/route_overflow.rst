Global-route overflow at the western header banks (runs 21 to 23)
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
