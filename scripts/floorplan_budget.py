#!/usr/bin/env python3
"""Floorplan budget of a synthesized netlist: core, die, unit areas and port columns."""
import argparse
import collections
import math
import re
import sys

FLOP_TWINS = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
              "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                master = fields[1]
            elif master and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[master] = (float(fields[1]), float(fields[3]))
                master = None
    return sizes


def read_netlist(path):
    text = open(path).read()
    cells = []
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        nets = [net.strip() for net in re.findall(r"\.\w+\(([^()]*)\)", body)]
        cells.append((master, name.lstrip("\\"), [net for net in nets if net and not net.startswith("1'")]))
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


# UNITS
# Registers carry their RTL names, so they name the unit. Each port's column holds its
# transmitter, its slice's input register and its crossbar output.
COLUMN_RULES = [
    (re.compile(r"^g_port\[(\d)\]\.u_tx\."), lambda m: int(m.group(1)) + 1),
    (re.compile(r"^u_switch\.u_slice\[(\d)\]\.input_"), lambda m: int(m.group(1))),
    (re.compile(r"^u_switch\.u_crossbar\.g_output\[(\d)\]\."), lambda m: int(m.group(1)) + 1),
]
COLUMN_LABELS = {rule.pattern: label for (rule, _), label in
                 zip(COLUMN_RULES, ("transmitter", "slice input register", "crossbar output"))}
UNIT_RULES = [
    (re.compile(r"^u_switch\.u_slice\[(\d)\]\."), lambda m: f"slice {m.group(1)}"),
    (re.compile(r"^u_switch\.u_route\."), lambda m: "route unit"),
    (re.compile(r"^u_switch\.u_scheduler\."), lambda m: "scheduler"),
    (re.compile(r"^u_switch\.u_crossbar\."), lambda m: "crossbar, shared"),
    (re.compile(r"^u_regs\."), lambda m: "registers"),
    (re.compile(r"^u_axi\."), lambda m: "AXI slave"),
]


def unit_of_name(name):
    for rule, port in COLUMN_RULES:
        match = rule.match(name)
        if match:
            return f"column {port(match)}"
    for rule, unit in UNIT_RULES:
        match = rule.match(name)
        if match:
            return unit(match)
    return None


