# Corrib-TSO

The transmit segmentation engine of one 400GbE SmartNIC port, with TLS and PSP
framing, in ASAP7. It takes large TCP sends from the host DMA on a 512-bit
AXI4-Stream, cuts them at the flow's MSS, rewrites every segment's headers,
follows TLS records or inserts PSP headers and trailer space, and hands the
segments to the inline crypto engine on a second 512-bit AXI4-Stream. Control
and status use a 32-bit AHB-Lite port on the fabric clock. The block is one
flat partition, `tso`, with 24 SRAM macros, a core clock of 0.98 ns for the
base revision and 0.94 ns after the timing ECO.

![tso after routing, run 13](doc/tso_routed.png)

**Status: not signed off.** The RTL, testbench and models are in, and the
flow reaches GDS (run 13), but the router leaves faults at the memories' pin
edges, and the first full sign-off run failed five groups. The RTL is not
frozen yet. Every open item stands in `signoff/pending`. The clock-raise ECO
revision has not been started.

## Targets and results

Each figure names the run that made it and the commit it ran on. Bench,
coverage and mutant figures are from `signoff run` on the RTL and bench of
commit 12123dc. Layout figures are from the flow runs in `runs/runs.rst`, with
timing at the slow corner unless marked. Run 13's layout predates the RTL's
last two fixes to the host access, so it is one step behind the RTL. Timing
through the memories rests on their typical views with a 10% derate and is an
estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| 64 KB PSP send, first input beat to last output beat | at most 1,160 cycles | 1,143 | bench `+test=workload`, 12123dc |
| First output beat after a send's first input beat | at most 14 cycles | 11 (worst over all runs) | bench, 12123dc |
| One beat per cycle out | sustained | met for sends of two or more beats and one-beat streams; back-to-back short TLS sends 65 to 84 beats per 100 cycles (open) | bench; TLS rate on generated cases, 0126c01 |
| Cells | about 50,000 | 99,925 in synthesis at 8 send slots, about 137,000 with 21,500 hold buffers (open) | run 13, layout scripts of 0fc362c |
| Core clock, base | 980 ps | setup and hold met in every mode and corner by sign-off's extracted timing (slack, 39 of 39 items) | run 13 (layout scripts of 0fc362c), first full sign-off |
| Core clock, final (repair target) | 940 ps | +17.9 ps after the global-route repair; routed +16.2 ps (placement wires) | runs 13 and 12 |
| Hold, slow and fast corners | at or above 0 | met at 0.98 ns in sign-off; at 0.94 ns +18.3 ps slow, +3.1 ps fast (placement wires) | run 13 sign-off; run 12 |
| Starting utilization | 52% | 52%, core 542.6 x 135.3 um | run 8 |
| SLVT share | at most 32% of cells | 7.2% routed | run 13, `scripts/check_area.tcl` |
| Routing | no overflow, no DRC | 2,359 tracks of global-route overflow, 792 router faults, 17 shorts in LVS (open) | run 13 |
| Static IR drop | at most 3% per rail | not measured yet | |
| Line and branch coverage | at least 90% | 98.4% and 98.5% | signoff coverage, 12123dc |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | signoff mutants, 12123dc |
| Sign-off at 980 ps | SIGNOFF PASS | not signed off: structure, crossings, lvs, rtl and electrical failed; drc, ir and routing not reached | run 13, first full run |
| ECO revision at 940 ps | SIGNOFF PASS | not started | |


## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model tests, the sign-off bench with mutants, the four-state reset check, and the flow through global placement with its checks |
| `make synth`, `floorplan`, `global-place`, `place`, `reports`, `picture` | the flow stage by stage; each stage is redone only when its inputs' content changes |
| `make model` | the Murphi models of the context pipeline and the send exchange (outside CI) |
| `make scan-shift` | a shift through every scan chain of the placed netlist |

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
| `scripts/` | the floorplan check and the scan shift simulation |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
