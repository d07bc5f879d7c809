#!/usr/bin/env python3
import argparse
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF)")
MEMORY = re.compile(r"^fake")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class Mismatch(Exception):
    pass


def read_report(path):
    modules = {}
    totals = None
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            header = re.fullmatch(r"=== (.+) ===", text)
            if header:
                name = header.group(1)
                if name == "design hierarchy":
                    current = totals = {"cells": None, "area": None}
                else:
                    if name in modules:
                        raise Mismatch(f"{path}:{number}: module {name} twice")
                    current = modules[name] = {"cells": None, "area": None, "types": {}, "children": {}}
                continue
            if not text or current is None:
                if text:
                    raise Mismatch(f"{path}:{number}: line outside a module: {text}")
                continue
            if current is totals:
                cells = re.fullmatch(r"(\d+)\s+([\d.]+) cells", text)
                if cells and totals["cells"] is None:
                    totals["cells"] = int(cells.group(1))
                continue
            cells = re.fullmatch(r"(\d+)\s+([\d.]+) cells", text)
            cell = re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", text)
            child = re.fullmatch(r"(\d+)\s+-\s+(\S+)", text)
            area = re.fullmatch(r"Chip area for (?:top )?module '\\?(.+)': ([\d.]+)", text)
            if cells:
                current["cells"] = int(cells.group(1))
            elif cell:
                current["types"][cell.group(3)] = (int(cell.group(1)), float(cell.group(2)))
            elif re.fullmatch(r"\d+\s+-\s+(ports|port bits|submodules)", text):
                pass
            elif child:
                current["children"][child.group(2)] = int(child.group(1))
            elif area:
                current["area"] = float(area.group(2))
            elif text.startswith("of which used for sequential elements"):
                pass
            else:
                raise Mismatch(f"{path}:{number}: unparsed line: {text}")
    if totals is None or totals["cells"] is None:
        raise Mismatch(f"{path}: no design hierarchy total")
    for name, module in modules.items():
        if module["cells"] is None or module["area"] is None:
            raise Mismatch(f"{path}: module {name} has no cell count or area")
        listed = sum(n for n, _ in module["types"].values())
        if listed != module["cells"]:
            raise Mismatch(f"{path}: module {name} lists {listed} cells, "
                           f"its count is {module['cells']}")
    return modules, totals["cells"]


def read_netlist(path, modules):
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            start = re.match(r"^module\s+(\S+?)\s*\(", line)
            if start:
                current = start.group(1)
                instances[current] = {"children": [], "leaves": 0}
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current is None or not match or match.group(1) in KEYWORDS:
                continue
            kind, name = match.groups()
            if kind in modules:
                instances[current]["children"].append((name.lstrip("\\"), kind))
            else:
                instances[current]["leaves"] += 1
    if set(instances) != set(modules):
        raise Mismatch(f"{path}: modules differ from the report: "
                       f"{sorted(set(instances) ^ set(modules))}")
    for name, module in instances.items():
        if module["leaves"] != modules[name]["cells"]:
            raise Mismatch(f"{path}: module {name} has {module['leaves']} cells, "
                           f"the report {modules[name]['cells']}")
        counts = {}
        for _, kind in module["children"]:
            counts[kind] = counts.get(kind, 0) + 1
        if counts != modules[name]["children"]:
            raise Mismatch(f"{path}: submodules of {name} differ from the report")
    return instances


def own_figures(module):
    registers = sum(n for kind, (n, _) in module["types"].items() if REGISTER.match(kind))
    memories = sum(n for kind, (n, _) in module["types"].items() if MEMORY.match(kind))
    memory_area = sum(area for kind, (_, area) in module["types"].items() if MEMORY.match(kind))
    return {"registers": registers, "cells": module["cells"], "memories": memories,
            "cell_area": module["area"] - memory_area, "area": module["area"]}


def walk(top, modules, instances):
    figures = {}

    def visit(path, kind):
        figures[path] = own_figures(modules[kind])
        for name, child in instances[kind]["children"]:
            visit(f"{path}.{name}" if path else name, child)

    visit("", top)
    return figures


def unit_of(path, units):
    best = ""
    for unit in units:
        if unit and (path == unit or path.startswith(unit + ".")) and len(unit) > len(best):
            best = unit
    return best


