"""Compares the outline, rows, pins and macro places of two floorplan DEFs."""
import argparse
import json
import re
import sys


def read(path):
    text = open(path).read()
    found = {}
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    found["outline"] = die.group(1).strip() if die else None
    found["rows"] = sorted(re.findall(r"^ROW \S+ (.*);", text, re.M))
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    if pins_section:
        for block in re.split(r"\n\s*- ", "\n" + pins_section.group(1))[1:]:
            name = block.split()[0]
            pins[name] = " ".join(block.split()[1:])
    found["pins"] = pins
    macros = {}
    for name, master, place in re.findall(r"^\s*- (\S+) (RM_\S+) \+ (\w+ \( -?\d+ -?\d+ \) \w+) ;", text, re.M):
        macros[name] = f"{master} {place}"
    found["macros"] = macros
    return found


def compare(reference, other, reference_name):
    differences = []
    for key in ("outline", "rows"):
        if reference[key] != other[key]:
            differences.append(f"{key} differs")
    for key in ("pins", "macros"):
        if not reference[key]:
            differences.append(f"no {key} read from {reference_name}")
        for name in sorted(set(reference[key]) | set(other[key])):
            if reference[key].get(name) != other[key].get(name):
                differences.append(f"{key[:-1]} {name}: {reference[key].get(name)} / {other[key].get(name)}")
    if reference["outline"] is None:
        differences.append(f"no outline read from {reference_name}")
    return differences


def utilization(path):
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "utilization":
            return float(fields[1])
    sys.exit(f"no utilization in {path}")


def main():
    parser = argparse.ArgumentParser(description="Compares two floorplan DEFs, or one with committed figures.")
    parser.add_argument("reference", help="release floorplan DEF, or committed figures with --figures")
    parser.add_argument("other", help="floorplan DEF to judge")
    parser.add_argument("--figures", action="store_true", help="the reference is a committed figures file")
    parser.add_argument("--write", action="store_true", help="write the other DEF's figures to the reference path")
    parser.add_argument("--utilization", help="the floorplan stage's figures, whose utilization is judged")
    parser.add_argument("--window", type=float, nargs=2, help="lowest and highest starting utilization, percent")
    args = parser.parse_args()

    other = read(args.other)
    if args.write:
        other["generator"] = f"scripts/compare_floorplan.py --write from {args.other}"
        if args.utilization:
            other["utilization"] = round(utilization(args.utilization), 3)
        with open(args.reference, "w") as file:
            json.dump(other, file, indent=1, sort_keys=True)
            file.write("\n")
        print(f"wrote {args.reference}: {len(other['rows'])} rows, {len(other['pins'])} pins, {len(other['macros'])} macros")
        return 0

    reference = json.load(open(args.reference)) if args.figures else read(args.reference)
    differences = compare(reference, other, args.reference)
    if args.utilization:
        value = utilization(args.utilization)
        if args.window and not args.window[0] <= value <= args.window[1]:
            differences.append(f"starting utilization {value:.2f}% outside {args.window[0]} to {args.window[1]}%")
        if args.figures and abs(value - reference.get("utilization", -1)) > 0.005:
            differences.append(f"starting utilization {value:.3f}% against {reference.get('utilization')}% committed")
        print(f"starting utilization {value:.2f}%")
    for line in differences:
        print(line)
    print(f"outline {other['outline']}, {len(other['rows'])} rows, {len(other['pins'])} pins, "
          f"{len(other['macros'])} macros: {len(differences)} differences")
    return 1 if differences else 0


sys.exit(main())
