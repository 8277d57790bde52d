#!/usr/bin/env python3
"""Compare the port registers' mean clock arrival of two layouts, mode by mode and corner by corner.

Each folder holds clock_figures_MODE_CORNER.log from scripts/clock_figures.tcl, run alone on one
layout. A log without its line of port-register means, or a tree missing from it, fails.
"""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
TREES = ("clk_sys", "clk_tx", "clk_cfg")
LINE = re.compile(r"^(\w+) (\w+) port registers mean arrival: (.*)$")
ENTRY = re.compile(r"^(\w+) (\d+) (-?[0-9.]+)$")


def read_means(folder, mode, corner):
    path = Path(folder) / f"clock_figures_{mode}_{corner}.log"
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    found = None
    for line in path.read_text().splitlines():
        match = LINE.match(line.strip())
        if match and match.group(1) == mode and match.group(2) == corner:
            found = match.group(3)
    if found is None:
        raise ValueError(f"{path}: no port-register means for {mode} {corner}")
    means = {}
    for part in found.split(", "):
        entry = ENTRY.match(part.strip())
        if not entry:
            raise ValueError(f"{path}: unparsed entry '{part}'")
        tree, count, mean = entry.group(1), int(entry.group(2)), float(entry.group(3))
        if count == 0:
            raise ValueError(f"{path}: no port registers on {tree}")
        means[tree] = (count, mean)
    for tree in TREES:
        if tree not in means:
            raise ValueError(f"{path}: {tree} missing")
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("layout")
    parser.add_argument("--slow", type=float, required=True, help="limit at the slow corner, ns")
    parser.add_argument("--fast", type=float, required=True, help="limit at the fast corner, ns")
    args = parser.parse_args()
    limits = {"slow": args.slow, "fast": args.fast}

    misses = 0
    print(f"{'mode':8} {'corner':6} {'tree':8} {'registers':>9} {'reference':>10} {'layout':>8} {'change':>8} {'limit':>6}")
    for mode in MODES:
        for corner in CORNERS:
            try:
                reference = read_means(args.reference, mode, corner)
                layout = read_means(args.layout, mode, corner)
            except ValueError as error:
                print(f"FAIL {error}")
                misses += 1
                continue
            for tree in TREES:
                count, mean = layout[tree]
                reference_count, reference_mean = reference[tree]
                change = mean - reference_mean
                verdict = "" if abs(change) <= limits[corner] else "  MISS"
                if verdict:
                    misses += 1
                if count != reference_count:
                    verdict += f"  ({reference_count} registers in the reference)"
                print(f"{mode:8} {corner:6} {tree:8} {count:9d} {reference_mean:10.3f} {mean:8.3f} "
                      f"{change:+8.3f} {limits[corner]:6.2f}{verdict}")
    if misses:
        print(f"port arrivals: {misses} misses")
        return 1
    print("port arrivals: every mean within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
