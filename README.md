# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 23](doc/tso_routed.png)

**Status: not signed off.** `make signoff` on a clean clone of commit 267df15
(run 23) built the layout of the first RTL freeze (497f53d) to GDS and passed
24 sign-off checks, among them slack, drc, lvs, ir, routing, equiv, rtl,
gatesim, bench, coverage and mutants. It ended SIGNOFF FAIL, because the timing
audit behind clocks, sdc, constrained and exceptions did not finish in its 120
minutes on a heavily loaded machine; its figures are in `runs/signoff.csv`.

That RTL missed one beat per cycle out for short TLS sends, PSP sends and
one-beat sends across the context banks. The RTL frozen again at d229eb4
(`SEND_SLOTS` 6) meets the rate at 6, 8 and 12 send slots, but its first
layout (run 25, `make signoff` on a clean clone of 8f7bc54) missed 0.94 ns by
298 ps at global route in the ingress parser's admission and the resync
table's lookup, and detailed routing failed. Both were retimed without a
change of any cycle at the ports (3846f08, d331222; `runs/timing_admission.rst`).
Their layouts (runs 26 and 27) still miss 0.94 ns at global route, by 75 and
122 ps, at the ingress parser's `ready_q`, and detailed routing leaves faults
where the payload path and the ingress cross between header banks 0 and 2.
So the current RTL has no routed layout and no sign-off, and the clock-raise
revision `tso_eco` has its ECO scripts, constraints and checks (`eco/`) but no
base to start from. New bench cases found two faults of the RTL under traffic
that the specification allows: the tracker can take a plain send's payload
word for a TLS send and hang, and back-to-back TLS sends that fill the resync
write queue delay a first beat to 15 cycles. Both runs fail and are kept as
listed misses (`make bench-misses`), outside CI. Every open item stands in
`signoff/pending`.

## Targets and results

