Sign-off run 58: the freeze of 0588554
======================================

The RTL of 4fe5bcc failed four kinds of traffic within the specification at
its ports. The freeze of 0588554 mends three of them and narrows the fourth:

- a template over 64 bytes whose sequence number lies in its second beat
  (TCP or PSP over IPv6 with VLAN tags) started decode with that beat, so its
  first output beat came 10 cycles after its take and the output idled one
  cycle behind a send with no backlog. Such a send that is not TLS now starts
  decode from its first beat whenever the port is ready for the second, waits
  in decode until that beat is in the input register, and keeps its context
  bank word in a register of its own until stage 2 (df29a7f, fca3e08). Case
  ``long_seq``: 14 of 63 long templates after an idle output cycle before, 0
  after. TLS over IPv6 with VLAN tags keeps its start with the second beat,
  since its resync check and lookup need the number at decode, and stays a
  listed miss (``long_seq_tls``, 23 of 40 before and after);
- a TLS send with a 64-byte template, right behind a TLS send of its resync
  set, paused one cycle after segment 0 when its segments held a whole number
  of words, because a segment starting at lane 0 took its record state in its
  own word's loop cycle. It now takes it as the word before leaves the loop
  (71c0bc7, 076578c; ``resync_pairs.rst``): 61 of 346 sends paused before,
  0 after;
- a burst of one-beat sends of one context bank could find no command credit
  at stage 2, go through the header store and make the sends behind it late
  (15 to 19 cycles). The command buffer has a fifth entry, which only the
  straight path may take (879c3ad, a158f50; ``bank_burst.rst``): 10 of 30
  generated streams late before, 0 of 55 after;
- the record tracker now also clears a TLS send once a word before its last
  leaves the loop with the next record start past the send's end (0b34f8a,
  9316eb7). That mends 16-beat sends whose record start lies early in the
  send (case ``tls_early_record``: 73 output beats per 100 cycles before, 100
  after), and leaves sends of 2 and 3 beats as they were (``tls_plain_rate``
  and the new listed misses ``tls_plain_zeros``, ``tls_plain_small``,
  ``tls_plain_headers`` and ``tls_plain_pairs``).

Each mend came with its test, which failed on the RTL of 4fe5bcc and passes on
0588554. ``make test`` passed on 0588554.

Trial layouts
-------------

Runs 56 to 58 are layouts with eight threads, each in a build folder of its
own. Setup is at the slow corner at 0.94 ns on extracted wires as ECO round 1
found it, and hold at the fast corner.

=== =========================================== =========== =========== ============================
Run RTL and flow                                0.94 before 0.94 after  Equivalence after the tree
=== =========================================== =========== =========== ============================
56  early versions of the four mends, flow of   -19.7 ps    -3.5 ps     fails
    4fe5bcc
57  mends of the record state at lane 0 and of  +4.1 ps     nothing     passes
    the rest-of-send clear, clock tree fix
58  0588554: all four mends, clock tree fix     +7.3 ps     nothing     passes
=== =========================================== =========== =========== ============================

On run 56 the proof of ECO round 1's netlist against the RTL failed::

    Found difference for PO: u_front.u_store.g_bank[3].u_sram.u_macro.wd_in[240] (index 0)
    Verdict: NOT-EQUIVALENT (exit 1)

The same proof passed on the database after global placement and on that of
the timing repair after placement, and failed on the database after the clock
tree, as it did on the routed base. The clock tree's hook had moved two late
port registers to a nearby leaf::

    port registers: u_front.u_cutter.buffer_header\[4909\]$_DFFE_PP_ at +21.0 ps of the mean moved to clknet_leaf_1088_clk, now +11.6 ps
    port registers: u_front.u_ingress.d_template\[1008\]$_DFFE_PP_ at +18.6 ps of the mean moved to clknet_leaf_1088_clk, now +13.7 ps

Both registers hang on the nets of clock gates that synthesis made from their
enables, and the leaf belongs to the ungated tree, so the move dropped their
enable. ``d_template[1008]`` drives bit 240 of header bank 3's write data. No
register behind a clock gate was late in run 55, whose proofs passed. The hook
now moves only registers on a leaf of the ungated tree, and leaves a gated one
where it is (cde9909). The proofs of runs 57 and 58 passed after the tree and
after each ECO round.

