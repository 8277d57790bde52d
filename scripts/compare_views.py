#!/usr/bin/env python3
"""Compare two sets of hand-off views: LEF and SDC line by line, Liberty arc by arc."""

import argparse
import difflib
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast"]
KINDS = ["lef", "lef-antenna", "sdc", "liberty"]
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
MOVED_NS = 0.0005


# TEXT VIEWS
# The constraints time the ports against the register nearest the layout's mean clock arrival,
# so another layout can move that reference to another register without changing a budget.
# Those pins are masked in the line comparison and listed.
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
OBJECT = re.compile(r"\s*\[get_(?:ports|pins) \{([^}]*)\}\]$")


def read_lines(path, skip_header, skip=None):
    """Logical lines as (line number, text), a command continued by a backslash in one."""
    lines = []
    parts = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if number == 1 and skip_header and line.startswith(("#", "/*")):
            continue
        if skip and skip(line):
            continue
        if not parts:
            start = number
        parts.append(line)
        if not line.endswith("\\"):
            lines.append((start, "\n".join(parts)))
            parts = []
    if parts:
        lines.append((start, "\n".join(parts)))
    return lines


def text_difference(reference, views, skip_header, skip=None):
    """Changed line pairs, lines on one side only and the masked reference pins of each side."""
    old = read_lines(reference, skip_header, skip)
    new = read_lines(views, skip_header, skip)
    pins = (sorted({pin for _, text in old for pin in REFERENCE.findall(text)}),
            sorted({pin for _, text in new for pin in REFERENCE.findall(text)}))
    old = [(number, REFERENCE.sub("-reference_pin REFERENCE", text)) for number, text in old]
    new = [(number, REFERENCE.sub("-reference_pin REFERENCE", text)) for number, text in new]
    matcher = difflib.SequenceMatcher(None, [text for _, text in old], [text for _, text in new], autojunk=False)
    pairs, removed, added = [], [], []
    for tag, i1, i2, j1, j2 in matcher.get_opcodes():
        if tag == "equal":
            continue
        common = min(i2 - i1, j2 - j1) if tag == "replace" else 0
        pairs += [(old[i1 + k], new[j1 + k]) for k in range(common)]
        removed += old[i1 + common:i2]
        added += new[j1 + common:j2]
    lines = len(reference.read_text().splitlines())
    return {"lines": lines, "pairs": pairs, "removed": removed, "added": added, "pins": pins}


def flat(text, width=None):
    text = " ".join(part.rstrip("\\").strip() for part in text.split("\n"))
    return text if width is None or len(text) <= width else text[:width - 3] + "..."


def list_lines(result, labels, limit):
    width = max(len(label) for label in labels) + 1
    items = [("pair", item) for item in result["pairs"]] + [("removed", item) for item in result["removed"]] \
        + [("added", item) for item in result["added"]]
    for kind, item in items[:limit]:
        if kind == "pair":
            (old_number, old), (new_number, new) = item
            print(f"    line {old_number} / {new_number}")
            print(f"      {labels[0] + ':':{width}s} {flat(old, 160)}")
            print(f"      {labels[1] + ':':{width}s} {flat(new, 160)}")
        else:
            number, text = item
            side = labels[0] if kind == "removed" else labels[1]
            print(f"    only in {side}, line {number}")
            print(f"      {flat(text, 160)}")
    if len(items) > limit:
        print(f"    and {len(items) - limit} more")


def word_change(old, new):
    """The two commands as one, each changed word shown as old->new."""
    old_words, new_words = old.split(" "), new.split(" ")
    if len(old_words) != len(new_words):
        return None
    return " ".join(a if a == b else f"{a}->{b}" for a, b in zip(old_words, new_words))


# Long port lists are cut to their ends, so that the changed words stay in view.
def shorten(change, run=10):
    words = change.split(" ")
    kept = []
    same = []
    for word in words + [None]:
        if word is not None and "->" not in word:
            same.append(word)
            continue
        kept += same if len(same) <= run else same[:5] + ["..."] + same[-3:]
        same = []
        if word is not None:
            kept.append(word)
    return " ".join(kept)


