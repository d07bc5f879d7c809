Layout: clock tree, routing and the first GDS
=============================================

Runs 10 to 13 took the placed design through the clock tree, global and
detailed routing, filler cells and the GDS merge. Run 13 is the layout that
sign-off judged. The tree is the stock builder's, bounded to 40 ps of skew
(``-max_skew 40``), with the memories taken off the clock net while it is
built. A trunk along the length feeding local trees has not been tried.

Memories on the register tree (runs 10 and 11)
----------------------------------------------

In run 10 each memory's clock pin was put back on the leaf net of the
register tree nearest to the memory. The pin sits at the far corner of the
macro, so the leaf buffer drove a long wire, and the repair after the tree
could not meet hold at the memory inputs::

    17  171.0   26.2   26.3  213.7 ^ clkbuf_leaf_792_clk/Y (BUFx8_ASAP7_75t_L)
              836.0  370.5  584.2 ^ u_front.u_ctx.g_bank[1].u_sram.u_macro/clk (fakeram_256x128)
    -228.9   slack (VIOLATED)
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 24714 buffers

From run 11 each memory gets a buffer of its own (BUFx4) beside its clock pin,
driven from the net that feeds the nearest leaf buffer, so that it is clocked
at the level of the flops around it. The worst hold before the repair went from
-346.6 ps to -48.5 ps, and the repair after the tree met hold with its 10 ps
margin at both corners.

Supply via stacks (runs 10 to 13)
---------------------------------

The grid of the placed runs joined every rail to the M9 straps with a via stack
from M2 to M9 at each crossing. Each stack put a pad on M6 and on M5, which
cost horizontal M6 tracks in the middle of the datapath, where the overflow
was, and the router's checker marked every pad::

    10721 Rect Only on M6, 696 Rect Only on M5 (supply nets only)

From run 11 the rails stop at M5 straps (0.12 um wide, one of each net every
8.64 um, about 3% of the M5 tracks), the M5 straps join M8 straps where they
cross, and the M8 straps join the M9 straps. M6 and M7 see a stack only where an
M5 strap crosses an M8 strap. On the same placement (run 9) this raised the M6
resource of the global route from 1,361,833 to 1,411,949 and cut the overflow
from 5,298 to 4,018 tracks. The supply grid check passes on both nets.

Pin edges of the memories (runs 11 to 13)
-----------------------------------------

The faults left after run 11 were at the pin edges of the memories, most at the
output buffer banks, whose pins stand 0.048 um from the M4 supply pins inside
the macro::

    24 at ( 480.38 26.02 ) - ( 480.54 27.19 ): pins or wires hemmed in by obstructions or supply wires

Run 12 removed the rails' via stacks within 3 um in front of each memory's pin
edge (their M3 and M4 pads close the M4 tracks that the pins leave on). Run 13
also cut the M5 straps there. Both kept every supply shape connected. The
faults fell from 1,204 to 866 and then 792, and moved between banks: the banks
that fail are not those with a strap nearest to the edge. The cause is not found.

Figures
-------

Slack is setup at the slow corner and hold at the fast corner, after the
repair of each stage against the implementation constraints (0.94 ns), with
wires estimated from placement or global route.

============================== =========== =========== =========== ===========
Figure                         Run 10      Run 11      Run 12      Run 13
============================== =========== =========== =========== ===========
Cells in synthesis             --          100,133     100,133     99,925
Tree latency, skew (clk)       331-366,    332-367,    331-366,    327-360,
                               35 ps       35 ps       35 ps       32 ps
Hold before the tree's repair  -346.6 ps   -48.5 ps    -66.1 ps    -52.8 ps
Setup after the tree's repair  -11.8 ps    +3.6 ps     +17.2 ps    +10.5 ps
Hold after the tree's repair   -229.6 ps   +10.0 ps    +10.0 ps    +10.0 ps
Hold buffers (all stages)      30,752      22,094      21,728      21,504
Global-route overflow, first   4,869       3,317       2,568       2,763
Overflow after the repair      3,389       2,773       2,192       2,359
Setup after global route       +27.5 ps    +24.3 ps    +23.7 ps    +17.9 ps
Router faults left             12,407      1,204       866         792
Of them with a supply net      11,828      594         427         344
Utilization (placer)           61%         60%         60%         60%
============================== =========== =========== =========== ===========

Run 10 stopped in the final report, where extraction refused the layout
(``[ERROR RCX-0577] 224 faults of the layout; no parasitics are kept``). From
run 11 the final database, DEF and netlist are written by a script of the flow,
and the routed timing is reported apart. Extraction refuses the routed layouts
of runs 12 and 13 too (204 faults), so their routed timing below uses wires
estimated from the placement, with the clocks propagated.

Routed timing of run 12
-----------------------

=============== ============== ============ =========== ===========
Constraints     Corner         Setup        TNS         Hold
=============== ============== ============ =========== ===========
0.98 ns         slow           +47.5 ps     0           +18.3 ps
0.98 ns         fast           +247.6 ps    0           +3.1 ps
0.94 ns         slow           +16.2 ps     0           +18.3 ps
0.94 ns         fast           +228.8 ps    0           +3.1 ps
=============== ============== ============ =========== ===========
