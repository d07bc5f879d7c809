#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
CLOCK_OF_CHAIN = ["clk"] * 15 + ["hclk"]
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
KIT_FILES = ["AO", "OA", "SIMPLE", "INVBUF"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SUFFIX = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


def fail(text):
    print(f"scan shift: {text}")
    sys.exit(1)


# netlist

class Netlist:
    def __init__(self, path):
        self.insts = []
        self.alias = {}
        self.loads = {}
        self.drivers = {}
        self.parse(path.read_text())
        for index, (master, name, pins) in enumerate(self.insts):
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def parse(self, text):
        tokens = TOKEN.findall(text)
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        assigns = []

        def net_ref(at):
            if tokens[at] == "{":
                items = []
                at += 1
                while tokens[at] != "}":
                    item, at = net_ref(at)
                    items.append(item)
                    if tokens[at] == ",":
                        at += 1
                return items, at + 1
            name = tokens[at]
            at += 1
            if tokens[at] == "[":
                name = f"{name}[{tokens[at + 1]}]"
                at += 3
            return name, at

        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = tokens.index(";", position) + 1
            elif word == "assign":
                left, position = net_ref(position + 1)
                right, position = net_ref(position + 1)
                assigns.append((left, right))
                position += 1
            else:
                master, name = word, tokens[position + 1]
                position += 3
                pins = {}
                while tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = None
                    else:
                        pins[pin], position = net_ref(position)
                    position += 1
                    if tokens[position] == ",":
                        position += 1
                position += 2
                self.insts.append((master, name.lstrip("\\"), pins))
        for left, right in assigns:
            self.alias[self.find(left)] = self.find(right)
        for index, (master, name, pins) in enumerate(self.insts):
            for pin, net in pins.items():
                if isinstance(net, str):
                    pins[pin] = self.find(net)

    def masters(self):
        return {master for master, _, _ in self.insts}


def base_name(master):
    match = SUFFIX.match(master)
    return match.group(1) if match else master


def is_scan_flop(master):
    return base_name(master).startswith("SDFH")


# an AND gate whose other input comes from scan_en passes the chain in shift mode, as the gates on
# the scan outputs do. Repair may buffer scan_en with pairs of inverters, so the inversions on the
# way are counted and must come to an even number
def from_scan_enable(netlist, net, depth=0, inverted=False):
    if net is None or depth > 64:
        return False
    if net == netlist.find("scan_en"):
        return not inverted
    drivers = netlist.drivers.get(net, [])
    if len(drivers) != 1:
        return False
    index, pin = drivers[0]
    master = base_name(netlist.insts[index][0])
    if pin == "Y" and PASS_THROUGH.match(master):
        return from_scan_enable(netlist, netlist.insts[index][2].get("A"), depth + 1,
                                inverted ^ bool(INVERTING.match(master)))
    return False


def enabled_and(netlist, index, pin):
    if pin not in ("A", "B") or not base_name(netlist.insts[index][0]).startswith("AND2"):
        return False
    other = "B" if pin == "A" else "A"
    return from_scan_enable(netlist, netlist.insts[index][2].get(other))


# chains traced forward from scan_in, and back from scan_out past a break

def reachable(netlist, net, inverted, seen):
    found = []
    for index, pin in netlist.loads.get(net, []):
        master = netlist.insts[index][0]
        if pin == "SI" and is_scan_flop(master):
            found.append(("flop", index, inverted))
        elif pin == "A" and PASS_THROUGH.match(base_name(master)) and index not in seen:
            seen.add(index)
            output = netlist.insts[index][2].get("Y")
            if output:
                flip = bool(INVERTING.match(base_name(master)))
                found.extend(reachable(netlist, output, inverted ^ flip, seen))
        elif enabled_and(netlist, index, pin) and index not in seen:
            seen.add(index)
            output = netlist.insts[index][2].get("Y")
            if output:
                found.extend(reachable(netlist, output, inverted, seen))
    for chain in range(CHAINS):
        if netlist.find(f"scan_out[{chain}]") == net:
            found.append(("port", chain, inverted))
    return found


def trace_forward(netlist, chain):
    net = netlist.find(f"scan_in[{chain}]")
    flops = []
    inverted = False
    visited = set()
    while True:
        found = reachable(netlist, net, False, set())
        flop_hits = [hit for hit in found if hit[0] == "flop"]
        port_hits = [hit for hit in found if hit[0] == "port"]
        if len(flop_hits) == 1 and not port_hits:
            _, index, flip = flop_hits[0]
            if index in visited:
                return flops, inverted, f"loop at {netlist.insts[index][1]}"
            visited.add(index)
            flops.append(index)
            inverted ^= flip ^ True
            net = netlist.insts[index][2].get("QN")
            if net is None:
                return flops, inverted, f"QN of {netlist.insts[index][1]} is open"
        elif not flop_hits and len(port_hits) == 1 and port_hits[0][1] == chain:
            return flops, inverted ^ port_hits[0][2], None
        else:
            where = netlist.insts[flops[-1]][1] if flops else f"scan_in[{chain}]"
            reached = [netlist.insts[hit[1]][1] if hit[0] == "flop" else f"scan_out[{hit[1]}]" for hit in found]
            return flops, inverted, f"after {where} the chain reaches {reached or 'nothing'}"


def trace_backward(netlist, chain):
    net = netlist.find(f"scan_out[{chain}]")
    flops = []
    inverted = False
    start = netlist.find(f"scan_in[{chain}]")
    while net != start:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return flops, inverted
        index, pin = drivers[0]
        master = netlist.insts[index][0]
        if pin == "QN" and is_scan_flop(master):
            if index in flops:
                return flops, inverted
            flops.append(index)
            inverted ^= True
            net = netlist.insts[index][2].get("SI")
        elif pin == "Y" and PASS_THROUGH.match(base_name(master)):
            inverted ^= bool(INVERTING.match(base_name(master)))
            net = netlist.insts[index][2].get("A")
        elif pin == "Y" and base_name(master).startswith("AND2"):
            pins = netlist.insts[index][2]
            if from_scan_enable(netlist, pins.get("B")):
                net = pins.get("A")
            elif from_scan_enable(netlist, pins.get("A")):
                net = pins.get("B")
            else:
                return flops, inverted
        else:
            return flops, inverted
        if net is None:
            return flops, inverted
    return flops, inverted


# the clock port behind a flop's clock pin, through buffers, inverters and clock gates
def clock_root(netlist, net, cache):
    path = []
    root = None
    for _ in range(64):
        if net is None:
            break
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        if net in ("clk", "hclk"):
            root = net
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            break
        index, pin = drivers[0]
        master = base_name(netlist.insts[index][0])
        if master.startswith("ICG"):
            net = netlist.insts[index][2].get("CLK")
        elif PASS_THROUGH.match(master):
            net = netlist.insts[index][2].get("A")
        else:
            break
    for step in path:
        cache[step] = root
    return root


# the flow's chain report, one line a chain with the flop names as a Tcl list
def read_report(path):
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split(" ", 4)
        if len(fields) < 4 or fields[0] != "chain":
            continue
        names = re.findall(r"\{([^}]*)\}|(\S+)", fields[4] if len(fields) > 4 else "")
        names = [(braced or bare).replace("\\", "") for braced, bare in names]
        chains[int(fields[1])] = (fields[2], int(fields[3]), names)
    return chains


# cell models: the kit's combinational cells under each Vt suffix, and sequential cells and clock
# gates written here, since the kit's models of them rely on timing checks that Verilator drops
SEQUENTIAL = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule
""",
    "DFFASRHQN": """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
}


