#!/usr/bin/env python3
"""Read the hand-off GDS back and hold its outline and pin labels against the abstract."""

import os
import re
import sys

import klayout.db as db


def lef_block(path):
    """Outline and pin shapes of the abstract, in microns."""
    text = open(path).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups())
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        shapes = pins.setdefault(name, [])
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n?)+)", body):
            for rect in re.findall(r"RECT ([^;]+);", rects):
                shapes.append((layer, tuple(map(float, rect.split()))))
    return width, height, pins


def label_layers():
    """GDS layer and datatype of each metal's pin labels, from the platform's map."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and words[0] == "NAME" and words[1].endswith("/PIN"):
            layers[(int(words[2]), int(words[3]))] = words[1][:-4]
    return layers


def main():
    gds_file, lef_file = sys.argv[1:3]
    width, height, pins = lef_block(lef_file)

    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["berbera_rsw"]:
        sys.exit(f"FAIL: top cells {tops}, not berbera_rsw alone")
    top = layout.top_cell()
    box = top.dbbox()
    print(f"top cell berbera_rsw, {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")
    if (box.left, box.bottom) != (0, 0) or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        sys.exit(f"FAIL: the extent differs from the abstract's outline {width} x {height} um")

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
    empty = [name for name in empty if "BITKIT" not in name]
    if empty:
        sys.exit("FAIL: cells without a layout: " + ", ".join(sorted(empty)[:10]))

    labelled = set()
    for (number, datatype), metal in label_layers().items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            name = shape.text_string
            point = shape.text_dpos
            inside = any(layer == metal and x0 <= point.x <= x1 and y0 <= point.y <= y1
                         for layer, (x0, y0, x1, y1) in pins.get(name, []))
            if not inside:
                sys.exit(f"FAIL: label {name} on {metal} at {point} lies on no pin of that name in the abstract")
            labelled.add(name)
    unlabelled = sorted(set(pins) - labelled)
    if unlabelled:
        sys.exit(f"FAIL: {len(unlabelled)} pins of the abstract have no label, first {unlabelled[0]}")
    print(f"labels: every one of the abstract's {len(pins)} pins, each on its own shape")


if __name__ == "__main__":
    main()