Each figure names the run that made it and the commit it ran on. Run 23 is
`make signoff` on a clean clone of commit 267df15 with `--record`
(`runs/signoff.csv`), and run 24 is the layout of commit 3e6ae15, whose RTL has
the PSP and context-bank fixes but not yet the tracker hand-off. Runs 25 to 27
are the layouts of the current RTL and its two retimings, which stopped in
detailed routing (`runs/timing_admission.rst`). Timing through
the memories rests on their typical views with a 10% derate, and power and IR
drop on the memories' estimated power, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,143 | sign-off bench, run 23, 267df15 |
| First output beat after a send's first input beat | at most 14 cycles | 11, worst over the sign-off bench's runs (run 23); 13 at d229eb4, in `+test=tls_follow`; a TLS retransmission right behind a TLS send of its resync set can exceed it (open) | sign-off bench, run 23, 267df15, and `make bench-signoff`, d229eb4 |
| One beat per cycle out | sustained, `SEND_SLOTS` 6 to 12 | 100 output beats per 100 cycles for TLS sends of 2, 4 and 8 beats (eight flows and one), PSP sends of 8 and 16 beats, and one-beat sends cycling the context banks, at 6, 8 and 12 slots; 51 for one-beat sends that all use one context bank and 77 to 80 for one-beat and two-beat sends alternating in one bank, the single-port bound (open). Run 23's RTL had 22 to 85 for short TLS sends, 94 for PSP and 84 for bank-cycling sends | `make bench-rates`, 1e847e5 |
| Cells | about 50,000 in the plan; derived by unit in the specification's Size section | 99,553 in synthesis and 125,228 routed with 8,517 hold buffers (run 23); 104,865 in synthesis at d229eb4, by unit from `make unit-size`; 106,016 (32,623 registers) at d331222 | run 23, 267df15; `make unit-size`, d229eb4; run 27, d331222 |
| Hold-repair buffers | | 8,517 (23,075 in run 21): scan chains ordered by clock leaf, memories clocked one level above the register leaves | run 23, `runs/hold_buffers.rst` |
| Core clock, base | 980 ps | sign-off slack 39 of 39 in both modes and corners; routed setup +62.5 ps, hold +20.2 ps slow and +5.4 ps fast (sign-off) | run 23, 267df15 |
| Core clock, final (repair target) | 940 ps | routed, extracted: setup +43.7 ps slow, hold +20.0 ps slow and +3.5 ps fast | run 23, `make routed-reports` |
| Timing of the current RTL | 940 ps met by the flow's repair | after global route: -297.9 ps (run 25), -75.1 ps after the ingress retiming (run 26), -121.8 ps with the resync retiming as well (run 27), worst at the ingress parser's `ready_q` (open) | run 25, 8f7bc54; run 26, 3846f08; run 27, d331222 |
| Starting utilization | 52% | 52.1%; 59.2% after the tree and hold repair | run 23 |
| SLVT share | at most 32% of cells | 8.4% | run 23, `make routed-reports` |
| Routing | no overflow, no DRC | router: no fault; global-route overflow 2,583 tracks (open); sign-off routing passed (run 23). On the current RTL the router left 240 and 313 faults (runs 25 and 26) between header banks 0 and 2 (open) | run 23, 267df15; runs 25 to 27 |
| DRC, LVS | clean | DRC: no marker in a judged rule on 168 of the 840 windows (96,306 markers of 12 rules that stock blocks break too are not judged); LVS passed | run 23 |
| Static IR drop | at most 3% per rail | 1.24% VDD, 1.84% VSS (run 20 had 1.52% and 1.86%) | run 23 |
| Line and branch coverage | at least 90% | 98.4% and 98.5% (run 23); 98.9% and 98.6% on the retimed RTL with the bench's new cases | sign-off coverage, run 23; `make test`, 1dd9649 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 on the default draw (run 23); on the retimed RTL with the bench's new cases: 28 of 30 and 15 of 20 (default), 26 and 19 (seed 2), 24 and 15 (seed 3, below the bar, open) | run 23; `make test` and `signoff run --only mutants --seed N`, 1dd9649 |
| Listed misses | none | the RTL fails cases `tls_mixed` (the tracker takes a plain send's word, and the run hangs) and `resync_fill` (first beat at 15 cycles), in `make bench-misses`, outside CI (open) | `make bench-misses` |
| Clock skew over all registers | 75 ps, derived in the specification's Clocking section (60 ps in the plan) | 63.8 ps at the slow corner on sign-off's wires; port registers within 23.5 ps of the mean (at most 30) | run 23, `scripts/check_clocks.tcl` |
| Sign-off at 980 ps | SIGNOFF PASS | SIGNOFF FAIL: 24 checks passed; clocks, sdc, constrained and exceptions timed out, record found a stale pending row (run 23). The current RTL has no routed layout to sign off (open) | run 23, 267df15 |
| ECO revision at 940 ps | SIGNOFF PASS; WNS and hold at or above zero at every corner; at most 5% of instances touched; SLVT at most 32% | ECO rounds, constraints and checks in place (`eco/`, `signoff/tso_eco.toml`, `scripts/check_eco.py`); on run 21's base both rounds found nothing to fix (0 cells touched, SLVT 7.3%), and sign-off's slack group at 0.94 ns passed 39 of 39 with setup +44.9 ps and hold +1.5 ps; the revision's whole sign-off has not been run (open) | run 21 base, 23b7a83, `runs/eco_rounds.rst` |
| Hand-off views | built for each revision | `make handoff` built and checked the base's views (run 21 base) | 23b7a83 |

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off bench with mutants, the probes, the rate runs at 6, 8 and 12 send slots, the four-state reset check, and the flow through global placement with its checks |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (outside CI) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |
| `make finish`, `routed-reports` | the layout to GDS, and its routed timing at both clocks on extracted wires |
| `make handoff` | the hand-off views of each revision (GDS, LEF abstract, gate netlist, timing models and extracted wires at SS and FF, mode SDCs) from its final database into `build/handoff/`, each checked as it is written; the views are built, not committed, and the integration notes describe them |
| `make signoff` | the layout rebuilt where needed, then side by side: the base's whole sign-off run and the own checks of its final netlist and layout, and the ECO rounds with the whole sign-off run and own check of `tso_eco` |
| `make bench-misses` | the runs that the RTL fails, listed in `signoff/pending` and kept out of `make test` |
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
