Synthesis by unit
=================

The flow synthesizes ``tso`` flat, so its report gives the block's totals
only. ``make unit-size`` runs the same synthesis of the RTL frozen at d229eb4
(``SEND_SLOTS`` 6, slow corner, LVT cells and the four memories, every register
kept by name, clock gates on groups of 16 bits and more, implementation
constraints at 0.94 ns) with every module kept as a level of hierarchy. Logic
is still optimized across the module borders, and the cells are then grouped
into the modules. The run takes about a minute on one thread, after
``make synth`` where the flat netlist is out of date.

The target adds up each module's cells over its instances and writes the
result to ``build/flow/unit_size/units.txt``. It fails unless the module
report, the hierarchical netlist and the run's totals agree cell for cell, and
unless every unit's register count equals that of the flat netlist of
``make synth``, counted by register name. The tables below are copied from
that report.

Totals
------

The flat synthesis is the count of record. With the borders kept, the count
is 62 cells (0.06%) higher and the area 13.7 um2 lower. The mix of cells
changes more than the count (323 more INVx1, 320 more OA222x2 and 266 fewer
AO32x1), so the logic near the borders is mapped differently. The registers
are the same, unit by unit.

===================== ======= ========= ==========
Synthesis             Cells   Registers Area (um2)
===================== ======= ========= ==========
Flat (``make synth``) 104,865 32,274    39,383.9
Modules kept          104,927 32,274    39,370.1
===================== ======= ========= ==========

::

    flat synthesis: 104,865 cells, 32,274 registers, 39,383.9 um2; units above: +62 cells, -13.7 um2

    registers of every unit equal to the flat netlist's by name (32,274)

Units
-----

Each row is an instance with everything below it, less the rows listed under
it. ``u_front`` is the front end's own logic (decode stages 2 to 4, the
same-flow bypass, the segment count, completions and host access), and the top
level holds the reset synchronizer and the inverters at the output ports. Cells
include the memories, and the cell area leaves them out (22,030.6 um2 by their
Liberty area).

=========================== ========= ======= ======== ===============
Unit                        Registers   Cells Memories Cell area (um2)
=========================== ========= ======= ======== ===============
u_front                         1,407   7,867        0             951
u_front.u_ingress               1,932   5,802        0           1,006
u_front.u_slot                  1,770   2,955        0             660
u_front.u_ctx                     697   2,785        8             463
u_front.u_resync                  568   6,090        4             781
u_front.u_store                     0      16        4               1
u_front.u_cutter                6,208  10,625        0           2,257
u_front.u_cutter.u_patcher      2,446   7,246        0           1,221
u_front.u_tracker               2,508  11,946        0           1,740
u_front.u_payload               4,447  15,951        0           2,603
u_back.u_assembly               3,477   9,390        0           1,682
u_back.u_assembly.u_rotator       720   4,835        0             735
u_back.u_out_buffer             5,046  15,639        8           2,689
u_cpl                             564   1,082        0             231
u_csr                             481   1,751        0             272
top level                           3     947        0              47
total                          32,274 104,927       24          17,340
=========================== ========= ======= ======== ===============

The same run split further:

=========================== ========= ======= ======== ===============
Unit                        Registers   Cells Memories Cell area (um2)
=========================== ========= ======= ======== ===============
u_back                              0       0        0               0
u_back.u_assembly               3,477   9,390        0           1,682
u_back.u_assembly.u_rotator       720   4,835        0             735
u_back.u_out_buffer             3,634  10,198        8           1,805
u_back.u_out_buffer.u_skid      1,412   5,441        0             884
u_cpl                             564   1,082        0             231
u_csr                               0      44        0               2
u_csr.u_ahb                        94     298        0              46
u_csr.u_regs                      387   1,409        0             224
u_front                         1,407   7,867        0             951
u_front.u_ctx                     697   2,785        8             463
u_front.u_cutter                6,208  10,625        0           2,257
u_front.u_cutter.u_patcher      2,446   7,246        0           1,221
u_front.u_ingress               1,932   5,802        0           1,006
u_front.u_payload               3,727  11,871        0           1,993
u_front.u_payload.u_rotator       720   4,080        0             610
u_front.u_resync                  568   6,090        4             781
u_front.u_slot                  1,770   2,955        0             660
u_front.u_store                     0      16        4               1
u_front.u_tracker               2,508  11,946        0           1,740
u_reset_sync                        3       5        0               1
top level                           0     942        0              45
total                          32,274 104,927       24          17,340
=========================== ========= ======= ======== ===============

Register groups
---------------

A group is a register of the RTL with all its bits, named by its instance path.
Ten groups have more than 1,000 bits and hold 17,408 of the 32,274 registers.
Each group's bit count is the same in the flat netlist. The specification's
Size section gives the reason for each of them not being in a memory.

==================================== =====
Register                              Bits
==================================== =====
u_front.u_cutter.buffer_header       4,608
u_back.u_out_buffer.meta             2,048
u_front.u_payload.beat_data          2,048
u_back.u_assembly.words              1,536
u_front.u_payload.word_data          1,536
u_back.u_assembly.seg_header         1,152
u_front.u_cutter.u_patcher.header    1,152
u_front.u_cutter.u_patcher.shifted_q 1,152
u_front.u_tracker.candidate          1,152
u_front.u_ingress.d_template         1,024
==================================== =====

The list of the largest register groups in the record Synthesis: cell count
and SEND_SLOTS was taken from an earlier RTL, and its names no longer match.
This table replaces it.

Unchecked
---------

Registers are checked against the flat netlist unit by unit, but the other
cells can't be, since the flat netlist's logic cells carry no unit in their
names. The combinational cells of each unit are therefore those of the run
with the modules kept, and they add up to the flat count only within the 62
cells above. This run's timing estimate is not used.

RTL of 18d402c
--------------

``make unit-size`` on the RTL frozen at 18d402c (the retimed ingress, tracker
and patcher, and the nine-entry resync write queue). The flat synthesis gives
113,754 cells, 32,993 registers and 40,395.0 um2, and the run with the modules
kept 1,199 cells and 99.8 um2 less, with the same registers in every unit::

    =========================== ========= ======= ======== ===============
    Unit                        Registers   Cells Memories Cell area (um2)
    =========================== ========= ======= ======== ===============
    u_front                         1,407   7,857        0             947
    u_front.u_ingress               2,110   8,835        0           1,355
    u_front.u_slot                  1,770   2,978        0             659
    u_front.u_ctx                     697   2,794        8             469
    u_front.u_resync                1,083   9,497        4           1,296
    u_front.u_store                     0      17        4               1
    u_front.u_cutter                6,220  10,986        0           2,295
    u_front.u_cutter.u_patcher      2,446   7,332        0           1,226
    u_front.u_tracker               2,518  12,187        0           1,761
    u_front.u_payload               4,451  16,406        0           2,603
    u_back.u_assembly               3,477   9,418        0           1,685
    u_back.u_assembly.u_rotator       720   4,784        0             726
    u_back.u_out_buffer             5,046  15,624        8           2,692
    u_cpl                             564   1,116        0             230
    u_csr                             481   1,729        0             271
    top level                           3     995        0              48
    total                          32,993 112,555       24          18,265
    =========================== ========= ======= ======== ===============

The resync table grew from 568 registers and 6,090 cells to 1,083 and 9,497,
for the deeper write queue and its close-up. The ingress parser has 2,110
registers and 8,835 cells (1,932 and 5,802 at d229eb4).