def cell_models(masters, path):
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "verilog" / "stdcell"
    bodies = {}
    for group in KIT_FILES:
        for source in kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"):
            for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b(.*?)^endmodule", source.read_text(), re.M | re.S):
                body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", match.group(2), flags=re.S)
                bodies[match.group(1)] = body
    if not bodies:
        fail(f"no cell models in {kit}")
    macro_names = {model.stem for model in MACRO_MODELS}
    text = ["`timescale 1ns/1ps\n"]
    missing = []
    for master in sorted(masters):
        base = base_name(master)
        sequential = next((kind for kind in SEQUENTIAL if re.match(rf"^{kind}x", base)), None)
        if master in macro_names:
            continue
        if sequential:
            text.append(SEQUENTIAL[sequential].format(name=master))
        elif base in bodies:
            text.append(f"module {master}{bodies[base]}endmodule\n")
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", base):
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    path.write_text("\n".join(text))


def run(command, log, what):
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print(f"scan shift: {what} exit {status} after {seconds:.0f} s, log in {log}")
    if status != 0:
        print("".join(Path(log).read_text().splitlines(True)[-20:]))
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/flow/reports/placed.v"))
    parser.add_argument("--report", help="the flow's chain report, compared with the traced chains")
    parser.add_argument("--out", help="build folder, build/scan/NAME by default")
    parser.add_argument("--margin", type=int, default=256, help="checked bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    netlist_path = Path(args.netlist).resolve()
    if not netlist_path.is_file():
        fail(f"no netlist {netlist_path}")
    out = Path(args.out) if args.out else ROOT / "build" / "scan" / netlist_path.stem
    out.mkdir(parents=True, exist_ok=True)

    # trace
    start = time.time()
    netlist = Netlist(netlist_path)
    scan_flops = [index for index, (master, _, _) in enumerate(netlist.insts) if is_scan_flop(master)]
    print(f"scan shift: {netlist_path}, {len(netlist.insts)} instances, {len(scan_flops)} scan flops, "
          f"read in {time.time() - start:.0f} s")
    problems = []
    lengths = []
    inversions = []
    orders = []
    clock_cache = {}
    print("chain  clock  flops  inverted")
    for chain in range(CHAINS):
        flops, inverted, broken = trace_forward(netlist, chain)
        if broken:
            problems.append(f"chain {chain} broken: {broken}")
            tail, tail_inverted = trace_backward(netlist, chain)
            flops = flops + tail[::-1]
            inverted ^= tail_inverted
        clocks = {clock_root(netlist, netlist.insts[index][2].get("CLK"), clock_cache) for index in flops}
        clock = "/".join(sorted(str(name) for name in clocks))
        if clocks != {CLOCK_OF_CHAIN[chain]}:
            problems.append(f"chain {chain} is clocked by {clock}, expected {CLOCK_OF_CHAIN[chain]}")
        lengths.append(len(flops))
        inversions.append(int(inverted))
        orders.append([netlist.insts[index][1] for index in flops])
        print(f"{chain:5}  {clock:5}  {len(flops):5}  {int(inverted)}")
    chained = sum(lengths)
    if chained != len(scan_flops) or len({name for order in orders for name in order}) != chained:
        problems.append(f"{chained} flops on chains, {len(scan_flops)} scan flops in the netlist")
    if min(lengths) == 0:
        problems.append("a chain has no flops")

    if args.report:
        report = read_report(Path(args.report))
        for chain in range(CHAINS):
            if chain not in report:
                problems.append(f"chain {chain} missing from {args.report}")
            elif report[chain][1] != lengths[chain]:
                problems.append(f"chain {chain}: {lengths[chain]} flops in the netlist and {report[chain][1]} in "
                                f"the report")
            elif report[chain][2] != orders[chain]:
                problems.append(f"chain {chain}: the netlist and the report order the flops differently")
        if not any("report" in problem for problem in problems):
            print(f"scan shift: every chain matches {args.report} flop for flop")

    # simulate
    cells = out / "cells.v"
    cell_models(netlist.masters(), cells)
    objects = out / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "tso_scan_tb", "--Mdir", str(objects), "-o", "scan_tb",
               "--build-jobs", str(args.jobs), "--output-split", "20000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               str(cells), *map(str, MACRO_MODELS), str(netlist_path), str(ROOT / "tb" / "tso_scan_tb.sv")]
    if run(command, out / "build.log", "Verilator build") != 0:
        fail("the simulation did not build")

    cycles = max(lengths) + args.margin
    plusargs = [f"+cycles={cycles}", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    plusargs += [f"+length_{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+inverted_{chain}={value}" for chain, value in enumerate(inversions)]
    status = run([str(objects / "scan_tb"), *plusargs], out / "run.log", f"shift of {cycles} cycles")
    log = (out / "run.log").read_text()
    print("".join(line + "\n" for line in log.splitlines() if line.startswith("SCAN")), end="")
    passed = [int(chain) for chain in re.findall(r"^SCAN chain (\d+): .*, PASS$", log, re.M)]
    if status != 0 or sorted(passed) != list(range(CHAINS)) or "SCAN PASS" not in log:
        problems.append(f"the shift simulation passed {len(passed)} of {CHAINS} chains")

    for problem in problems:
        print(f"scan shift: {problem}")
    if problems:
        print("scan shift FAILED")
        sys.exit(1)
    print(f"scan shift passed: {CHAINS} chains, {chained} flops")


if __name__ == "__main__":
    main()
