scan_en into the fabric domain
==============================

``scan_en`` drives the scan enable of every scan flop, the 94 ``hclk`` flops
of chain 15 included, and reaches the D logic of the fabric registers through
the fabric reset that it holds inactive in shift mode, as well as
``scan_out[15]`` through the AND gate at the end of chain 15. The
implementation constraints cut the setup of these paths with a false path from
``scan_en`` to ``hclk``, on the grounds that ``scan_en`` only holds the fabric
reset there. Their hold fell under the hold false path of the crossing from
``clk`` to ``hclk``, since ``scan_en`` has its input delay on ``clk``. Nothing
timed the branch of ``scan_en`` that runs from the east edge to the fabric
flops at the west end of the 552 um die.

Both layouts below are the current RTL, taken through the clock tree with
three threads a tool. ``make scan-enable-paths`` follows ``scan_en`` to every
endpoint, sorts the endpoints by the clock at their CLK pin and fails on any
endpoint without a setup or a hold check. ``make ci-flow`` runs it on the
global placement.

Cause
-----

On the global placement under the old constraints the check failed::

    hclk  setup endpoints    186 SE     94 timed      0 untimed    186 worst_slack_ps -
      untimed scan_out[15]
      untimed u_csr.u_ahb.addr_q[0]$_DFFE_PP_/D
      untimed u_csr.u_ahb.addr_q[0]$_DFFE_PP_/SE
    hclk  hold  endpoints    186 SE     94 timed      0 untimed    186 worst_slack_ps -
    scan enable: 372 findings

The ``clk`` side was timed throughout (35,297 endpoints, 34,387 of them scan
enables of flops and clock gates), with its ten-period multicycle path and
hold at the launch edge.

Fix
---

The paths into ``hclk`` get the same budget as path delays from the port:
``set_max_delay 9400`` and ``set_min_delay 0``. A multicycle path can't be
used there, because the crossing's clock-wide ``set_max_delay`` outranks it.
The crossing's hold false path from ``clk`` became ``set_min_delay 0
-ignore_clock_latency``, which the port's own minimum delay outranks. The
crossing's other bounds are unchanged.

Two other forms were tried and dropped:

- Crossing exceptions from ``[all_registers -clock clk]``. Synthesis then put
  in no clock gate (0 gates against 1,490) and missed 0.94 ns by 63 ps at
  135,866 cells, since it keeps the multiplexer of every enable that lies on a
  path an exception names. With only the hold false path in that form it still
  put in no gate (136,822 cells).
- A multicycle path with ``-start`` from ``scan_en`` to ``hclk``. With
  the crossing exceptions narrowed as above, it timed every endpoint, but its setup
  came out at 8.48 ns, since the nearest ``hclk`` edge can follow a ``clk``
  edge by 20 ps.

The bridge's 34 paths from ``clk`` keep their 940 ps setup bound, and their
hold under the new bound is +48.4 ps at worst (fast corner, with the tree),
so the repair adds no buffer there.

Results
-------

Worst slack of the checks from ``scan_en``, slow corner for setup and fast
corner for hold, wires estimated from the placement. The old layout was also
timed under the new constraints to show what its untimed paths held.

=========================== ============== ============== =============== ===============
Layout, constraints         clk setup      clk hold       hclk setup      hclk hold
=========================== ============== ============== =============== ===============
Old, global placement, old  +7,269.5 ps    +30.0 ps       untimed         untimed
Old, clock tree, old        +6,932.9 ps    +38.9 ps       untimed         untimed
Old, clock tree, new        +6,932.9 ps    +38.9 ps       +7,012.8 ps     +237.6 ps
New, global placement, new  +7,532.8 ps    +29.2 ps       +7,606.7 ps     +29.4 ps
New, clock tree, new        +6,937.1 ps    +14.2 ps       +7,056.2 ps     +194.0 ps
=========================== ============== ============== =============== ===============

With the tree, the worst ``hclk`` setup path ends at
``u_csr.u_ahb.guard_q[1]`` and spends 1.4 ns in the buffers of ``scan_en``
before it reaches the fabric reset logic. The worst ``hclk`` hold path ends at
``scan_out[15]``. The ``scan_en`` paths into the fabric met on the old layout
too, so the old constraints hid an unchecked margin there, not a failing
path.

============================================ ============== ==============
Figure                                       Old            New
============================================ ============== ==============
Synthesis cells                              113,754        113,847
Clock gates                                  1,490          1,490
Worst setup after the tree's repair          +1.9 ps        +2.0 ps
Worst hold after the tree's repair           +10.0 ps       +10.0 ps
Hold buffers of the tree's repair            3,901          3,619
============================================ ============== ==============

The difference in cells and hold buffers is the spread of a new synthesis.
The ``hclk`` endpoints of ``scan_en`` kept far more than the 10 ps hold margin
on the old layout, where no repair had seen them, so the new constraints leave
the repair nothing to mend there.

``make ci-flow ci-checks early`` on the new global placement passed. The
flow checks found nothing under any of the three SDCs, the equivalence check
exited 0, the floorplan check passed, and sign-off's early run passed its 5
checks (``sdc`` 21 of 21, ``exceptions`` 3 of 3).

Not checked
-----------

Neither layout was routed, so the figures are on estimated wires. Sign-off's
functional and shift constraints hold ``scan_en`` by case analysis and are
unchanged, so sign-off still times neither side of the switch between shift
and capture.
