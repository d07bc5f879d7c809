Layouts for the port path into admission's ready register (runs 37A to 37G)
==========================================================================

Sign-off run 36 missed setup at 0.98 ns on one endpoint, ``dma_tdata[37]``
into ``u_front.u_ingress.ready_q`` (-23.0 ps). The runs below are ``make
routed-reports`` in working trees of main from 41b3695 on, each with the
thread count given. Slack is the router's, on its own extraction, at the slow
corner. The layout of 41b3695 made again on a new machine with eight threads
gave the same cell count and slack as run 36 (138,517 cells, -58.8 ps at 0.94
ns), so layouts with one thread count repeat.

The lost time
-------------

On that layout the port path takes 567 ps from the port pin to the register's
data pin, in 18 cells: the port buffer, two inverters for fanout, the record
count of the beat on the port (AO32, AO33, AND5, AND4, AND3, AO31), a long
wire with an inverter and a buffer, and seven cells of selection in front of
the register. The clock takes the rest. ``ready_q`` is clocked midway between
early and late at 341.6 ps at the slow corner, 5.1 ps after the mean arrival of
336.5 ps, so it is no early register. Its early arrival is 316.3 ps, and the
input delay counts from the late arrival of the reference register
(364.3 ps), so the 5% derates take about 35 ps of every port path. Sign-off's
report of run 36 shows the same split (313.9 ps against 363.3 ps). The clock
check's range of 341.3 to 392.0 ps in that run is of late arrivals, and
``ready_q``'s late arrival (367.0 ps here) lies inside it, so the two agree.

Synthesis estimated that the clock was met, since its estimate of port paths
leaves the derates out, and the repair after placement could not make up the
difference.

Trials
------

=== ============================================== ======= ============ ============ =========== ========
Run Change (cumulative where marked +)             Threads Detailed     Setup 0.98   Setup 0.94  Hold FF
=== ============================================== ======= ============ ============ =========== ========
36  run 36's RTL and flow, made again              8       0 faults     -34.0 ps     -58.8 ps    +8.6 ps
37A next ready selected by the count last (RTL)    8       0 faults     -22.5 ps     -47.3 ps    +3.2 ps
37B run 36 + late clock for ``ready_q``            6       305 faults   --           --          --
37C 37A + late clock for ``ready_q``               8       327 faults   --           --          --
37D 37C + port shares of 35 ps before the tree     6       261 faults   --           --          --
37E 37C + pin-edge keep-outs                       8       0 faults     -29.3 ps     -54.1 ps    +1.2 ps
37F 37E + DMA share of 100 ps, others 35           8       0 faults     +18.2 ps     -6.6 ps     +8.1 ps
37G 37F + synthesis at high effort                 6       0 faults     +36.5 ps     +11.7 ps    -4.9 ps
=== ============================================== ======= ============ ============ =========== ========

Run 37A changes only the order of selection in ``ready_next``: the next ready
is formed for each record count, and the count selects one at the end. The old
and the new module were proven equal by a structural equivalence run (6,193
points at six slots), which failed on a copy with one select arm swapped. The
port path fell to 538 ps, but its capture clock came 15 ps earlier on this
placement, so the slack moved by 12 ps.

Run 37B buffers the clock pin of ``ready_q`` after the tree. One buffer moved
it from -0.2 to +22.0 ps of the mean at the slow corner (+8.5 ps at the fast
one). In run 37C, on run 37A's RTL, the register came -15.5 ps from the mean
after the tree and one buffer took it to +8.5 ps. Both runs stopped in detailed
route::

    [WARNING DRT-9910] 305 violations are left after 4 rounds; this layout does not close.
      17 at ( 479.87 94.22 ) - ( 480.40 94.94 ): more nets than tracks
      9 at ( 412.09 91.46 ) - ( 412.69 92.14 ): more nets than tracks

    [WARNING DRT-9910] 327 violations are left after 4 rounds; this layout does not close.
      16 at ( 412.46 93.89 ) - ( 413.17 95.08 ): more nets than tracks
      12 at ( 412.54 95.04 ) - ( 413.28 96.03 ): more nets than tracks

The faults lie at the pin edges of the memories: 48 and 75 at the lower end
of header bank 2's west pin edge (x = 412.7 um), 25 at header bank 1's east
pin edge, and 23 to 33 along output buffer bank 1's pins (x = 262.3 um), where
the rows ran full up to the pins. Run 34 had stopped at the same places. The
keep-outs of run 37E hold cells 1.5 um from every pin edge from legal
placement on, and the runs with them routed with no fault.

Run 37D gave the core clock's port budgets 35 ps more before the tree. The
repair after the tree left the port path at -47.0 ps at 0.94 ns, and the
detailed router stopped with 261 faults (no keep-outs yet). In run 37F the DMA inputs got
100 ps: the repair after placement then reached +2.3 ps against the real
budget, the repair after the tree -0.9 ps, and the routed layout met 0.98 ns.
Its global route overflowed by 2,728 tracks. ``ready_q`` stood 10.8 ps after
the mean after the tree, and no buffer fitted under the bound of 26 ps
(+30.2 ps with the fastest).

Run 37G differs from 37F only in synthesis at high effort (109,717 cells
against 113,333). It met both clocks with margin but missed hold at the fast
corner by 4.9 ps (-8.6 ps in all), and was not taken, since its layout came
after the sign-off of 37F had started. Its hold paths were not traced.

Run 37F's flow is that of commit 9b1ed9a, signed off as run 38.
