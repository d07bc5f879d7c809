#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TOLERANCE_UM = 0.0005


class Finding(Exception):
    pass


def require(condition, message):
    if not condition:
        raise Finding(message)


def top_ports(rtl, top):
    text = Path(rtl).read_text()
    start = re.search(rf"\bmodule\s+{top}\b", text)
    require(start, f"{rtl}: no module {top}")
    header = text[start.end():text.index(");", start.end())]
    ports = {}
    for direction, high, low, name in re.findall(
            r"\b(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    require(ports, f"{rtl}: no ports in module {top}")
    return ports


def die_size(floorplan):
    match = re.search(r"^export DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                      Path(floorplan).read_text(), re.M)
    require(match, f"{floorplan}: no DIE_AREA")
    x0, y0, x1, y1 = map(float, match.groups())
    return x1 - x0, y1 - y0


def read_nonempty(path):
    path = Path(path)
    require(path.is_file(), f"{path}: missing")
    require(path.stat().st_size > 0, f"{path}: empty")
    return path.read_text()


# gds

def check_gds(args):
    import klayout.db
    path = Path(args.file)
    require(path.is_file() and path.stat().st_size > 0, f"{path}: missing or empty")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    require(tops == [args.top], f"{path}: top cells {tops}, not {args.top}")
    box = layout.top_cells()[0].dbbox()
    width, height = die_size(args.floorplan)
    require(abs(box.width() - width) < TOLERANCE_UM and abs(box.height() - height) < TOLERANCE_UM,
            f"{path}: outline {box.width():.3f} x {box.height():.3f} um, die {width:.3f} x {height:.3f}")
    return f"{path.stat().st_size} bytes, top cell {args.top}, {box.width():.3f} x {box.height():.3f} um"


# lef

def check_lef(args):
    text = read_nonempty(args.file)
    ports = top_ports(args.rtl, args.top)
    width, height = die_size(args.floorplan)

    macro = re.search(rf"^MACRO {args.top}\n(.*?)^END {args.top}\b", text, re.M | re.S)
    require(macro, f"{args.file}: no MACRO {args.top}")
    body = macro.group(1)
    require(re.search(r"^\s*CLASS BLOCK ;", body, re.M), f"{args.file}: not CLASS BLOCK")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    require(size, f"{args.file}: no SIZE")
    lef_width, lef_height = map(float, size.groups())
    require(abs(lef_width - width) < TOLERANCE_UM and abs(lef_height - height) < TOLERANCE_UM,
            f"{args.file}: SIZE {lef_width} BY {lef_height}, die {width:.3f} x {height:.3f}")
    require(re.search(r"^\s*OBS\b", body, re.M), f"{args.file}: no OBS")

    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", rects)

    for name, direction in ports.items():
        require(name in pins, f"{args.file}: no PIN {name}")
        require(pins[name][0] == direction.upper(), f"{args.file}: PIN {name} is {pins[name][0]}, not {direction}")
        require(pins[name][2], f"{args.file}: PIN {name} has no shape")
        on_edge = any(min(x0, y0) < TOLERANCE_UM or x1 > width - TOLERANCE_UM or y1 > height - TOLERANCE_UM
                      for x0, y0, x1, y1 in pins[name][2])
        require(on_edge, f"{args.file}: PIN {name} is not on the outline")
    extra = sorted(name for name, pin in pins.items() if pin[1] == "SIGNAL" and name not in ports)
    require(not extra, f"{args.file}: pins not in the RTL: {extra[:5]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        require(name in pins and pins[name][1] == use and pins[name][2], f"{args.file}: no {use} pin {name}")
    return (f"{Path(args.file).stat().st_size} bytes, SIZE {lef_width:.3f} BY {lef_height:.3f}, "
            f"{len(ports)} signal pins on the outline, VDD {len(pins['VDD'][2])} and VSS {len(pins['VSS'][2])} shapes")


# liberty

class Group:
    def __init__(self, kind, argument, parent):
        self.kind = kind
        self.argument = argument.strip().strip('"')
        self.parent = parent
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


STATEMENT = re.compile(
    r"\s*(?:(?P<close>\})"
    r"|(?P<group>[\w.]+)\s*\((?P<argument>[^)]*)\)\s*(?P<end>\{|;)"
    r"|(?P<key>[\w.]+)\s*:\s*(?P<value>\"[^\"]*\"|[^;]*?)\s*;)", re.S)


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_nonempty(path), flags=re.S).replace("\\\n", " ")
    root = Group("root", "", None)
    current = root
    end = len(text.rstrip())
    position = 0
    while position < end:
        match = STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Finding(f"{path}: cannot read line {line}")
        if match["close"]:
            require(current.parent, f"{path}: unbalanced braces")
            current = current.parent
        elif match["group"] and match["end"] == "{":
            child = Group(match["group"], match["argument"], current)
            current.children.append(child)
            current = child
        elif match["group"]:
            current.attributes[match["group"]] = match["argument"]
        else:
            current.attributes[match["key"]] = match["value"].strip('"')
        position = match.end()
    require(current is root, f"{path}: unbalanced braces")
    return root


# a star stands for any text, and brackets are bus bits
def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def table_values(group, kinds):
    values = []
    for child in group.children:
        if child.kind in kinds:
            values += [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", child.attributes.get("values", ""))]
    return values


def liberty_summary(path, args):
    root = parse_liberty(path)
    libraries = root.find("library")
    require(len(libraries) == 1, f"{path}: {len(libraries)} libraries")
    library = libraries[0]
    cells = [cell for cell in library.find("cell") if cell.argument == args.top]
    require(len(cells) == 1, f"{path}: no cell {args.top}")

    pins = {}
    for pin in cells[0].walk("pin"):
        direction = pin.attributes.get("direction") or pin.parent.attributes.get("direction")
        pins[pin.argument] = (direction, pin)
    ports = top_ports(args.rtl, args.top)
    clocks = args.clocks.split()
    clock_tables = {}
    clock_to_output = []
    arcs = 0
    for name, direction in ports.items():
        require(name in pins, f"{path}: no pin {name}")
        require(pins[name][0] == direction, f"{path}: pin {name} is {pins[name][0]}, not {direction}")
        pin = pins[name][1]
        timings = pin.find("timing")
        arcs += len(timings)
        if name in clocks:
            require(pin.attributes.get("clock") == "true", f"{path}: {name} is not a clock pin")
            for kind, tables in (("min_clock_tree_path", ("cell_rise", "cell_fall")),
                                 ("max_clock_tree_path", ("cell_rise", "cell_fall")),
                                 ("minimum_period", ("rise_constraint", "fall_constraint"))):
                found = [timing for timing in timings if timing.attributes.get("timing_type") == kind]
                require(found, f"{path}: clock {name} has no {kind}")
                clock_tables[(name, kind)] = table_values(found[0], tables)
            continue
        clocked = [timing for timing in timings if timing.attributes.get("related_pin") in clocks]
        if not any(matches(name, pattern) for pattern in args.no_arcs.split()):
            require(clocked, f"{path}: pin {name} has no timing arc to a clock")
        for timing in clocked:
            if timing.attributes.get("timing_type") == "rising_edge":
                clock_to_output += table_values(timing, ("cell_rise", "cell_fall"))
    require(clock_to_output, f"{path}: no clock-to-output arc")
    return library, clock_tables, max(clock_to_output), arcs


def check_lib(args):
    library, clock_tables, clock_to_output, arcs = liberty_summary(args.file, args)
    require(library.argument == args.library, f"{args.file}: library {library.argument}, not {args.library}")
    require(library.attributes.get("time_unit") == "1ps", f"{args.file}: time unit is not 1ps")
    if args.slower:
        _, slow_clock_tables, slow_clock_to_output, _ = liberty_summary(args.slower, args)
        require(clock_to_output < slow_clock_to_output,
                f"{args.file}: clock-to-output up to {clock_to_output} ps, not below {slow_clock_to_output} ps of {args.slower}")
        for key, values in clock_tables.items():
            require(max(values) < max(slow_clock_tables[key]), f"{args.file}: {key[0]} {key[1]} not below {args.slower}")
    # the first entry of a table is the rising edge at zero input slew
    clocks = ", ".join(f"{clock} tree {clock_tables[(clock, 'min_clock_tree_path')][0]:.1f} to "
                       f"{clock_tables[(clock, 'max_clock_tree_path')][0]:.1f} ps, "
                       f"period {clock_tables[(clock, 'minimum_period')][0]:.1f} ps"
                       for clock in args.clocks.split())
    return (f"{Path(args.file).stat().st_size} bytes, library {library.argument} at "
            f"{library.attributes.get('nom_voltage')} V, {arcs} arcs, {clocks}, "
            f"clock-to-output up to {clock_to_output:.1f} ps")


# netlist

CONNECTION = re.compile(r"\.\w+\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def netlist_declarations(text, path, top):
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    require(modules == [top], f"{path}: modules {modules[:5]}, not {top} alone")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", text, re.M):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_netlist(args):
    text = read_nonempty(args.file)
    ports = netlist_declarations(text, args.file, args.top)
    expected = top_ports(args.rtl, args.top)
    require(ports == expected, f"{args.file}: ports differ from the RTL: "
            f"{sorted(set(ports.items()) ^ set(expected.items()))[:5]}")
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M)
    instances = [cell for cell, _ in instances if cell not in ("module", "input", "output", "wire", "assign")]
    macros = sum(1 for cell in instances if cell.startswith(("fakeram", "fakeregfile")))
    require(macros == args.macros, f"{args.file}: {macros} memories, not {args.macros}")
    return f"{Path(args.file).stat().st_size} bytes, {len(instances)} instances, {macros} memories, {len(ports)} port bits"


# spef

def plain(name):
    return name.replace("\\", "")


def spef_nets(path):
    names = {}
    nets = set()
    ports = set()
    design = None
    section = None
    require(Path(path).is_file() and Path(path).stat().st_size > 0, f"{path}: missing or empty")
    with open(path) as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(plain(line.split()[0]))
    return design, nets, ports


def check_spef(args):
    design, nets, spef_ports = spef_nets(args.file)
    require(design == args.top, f"{args.file}: design {design}, not {args.top}")
    ports = top_ports(args.rtl, args.top)
    missing = sorted(set(ports) - spef_ports)
    require(not missing, f"{args.file}: ports missing: {missing[:5]}")

    # every net of the netlist that joins two pins or more, a port counting as one
    text = read_nonempty(args.netlist)
    pins = Counter()
    for connection in CONNECTION.findall(text):
        for name in NAME.findall(connection.strip("{}")):
            pins[plain(name)] += 1
    aliases = {plain(port): plain(net) for port, net in
               re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)}
    for port in ports:
        pins[aliases.get(port, port)] += 1
    joined = [net for net, count in pins.items() if count >= 2]
    missing = sorted(net for net in joined if net not in nets)
    require(not missing, f"{args.file}: {len(missing)} nets of {args.netlist} missing, such as {missing[:3]}")
    return f"{Path(args.file).stat().st_size} bytes, {len(nets)} nets, {len(spef_ports)} ports, {len(joined)} joined nets of the netlist all present"


# sdc

def check_sdc(args):
    text = read_nonempty(args.file)
    for clock in args.clocks.split():
        require(re.search(rf"^create_clock\b.*\[get_ports {clock}\]", text, re.M), f"{args.file}: no clock {clock}")
    if args.no_driving_cell:
        require("set_driving_cell" not in text, f"{args.file}: has set_driving_cell")
    return f"{Path(args.file).stat().st_size} bytes, clocks {args.clocks}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", choices=["gds", "lef", "lib", "netlist", "spef", "sdc"])
    parser.add_argument("file")
    parser.add_argument("--top", default="tso")
    parser.add_argument("--rtl", default="rtl/tso.sv")
    parser.add_argument("--floorplan", default="flow/floorplan.mk")
    parser.add_argument("--clocks", default="clk hclk")
    parser.add_argument("--library")
    parser.add_argument("--slower", help="the slow corner's model, whose arcs this one must undercut")
    parser.add_argument("--no-arcs", default="", help="ports that may lack a timing arc (patterns)")
    parser.add_argument("--netlist")
    parser.add_argument("--macros", type=int, default=24)
    parser.add_argument("--no-driving-cell", action="store_true")
    args = parser.parse_args()
    checks = {"gds": check_gds, "lef": check_lef, "lib": check_lib, "netlist": check_netlist,
              "spef": check_spef, "sdc": check_sdc}
    try:
        summary = checks[args.view](args)
    except Finding as finding:
        print(f"FAIL {finding}")
        return 1
    print(f"{args.file}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
