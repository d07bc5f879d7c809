Integration
===========

The TSO engine is delivered to the chip as one hardened block, ``tso``, in two
revisions. The base revision runs the core clock at 0.98 ns. The clock-raise
revision ``tso_eco`` is a timing ECO on a copy of the routed base, which keeps
its outline and pins, and runs the core clock at 0.94 ns. The 24 memories
inside the block are instances of the kit's memory macros, whose own views the
chip needs for the netlist and the GDS.

Views
-----

``make handoff`` writes the views of each revision from its final database
into ``build/handoff/tso`` and ``build/handoff/tso_eco``. They are built, not
committed. The views of ``tso_eco`` are built once its final database exists.
Both revisions' views were last built and checked from the databases of run
65, whose base and ECO layouts sign-off run 66 (a clean clone of commit
9ababb3, the RTL frozen there) rebuilt byte for byte in their DEFs. The ECO
revision differs from the base by 16 hold buffers and 2 resized cells, and in
its constraints.

================================ ===============================================================
File                             Contents
================================ ===============================================================
``tso.gds``                      The final GDS. The memories stand in it as empty cells, since
                                 the kit has no layout for them.
``tso.lef``                      The abstract: outline, signal pins, the supply pins on M9 and
                                 an obstruction over the whole outline on every layer from M1
                                 to M9.
``tso.v``                        The gate netlist, without taps, fillers and decaps.
``tso_SS.lib``, ``tso_FF.lib``   The timing models at the slow and the fast corner.
``tso_SS.spef``, ``tso_FF.spef`` The extracted wires for each corner. The kit's extraction
                                 rules have one process corner, so both carry the same wires.
``tso_func.sdc``                 The sign-off constraints of the functional mode.
``tso_shift.sdc``                The sign-off constraints of the scan shift mode.
``tso_views.sdc``                The functional constraints that the timing models were
                                 written from.
================================ ===============================================================

Each timing model is written in a session that has only its own corner loaded,
from the routed layout with extracted wires and propagated clocks. The
functional constraints lose their driving cells for this, because the driver on
a clock port would otherwise be counted into every arc of the model. The top
applies its own drivers to the block's pins. The models carry no path
exception with ``-to`` or ``-through``. The only such exceptions bound the CSR
bridge's crossings inside the block, so no port arc depends on them.

The mode SDCs source the sign-off command's SDC helper
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, so that file must be
present wherever they are read. Their port budgets count from the mean clock
arrival at the block's registers.

Every view is checked in its make rule before it is kept. The check compares
the ports with the RTL's top module, the outline with the floorplan, the
timing models' pins, clocks and arcs with the ports, the fast model's clock
tree, minimum period and output delays with the slow model's, and the
extracted nets with the gate netlist.

Outline and pins
----------------

============ ======================================= ==========================
Outline      Corners (um)                            Size (um)
============ ======================================= ==========================
Die          (0, 0) to (552.509, 141.127)            552.509 x 141.127
Core         (2.052, 2.160) to (550.476, 139.050)    548.424 x 136.890
============ ======================================= ==========================

The long edges face north and south. Pins stand on M5 on the north and south
edges and on M4 on the west and east edges, two tracks (0.096 um) apart. Each
pin shape is 0.024 um wide and reaches 0.084 um into the block. The positions
below are the centres of the pins in the routed layout, in x along the north
and south edges and in y along the west and east edges, from the die's lower
left corner.

====== ========================================================== ===================
Edge   Pins, in order of rising coordinate                        Span (um)
====== ========================================================== ===================
North  ``dma_tuser[0]`` to ``dma_tuser[81]``, ``dma_tvalid``,      96.396 to 104.460
       ``dma_tlast``, ``dma_tready``
North  ``clk``                                                    276.252
North  ``rst_n``                                                  278.268
North  64 byte lanes, lane ``k`` being ``dma_tdata[8k]`` to        203.340 to 548.124
       ``dma_tdata[8k+7]`` then ``dma_tkeep[k]``
