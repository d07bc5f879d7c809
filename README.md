# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 66](doc/tso_routed.png)

**Status: not signed off.** Sign-off run 66, `make signoff` on a clean clone
of 9ababb3, gives **SIGNOFF PASS tso** at 0.98 ns, and the project's own layout checks
pass on both revisions. Its whole sign-off of `tso_eco` at 0.94 ns was stopped
by the machine running out of memory, so that revision is not signed off; a
run of the command's frozen, parasitics, slack and corners checks on it passed
(`runs/signoff_run66.rst`). The misses in `signoff/pending` stand, so no
release has been made.

The RTL is frozen at 9ababb3. Admission forms its DMA port paths with the
port's data last. A template over 64 bytes whose sequence number lies in its
second beat starts decode from its first beat, and a TLS send among them whose
resync set has a writer is checked as the number arrives and waits in decode
if it must. A segment that starts at lane 0 of a word takes its record state as
the word before leaves the record tracker, the command buffer keeps a fifth
entry for the straight path, and the tracker clears a TLS send once the rest of
it holds no record start. After the clock tree is built, the flow clocks
admission's ready register late from a nearby leaf and moves late port
registers of the ungated tree to leaves near the mean arrival, and the ECO
rounds and routed reports read the constraints again on the extracted wires.
The ECO rounds repair setup below a margin of 5 ps and hold below a margin of
10 ps. Listed misses stand (`make bench-misses`): TLS sends whose records hold
zeros, small values or copies of a short record header run below one beat per
cycle (`tls_plain_rate`, `tls_plain_zeros`, `tls_plain_small`,
`tls_plain_headers`, `tls_plain_pairs`), and a TLS send with a 128-byte
template right behind a one-segment TLS send follows an idle output cycle
(`long_seq_set`, `long_seq_end`). A candidate mend of the second, in which
the record tracker takes such a send's record state a cycle earlier, is kept
out of the RTL and has not been laid out (`runs/long_seq_set_candidate.patch`,
`runs/long_seq_tls.rst`). A candidate mend of the first, in which admission
takes the clear at decode as the context bank word is read, is kept out too.
Merged with the freeze its layout missed 0.98 ns, and restructured after the
freeze it met both clocks in a trial layout that was not signed off
(`runs/tls_plain_clear_candidate.patch`, `runs/tls_plain_rate.rst`). Every
open item stands in `signoff/pending`, and no release has been tagged.

## Targets and results