def flat_registers(path, units):
    counts = {unit: 0 for unit in units}
    cell = re.compile(r"^\s*(DFF\S+|SDF\S+)\s+(\\\S+|\S+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                name = match.group(2).lstrip("\\")
                counts[unit_of(name.rsplit(".", 1)[0] if "." in name else "", units)] += 1
    return counts


def group_of(name):
    name = re.sub(r"\$_\w+$", "", name.replace("/", "."))
    return re.sub(r"(\[\d+\])+$", "", name)


def read_record(path):
    groups = {}
    with open(path) as record:
        lines = [line.rstrip("\n") for line in record if not line.startswith("#")]
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Mismatch(f"{path}: unparsed line: {line}")
        if fields[1] == "kept":
            group = group_of(fields[0])
            groups[group] = groups.get(group, 0) + 1
    if not groups:
        raise Mismatch(f"{path}: no kept register")
    return groups


def flat_groups(path):
    groups = {}
    cell = re.compile(r"^\s*(?:DFF|SDF)\S*\s+(\\\S+|\S+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                group = group_of(match.group(1).lstrip("\\"))
                groups[group] = groups.get(group, 0) + 1
    return groups


def read_results(path):
    results = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 2 and words[0] in ("cells", "registers", "area"):
                results[words[0]] = float(words[1])
    if set(results) != {"cells", "registers", "area"}:
        raise Mismatch(f"{path}: cells, registers or area missing")
    return results


def table(rows):
    heads = ["Unit", "Registers", "Cells", "Memories", "Cell area (um2)"]
    body = [[unit or "top level", f"{f['registers']:,}", f"{f['cells']:,}", f"{f['memories']:,}",
             f"{f['cell_area']:,.0f}"] for unit, f in rows]
    widths = [max(len(r[i]) for r in body + [heads]) for i in range(len(heads))]
    rule = " ".join("=" * w for w in widths)

    def line(cells):
        return " ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(cells, widths))).rstrip()

    return "\n".join([rule, line(heads), rule] + [line(r) for r in body] + [rule])


def main():
    parser = argparse.ArgumentParser(description="registers, cells and area of each unit of a hierarchical synthesis")
    parser.add_argument("--report", required=True, help="cell usage by module")
    parser.add_argument("--netlist", required=True, help="hierarchical netlist of the same run")
    parser.add_argument("--results", required=True, help="totals of the same run")
    parser.add_argument("--flat-netlist", help="netlist of the flat synthesis, whose registers are counted by name")
    parser.add_argument("--flat-results", help="totals of the flat synthesis")
    parser.add_argument("--record", help="register record of the same run, for the register groups")
    parser.add_argument("--min-bits", type=int, default=1000, help="smallest register group listed")
    parser.add_argument("--top", default="tso")
    parser.add_argument("units", nargs="+", help="instance paths such as u_front.u_ingress; each takes its "
                        "subtree less the units below it, and the top level takes the rest")
    args = parser.parse_args()

    try:
        modules, total_cells = read_report(args.report)
        if args.top not in modules:
            raise Mismatch(f"{args.report}: no module {args.top}")
        instances = read_netlist(args.netlist, modules)
        figures = walk(args.top, modules, instances)
        results = read_results(args.results)

        units = [""] + args.units
        for unit in args.units:
            if unit not in figures:
                raise Mismatch(f"no instance {unit}")
        keys = ("registers", "cells", "memories", "cell_area", "area")
        sums = {unit: {key: 0 for key in keys} for unit in units}
        for path, own in figures.items():
            target = sums[unit_of(path, units)]
            for key in target:
                target[key] += own[key]

        total = {key: sum(s[key] for s in sums.values()) for key in keys}
        if total["cells"] != total_cells or total["cells"] != results["cells"]:
            raise Mismatch(f"units hold {total['cells']} cells, the report {total_cells}, the totals {results['cells']:.0f}")
        if total["registers"] != results["registers"]:
            raise Mismatch(f"units hold {total['registers']} registers, the totals {results['registers']:.0f}")
        if abs(total["area"] - results["area"]) > 0.01:
            raise Mismatch(f"units hold {total['area']:.3f} um2, the totals {results['area']:.3f}")

        if args.flat_netlist:
            flat = flat_registers(args.flat_netlist, units)
            for unit in units:
                if flat[unit] != sums[unit]["registers"]:
                    raise Mismatch(f"{unit or 'top level'}: {sums[unit]['registers']} registers here, "
                                   f"{flat[unit]} by name in the flat netlist")

        flat_totals = read_results(args.flat_results) if args.flat_results else None
        if flat_totals and flat_totals["registers"] != results["registers"]:
            raise Mismatch(f"{results['registers']:.0f} registers here, {flat_totals['registers']:.0f} in the flat synthesis")

        groups = {}
        if args.record:
            groups = read_record(args.record)
            if sum(groups.values()) != results["registers"]:
                raise Mismatch(f"{args.record}: {sum(groups.values())} kept bits, the totals "
                               f"{results['registers']:.0f}")
            if args.flat_netlist:
                flat = flat_groups(args.flat_netlist)
                for group, bits in groups.items():
                    if bits > args.min_bits and flat.get(group) != bits:
                        raise Mismatch(f"{group}: {bits} bits here, {flat.get(group, 0)} in the flat netlist")
    except (Mismatch, OSError) as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1

    rows = [(unit, sums[unit]) for unit in units[1:]] + [("", sums[""]), ("total", total)]
    print(table(rows))
    print(f"\ncells include the memories; the cell area leaves out their {total['area'] - total['cell_area']:,.1f} um2, "
          f"for {total['area']:,.1f} um2 in all")
    if flat_totals:
        print(f"\nflat synthesis: {flat_totals['cells']:,.0f} cells, {flat_totals['registers']:,.0f} registers, "
              f"{flat_totals['area']:,.1f} um2; units above: {total['cells'] - flat_totals['cells']:+,.0f} cells, "
              f"{total['area'] - flat_totals['area']:+,.1f} um2")
    if args.flat_netlist:
        print(f"\nregisters of every unit equal to the flat netlist's by name ({total['registers']:,})")
    large = sorted(((bits, group) for group, bits in groups.items() if bits > args.min_bits),
                   key=lambda item: (-item[0], item[1]))
    if args.record and not large:
        print(f"\nno register group of more than {args.min_bits:,} bits")
    if large:
        width = max(len(group) for _, group in large)
        rule = "=" * width + " " + "=" * 5
        print(f"\nregister groups of more than {args.min_bits:,} bits\n")
        print("\n".join([rule, "Register".ljust(width) + "  Bits", rule]
                        + [group.ljust(width) + f" {bits:>5,}" for bits, group in large] + [rule]))
        print(f"\n{len(large)} groups, {sum(b for b, _ in large):,} bits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
