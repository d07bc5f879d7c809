Hold buffers, scan order and the memory clocks (runs 21 to 23)
==============================================================

Run 21 built the layout of commit 23b7a83 in an empty build folder and gave
the figures of run 20: 23,075 hold buffers in 138,797 cells, and 3,348 tracks
of global-route overflow. ``flow/reports/hold_buffers.tcl`` follows each
buffer named ``hold*`` forward through buffers and inverters to the pins that
it delays, and back to what drives its chain, and counts the buffers by that
endpoint class (``make routed-reports`` writes it as ``hold_buffers.txt``).

Causes
------

Scan inputs took 13,897 of the buffers. The chains were stitched by location
after global placement, before the tree existed. Of their 31,705 hops, the
10,565 that stayed under one clock leaf needed no buffer, and the 21,140 that
changed leaf took 13,830, since a hop between leaves sees their skew. A probe of run 21's
database counted the buffers on each hop by whether the two flops share a leaf
net::

    same-leaf hops 10565 with 0 hold buffers; cross-leaf hops 21140 with 13830

The memories came next, with 5,627 buffers, nearly all on the write data of
the header store and the output buffer. Each memory was clocked from the net
that feeds its nearest register leaf, so it was clocked with the flops that
launch into it, and its inputs need about 50 ps of hold.

Fixes
-----

``flow/scan/restitch.tcl`` runs after the tree, before its repair. It traces
the chains back from their end gates, keeps each chain's band and clock and
each synchronizer pair, and orders the flops of a band leaf by leaf, west along
the lower half and east along the upper half, each leaf by nearest neighbour.
Run 22 shows::

    scan restitch: 16 chains, 31721 flops, 3 synchronizer pairs kept, 2584 of 31705 hops between
      clock leaves, 76898 um between flops (63741 um before), 83 idle buffers removed

The memories' clock buffers now hang one level higher in the register tree
(``memory_clock_level`` in ``flow/cts/after.tcl``), one buffer delay ahead of
the flops around them. The first order (run 21A) sorted each leaf by x alone,
which lengthened the global route's wires by 68 mm (3.6%), and found only two of the three
synchronizer pairs, since it looked for the other clock's register through
buffers alone. Run 21B ordered each leaf by nearest neighbour and looked through
three gates of any kind, as the first stitch does.

Results
-------

Final databases, buffers by endpoint class. Run 23 adds 10 ps of hold margin
at the memories' clock pins in the repair (``tso_impl.sdc``), after sign-off
had read one output buffer read address of run 22 at -5.2 ps at the fast
corner:

=============================== ======= ======= =======
Class                           Run 21  Run 22  Run 23
=============================== ======= ======= =======
Scan inputs (shift hops)        13,897  2,100   1,872
Header store inputs             3,995   1,422   2,200
Output buffer inputs            1,251   358     384
Context bank inputs             344     311     110
Resync bank inputs              37      18      1
Register data through logic     2,385   2,994   2,702
Register to register            742     989     802
Other logic pins                424     743     443
Output ports                    0       14      3
Total                           23,075  8,949   8,517
Cells                           138,797 124,578 125,228
=============================== ======= ======= =======

Routed timing of the same databases on extracted wires (``make
routed-reports``, worst over both clocks):

=================================== ========== ========== ==========
Figure                              Run 21     Run 22     Run 23
=================================== ========== ========== ==========
Setup at 0.98 ns, slow              +49.7 ps   +63.7 ps   +62.5 ps
Setup at 0.94 ns, slow              +30.9 ps   +34.1 ps   +43.7 ps
Hold, slow                          +11.2 ps   +21.4 ps   +20.0 ps
Hold, fast                          +1.8 ps    -0.3 ps    +3.5 ps
SLVT share                          7.3%       7.7%       8.4%
=================================== ========== ========== ==========

Sign-off's own timing of run 23 (``slack``, 39 of 39 items) had hold at
+20.2 ps at the slow corner and +5.4 ps at the fast one, at
``dma_tdata[103]`` into ``u_front.u_ingress.in_data[103]``.

The register classes grew because the earlier memory clocks and the shorter
chains moved the repair's margin to other endpoints, and the flow's hold margin
of 10 ps at global route left one path 0.3 ps short at the fast corner on
extracted wires. Memory write masks were not a class: the only memory with a
mask (the output buffer) has it tied high in its wrapper.
