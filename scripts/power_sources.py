#!/usr/bin/env python3
"""Print the [power] sources of the sign-off configuration for a routed DEF.

The chip feeds each rail from its own TopMetal2 straps, 100 um apart and running east to west,
which cross our TopMetal1 straps. Each crossing of a strap with one of its own rail's chip
straps is a source.
"""

import re
import sys

PITCH = 100.0
OFFSETS = {"VDD": 25.0, "VSS": 75.0}  # chip straps of each rail, from the die's south edge


def main():
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

    print("[power]")
    for net in ("VDD", "VSS"):
        body = re.search(r"\n\s*- " + net + r" .*?;\n", special, re.S).group(0)
        straps = {}
        for width, x, y0, y1 in re.findall(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", body):
            x, y0, y1 = float(x) / units, float(y0) / units, float(y1) / units
            low, high = straps.get(x, (y0, y1))
            straps[x] = (min(low, y0), max(high, y1))
        points = []
        y = die[1] + OFFSETS[net]
        while y < die[3]:
            points += [(x, y) for x, (low, high) in sorted(straps.items()) if low <= y <= high]
            y += PITCH
        entries = ", ".join(f'["TopMetal1", {x:.2f}, {y:.2f}]' for x, y in points)
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