# Changed commands that differ only in their figures are grouped, with the ports or pins that
# each group names.
def summarize_changes(result, labels, limit):
    groups = {}
    single = []
    for (_, old), (_, new) in result["pairs"]:
        old, new = flat(old), flat(new)
        old_object, new_object = OBJECT.search(old), OBJECT.search(new)
        change = None
        if old_object and new_object and old_object.group(1) == new_object.group(1):
            change = word_change(old[:old_object.start()], new[:new_object.start()])
        elif not old_object and not new_object:
            change = word_change(old, new)
        if change is None:
            single.append((old, new))
        else:
            groups.setdefault(change, []).append(old_object.group(1) if old_object else None)
    for change, objects in list(groups.items())[:limit]:
        named = [name for name in objects if name]
        examples = f"  ({', '.join(named[:3])}{', ...' if len(named) > 3 else ''})" if named else ""
        print(f"    {len(objects):4d} x {shorten(change)}{examples}")
    if len(groups) > limit:
        print(f"    and {len(groups) - limit} more groups")
    width = max(len(label) for label in labels) + 1
    for old, new in single[:limit]:
        print(f"      {labels[0] + ':':{width}s} {flat(old, 160)}")
        print(f"      {labels[1] + ':':{width}s} {flat(new, 160)}")
    for kind, side in (("removed", labels[0]), ("added", labels[1])):
        for number, text in result[kind][:limit]:
            print(f"    only in {side}, line {number}: {flat(text, 160)}")
        if len(result[kind]) > limit:
            print(f"    and {len(result[kind]) - limit} more only in {side}")


# LEF ANTENNA FIGURES
# A pin's antenna figures describe the block's own wiring and gates behind it, so they follow
# the layout while the pins, shapes and obstructions stay. They can be compared on their own.
ANTENNA = re.compile(r"^\s*(ANTENNA\w+)\s+(\S+)(?:\s+LAYER\s+(\S+))?\s*;")


def is_antenna(line):
    return bool(ANTENNA.match(line))


def read_antenna(path):
    figures = {}
    pin = None
    for line in path.read_text().splitlines():
        opening = re.match(r"^\s*PIN\s+(\S+)", line)
        if opening:
            pin = opening.group(1)
            continue
        found = ANTENNA.match(line)
        if found and pin:
            keyword, value, layer = found.groups()
            key = (pin, keyword, layer or "")
            count = sum(1 for other in figures if other[:3] == key)
            figures[key + (count,)] = value
    return figures


