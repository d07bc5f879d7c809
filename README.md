# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 36](doc/tso_routed.png)

**Status: not signed off.** The RTL of main carries the mends of faults
found at the block's ports after the freeze of 18d402c: the record tracker's
state between sends, the resync check, the RS_CMD access, admission's
estimates, the first output beat of every template, and the command buffer's
hold. The implementation constraints now time `scan_en` into the fabric
domain. Run 33, the sign-off of a clean clone of 2d91370 (the first part of
these mends), ended **SIGNOFF PASS tso** at 0.98 ns
(`runs/signoff_run33.rst`). Run 36, the sign-off of a clean clone of 17d1b3b
(all of them), misses setup at 0.98 ns by 23.0 ps on one path, from the DMA
port into admission's `ready_q`, and its mutant draw catches 13 of 20 in
control against the bar of 14 (`runs/signoff_run36.rst`). The clock-raise
revision of the mended RTL has no verdict yet. The hand-off views of runs 31
and 32 are of the RTL of 18d402c, which has the faults.

Two listed misses stand (`make bench-misses`): TLS sends of two and four beats
whose records hold zeros or small values run below one beat per cycle
(`tls_plain_rate`), and a one-beat send right behind a plain send of three to
five short segments waits two to four cycles (`short_multi`). Every open item
stands in `signoff/pending`, and no release has been tagged.

## Targets and results