South  ``cry_tvalid``, ``cry_tready``, ``cry_tlast``,              188.412 to 200.892
       ``cry_tuser[0]`` to ``cry_tuser[127]``
South  64 byte lanes, lane ``k`` being ``cry_tdata[8k]`` to        203.340 to 548.124
       ``cry_tdata[8k+7]`` then ``cry_tkeep[k]``
West   ``cpl_valid``, ``cpl_ready``, ``cpl_data[0]`` to           105.468 to 111.420
       ``cpl_data[60]``
West   ``hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``,    111.516 to 120.252
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``, buses from bit 0
East   ``scan_en``, ``scan_in[0]`` to ``scan_in[15]``,             69.036 to 72.108
       ``scan_out[0]`` to ``scan_out[15]``
====== ========================================================== ===================

The byte lanes of both streams are 5.461 um apart, and lane ``k`` of
``cry_tdata`` lies directly below lane ``k`` of ``dma_tdata``. The host DMA
block is expected on the north edge and the crypto engine on the south edge.

The supply pins are the M9 straps, 2.0 um wide, which run north to south from
y = 2.151 um to 139.059 um. There are 63 for ``VDD`` and 64 for ``VSS``.

Clocks
------

============ ====== ========================= ========= ====================== ======================
Clock        Port   Functional period         Shift     Insertion, slow        Insertion, fast
============ ====== ========================= ========= ====================== ======================
``clk``      clk    0.98 ns, 0.94 ns (ECO)    10 ns     295.8 to 357.3 ps      170.5 to 221.1 ps
                                                        (mean 317.5)           (mean 191.7)
``hclk``     hclk   2.0 ns                    10 ns     53.6 to 55.1 ps        31.3 to 32.9 ps
                                                        (mean 54.4)            (mean 32.3)
============ ====== ========================= ========= ====================== ======================

The clocks are asynchronous to each other. The insertion delay is the latest
arrival of the rising edge at each register's clock pin, from the clock port
with no driver, with the late derate of the sign-off constraints (1.05). It was
measured on the base layout of sign-off run 66 (a clean clone of commit
9ababb3, the RTL frozen there) with sign-off's extracted wires of each
corner, by ``scripts/check_clocks.tcl`` under ``tso_views.sdc``. The same
measurement with the port driver of the functional constraints gives 28.8 ps
more on ``clk`` at the slow corner and 11.1 ps more at the fast one. The
memories' clock pins are not counted. The timing models carry their own
clock-tree arcs (``min_clock_tree_path`` and ``max_clock_tree_path``), which the
top's timer adds to the arcs of the block. A top that balances its tree against
the block's registers should use these arcs.

The skew over all ``clk`` registers is 68.9 ps at the slow corner and 48.6 ps at
the fast one. The registers on port paths lie within 26.5 ps (slow) and
20.0 ps (fast) of the mean arrival by this measure, inside the specification's
30 ps. Sign-off's measure, midway between early and late arrivals, puts them
within 25.9 ps of the mean (run 58).

Port budgets
------------

Every budget is the part of the period outside the block. An input may arrive
up to its budget after the clock edge, and an output is required its budget
before the next edge, both counted from the mean clock arrival at the block's
registers. The minimum delay is 0 on every port. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

=================== ======= ============== ============== ==================
Interface           Clock   Base (0.98 ns) ECO (0.94 ns)  Share of period
=================== ======= ============== ============== ==================
DMA input           clk     343 ps         329 ps         35%
Crypto output       clk     392 ps         376 ps         40%
Completions         clk     490 ps         470 ps         50%
AHB-Lite            hclk    1.0 ns         1.0 ns         50%
Scan chains 0 to 14 clk     294 ps         282 ps         30%
and ``scan_en``
Scan chain 15       hclk    600 ps         600 ps         30%
All ports, shift    both    3.0 ns         3.0 ns         30% of 10 ns
=================== ======= ============== ============== ==================

