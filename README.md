# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 20](doc/tso_routed.png)

**Status: not signed off.** The RTL is frozen at commit 497f53d, with the
outline fixed at that freeze (die 552.509 x 141.127 um, core 548.424 x
136.890 um; see the specification's RTL freeze section). `make signoff` has
run from a clean checkout to GDS and through every sign-off group (run 17). It
met setup and hold in every mode and corner and passed the layout, logic and
timing groups, and failed the static IR drop (7.3% and 10.0% against 3%) and
the record of figures, which no run has written yet. The grid was then
strengthened: the layout of the current flow (run 20) meets the drop on both
rails (1.52% and 1.86%) in a sign-off run of every group but drc, gatesim,
bench, coverage and mutants, which still has to be followed by a whole one.
Every open item stands in `signoff/pending`. The clock-raise ECO revision has
not been started.

## Targets and results

Each figure names the run that made it and the commit it ran on. Run 17 is
`make signoff` on a clean clone of commit 7c926fb, whose layout is the same
database as run 16's. Runs 19 and 20 are the layouts of commits 6828938 and
525ba90, judged by `signoff run --only` with every group but drc, gatesim,
bench, coverage and mutants. Timing through the memories rests on their
typical views with a 10% derate, and power and IR drop on the memories'
estimated power, so those figures are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,143 | sign-off bench, run 17, 7c926fb |
| First output beat after a send's first input beat | at most 14 cycles | 11 (worst over all runs) | sign-off bench, run 17, 7c926fb |
| One beat per cycle out | sustained | met for TCP sends and one-beat streams; short TLS sends 66 to 85 per 100 cycles, PSP sends of 8 and 16 beats 94, one-beat sends that cycle the context banks 84 (open) | `make bench-rates`, e9b99ce |
| Cells | about 50,000 | 99,553 in synthesis, 141,680 routed with 26,549 hold buffers (open) | run 16, 7c926fb |
| Core clock, base | 980 ps | setup and hold met in every mode and corner (slack, 39 of 39 items); worst hold +2.5 ps fast, +23.2 ps slow | run 17, 7c926fb |
| Core clock, final (repair target) | 940 ps | routed, extracted: setup +30.9 ps slow, hold +23.9 ps slow and +4.4 ps fast | run 16, `make routed-reports`, 05c2905 |
| Starting utilization | 52% | 52.1%; 60.5% after the tree and hold repair | run 20 |
| SLVT share | at most 32% of cells | 7.5% | run 16, `make routed-reports` |
| Routing | no overflow, no DRC | router: no fault; global-route overflow 3,348 tracks (open); sign-off routing passed on runs 17 and 20 | runs 17 and 20 |
| DRC, LVS | clean | DRC: no marker in a judged rule on 168 of the 840 windows (62,265 markers of 14 rules that stock blocks break too are not judged); LVS passed | run 17 |
| Static IR drop | at most 3% per rail | 1.52% VDD, 1.86% VSS (run 20); run 17 had 7.3% and 10.0%, run 19 2.05% and 3.15% | runs 17, 19 and 20 |
| Line and branch coverage | at least 90% | 98.4% and 98.5% | sign-off coverage, run 17, 7c926fb, and in CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30 and 16 of 20 on the default draw; draws with seeds 2 and 3 catch 23 and 25 of 30, below the bar (open) | sign-off mutants in a CI trial of 9e4f5aa; seeds 2 and 3 on the bench of e9b99ce |
| Sign-off at 980 ps | SIGNOFF PASS | SIGNOFF FAIL: ir and record failed; structure, crossings, lvs, rtl, routing, drc and electrical passed but still had rows in `signoff/pending`, which were removed after the run | run 17 |
| ECO revision at 940 ps | SIGNOFF PASS | not started | |

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off bench with mutants, the four-state reset check, and the flow through global placement with its checks |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (outside CI) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |
| `make finish`, `routed-reports` | the layout to GDS, and its routed timing at both clocks on extracted wires |
| `make signoff` | the layout rebuilt where needed, the whole sign-off run, then the own checks of the final netlist and layout, then the same for `tso_eco` |
| `make bench-probes`, `bench-rates` | the bench with the context pipeline's collision probes (in `make test`), and the rate runs that fail today |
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