Each figure names the run that made it and the commit it ran on. Run 36 is the
sign-off of a clean clone of commit 17d1b3b, the current RTL
(`runs/signoff_run36.rst`); run 33 that of 2d91370, the first part of the
mends (`runs/signoff_run33.rst`); runs 31 and 32 those of the RTL frozen at
18d402c, whose views were handed off (`runs/signoff_run31.rst`,
`runs/signoff_run32.rst`). `runs/signoff.csv` holds the figures recorded for `tso` by run 36 and for `tso_eco` by run 32.
Timing through the memories rests on their typical views with a 10% derate,
and power and IR drop on the memories' estimated power, so those figures are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,142 | run 36, 17d1b3b |
| First output beat after a send's first input beat | at most 14 cycles | 10 to 13 over the sign-off bench's runs, and 10 with the source idle after the first beat (`first_idle`); a TLS retransmission, or the first send of a flow, that waits for an earlier TLS send of its resync set in the record tracker can exceed it (open) | run 36, 17d1b3b; `make bench-probes` in the CI trial of dc11723 |
| One beat per cycle out | sustained, `SEND_SLOTS` 6 to 12 | 100 output beats per 100 cycles in every rate run of the sign-off bench, and at 6, 8 and 12 slots in the rate runs; 51 for one-beat sends that all use one context bank and 77 to 80 for one-beat and two-beat sends alternating in one bank, the single-port bound (open); 25 and 50 for TLS sends of two and four beats whose records hold zeros (`tls_plain_rate`, open); 88 and 91 where one-beat sends follow plain sends of three to five short segments (`short_multi`, open) | run 36, 17d1b3b; `make bench-rates` and `bench-misses` in the CI trial of dc11723 |
| Listed misses | none | `tls_plain_rate` and `short_multi` (`make bench-misses`, open, `signoff/pending`) | dc11723 |
| Cells | about 50,000 in the plan; derived by unit in the specification's Size section | 112,497 synthesized cells by sign-off's count, 138,517 logic cells placed | run 36, 17d1b3b |
| Utilization | 52% at the start | 52.1% at the freeze of the outline; 61.5% routed | run 16; run 36, 17d1b3b |
| Core clock, base | 980 ps | sign-off: setup -23.0 ps slow, one endpoint (`dma_tdata[37]` into the ingress's `ready_q`, open), +222.7 ps fast; hold +12.7 ps slow, +4.6 ps fast. Run 33: setup +45.0 ps, hold +1.9 ps | run 36, 17d1b3b; run 33, 2d91370 |
| Core clock, ECO | 940 ps, WNS and hold at or above zero at every corner | no verdict for the mended RTL: run 33's ECO sign-off passed `slack` at 0.94 ns and was stopped in its timing audit; the RTL of 18d402c had setup +28.1 ps and hold +7.4 ps (run 32) | run 33, 2d91370; run 32, 682d7d9 |
| ECO rounds | at most 5% of instances touched; each round proven equivalent | run 33: nothing to fix (setup +16.5 ps, hold +1.5 ps at 0.94 ns on the router's wires), 0 cells touched, each netlist proven equivalent; run 36: round 1 resized 47 cells and moved 11 (0.03%), equivalent, and took the worst path from -58.8 to -42.2 ps at 0.94 ns, short of zero (open) | run 33, 2d91370, `runs/eco_rounds.rst`; run 36, 17d1b3b |
| SLVT share | at most 32% of cells | 10.3% | run 36, 17d1b3b |
| I/O budgets | base: DMA 343 ps, crypto 392 ps, completions 490 ps, AHB-Lite 1.0 ns; ECO: 329, 376, 470 ps and 1.0 ns | base: missed by 23.0 ps on one DMA input path into `ready_q` (open), every other port met | run 36, 17d1b3b |
| SRAM power assumptions | estimates: 1.5 mW a context or header bank, 0.8 mW a resync bank, 0.6 mW an output buffer bank; typical-only views with a 10% derate | used by sign-off's power (165.9 mW at 0.98 ns, 116.9 mW of it in the memories) and IR drop | run 36, 17d1b3b |
| Routing | no overflow, no DRC | router: no fault, sign-off's routing passed; global-route overflow 1,245 tracks (open); the layout of fd20c7d stopped in detailed routing with 304 faults (run 34) | run 36, 17d1b3b; run 34 |
| DRC, LVS | clean | drc passed (0 judged markers on 168 of 840 windows), lvs passed | run 36, 17d1b3b |
| Static IR drop | at most 3% per rail | 2.06% on the worse rail | run 36, 17d1b3b |
| Line and branch coverage | at least 90% | 98.2% and 98.3% | run 36, 17d1b3b |
| Mutants caught | 26 of 30, 14 of 20 in control | run 36's bench: 13 of 20 in control, below the bar; with the bench of dc11723: 30 of 30 and 15 of 20 (`signoff run --only mutants`); seeds 2 and 3 were last drawn on the RTL of 18d402c (seed 3 below the bar, open, `runs/mutants.rst`) | run 36, 17d1b3b; dc11723 |
| Clock skew over all registers | 75 ps, derived in the specification's Clocking section (60 ps in the plan) | 50.7 ps slow on sign-off's wires; port registers within 24.8 ps of the mean against 30 ps | run 36, `scripts/check_clocks.tcl` |
| Sign-off at 980 ps | SIGNOFF PASS | **SIGNOFF FAIL tso**: 26 checks passed, `slack` and `mutants` failed (open); run 33 of 2d91370: **SIGNOFF PASS tso**, 28 checks passed | run 36, 17d1b3b; run 33, 2d91370 |
| Sign-off at 940 ps | SIGNOFF PASS for `tso_eco` | no verdict for the mended RTL; the RTL of 18d402c: SIGNOFF OPEN `tso_eco`, 28 checks passed and `frozen` open under its tool row (run 32) | run 32, 682d7d9 |
| GDS of both revisions | built | built by `make finish` and `make eco` | run 36 |
| ECO scripts | readable Tcl rounds on the routed database | `eco/round_1.tcl` (functional mode at 0.94 ns) and `eco/round_2.tcl` (shift mode), run by `make eco` | runs 33 and 36 |
| Hand-off views | built for each revision | built and checked from runs 31 and 32 (RTL 18d402c); not yet from the mended RTL | runs 31 and 32 |
| Release 1.0 | `signoff run --release` on both revisions; tag `v1.0` after a `make signoff` of the tagged commit | not run and not tagged: the release bars allow nothing open, and the items of `signoff/pending` are open | |

The routed picture above, `doc/tso_units.png` (the cells coloured by unit,
with the macros) and `doc/tso_congestion.png` (the overflow of the final
global route, at the pin edges of the memories) are of run 36's base layout,
drawn by the scripts of `make pictures-routed` from that run's DEF, and
`doc/tso_placed.png` is the placement of run 30.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the Murphi models, the sign-off bench with mutants, the probes, the rate runs at 6, 8 and 12 send slots, the four-state reset check, and the flow through global placement with its checks; `TEST_JOBS` sets the parallel jobs of the bench and its builds (CI gives it the machine's cores), `NUM_CORES` those of the layout |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (in `make test`) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |
| `make finish`, `routed-reports` | the layout to GDS, and its routed timing at both clocks on extracted wires |
| `make review-paths` | the host-hold and record-state queue paths that the design review names, timed on the routed base at both clocks |
| `make handoff` | the hand-off views of each revision (GDS, LEF abstract, gate netlist, timing models and extracted wires at SS and FF, mode SDCs) from its final database into `build/handoff/`, each checked as it is written; the views are built, not committed, and the integration notes describe them |
| `make signoff` | the layout rebuilt where needed, then one after the other: the base's whole sign-off run and the own checks of its final netlist and layout, then the ECO rounds with the whole sign-off run and own check of `tso_eco`; `SIGNOFF_JOBS` (8) sets each run's jobs, and the two runs side by side ran a 47 GB machine out of memory |
| `make bench-probes`, `bench-rates` | the bench with the context pipeline's collision and host-access probes, a core reset against the write-back queue, the resync write queue's fill, the tracker's record state between two sends of a flow with a send or a host write of another flow between them (`tls_between`, `tls_host`), TLS sends that pause after their first beat (`resync_gap`, `tls_pause`), new TLS sends that continue a send whose slot has just been released (`follow_queued`), RS_CMD accesses timed beside a long TLS send of short records (`resync_host`), a send taken behind a multi-segment send whose source pauses (`paused_input`), plain sends, and one-beat sends followed by plain or TLS sends whose first segment has two output beats, every send following the one before without an idle output cycle (`multi_stream`, `one_multi`) and the first-beat bound for sends whose source idles after their first beat (`first_idle`), all in `make test`; and the rate runs at 6, 8 and 12 send slots |
| `make bench-misses` | the listed misses, traffic within the specification that the RTL fails (outside `make test`): `tls_plain_rate` (25 and 50 output beats per 100 cycles for 2- and 4-beat TLS sends of zero bodies, 73 for 4-beat sends of small values) and `short_multi` (two to four idle output cycles before a one-beat send behind a plain send of three to five segments of 64 to 74 bytes, 88 and 91 output beats per 100 cycles); a loss seen only in trial cases, TLS multi-segment sends behind one-beat sends, is in `signoff/pending` |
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