The ready signal that runs against a stream takes that stream's budget. The
core reset ``rst_n`` has a maximum delay of one core period from the port
(980 ps, 940 ps after the ECO) and no hold check. ``ahb_hresetn`` is timed as
an AHB-Lite input. The budgets of the ECO revision are those of the
specification's Port budgets section, against which the base is already
repaired.

Resets
------

``rst_n`` resets the core domain and ``ahb_hresetn`` the fabric domain. Each can
be applied alone, and the interface document's Resets section gives the
outcome of each.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer on ``clk``, so ``clk`` must run for the release to take effect.
From assertion until one cycle after the release has passed the synchronizer,
``dma_tready``, ``cry_tvalid`` and ``cpl_valid`` are low. Sends and segments in
flight are lost and the counters clear, and the memories keep their contents.
The core holds its reset indication for 16 core cycles after the release, and
``STATUS[0]`` falls about three fabric cycles later. Until then the fabric side
answers every core register with ERROR.

``ahb_hresetn`` is released synchronously to ``hclk``, and the first access
after its release is served. The fabric side waits seven fabric cycles after the
release before it starts a core access. In shift mode both resets are held
inactive by ``scan_en``.

Host duties
-----------

After a core reset, ``CTRL[0]`` (context valid) is clear, and every send is
consumed without output and completes with status 2. The host must:

#. Wait until ``STATUS[0]`` reads 0.
#. After power-up, write every resync entry (256 sets, 4 ways) with its valid
   bit clear, since the table powers up with any contents and no reset clears
   it.
#. Rewrite the context of every flow in use, writing all four of
   ``CTX_DATA0`` to ``CTX_DATA3`` (the reset cleared them) and then
   ``CTX_CMD``. Each PSP flow gets a new SPI or an IV counter beyond every IV
   that it has used, because a lost send may have advanced its counter.
#. Set ``CTRL[0]``.

Note that an access that a core reset cuts off may already have taken effect
in the core and still end with ERROR. Accesses are word accesses only. The
interface document's Registers and Resets sections give the full rules.

Scan
----

Scan uses 33 ports on the east edge: ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.
Every scan flop has only an inverted output, so a chain of odd length inverts
the data from input to output. The two flops of the core's reset synchronizer
are in no chain.

===== ======= ===== =========
Chain Clock   Flops Inverting
===== ======= ===== =========
0     clk     2,322 no
1     clk     2,297 yes
2     clk     2,303 yes
3     clk     2,314 no
4     clk     2,307 yes
5     clk     2,313 yes
6     clk     2,301 yes
7     clk     2,317 yes
8     clk     2,299 yes
9     clk     2,302 no
10    clk     2,308 no
11    clk     2,309 yes
12    clk     2,318 no
13    clk     2,293 yes
14    clk     2,307 yes
15    hclk    94    no
===== ======= ===== =========

The lengths are those of the chain report of the base layout of run 58, and the
inversion is that of a trace of its final netlist, which matched the report
flop for flop (``scripts/scan_shift.py``). The chains hold 34,704 flops.

In shift mode ``scan_en`` is high and both clocks run at 10 ns. In functional
mode ``scan_en`` is low and every ``scan_out`` is held low. ``scan_en`` changes
only between shift and capture on the 10 ns shift clock, and the block allows
its paths into the registers of both domains ten core periods (9.4 ns), with
hold checked at the launch edge. The memories are in no chain.

Power and supplies
------------------

