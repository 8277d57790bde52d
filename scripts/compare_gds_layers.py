#!/usr/bin/env python3
"""Layers of two GDS files that differ, as the masks made from them would.

usage: compare_gds_layers.py BEFORE.gds AFTER.gds [--map MAP] [--top TOP]

The top cells' own shapes are compared layer by layer by XOR, and their instances by cell,
place and orientation, each cell below the top by its content. Only inside the boxes of what
differs there are both files flattened and merged, layer by layer, and compared by XOR, so that a
via whose enclosure falls inside a pin of the same layer leaves that layer's mask unchanged.
Layer names come from the kit's stream map.
The exit status is 0 when both files were read and compared, whatever differs, and 1 otherwise.
"""
import argparse
import hashlib
import os
import sys
from collections import Counter

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#") or fields[0] == "NAME":
                continue
            name, kinds, number, datatype = fields
            if number.isdigit() and datatype.isdigit():
                # Datatype 0 is the drawn layer, which the mask is made from.
                label = name if datatype == "0" else f"{name} {kinds.split(',')[0].lower()}"
                names.setdefault((int(number), int(datatype)), label)
    return names


def fail(text):
    print(f"compare_gds_layers: {text}", file=sys.stderr)
    sys.exit(1)


class Gds:
    def __init__(self, path, top):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if top:
            self.top = self.layout.cell(top)
            if self.top is None:
                fail(f"{path} has no cell {top}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                fail(f"{path} has {len(tops)} top cells")
            self.top = tops[0]
        self.keys = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.keys[(info.layer, info.datatype)] = index
        self.digests = {}

    def digest(self, cell):
        """A hash of a cell's shapes and instances, with its children's hashes in place of names."""
        if cell.cell_index() in self.digests:
            return self.digests[cell.cell_index()]
        hasher = hashlib.sha256()
        for key in sorted(self.keys):
            shapes = sorted(str(shape) for shape in cell.shapes(self.keys[key]).each())
            if shapes:
                hasher.update(repr((key, shapes)).encode())
        for text in sorted(self.instance_texts(cell)):
            hasher.update(text.encode())
        value = hasher.hexdigest()
        self.digests[cell.cell_index()] = value
        return value

    def instance_texts(self, cell):
        texts = []
        for instance in cell.each_inst():
            child = self.layout.cell(instance.cell_index)
            texts.append(f"{child.name} {self.digest(child)} {instance.cplx_trans} {instance.is_regular_array()} "
                         f"{instance.a} {instance.b} {instance.na} {instance.nb}")
        return texts



def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    default_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser.add_argument("--map", default=default_map, help="the kit's stream layer map")
    parser.add_argument("--top", help="top cell name (default: the only top cell)")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.map):
        fail(f"no layer map {arguments.map}")
    names = layer_names(arguments.map)
    if not names:
        fail(f"no layer read from {arguments.map}")
    before = Gds(arguments.before, arguments.top)
    after = Gds(arguments.after, arguments.top)
    if before.layout.dbu != after.layout.dbu:
        fail("the files have different database units")
    dbu = before.layout.dbu

    # Instances of the top cell that only one file has, and the boxes they cover
    area = db.Region()
    counts = []
    for this, other in ((before, after), (after, before)):
        only = Counter(this.instance_texts(this.top)) - Counter(other.instance_texts(other.top))
        counts.append(sum(only.values()))
        for instance in this.top.each_inst():
            child = this.layout.cell(instance.cell_index)
            text = (f"{child.name} {this.digest(child)} {instance.cplx_trans} {instance.is_regular_array()} "
                    f"{instance.a} {instance.b} {instance.na} {instance.nb}")
            if only[text] > 0:
                area.insert(instance.bbox())
    # and the top's own shapes that differ
    keys = sorted(set(before.keys) | set(after.keys))
    for key in keys:
        regions = []
        for gds in (before, after):
            region = db.Region()
            if key in gds.keys:
                region = db.Region(gds.top.shapes(gds.keys[key]))
            regions.append(region)
        for polygon in (regions[0] ^ regions[1]).each():
            area.insert(polygon.bbox())
    area.merge()

    print(f"instances of the top cell only in {arguments.before}: {counts[0]}, only in {arguments.after}: {counts[1]}")
    print(f"boxes compared flat: {area.count()}, {area.area() * dbu * dbu:.1f} um2")
    print(f"{'layer':<28} {'GDS':>8} {'differs':>8} {'area (um2)':>12}  box of the difference (um)")
    changed = []
    for key in keys:
        regions = []
        for gds in (before, after):
            region = db.Region()
            if key in gds.keys and not area.is_empty():
                shapes = db.RecursiveShapeIterator(gds.layout, gds.top, gds.keys[key], area)
                region = db.Region(shapes) & area
            regions.append(region)
        difference = regions[0] ^ regions[1]
        label = names.get(key, "(no name in the map)")
        if difference.is_empty():
            print(f"{label:<28} {key[0]:>4}/{key[1]:<3} {'no':>8} {0:>12.3f}")
            continue
        changed.append(label)
        bbox = difference.bbox()
        print(f"{label:<28} {key[0]:>4}/{key[1]:<3} {'yes':>8} {difference.area() * dbu * dbu:>12.3f}  "
              f"({bbox.left * dbu:.2f}, {bbox.bottom * dbu:.2f}) to ({bbox.right * dbu:.2f}, {bbox.top * dbu:.2f})")
    print(f"layers that differ: {len(changed)} of {len(keys)}: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