def assign_units(cells, rounds, net_pins):
    unit = {}
    for index, (master, name, _) in enumerate(cells):
        if not name.startswith("_"):
            owner = unit_of_name(name)
            unit[index] = owner if owner else "other"
    pins = collections.defaultdict(list)
    for index, (_, _, nets) in enumerate(cells):
        for net in dict.fromkeys(nets):
            pins[net].append(index)
    # A gate joins the unit that owns most of its neighbours on small nets.
    for _ in range(rounds):
        joined = {}
        for index, (master, name, nets) in enumerate(cells):
            if index in unit:
                continue
            votes = collections.Counter()
            for net in dict.fromkeys(nets):
                if len(pins[net]) > net_pins:
                    continue
                for other in pins[net]:
                    if other != index and other in unit:
                        votes[unit[other]] += 1
            if votes:
                joined[index] = votes.most_common(1)[0][0]
        if not joined:
            break
        unit.update(joined)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.65)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--spare-area", type=float, default=0.0)
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--row", type=float, default=3.78)
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--die-range", type=float, nargs=2, default=(1975000, 2035000))
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--net-pins", type=int, default=8)
    parser.add_argument("--south-band", type=float, default=330.0)
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--pin-channel", type=float, default=50.0)
    parser.add_argument("--row-gap", type=float, default=20.0)
    parser.add_argument("--table-channel", type=float, default=40.0)
    parser.add_argument("--table-offset", type=float, default=75.0)
    parser.add_argument("--buffer", default="RM_IHPSG13_1P_1024x16_c2_bm_bist")
    parser.add_argument("--column-density", type=float, default=0.47)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells = read_netlist(args.netlist)

    def area(master):
        master = FLOP_TWINS.get(master, master)
        if master not in sizes:
            sys.exit(f"no LEF size for {master}")
        width, height = sizes[master]
        return width * height

    cell_area = sum(area(m) for m, _, _ in cells if not m.startswith("RM_"))
    macro_area = sum(area(m) for m, _, _ in cells if m.startswith("RM_"))
    total = cell_area + macro_area + args.spare_area
    core_area = total / args.utilization
    core_width = round(math.sqrt(core_area * args.aspect) / args.site) * args.site
    core_height = round(core_width / args.aspect / args.row) * args.row
    margin_x = round(args.margin / args.site) * args.site
    margin_y = round(args.margin / args.row) * args.row
    die_width = core_width + 2 * margin_x
    die_height = core_height + 2 * margin_y
    die_area = die_width * die_height
    print("OUTLINE")
    print(f"standard cells with scan twins {cell_area:12.0f} um2 in {sum(1 for m, _, _ in cells if not m.startswith('RM_'))} cells")
    print(f"spare cells                    {args.spare_area:12.0f} um2")
    print(f"macros                         {macro_area:12.0f} um2")
    print(f"core at {100 * args.utilization:.0f}%                    {core_width:.2f} x {core_height:.2f} um = {core_width * core_height:.0f} um2"
          f" ({100 * total / (core_width * core_height):.2f}% taken)")
    print(f"die with margins {margin_x:.2f} and {margin_y:.2f} um   {die_width:.2f} x {die_height:.2f} um = {die_area:.0f} um2")
    low, high = args.die_range
    verdict = "within" if low <= die_area <= high else "OUTSIDE"
    print(f"die area {verdict} {low:.0f} to {high:.0f} um2")

    unit = assign_units(cells, args.rounds, args.net_pins)
    areas = collections.Counter()
    counts = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if master.startswith("RM_"):
            continue
        owner = unit.get(index, "unassigned")
        areas[owner] += area(master)
        counts[owner] += 1
    print()
    print("UNITS")
    print(f"{'unit':20} {'cells':>6} {'area um2':>10}")
    for owner in sorted(areas, key=lambda u: (not u.startswith("column"), u)):
        print(f"{owner:20} {counts[owner]:6d} {areas[owner]:10.0f}")

    column_width = core_width / 8
    members = collections.defaultdict(collections.Counter)
    for index, (master, name, _) in enumerate(cells):
        owner = unit.get(index, "")
        if not owner.startswith("column") or name.startswith("_"):
            continue
        for rule, _ in COLUMN_RULES:
            match = rule.match(name)
            if match:
                members[owner][COLUMN_LABELS[rule.pattern]] += area(master)
    print()
    print("COLUMN CONTENTS (named instances, um2; gates joined by their nets are in the column's total above)")
    for owner in sorted(members):
        print(f"{owner:10} " + ", ".join(f"{group} {value:.0f}" for group, value in sorted(members[owner].items())))
    columns = [areas[f"column {port}"] for port in range(1, 9)]
    print()
    print(f"PORT COLUMNS ({column_width:.1f} um wide)")
    densities = (0.45, 0.47, 0.50, 0.55, 0.60)
    print(f"{'column':8} {'area um2':>9} " + " ".join(f"{int(100 * d):>4}%" for d in densities))
    for port, column_area in enumerate(columns, 1):
        heights = " ".join(f"{column_area / column_width / d:5.0f}" for d in densities)
        print(f"{port:<8} {column_area:9.0f} {heights}")
    worst = max(columns)
    print(f"largest column {worst:.0f} um2: south band height in um at each density above")

    # STACK
    # Heights from the south edge of the core to the north edge, and widths across it.
    buffer_w, buffer_h = sizes[args.buffer]
    route_w, route_h = sizes["RM_IHPSG13_1P_256x16_c2_bm_bist"]
    slots_w, slots_h = sizes["RM_IHPSG13_1P_64x64_c2_bm_bist"]
    halo, band = args.halo, args.south_band
    slices = sum(areas[f"slice {port}"] for port in range(1, 9))
    north = sum(areas[unit] for unit in ("route unit", "scheduler", "registers", "AXI slave", "crossbar, shared"))
    print()
    print(f"STACK (south band {band:.0f} um, halo {halo:.0f} um)")
    print(f"largest column at this band: {100 * worst / column_width / band:.1f}% density")
    release = band + 2 * halo + 2 * buffer_h + args.pin_channel + route_h + halo
    print(f"release 1.0's stack: band + two buffer rows with pin channel + north tables = {release:.1f} um"
          f" against {core_height:.2f} um")

    # Upright buffers in four strips spread evenly, tables north
    strip_height = 2 * buffer_h + args.pin_channel + 4 * halo
    channels = (core_width - 4 * buffer_w) / 5
    clear = channels - 2 * halo
    band_needed = worst / column_width / args.column_density
    tables_h = max(route_h, slots_h) + halo
    north_band = core_height - band - strip_height - tables_h
    strip_logic = clear * (2 * buffer_h + args.pin_channel + 2 * halo) * 5
    print()
    print("upright buffers in four strips, tables north")
    print(f"  strip of two buffers with the pin channel and four halos {strip_height:.1f} um")
    print(f"  south band needed by the largest column at {100 * args.column_density:.0f}%: {band_needed:.1f} um")
    print(f"  stack: band {band:.1f} + strips {strip_height:.1f} + tables {tables_h:.1f} ="
          f" {band + strip_height + tables_h:.1f} um of {core_height:.2f} um")
    print(f"  logic band under the tables {north_band:.1f} um, {north_band * core_width:.0f} um2 for {north:.0f} um2"
          f" of route unit, scheduler, registers and AXI ({100 * north / max(north_band * core_width, 1):.0f}%)")
    print(f"  five strip channels of {channels:.1f} um, {clear:.1f} um clear of halos, {strip_logic:.0f} um2"
          f" beside the buffers for {slices:.0f} um2 of slice logic ({100 * slices / strip_logic:.0f}%)")
    print(f"  strip x from the core's west edge: " + ", ".join(
        f"{channels + pair * (buffer_w + channels):.1f}" for pair in range(4)))

    # Turned buffers: two rows of four, tables north
    rows = 2 * buffer_w + args.row_gap + 2 * halo
    north_band = core_height - band - halo - rows - route_h - halo
    channels = (core_width - 4 * buffer_h) / 5
    usable = (channels - 2 * halo) * (2 * buffer_w + args.row_gap) * 5
    print()
    print("turned buffers, tables north")
    print(f"  two rows of turned buffers {rows:.1f} um, logic band under the tables {north_band:.1f} um"
          f" ({north_band * core_width:.0f} um2 for {north:.0f} um2 of route unit, scheduler, registers and AXI)")
    print(f"  five strip channels of {channels:.1f} um, {usable:.0f} um2 clear of halos beside the buffers"
          f" for {slices:.0f} um2 of slice logic ({100 * slices / usable:.0f}%)")

    # Tables at the side: turned, east edge, buffers upright
    side = slots_h + args.table_channel + route_h + args.table_offset + halo
    strips = core_width - side
    channels = (strips - 4 * buffer_w) / 5
    strip_height = 2 * buffer_h + args.pin_channel
    usable = (channels - 2 * halo) * strip_height * 5
    top = core_height - band - halo - strip_height - halo
    print()
    print("tables at the east side, buffers upright")
    print(f"  slot table stands {slots_w:.1f} um from the north edge, leaving the south band at most"
          f" {core_height - slots_w - halo:.1f} um ({100 * worst / column_width / (core_height - slots_w - halo):.1f}% in the largest column)")
    print(f"  tables and their channel take {side:.1f} um of width, strips {strips:.1f} um")
    print(f"  five strip channels of {channels:.1f} um, {usable:.0f} um2 clear of halos beside the buffers"
          f" for {slices:.0f} um2 of slice logic ({100 * slices / usable:.0f}%)")
    print(f"  {top:.1f} um of rows above the strips, {top * strips:.0f} um2, and the tables' side for"
          f" {north:.0f} um2 of route unit, scheduler, registers and AXI")

    print()
    print("SOUTH-EDGE PINS")
    text = open(args.netlist).read()
    for port in range(1, 9):
        bits = 0
        for width, name in re.findall(rf"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?((?:rx|link|ds){port}_\w+);", text, re.M):
            bits += int(width) + 1 if width else 1
        if port == 1:
            pitch = 0.8 * column_width / (bits - 1)
            print(f"{bits} pins a port, {8 * bits} on the south edge, {pitch:.2f} um apart over 80% of each column")
    return 0


if __name__ == "__main__":
    sys.exit(main())