The block has one supply, ``VDD`` at 0.7 V, and ``VSS``. The chip's bumps feed
the M9 straps directly. The static IR analysis assumes each rail's bumps on a
45 um grid, the other rail's offset by half a pitch in both directions, with
each bump 16 um across. Each rail is fed at every M9 strap of its net that runs
under one of its bumps, at the bump's centre. This gives 69 points on ``VDD``,
in rows at y = 20, 65 and 110 um, and 63 on ``VSS``, in rows at y = 42.5, 87.5
and 132.5 um. A different bump plan over the block needs a new IR analysis. The limit is
3% of the supply (21 mV) on each rail. The grid, unchanged since run 20,
dropped 2.02% on the worse rail there at 167.3 mW in sign-off run 58 (the
specification's Floorplan section gives the grid).

The memories' power is the specification's estimate for each active macro at
the final clock:

=================== ===== ============= ==========
Macro               Count Power (each)  Total
=================== ===== ============= ==========
fakeram_256x128     8     1.5 mW        12.0 mW
fakeram7_64x256     4     1.5 mW        6.0 mW
fakeram_256x64      4     0.8 mW        3.2 mW
fakeregfile_128x64  8     0.6 mW        4.8 mW
=================== ===== ============= ==========

Estimates
---------

These figures rest on estimates, not on characterized views:

- Timing through the memories. Their Liberty views are typical only (0.7 V,
  25 C), so their cell delays take a derate of 10% (0.90 early, 1.10 late)
  against the cells' 5%, at both corners.
- The memories' power above, and so the block's power and IR drop.
- The wires of both corners, which come from the kit's single extraction
  corner.

Open items
----------

``signoff/pending`` holds each open item with its figure. These are the open
items of the views above:

=================== ===============================================================
Item                State
=================== ===============================================================
Sign-off            The base has SIGNOFF PASS from run 66, the sign-off of
                    a clean clone of commit 9ababb3 (the RTL frozen there),
                    with setup +28.3 ps at 0.98 ns and hold +6.7 ps at the
                    fast corner. The whole sign-off of the ECO revision did
                    not finish, and its frozen, slack and corners checks,
                    run alone, passed with setup +4.1 ps at 0.94 ns and hold
                    +7.8 ps. No release has been made, since items below
                    are open.
Throughput          One-beat sends of different flows that all use one context
                    bank run at 51 output beats per 100 cycles, the single-port
                    bound. Every other pattern of the rate runs is at 100.
                    Outside those runs, TLS sends whose record bodies hold
                    zeros run at 40 and 75 for 2 and 3 beats (88 and 91 for
                    small values). Sends of 4, 8 and 16 beats lose up to 6
                    cycles behind each send in which a record starts when
                    its plaintext holds zeros, small values or copies of a
                    short record header (91.4 to 100, 95.3 to 100 and 98.0
                    to 100 output beats per 100 cycles), and TLS sends over
                    a TLS send with a 128-byte template right behind a
                    one-segment TLS send of its flow can follow an idle
                    cycle, as the interface document's Ordering and rates
                    section says.
First beat          A TLS retransmission, or the first send of a flow whose
                    last send the engine no longer holds, that waits for an
                    earlier TLS send of its resync set in the record tracker
                    comes one cycle later for each record-boundary stall of
                    that send and can exceed the 14-cycle bound (the
                    interface document's Ordering and rates section).
                    Otherwise it is met for every send whose first beat holds
                    its sequence number.
Routing overflow    The global route of run 66 overflows by 3,528 tracks,
                    mostly at the north edge and at the pin edges of the
                    memories, and the detailed router leaves no fault.
Cell count          121,532 cells in synthesis for the RTL frozen at 9ababb3
                    (151,067 routed in run 66), against the plan's estimate of
                    about 50,000. The output buffer's metadata queue could be
                    a memory.
Mutants             The default draw of run 66 caught 29 of 30, and 16 of 20
                    control mutants. Three control survivors act on states
                    that no bench run reached when probed, the fourth was
                    run by sign-off against one bench run only, and the
                    fifth changes only the cycle in which ``dma_tready``
                    rises inside a send. The seed-3 draw catches 25 of 30,
                    below the bar of 26.
ECO revision        Round 1 repaired hold to a 10 ps margin with 16 buffers
                    and 2 resized cells (18 of 151,091 instances) and found
                    no cell to change for setup, round 2 found nothing in
                    shift mode.
=================== ===============================================================
