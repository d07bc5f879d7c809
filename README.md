# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 30](doc/tso_routed.png)

**Status: not signed off.** Run 28, `make signoff` on a clean clone of
commit d5329a1 (the RTL of d331222 on the current floorplan), was stopped
before its drc and mutants had ended, so it has no verdict. Of the 25 checks
that ended, every one passed but electrical, which found `dma_tvalid` driving
logic with no buffer after the placement's repair (`runs/signoff_run28.rst`).
The timing audit behind clocks, sdc, constrained and exceptions ended this
time, and all four passed.
The last whole verdict is still run 23's SIGNOFF FAIL, on the first RTL
freeze.

The RTL is now frozen at 18d402c. It fixes two faults that the bench had
found under traffic that the specification allows (the tracker could take a
plain send's payload word for a TLS send and hang, and back-to-back TLS sends
that filled the resync write queue delayed a first beat to 15 cycles), and
retimes the ingress parser, the tracker and the patcher without a change of any
cycle at the ports. Its layout on the same floorplan, with the port nets held
from global placement on, routes with no fault and meets both clocks on
extracted wires (run 30), but has not been signed off. Every open item stands
in `signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit it ran on. Run 28 is
`make signoff` on a clean clone of commit d5329a1 with `--record`
(`runs/signoff_run28.rst`); its RTL is that of d331222. It was stopped before
it could record its figures, so `runs/signoff.csv` still holds run 23's.
Runs 29 and 30 are layouts of the RTL frozen at 18d402c, with `make
finish routed-reports` (`runs/timing_admission.rst`). Timing through the
memories rests on their typical views with a 10% derate, and power and IR drop
on the memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,143 | sign-off's bench in `make test`, 18d402c |
| First output beat after a send's first input beat | at most 14 cycles | 11 over the sign-off bench's runs, 13 in `+test=tls_follow`; a TLS retransmission right behind a TLS send of its resync set can exceed it (open) | sign-off's bench in `make test`, 18d402c |
| One beat per cycle out | sustained, `SEND_SLOTS` 6 to 12 | 100 output beats per 100 cycles for TLS sends of 2, 4 and 8 beats (eight flows and one), PSP sends of 8 and 16 beats, and one-beat sends cycling the context banks, at 6, 8 and 12 slots; 51 for one-beat sends that all use one context bank and 77 to 80 for one-beat and two-beat sends alternating in one bank, the single-port bound (open) | `make bench-rates`, 18d402c |
| Listed misses | none | none: `tls_mixed` and `resync_fill` pass in the sign-off bench | `make test`, 18d402c |
| Cells | about 50,000 in the plan; derived by unit in the specification's Size section | 113,754 in synthesis (32,993 registers), 140,314 routed (run 30); 106,016 in synthesis and 128,668 routed for run 28's RTL | run 30, 18d402c; run 28, d5329a1 |
| Hold-repair buffers | | 7,707 (run 28) and 8,390 (run 30), by endpoint class in `make routed-reports` | runs 28 and 30 |
| Starting utilization | 52% | 52.1% at the freeze of the outline; 60.0% (run 28) and 61.9% (run 30) after the tree and hold repair | runs 16, 28 and 30 |
| Core clock, base | 980 ps | sign-off slack 39 of 39 in both modes and corners, setup +33.6 ps slow and hold +9.1 ps fast (run 28); routed, extracted: setup +36.4 ps, hold +18.1 ps slow and +6.1 ps fast (run 28D); +47.9 ps, +24.2 ps and +7.4 ps (run 30) | run 28, d5329a1; run 30, 18d402c |
| Core clock, final (repair target) | 940 ps | routed, extracted: setup +7.0 ps slow, hold +6.1 ps fast (run 28D); +23.1 ps and +4.6 ps (run 30) | `make routed-reports`, runs 28D and 30 |
| SLVT share | at most 32% of cells | 8.4% (run 28); 12.0% (run 30) | runs 28 and 30 |
| Routing | no overflow, no DRC | router: no fault (runs 28 and 30); global-route overflow 1,567 tracks (run 28) and 2,711 (run 30), open; memories moved off the datapath's middle took it from 4,565 (`runs/route_overflow.rst`) | runs 28 and 30 |
| DRC, LVS | clean | LVS passed; drc had judged about 110 of its 168 windows when the run was stopped, no verdict (open) | run 28, d5329a1 |
| Static IR drop | at most 3% per rail | 1.59% VDD, 1.82% VSS | run 28, d5329a1 |
| Line and branch coverage | at least 90% | passed (run 28); 98.7% and 98.4% on the current RTL | run 28; `make test`, 18d402c |
| Mutants caught | 26 of 30, 14 of 20 in control | not ended (run 28, default draw); on the current RTL: 29 of 30 and 15 of 20 (default draw), 26 of 30 and 18 of 20 (seed 2) and 25 of 30 and 15 of 20 (seed 3, below the bar, open; `runs/mutants.rst`) | run 28; `make test` and `signoff run --only mutants --seed N`, 18d402c |
| Clock skew over all registers | 75 ps, derived in the specification's Clocking section (60 ps in the plan) | not measured since run 23 (63.8 ps at the slow corner, port registers within 23.5 ps of the mean); the own clock check runs after a whole sign-off, open | run 23, `scripts/check_clocks.tcl` |
| Sign-off at 980 ps | SIGNOFF PASS | no verdict: run 28 was stopped with drc and mutants unfinished; 24 checks passed, clocks, sdc, constrained and exceptions among them, and electrical failed on `dma_tvalid` (fixed in the flow, not yet judged); run 23 ended SIGNOFF FAIL on audit time-outs (open) | run 28, d5329a1 |
| ECO revision at 940 ps | SIGNOFF PASS; WNS and hold at or above zero at every corner; at most 5% of instances touched; SLVT at most 32% | on run 28's base both rounds found nothing to fix (setup +7.0 ps slow and hold +6.1 ps fast at 0.94 ns; 0 cells touched, SLVT 8.43%); its whole sign-off was stopped by the machine's out-of-memory killer about 35 minutes in, so it has no verdict (open) | run 28, d5329a1, `runs/eco_rounds.rst` |
| Hand-off views | built for each revision | `make handoff` built and checked the base's views of run 21 only | 23b7a83 |

The routed picture above, `doc/tso_units.png` (the cells coloured by unit,
with the macros) and `doc/tso_congestion.png` (the overflow of the final
global route) are of run 30, and `doc/tso_placed.png` is its placement.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off bench with mutants, the probes, the rate runs at 6, 8 and 12 send slots, the four-state reset check, and the flow through global placement with its checks; `TEST_JOBS` sets the parallel jobs of the bench and its builds (CI gives it the machine's cores), `NUM_CORES` those of the layout |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (outside CI) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |
| `make finish`, `routed-reports` | the layout to GDS, and its routed timing at both clocks on extracted wires |
| `make handoff` | the hand-off views of each revision (GDS, LEF abstract, gate netlist, timing models and extracted wires at SS and FF, mode SDCs) from its final database into `build/handoff/`, each checked as it is written; the views are built, not committed, and the integration notes describe them |
| `make signoff` | the layout rebuilt where needed, then one after the other: the base's whole sign-off run and the own checks of its final netlist and layout, then the ECO rounds with the whole sign-off run and own check of `tso_eco`; `SIGNOFF_JOBS` (8) sets each run's jobs, and the two runs side by side ran a 47 GB machine out of memory |
| `make bench-probes`, `bench-rates` | the bench with the context pipeline's collision and host-access probes (in `make test`), and the rate runs at 6, 8 and 12 send slots |
| `make pictures-routed` | the routed layout, its cells coloured by unit and the global route's overflow, into `doc/` |
| `make unit-size` | synthesis with every module kept: registers, cells and area by unit, and the register groups of over 1,000 bits |
| `make eco` | the clock-raise revision `tso_eco`: the ECO rounds on a copy of the routed base, to the variant's GDS |
| `make eco-signoff`, `eco-check` | sign-off of `tso_eco`, then the own check of what its frozen list can't name |

`build/` holds every result and can be a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Python 3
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