Run 58's routed reports at 0.98 ns give setup +42.1 ps at the slow corner and
hold +3.9 ps at the fast corner. The global route overflows by 2,839 tracks by
the router's final figure (2,826 in run 55), the detailed router left no
fault, and the placer counts 47,435 um2 (63%).

Run 58: base verdict
--------------------

Run 58 is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on
a clean clone of 0588554, in a build folder of its own. Its final DEF is that
of the layout of the same commit above, byte for byte. The layout took about
five minutes and the base's sign-off 5,179 s::

    PASS  slack        39 of 39 items passed, 1283 s
    PASS  drc          3 of 3 items passed, 2936 s
    PASS  mutants      2 of 2 items passed, 3069 s
    PASS  sdc          21 of 21 items passed, 5179 s
    SIGNOFF PASS tso: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +35.4    +11.4
func   TT     +175.8   +10.6
func   FF     +248.1   +2.6
shift  SS     +5,785.5 +11.4
shift  TT     +6,083.0 +10.6
shift  FF     +6,253.8 +2.6
====== ====== ======== =======

The worst setup path runs from ``u_reset_sync.sync_q2`` into
``u_csr.u_ahb.u_down_sync.sync_q1``, and the worst hold path ends in
``u_front.u_ingress.d_template[937]`` at its scan input. Synthesis gave
117,805 cells by sign-off's count, and the layout 145,732 (10.8% SLVT, 63.2%
utilization). Power on the workload was 167.3 mW, of which the memories'
instances are 90.9 mW in sign-off's instance table, and static IR drop 2.02%
on the worse rail (VSS, 1.77% on VDD). Line and branch coverage were 98.3%
and 98.6%. The port registers of ``clk`` lie within 25.9 ps of the mean clock
arrival by sign-off's measure at the slow corner (limit 49 ps). The equivalence
check notes that 10 of its 108,561 compare points rest on 20,000 random cycles
rather than a proof. The mutant draw caught 29 of 30, and 15 of 20 in control
(``mutants.rst``).

Own checks
----------

The four-state check of the final netlist passed (600 core and 293 fabric
cycles), as did that of the synthesized netlist in ``make test``. The scan
check passed all 16 chains (34,704 flops) as traced and in the shift
simulation, the floorplan check passed, and utilization (63.2%) and the SLVT
share (10.8%) are inside their limits. The clock check, on sign-off's
``parasitics/SS.spef``, passed::

    clk slow registers 34636 insertion 308.2 to 377.2 ps (mean 335.2) skew 69.0 ps port registers 1676 within 26.5 ps of the mean

The skew over all registers rose from 59.8 ps in run 55 to 69.0 ps, inside
the specification's 75 ps, and the port registers from 22.7 to 26.5 ps, inside
its 30 ps.

ECO revision
------------

Make went on with the ECO's rounds on the routed base. Neither round found
anything to fix::

    eco: before slow setup 7.3 ps (tns 0.0) hold 8.5 ps (tns 0.0)
    eco: before fast setup 212.1 ps (tns 0.0) hold 3.9 ps (tns 0.0)
    eco: nothing to fix
    instances 145756 in the base: 0 added, 0 removed, 0 resized, 0 moved; 0 touched (0.00%), limit 5%

Each round's netlist was proven equivalent to the RTL. The revision's
sign-off then met every timing and layout limit and failed one check::

    PASS  slack        39 of 39 items passed
    PASS  sdc          21 of 21 items passed, 4686 s
    SIGNOFF FAIL tso_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check's only item reads "frozen.start is the final layout itself":
with nothing changed by the rounds, the revision's final layout is the base,
and the check does not compare a layout with itself. It stands open in
``signoff/pending`` as ``tso_eco:frozen``. It was not run again.

In ps:

====== ====== ======== =======
Mode   Corner Setup    Hold
====== ====== ======== =======
func   SS     +10.6    +11.4
func   TT     +151.0   +10.6
func   FF     +226.3   +2.6
shift  SS     +5,785.5 +11.4
shift  TT     +6,083.0 +10.6
shift  FF     +6,253.8 +2.6
====== ====== ======== =======

Power on the workload at 0.94 ns was 173.2 mW, and static IR drop 2.10% on
the worse rail (VSS, 1.84% on VDD). The ECO check after the run found every
memory and supply shape in place, no instance touched and 10.85% SLVT. The
hand-off views of both revisions were built from run 58's databases and
checked (``make handoff``). A CI trial of c855831, whose tests are those of
the landed commit, passed in 1,517 s on six cores with an empty home folder.
