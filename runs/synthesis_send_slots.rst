Synthesis: cell count and SEND_SLOTS
====================================

The first synthesis of the full RTL (slow corner, LVT, registers kept by name,
clock gates on groups of 16 bits and more, against the implementation
constraints at 0.94 ns) gave about twice the planned 50,000 cells. Each send
slot costs about 1,000 cells, so the parameter can't bring the count near the
plan. The lowest allowed value, 6, comes nearest and is what the flow
synthesizes.

========== ======= ========= ========== ===============================
SEND_SLOTS Cells   Registers Area (um2) Slack by the estimate at 0.94 ns
========== ======= ========= ========== ===============================
6          103,451 35,715    39,608     +20 ps
8          105,886 36,545    40,041     +7 ps
10         108,272 37,401    40,460     +7 ps
12         109,800 38,233    40,875     +22 ps
========== ======= ========= ========== ===============================

The area includes the 24 memories (22,516 um2). At 6 slots the standard cells
take 17,092 um2, against the 7,500 um2 of the plan, and the 52% starting
utilization gives a core of 555 by 139 um in place of 480 by 120 um.

The registers are most of the excess. The largest groups at 6 slots:

======================================== =====
Register                                 Bits
======================================== =====
``u_front.u_cutter.b_header``            4,608
``u_front.u_payload.q_data``             2,048
``u_back.u_out_buffer.meta``             2,048
``u_front.u_tracker.x_data``             1,536
``u_back.u_assembly.words``              1,536
``u_front.u_payload.w_data``             1,536
``u_front.u_cutter.u_patcher.header``    1,152
``u_front.u_cutter.u_patcher.shifted_q`` 1,152
``u_front.u_tracker.p_cand``             1,152
``u_back.u_assembly.seg_header``         1,152
``u_front.e2_template``                  1,024
``u_front.u_ingress.d_template``         1,024
``u_front.u_cutter.pt_template``         1,024
======================================== =====

Synthesis also put in 1,715 clock gates over 26,897 register bits (1,665
after the floorplan's repair), which the clock tree will have to balance.

The RTL has since lost about 5,000 registers. At the state of run 8 in
``runs.rst`` six slots give 94,666 cells (30,230 registers) and eight give
95,886 (30,748 registers), so six is still the nearest to the plan.

Six slots then failed the one-beat run of the bench: at one send per cycle
the six slots are all in use, so a write-back that waits one cycle for a
context bank holds the next send at the input, and two sends of the one_beat
case left two cycles after the one before them. Seven slots passed with no
slot to spare. The flow therefore synthesizes the planned eight, which is
also the RTL's default, for 1,220 cells more than six. The cell count stays
about twice the plan's estimate and is listed as open.

After the rate fixes
--------------------

The RTL that meets one beat per cycle (commit 1e847e5: the payload ring of the
assembly, the context write-back queue, and the record tracker's hand-off) was
synthesized again at every allowed value, with the same script and
constraints (``make synth SEND_SLOTS=N``):

========== ======= ========= ========== ===============================
SEND_SLOTS Cells   Registers Area (um2) Slack by the estimate at 0.94 ns
========== ======= ========= ========== ===============================
6          104,865 32,274    39,384     +1 ps
7          106,855 32,586    39,593     +6 ps
8          106,739 32,900    39,708     +5 ps
9          109,346 33,241    40,038     +5 ps
10         110,076 33,560    40,169     +5 ps
11         110,584 33,881    40,329     +2 ps
12         111,467 34,204    40,505     +1 ps
========== ======= ========= ========== ===============================

The rate runs pass at 6, 8 and 12 slots, so 6, which comes nearest the plan's
50,000 cells, is the value that the RTL and the flow take from commit
d229eb4 on. The count stays about twice the plan, which the cell_count item
keeps open.
