"""Compares the outline, rows, pins and macro places of two floorplan DEFs."""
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


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_floorplan.py RELEASE.def GRADE.def")
    reference, other = read(sys.argv[1]), read(sys.argv[2])
    differences = []
    for key in ("outline", "rows"):
        if reference[key] != other[key]:
            differences.append(f"{key} differs")
    for key in ("pins", "macros"):
        if not reference[key]:
            differences.append(f"no {key} read from {sys.argv[1]}")
        for name in sorted(set(reference[key]) | set(other[key])):
            if reference[key].get(name) != other[key].get(name):
                differences.append(f"{key[:-1]} {name}: {reference[key].get(name)} / {other[key].get(name)}")
    if reference["outline"] is None:
        differences.append(f"no outline read from {sys.argv[1]}")
    for line in differences:
        print(line)
    print(f"outline {other['outline']}, {len(other['rows'])} rows, {len(other['pins'])} pins, "
          f"{len(other['macros'])} macros: {len(differences)} differences")
    sys.exit(1 if differences else 0)


main()
