#!/usr/bin/env python3
"""Compare an ECO's hand-off views with the release's: LEF and SDC line by line, Liberty arc by arc."""

import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]


# The constraints time the ports against the register nearest the layout's mean clock arrival,
# so an ECO can move that reference to another register without changing a budget. Those pins
# are masked in the line comparison and listed.
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")


def text_difference(release, eco):
    old = release.read_text().splitlines()
    new = eco.read_text().splitlines()
    references = (sorted({m for line in old for m in REFERENCE.findall(line)}),
                  sorted({m for line in new for m in REFERENCE.findall(line)}))
    old = [REFERENCE.sub("-reference_pin REFERENCE", line) for line in old]
    new = [REFERENCE.sub("-reference_pin REFERENCE", line) for line in new]
    changed = [n for n, (a, b) in enumerate(zip(old, new), 1) if a != b]
    changed += list(range(min(len(old), len(new)) + 1, max(len(old), len(new)) + 1))
    return len(old), changed, references


# LIBERTY ARCS
# An arc is keyed by its pin, related pin, timing type and condition, with a running count for
# arcs that share all four.
def read_arcs(path):
    arcs = {}
    capacitance = {}
    groups = []                         # [name, argument, attributes] from the outside in
    values = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if values is not None or text.startswith("values("):
            values = (values or "") + text
            if text.endswith(");"):
                numbers = re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values[len("values"):])
                groups[-1][2]["values"] = [float(x) for x in numbers]
                values = None
            continue
        opening = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if opening:
            groups.append([opening.group(1), opening.group(2), {}])
            continue
        if text == "}":
            if not groups:
                sys.exit(f"{path}:{number}: unbalanced braces")
            name, argument, attributes = groups.pop()
            pins = [g[1] for g in groups if g[0] in ("pin", "bus")]
            if name in TABLES and groups and groups[-1][0] == "timing":
                groups[-1][2].setdefault("tables", {})[name] = attributes.get("values", [])
            elif name == "timing" and pins:
                key = (pins[-1], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("when", "") + attributes.get("sdf_cond", ""))
                count = sum(1 for other in arcs if other[:4] == key)
                arcs[key + (count,)] = attributes.get("tables", {})
            elif name == "pin" and "capacitance" in attributes:
                capacitance[argument] = float(attributes["capacitance"])
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and groups:
            groups[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if groups:
        sys.exit(f"{path}: {len(groups)} groups left open")
    if not arcs:
        sys.exit(f"{path}: no timing arcs read")
    return arcs, capacitance


def compare_liberty(release, eco):
    old_arcs, old_caps = read_arcs(release)
    new_arcs, new_caps = read_arcs(eco)
    missing = sorted(set(old_arcs) - set(new_arcs))
    added = sorted(set(new_arcs) - set(old_arcs))
    differences = []
    shape = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        largest = (0.0, None)
        for name, old in old_arcs[key].items():
            new = new_arcs[key].get(name)
            if new is None or len(new) != len(old):
                shape.append((key, name))
                continue
            largest = max(largest, (max(abs(a - b) for a, b in zip(old, new)), name), key=lambda item: item[0])
        differences.append((largest[0], key, largest[1]))
    differences.sort(key=lambda item: -item[0])
    cap_difference = max((abs(old_caps[p] - new_caps.get(p, float("inf"))) for p in old_caps), default=0.0)
    return {
        "arcs": len(old_arcs), "eco_arcs": len(new_arcs), "missing": missing, "added": added,
        "shape": shape, "differences": differences, "cap_difference": cap_difference,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path, help="release views folder")
    parser.add_argument("eco", type=Path, help="ECO views folder")
    parser.add_argument("--name", default="berbera_rsw")
    parser.add_argument("--arc-tolerance-ns", type=float, default=0.020,
                        help="largest change of an arc's delay or constraint that passes")
    args = parser.parse_args()

    failed = []
    texts = [f"{args.name}.lef"] + [f"{args.name}_{mode}.sdc" for mode in MODES]
    for name in texts:
        release, eco = args.release / name, args.eco / name
        for path in (release, eco):
            if not path.is_file():
                sys.exit(f"missing view {path}")
        lines, changed, references = text_difference(release, eco)
        print(f"{name:28s} {lines:7d} lines, {'equal' if not changed else f'{len(changed)} lines differ'}"
              + (", reference registers masked" if references != ([], []) else ""))
        if references[0] != references[1]:
            print(f"    reference registers: {', '.join(references[0])} in the release, "
                  f"{', '.join(references[1])} in the ECO")
        if changed:
            failed.append(name)
            for number in changed[:5]:
                print(f"    line {number} differs")

    for corner in CORNERS:
        name = f"{args.name}_{corner}.lib"
        release, eco = args.release / name, args.eco / name
        for path in (release, eco):
            if not path.is_file():
                sys.exit(f"missing view {path}")
        result = compare_liberty(release, eco)
        differences = result["differences"]
        moved = sum(1 for difference, _, _ in differences if difference > 0.0005)
        print(f"{name:28s} {result['arcs']:7d} arcs, {result['eco_arcs']} in the ECO's, {moved} moved by more than "
              f"0.5 ps, pin capacitance within {result['cap_difference'] * 1000:.3f} fF")
        for difference, key, table in differences[:5]:
            if difference > 0.0005:
                print(f"    {difference * 1000:6.1f} ps  {key[0]} from {key[1]} ({key[2]}, {table})")
        for label in ("missing", "added", "shape"):
            for item in result[label][:5]:
                print(f"    {label}: {item}")
        if result["missing"] or result["added"] or result["shape"] or \
                (differences and differences[0][0] > args.arc_tolerance_ns):
            failed.append(name)

    if failed:
        print("VIEWS DIFFER: " + ", ".join(failed))
        return 1
    print(f"VIEWS MATCH: LEF and SDC equal, Liberty arcs within {args.arc_tolerance_ns * 1000:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
