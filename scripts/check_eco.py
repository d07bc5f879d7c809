#!/usr/bin/env python3
"""Holds the ECO's final DEF to what sign-off's frozen check does not name.

    python3 scripts/check_eco.py --base BASE.def --eco ECO.def --lef MEMORY.lef ...
"""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
SUPPLY_LAYERS = {f"M{level}" for level in range(1, 8)}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP"}


class DefError(Exception):
    pass


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if any(part.strip() for part in text):
        raise DefError("statement without its closing ';'")


def read_def(path):
    components = {}
    supply = collections.Counter()
    section = None
    body = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if section is None:
                if words[:1] in (["COMPONENTS"], ["SPECIALNETS"]):
                    section = words[0]
                    body = []
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    read_components(body, components, path)
                else:
                    read_supply(body, supply)
                section = None
                continue
            body.append(line)
    if section is not None:
        raise DefError(f"{path}: {section} has no END")
    if not components:
        raise DefError(f"{path}: no COMPONENTS")
    if not supply:
        raise DefError(f"{path}: no supply shapes on M1 to M7")
    return components, supply


def read_components(lines, components, path):
    for words in statements(lines):
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: component not understood: {' '.join(words[:8])}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise DefError(f"{path}: component {name} is not placed")
        components[name] = (master, *place)


def read_supply(lines, supply):
    for words in statements(lines):
        net = words[1]
        segments = []
        segment = None
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NEW":
                segment = []
                segments.append(segment)
            elif word == "+":
                keyword = words[index + 1]
                index += 1
                if keyword in WIRE_KEYWORDS or keyword in ("RECT", "POLYGON"):
                    segment = [keyword] if keyword in ("RECT", "POLYGON") else []
                    segments.append(segment)
                    if keyword == "SHIELD":
                        index += 1
                elif keyword in ("SHAPE", "MASK", "STYLE") and segment is not None:
                    segment.append(keyword)
                elif keyword in NET_KEYWORDS:
                    segment = None
                else:
                    raise DefError(f"special net {net}: '+ {keyword}' not understood")
            elif word != ";" and segment is not None:
                segment.append(word)
            index += 1
        for segment in segments:
            layer = segment[1] if segment[:1] in (["RECT"], ["POLYGON"]) else segment[0] if segment else None
            if layer in SUPPLY_LAYERS:
                supply[(net, *segment)] += 1


def read_blocks(lefs):
    blocks = set()
    for lef in lefs:
        master = None
        with open(lef) as channel:
            for line in channel:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master:
                    blocks.add(master)
    if not blocks:
        raise DefError("no block macro in the LEF files given")
    return blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-touched-pct", type=float, default=5.0)
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    options = parser.parse_args()

    try:
        blocks = read_blocks(options.lef)
        base, base_supply = read_def(options.base)
        eco, eco_supply = read_def(options.eco)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"error: {error}")
        return 2

    findings = []

    # memories
    base_macros = {name: entry for name, entry in base.items() if entry[0] in blocks}
    eco_macros = {name: entry for name, entry in eco.items() if entry[0] in blocks}
    if not base_macros:
        findings.append("the base has no memory")
    for name, entry in sorted(base_macros.items()):
        if name not in eco_macros:
            findings.append(f"memory {name} is gone")
        elif eco_macros[name] != entry:
            findings.append(f"memory {name} was {' '.join(map(str, entry))}, is {' '.join(map(str, eco_macros[name]))}")
    for name in sorted(set(eco_macros) - set(base_macros)):
        findings.append(f"memory {name} is new")
    print(f"memories {len(eco_macros)} of {len(base_macros)} in place")

    # supply shapes on M1 to M7 and their vias
    missing = base_supply - eco_supply
    extra = eco_supply - base_supply
    print(f"supply shapes below M8: {sum(base_supply.values())} in the base, "
          f"{sum(missing.values())} missing, {sum(extra.values())} new")
    for shape in sorted(missing)[:10]:
        findings.append(f"supply shape missing: {' '.join(shape)}")
    for shape in sorted(extra)[:10]:
        findings.append(f"supply shape new: {' '.join(shape)}")
    if len(missing) + len(extra) > 20:
        findings.append(f"{sum(missing.values()) + sum(extra.values()) - 20} more supply shapes differ")

    # instances touched since the base, taps and fill aside
    def logic(components):
        return {name: entry for name, entry in components.items() if not PHYSICAL.match(entry[0])}

    base_logic = logic(base)
    eco_logic = logic(eco)
    added = set(eco_logic) - set(base_logic)
    removed = set(base_logic) - set(eco_logic)
    kept = set(base_logic) & set(eco_logic)
    resized = {name for name in kept if eco_logic[name][0] != base_logic[name][0]}
    moved = {name for name in kept if eco_logic[name][2:] != base_logic[name][2:]}
    touched = added | removed | resized | moved
    share = 100.0 * len(touched) / max(len(base_logic), 1)
    print(f"instances {len(base_logic)} in the base: {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved; {len(touched)} touched ({share:.2f}%), "
          f"limit {options.max_touched_pct:g}%")
    if share > options.max_touched_pct:
        findings.append(f"{share:.2f}% of the base's instances touched, over {options.max_touched_pct:g}%")

    # threshold voltage
    cells = [entry[0] for entry in eco_logic.values() if entry[0] not in blocks]
    slvt = sum(1 for master in cells if SLVT.search(master))
    slvt_share = 100.0 * slvt / max(len(cells), 1)
    print(f"slvt {slvt_share:.2f}% ({slvt} of {len(cells)} cells), limit {options.max_slvt_pct:g}%")
    if slvt_share > options.max_slvt_pct:
        findings.append(f"SLVT share {slvt_share:.2f}% is over {options.max_slvt_pct:g}%")

    for finding in findings:
        print(f"finding: {finding}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
