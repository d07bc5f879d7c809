# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 31](doc/tso_routed.png)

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

Each figure names the run that made it and the commit it ran on. Run 31 is the
sign-off of a clean clone of commit ce07789, whose RTL is the freeze of
18d402c (`runs/signoff_run31.rst`); its layout is run 30's byte for byte. Run
32 is the sign-off of `tso_eco` on a clean clone of commit 682d7d9, with the
same RTL and flow and a layout with run 31's figures
(`runs/signoff_run32.rst`). `runs/signoff.csv` holds both records. Timing
through the memories rests on their typical views with a 10% derate, and power
and IR drop on the memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,143 | run 31, ce07789 |
| First output beat after a send's first input beat | at most 14 cycles | 11 to 13 over the sign-off bench's runs; a TLS retransmission, or the first send of a flow, that waits for an earlier TLS send of its resync set in the record tracker can exceed it (open) | run 31, ce07789 |
| One beat per cycle out | sustained, `SEND_SLOTS` 6 to 12 | 100 output beats per 100 cycles in every rate run of the sign-off bench (run 31), and at 6, 8 and 12 slots for TLS sends of 2, 4 and 8 beats, PSP sends of 8 and 16 beats and one-beat sends cycling the context banks; 51 for one-beat sends that all use one context bank and 77 to 80 for one-beat and two-beat sends alternating in one bank, the single-port bound (open) | run 31, ce07789; `make bench-rates` in a CI trial of 0a40384 |
| Listed misses | none | `tls_between`: a one-word TLS send of another flow between two new sends of one flow, with the record tracker a cycle behind its input, leaves the second starting from a stale record state (`make bench-misses`, open); the cause and a candidate fix that passes every bench run in a copy are in `runs/tls_between.rst`, and the signed-off RTL does not have the fix; `tls_mixed` and `resync_fill` pass in the sign-off bench | run 31, ce07789; `runs/bench_reset_resync.rst`, `runs/tls_between.rst` |
| Cells | about 50,000 in the plan; derived by unit in the specification's Size section | 113,730 synthesized cells by sign-off's count (32,993 registers), 140,314 placed | run 31, ce07789 |
| Hold-repair buffers | | 8,390, by endpoint class in `make routed-reports` | run 30, 18d402c (the same layout as run 31) |
| Utilization | 52% at the start | 52.1% at the freeze of the outline; 61.8% routed | run 16; run 31, ce07789 |
| Core clock, base | 980 ps | sign-off: setup +52.9 ps slow (`dma_tdata[82]` into the ingress's `ready_q`), +256.4 ps fast; hold +24.4 ps slow, +7.4 ps fast | run 31, ce07789 |
| Core clock, ECO | 940 ps, WNS and hold at or above zero at every corner | sign-off: setup +28.1 ps slow (`dma_tdata[82]` into the ingress's `ready_q`), +231.6 ps fast; hold +24.4 ps slow, +7.4 ps fast, in both modes | run 32, 682d7d9 |
| ECO rounds | at most 5% of instances touched; each round proven equivalent | rounds 1 and 2: nothing to fix (setup +23.1 ps and hold +7.4 ps at 0.94 ns on the router's extracted wires), 0 cells added, removed, resized or moved (0%), each netlist proven equivalent to the RTL | runs 31 and 32, ce07789 and 682d7d9, `runs/eco_rounds.rst` |
| SLVT share | at most 32% of cells | 12.0% (11.99% in the ECO check) | runs 31 and 32 |
| I/O budgets | base: DMA 343 ps, crypto 392 ps, completions 490 ps, AHB-Lite 1.0 ns; ECO: 329, 376, 470 ps and 1.0 ns | met in sign-off at both clocks (slack 39 of 39, worst path from `dma_tdata[82]`) | runs 31 and 32 |
| SRAM power assumptions | estimates: 1.5 mW a context or header bank, 0.8 mW a resync bank, 0.6 mW an output buffer bank; typical-only views with a 10% derate | used by sign-off's power (166.6 mW at 0.98 ns, 116.9 mW of it in the memories; 172.3 mW at 0.94 ns) and IR drop | runs 31 and 32 |
| Routing | no overflow, no DRC | router: no fault, sign-off's routing passed; global-route overflow 2,711 tracks (open, `runs/route_overflow.rst`) | runs 30 and 31 |
| DRC, LVS | clean | drc passed (0 judged markers on 168 of 840 windows), lvs passed, for each revision | runs 31 and 32 |
| Static IR drop | at most 3% per rail | 1.56% VDD, 2.01% VSS at 0.98 ns; 1.62% and 2.09% at 0.94 ns | runs 31 and 32 |
| Line and branch coverage | at least 90% | 98.7% and 98.4% | run 31, ce07789 |
| Mutants caught | 26 of 30, 14 of 20 in control | default draw 29 of 30 and 15 of 20 (run 31); seed 2: 26 of 30 and 18 of 20; seed 3: 25 of 30 and 15 of 20, below the bar (open, `runs/mutants.rst`) | run 31; `signoff run --only mutants --seed N` on 18d402c and ce07789, seed 3 again on 15e1307 |
| Clock skew over all registers | 75 ps, derived in the specification's Clocking section (60 ps in the plan) | 53.1 ps slow, 33.6 ps fast, on sign-off's wires; port registers within 32.2 ps of the mean against 30 ps (open) | run 31, `scripts/check_clocks.tcl` |
| Sign-off at 980 ps | SIGNOFF PASS | **SIGNOFF PASS tso**: 28 checks passed, 6 not applicable | run 31, ce07789 |
| Sign-off at 940 ps | SIGNOFF PASS for `tso_eco` | **SIGNOFF OPEN tso_eco**: 28 checks passed; `frozen` open under its tool row, since the tool refuses a final layout equal to its start (open) | run 32, 682d7d9 |
| GDS of both revisions | built | built by `make finish` and `make eco` and judged by drc and lvs; the ECO's is the base's | runs 31 and 32 |
| ECO scripts | readable Tcl rounds on the routed database | `eco/round_1.tcl` (functional mode at 0.94 ns) and `eco/round_2.tcl` (shift mode), run by `make eco` | runs 31 and 32 |
| Hand-off views | built for each revision | `make handoff` built and checked the views of both revisions from their final databases | runs 31 and 32 |
| Release 1.0 | `signoff run --release` on both revisions; tag `v1.0` after a `make signoff` of the tagged commit | not run and not tagged: the release bars allow nothing open, the items of `signoff/pending` are open, and the fix of `tls_between` needs a new freeze; one `make signoff` of both revisions takes about six hours on this machine (10,241 s and 11,476 s in runs 31 and 32) | |

The routed picture above, `doc/tso_units.png` (the cells coloured by unit,
with the macros) and `doc/tso_congestion.png` (the overflow of the final
global route) are of run 30, whose layout run 31 rebuilt unchanged, and
`doc/tso_placed.png` is its placement.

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