def compare_antenna(paths, labels, args, listed):
    old, new = read_antenna(paths[0]), read_antenna(paths[1])
    keys = set(old) | set(new)
    changed = sorted((key for key in keys if old.get(key) != new.get(key)), key=lambda key: key[:3])
    pins = sorted({key[0] for key in changed})
    kinds = {}
    for key in changed:
        kinds[key[1]] = kinds.get(key[1], 0) + 1
    status = "equal" if not changed else f"{len(changed)} figures differ on {len(pins)} pins" + (", listed" if listed else "")
    print(f"{'  antenna figures':28s} {len(keys):7d} figures, {status}")
    if not changed:
        return True
    print("    " + ", ".join(f"{count} x {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])))
    for key in changed[:args.limit]:
        print(f"    {key[0]} {key[1]} {key[2]}".rstrip() + f": {old.get(key, 'none')} -> {new.get(key, 'none')}")
    if len(changed) > args.limit:
        print(f"    and {len(changed) - args.limit} more")
    return listed


def compare_text(name, paths, labels, args, listed, skip=None):
    result = text_difference(*paths, args.skip_header, skip)
    changed = len(result["pairs"]) + len(result["removed"]) + len(result["added"])
    pins = result["pins"]
    status = "equal" if not changed else f"{changed} {'line differs' if changed == 1 else 'lines differ'}" \
        + (", listed" if listed else "")
    print(f"{name:28s} {result['lines']:7d} lines, {status}" + (", reference pins masked" if any(pins) else ""))
    if pins[0] != pins[1]:
        for label, side in zip(labels, pins):
            print(f"    reference pins of {label}: {', '.join(side) or 'none'}")
    if not changed:
        return True
    if listed:
        summarize_changes(result, labels, args.limit)
        return True
    list_lines(result, labels, args.limit)
    return False


# LIBERTY
# An arc is keyed by its pin, related pin, timing type and condition, with a running count for
# arcs that share all four. The simple attributes of the library, its cells and their pins are
# kept by group, less the comment, which names the layout.
def read_liberty(path):
    arcs = {}
    attributes = {}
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
            name, argument, found = groups.pop()
            pins = [g[1] for g in groups if g[0] in ("pin", "bus")]
            if name in TABLES and groups and groups[-1][0] == "timing":
                groups[-1][2].setdefault("tables", {})[name] = found.get("values", [])
            elif name == "timing" and pins:
                key = (pins[-1], found.get("related_pin", ""), found.get("timing_type", "combinational"),
                       found.get("when", "") + found.get("sdf_cond", ""))
                count = sum(1 for other in arcs if other[:4] == key)
                arcs[key + (count,)] = found.get("tables", {})
            elif name in ("library", "cell", "pin", "bus"):
                attributes[(name, argument)] = {key: value for key, value in found.items()
                                                if key not in ("comment", "tables", "values")}
            continue
        attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
        if attribute and groups:
            groups[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if groups:
        sys.exit(f"{path}: {len(groups)} groups left open")
    if not arcs:
        sys.exit(f"{path}: no timing arcs read")
    return arcs, attributes


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def arc_name(key, table=None):
    pin, related, timing_type, condition, _ = key
    details = ", ".join(item for item in (timing_type, condition, table) if item)
    return f"{pin} from {related or '-'} ({details})"


def compare_arcs(old_arcs, new_arcs):
    """Per common arc the largest change over its tables, with the table and both figures there."""
    changes = []
    shape = []
    for key in sorted(set(old_arcs) & set(new_arcs)):
        largest = (0.0, None, None, None)
        for table, old in old_arcs[key].items():
            new = new_arcs[key].get(table)
            if new is None or len(new) != len(old):
                shape.append((key, table))
                continue
            for a, b in zip(old, new):
                if abs(b - a) > abs(largest[0]):
                    largest = (b - a, table, a, b)
        changes.append((key,) + largest)
    changes.sort(key=lambda change: -abs(change[1]))
    return changes, shape


def compare_attributes(old, new, labels):
    """Numeric changes by attribute name, and the other differences as text."""
    numeric = {}
    other = []
    for group in sorted(set(old) | set(new)):
        kind, name = group
        if group not in new or group not in old:
            other.append(f"{kind} {name} only in {labels[0] if group in old else labels[1]}")
            continue
        for key in sorted(set(old[group]) | set(new[group])):
            a, b = old[group].get(key), new[group].get(key)
            if a == b:
                continue
            if a is not None and b is not None and number(a) is not None and number(b) is not None:
                entry = numeric.setdefault((kind, key), {"count": 0, "largest": (0.0, "", a, b)})
                entry["count"] += 1
                if abs(number(b) - number(a)) > abs(entry["largest"][0]):
                    entry["largest"] = (number(b) - number(a), name, a, b)
            else:
                other.append(f"{kind} {name}: {key} {a} -> {b}")
    return numeric, other


def compare_liberty(name, paths, labels, args, listed):
    old_arcs, old_attributes = read_liberty(paths[0])
    new_arcs, new_attributes = read_liberty(paths[1])
    missing = sorted(set(old_arcs) - set(new_arcs))
    added = sorted(set(new_arcs) - set(old_arcs))
    changes, shape = compare_arcs(old_arcs, new_arcs)
    moved = [change for change in changes if abs(change[1]) > MOVED_NS]
    print(f"{name:28s} {len(old_arcs):7d} arcs in {labels[0]}, {len(new_arcs)} in {labels[1]}: "
          f"{len(changes)} in both, {len(missing)} missing, {len(added)} added, "
          f"{len(moved)} moved by more than {MOVED_NS * 1000:.1f} ps")

    for key, difference, table, a, b in moved[:args.limit]:
        print(f"    {difference * 1000:+8.1f} ps  {arc_name(key, table)} {a:g} -> {b:g}")
    if moved:
        by_type = {}
        for key, difference, *_ in moved:
            entry = by_type.setdefault(key[2], [0, 0.0])
            entry[0] += 1
            entry[1] = max(entry[1], abs(difference))
        print("    moved by timing type: " + ", ".join(f"{timing_type} {count} (up to {largest * 1000:.1f} ps)"
                                                    for timing_type, (count, largest) in sorted(by_type.items())))
    listings = {"missing": [arc_name(key) for key in missing], "added": [arc_name(key) for key in added],
                "table shape differs": [arc_name(key, table) for key, table in shape]}
    for label, items in listings.items():
        for item in items[:args.limit]:
            print(f"    {label}: {item}")
        if len(items) > args.limit:
            print(f"    and {len(items) - args.limit} more {label}")

    cells = [sorted(group[1] for group in attributes if group[0] == "cell")
             for attributes in (old_attributes, new_attributes)]
    libraries = [sorted(group[1] for group in attributes if group[0] == "library")
                 for attributes in (old_attributes, new_attributes)]
    print(f"    library {', '.join(libraries[0])}, cells {', '.join(cells[0])}" + (
        "" if (libraries[0], cells[0]) == (libraries[1], cells[1])
        else f"; in {labels[1]} library {', '.join(libraries[1])}, cells {', '.join(cells[1])}"))
    numeric, other = compare_attributes(old_attributes, new_attributes, labels)
    plurals = {"library": "libraries", "cell": "cells", "pin": "pins", "bus": "buses"}
    for (kind, key), entry in sorted(numeric.items()):
        difference, group, a, b = entry["largest"]
        groups = kind if entry["count"] == 1 else plurals[kind]
        print(f"    {key} differs on {entry['count']} {groups}, by up to {difference:+.6f} on {group} ({a} -> {b})")
    for item in other[:args.limit]:
        print(f"    {item}")
    if len(other) > args.limit:
        print(f"    and {len(other) - args.limit} more attribute differences")

    if listed:
        return True
    return not (missing or added or shape or other or (changes and abs(changes[0][1]) > args.arc_tolerance_ns))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="views folder compared against")
    parser.add_argument("views", type=Path, help="views folder compared")
    parser.add_argument("--labels", nargs=2, metavar=("REFERENCE", "VIEWS"),
                        help="names of the two sides in the output, the folders by default")
    parser.add_argument("--list-only", default="", metavar="KINDS",
                        help="comma-separated kinds (lef, lef-antenna, sdc, liberty) whose differences are listed but "
                             "pass; lef-antenna compares the LEF's antenna figures apart from the rest")
    parser.add_argument("--skip-header", action="store_true",
                        help="leave out the first line of each LEF and SDC file when it is a comment")
    parser.add_argument("--limit", type=int, default=10, help="most lines, groups or arcs listed per file")
    parser.add_argument("--name", default="berbera_rsw")
    parser.add_argument("--arc-tolerance-ns", type=float, default=0.020,
                        help="largest change of an arc's delay or constraint that passes")
    args = parser.parse_args()
    labels = args.labels or [str(args.reference), str(args.views)]
    listed = {kind for kind in args.list_only.split(",") if kind}
    if listed - set(KINDS):
        parser.error(f"unknown kinds in --list-only: {', '.join(sorted(listed - set(KINDS)))}")

    files = [("lef", f"{args.name}.lef")] + [("sdc", f"{args.name}_{mode}.sdc") for mode in MODES] \
        + [("liberty", f"{args.name}_{corner}.lib") for corner in CORNERS]
    for _, name in files:
        for folder in (args.reference, args.views):
            if not (folder / name).is_file():
                sys.exit(f"missing view {folder / name}")

    print(f"{labels[0]}: {args.reference}")
    print(f"{labels[1]}: {args.views}")
    failed = []
    for kind, name in files:
        paths = (args.reference / name, args.views / name)
        if kind == "liberty":
            matched = compare_liberty(name, paths, labels, args, kind in listed)
        elif kind == "lef" and "lef-antenna" in listed:
            matched = compare_text(name, paths, labels, args, kind in listed, is_antenna)
            matched = compare_antenna(paths, labels, args, True) and matched
        else:
            matched = compare_text(name, paths, labels, args, kind in listed)
        if not matched:
            failed.append(name)

    if failed:
        print("VIEWS DIFFER: " + ", ".join(failed))
        return 1
    passed = []
    equal = [kind.upper() for kind in ("lef", "sdc") if kind not in listed]
    if equal:
        passed.append(" and ".join(equal) + " equal" + (" but the antenna figures" if "lef-antenna" in listed else ""))
    if "liberty" not in listed:
        passed.append(f"Liberty arcs within {args.arc_tolerance_ns * 1000:.0f} ps")
    if listed:
        names = {"lef": "LEF", "lef-antenna": "LEF antenna", "sdc": "SDC", "liberty": "Liberty"}
        passed.append(" and ".join(names[kind] for kind in KINDS if kind in listed) + " differences listed")
    print("VIEWS MATCH: " + "; ".join(passed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
