Equivalence check of the flow's netlist
=======================================

The CI flow proves the netlist of global placement (after the floorplan's
repair, the scan swap, the stitch and the placement's buffering) equal to the
RTL, with ``scan_en`` held at 0 and the scan outputs taken off both sides.

The first job had no answer after its whole budget of 900 s (exit 2). Its
diagnosis named every register as a point that differed, and listed the clock
gates as registers without a partner::

    diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 150 more
    diagnosis: 1897 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...

Synthesis had gated 26,897 register bits, and the job compared the library
clock gates as cells, which the RTL does not have. The hints that synthesis
writes with the gates (``write_hints``) say so in their first line ("the job
needs clock_gates: as_enables"). The reference also holds x where the six-slot
arrays are read past their end, so the job takes an x of the reference as any
value (``golden_x: dont_care``).

=============================== ================== ==================
Figure                          Before             After
=============================== ================== ==================
Hints                           synthesis stages   ``write_hints``
Clock gates                     cells              enables
x in the reference              free               don't care
Verdict                         no answer (exit 2) equivalent (exit 0)
Time, reference and netlist     over 900 s         94 s
=============================== ================== ==================

Not checked by this job: glitches on clocks and resets and the crossings
(``control_rule`` is off with two clocks), and the scan mode itself.

A later job on a netlist of the CI flow had no answer again (exit 2, 28,575
points that differ). The RTL had changed while that flow ran, and the
reference was read from the changed files, not from the text that synthesis
had read. Synthesis now keeps a copy of the RTL that it reads beside the
netlist, and the reference is written from that copy. The next run (run 7,
94,858 cells) was equivalent in 58 s.