Each figure names the run that made it and the commit it ran on. Run 66 is
`make signoff` on a clean clone of commit 9ababb3, the freeze
(`runs/signoff_run66.rst`), and `runs/signoff.csv` holds the figures that it
recorded for `tso` (`tso_eco`'s whole run did not finish). Later commits add the listed miss
`long_seq_end` and change documents and records only.
Timing through the memories rests on their typical views with a 10% derate,
and power and IR drop on the memories' estimated power, so those figures are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,141 | run 66, 9ababb3 |
| First output beat after a send's first input beat | at most 14 cycles | 9 by sign-off's figure, 13 at most in its bench; at most 13 in `make bench-probes` (sends that wait for their resync set, among them those of `long_seq_tls` and `long_seq_flow`, and retransmissions that wait for it with the source idle after the first beat, `wait_idle`), 9 with the source idle after the first beat (`first_idle`) and 11 in bursts of one context bank (`bank_burst`); a send that waits for an earlier TLS send of its resync set in the record tracker comes one cycle later for each record-boundary stall of that send, and can exceed the bound (open) | run 66, 9ababb3; `make bench-probes` in the CI trial of 9ababb3 |
| One beat per cycle out | sustained, `SEND_SLOTS` 6 to 12 | 100 output beats per 100 cycles in every rate run of the sign-off bench and of `make bench-probes`, and at 6, 8 and 12 slots in the rate runs; 51 to 52 for one-beat sends that all use one context bank and 77 to 80 for one-beat and two-beat sends alternating in one bank, the single-port bound (open); 40 and 75 for TLS sends of two and three beats whose records hold zeros, 88 and 91 for small values, 91.4 to 100, 95.3 to 100 and 98.0 to 100 for sends of 4, 8 and 16 beats in records of 1,000 bytes or more that hold zeros, small values or copies of a short record header, and an idle cycle ahead of 1 of 40 and 37 of 96 TLS sends with a 128-byte template right behind a one-segment TLS send (`long_seq_set`, `long_seq_end`, open); no idle cycle ahead of TLS sends over IPv6 with VLAN tags right behind a send with no backlog (`long_seq_tls`, `long_seq_flow`) | run 66, 9ababb3; `make bench-probes` and `bench-rates` in the CI trial of 9ababb3; `make bench-misses` on 9ababb3 |
| Listed misses | none | `tls_plain_rate`, `tls_plain_zeros`, `tls_plain_small`, `tls_plain_headers`, `tls_plain_pairs`, `long_seq_set`, `long_seq_end` (`make bench-misses`, open, `signoff/pending`) | 9ababb3 |
| Cells | about 50,000 in the plan; derived by unit in the specification's Size section | 121,532 synthesized cells by sign-off's count, 151,067 logic cells placed | run 66, 9ababb3 |
| Utilization | 52% at the start | 52.1% at the freeze of the outline; 63.9% routed | run 16; run 66, 9ababb3 |
| Core clock, base | 980 ps | sign-off: setup +28.3 ps slow, +221.8 ps fast; hold +19.9 ps slow, +6.7 ps fast | run 66, 9ababb3 |
| Core clock, ECO | 940 ps, WNS and hold at or above zero at every corner | sign-off's slack check, run alone: setup +4.1 ps slow, +203.0 ps fast; hold +19.9 ps slow, +7.8 ps fast | run 66, 9ababb3 |
| ECO rounds | at most 5% of instances touched; each round proven equivalent | round 1 found setup +3.1 ps and hold +6.7 ps at 0.94 ns on the router's wires; its setup repair changed no cell, and its hold repair added 16 buffers and resized 2 cells, which left setup at +4.2 ps and hold at +10.1 ps; round 2 (shift mode) found nothing below the margin; 18 of 151,091 instances touched (0.01%); each netlist proven equivalent | run 66, 9ababb3 |
| SLVT share | at most 32% of cells | 12.6% in both revisions | run 66, 9ababb3 |
| I/O budgets | base: DMA 343 ps, crypto 392 ps, completions 490 ps, AHB-Lite 1.0 ns; ECO: 329, 376, 470 ps and 1.0 ns | every port met in the base; in the ECO revision every path met by sign-off's slack check, the SDC audit not run | run 66, 9ababb3 |
| SRAM power assumptions | estimates: 1.5 mW a context or header bank, 0.8 mW a resync bank, 0.6 mW an output buffer bank; typical-only views with a 10% derate | used by sign-off's power (167.8 mW at 0.98 ns; not run at 0.94 ns) and IR drop | run 66, 9ababb3 |
| Routing | no overflow, no DRC | router: no fault, sign-off's routing passed; global-route overflow 3,528 tracks by the router's final figure (open) | run 66, 9ababb3 |
| DRC, LVS | clean | drc passed (0 judged markers on 168 of 840 windows), lvs passed | run 66, 9ababb3 |
| Static IR drop | at most 3% per rail | 2.04% on the worse rail at 0.98 ns, not run at 0.94 ns | run 66, 9ababb3 |
| Line and branch coverage | at least 90% | 98.3% and 98.6% | run 66, 9ababb3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 in control; three control survivors act on states that no bench run reached when probed, a fourth (`busy_other`'s slot compare inverted) was run by sign-off only against the `backpressure` run, and the other survivor changes only the cycle in which `dma_tready` rises inside a send (`runs/mutants.rst`); the seed-3 draw catches 25 of 30 and 17 of 20, below the bar (open), and the seed-2 draw 27 of 30 and 17 of 20 on the RTL of 0588554 | run 66, 9ababb3; seed 3 on 9ababb3, seed 2 on e56c141 |
| Clock skew over all registers | 75 ps, derived in the specification's Clocking section (60 ps in the plan) | 61.5 ps slow on sign-off's wires of the base (60.9 ps by sign-off's measure); port registers within 26.2 ps of the mean late arrival against 30 ps (own check passes), 23.7 ps by sign-off's measure; the same figures on the ECO revision's wires by the own check | run 66, `scripts/check_clocks.tcl` |
| No control output unknown after reset | four-state simulation of RTL and netlist | RTL, synthesized netlist and final netlist pass | run 66, 9ababb3; CI trial of 9ababb3 |
| Scan shift through every chain | every chain | 16 chains, 34,743 flops, passed as traced and in the shift simulation | run 66, 9ababb3 |
| Sign-off at 980 ps | SIGNOFF PASS | **SIGNOFF PASS tso**, 28 checks passed | run 66, 9ababb3 |
| Sign-off at 940 ps | SIGNOFF PASS for `tso_eco` | not signed off: the whole run was stopped by the machine running out of memory after 10 of its checks had passed; run alone, frozen (10 of 10), parasitics, slack (39 of 39) and corners passed (`SIGNOFF PARTIAL tso_eco`) | run 66, 9ababb3 |
| GDS of both revisions | built | built by `make finish` and `make eco` | run 66 |
| ECO scripts | readable Tcl rounds on the routed database | `eco/round_1.tcl` (functional mode at 0.94 ns) and `eco/round_2.tcl` (shift mode), run by `make eco` | run 66 |
| Hand-off views | built for each revision | built and checked by `make handoff` from both revisions of run 65, which run 66 rebuilt byte for byte | run 65, run 66, 9ababb3 |
| Release 1.0 | `signoff run --release` on both revisions; tag `v1.0` after a `make signoff` of the tagged commit | not run and not tagged: the release bars allow nothing open, and the items of `signoff/pending` are open | |

The routed picture above, `doc/tso_units.png` (the cells coloured by unit,
with the macros) and `doc/tso_congestion.png` (the overflow of the final
global route, most of it at the north edge and at the pin edges of the
memories) are of run 65's base layout, which run 66 rebuilt byte for byte,
drawn by the scripts of `make pictures-routed` from that run's DEF, and
`doc/tso_placed.png` is the placement of run 30.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the Murphi models, the sign-off bench with mutants, the probes, the rate runs at 6, 8 and 12 send slots, the four-state reset check of the RTL and of the synthesized netlist, and the flow through global placement with its checks; `TEST_JOBS` sets the parallel jobs of the bench and its builds (CI gives it the machine's cores), `NUM_CORES` those of the layout |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (in `make test`) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |
| `make finish`, `routed-reports` | the layout to GDS, and its routed timing at both clocks on extracted wires |
| `make review-paths` | the host-hold and record-state queue paths that the design review names, timed on the routed base at both clocks |
| `make handoff` | the hand-off views of each revision (GDS, LEF abstract, gate netlist, timing models and extracted wires at SS and FF, mode SDCs) from its final database into `build/handoff/`, each checked as it is written; the views are built, not committed, and the integration notes describe them |
| `make signoff` | the layout rebuilt where needed, then one after the other: the base's whole sign-off run and the own checks of its final netlist and layout, then the ECO rounds with the whole sign-off run and own check of `tso_eco`; `SIGNOFF_JOBS` (8) sets each run's jobs, and the two runs side by side ran a 47 GB machine out of memory |
| `make bench-probes`, `bench-rates` | the bench with the context pipeline's collision and host-access probes, a core reset against the write-back queue, the resync write queue's fill, the tracker's record state between two sends of a flow with a send or a host write of another flow between them (`tls_between`, `tls_host`), TLS sends that pause after their first beat (`resync_gap`, `tls_pause`), new TLS sends that continue a send whose slot has just been released (`follow_queued`), RS_CMD accesses timed beside a long TLS send of short records (`resync_host`), a send taken behind a multi-segment send whose source pauses (`paused_input`), streams in which every send must follow the one before without an idle output cycle (`multi_stream`, `one_multi`, `long_follow`, `long_seq`, `long_seq_tls`, `long_seq_flow`, `tls_multi_rate`, `short_multi`, `short_pairs`, `tls_early_record`), TLS sends that wait for their resync set and must not pause once started (`resync_wait`, `resync_pairs`), and the first-beat bound for sends whose source idles after their first beat (`first_idle`, `wait_idle`) and for bursts of one-beat sends in one context bank (`bank_burst`), all in `make test`; and the rate runs at 6, 8 and 12 send slots |
| `make bench-misses` | the listed misses, traffic within the specification that the RTL fails (outside `make test`): `tls_plain_rate` (40 and 75 output beats per 100 cycles for 2- and 3-beat TLS sends of zero bodies, 88 and 91 for small values), `tls_plain_zeros`, `tls_plain_small` and `tls_plain_headers` (the same for sends of 2 to 16 beats in records of 1,000 to 32,762 bytes, up to 6 idle cycles behind a send whose record start lies in its last eight words), `tls_plain_pairs` (one-beat plain sends behind three-segment TLS sends) `long_seq_set` and `long_seq_end` (TLS sends with a 128-byte template after an idle output cycle behind a one-segment TLS send) |
| `make scan-enable-paths` | every endpoint that `scan_en` reaches in either clock domain, with its setup and hold check under the implementation constraints, on the global placement, failing on any endpoint without both (in `make test` through `make ci-flow`); `SCAN_ENABLE_DB=4_cts.odb SCAN_ENABLE_TREE=1` times the built tree |
| `make pictures-routed` | the routed layout, its cells coloured by unit and the global route's overflow, into `doc/` |
| `make unit-size` | synthesis with every module kept: registers, cells and area by unit, and the register groups of over 1,000 bits |
| `make eco` | the clock-raise revision `tso_eco`: the ECO rounds on a copy of the routed base, to the variant's GDS |
| `make eco-signoff`, `eco-check` | sign-off of `tso_eco`, then the own check of what its frozen list can't name |

`build/` holds every result and can be a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, the Rumur
model checker with a C compiler, Python 3
with pytest, and the team's synthesis, layout, simulation and equivalence
tools, which `tools/` names with their versions and the steps they run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top `tso` |
| `tb/` | the self-checking testbench, the four-state and scan testbenches, and the memory models |
| `model/` | the Python reference model, its case generator and tests, and the Murphi models |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `doc/` | specification, interface, design review |
| `flow/` | constraints by mode, floorplan, power grid, pins, scan and report scripts |
| `eco/` | the rounds of the clock-raise ECO on the routed database |
| `scripts/` | the floorplan and ECO checks and the scan shift simulation |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
