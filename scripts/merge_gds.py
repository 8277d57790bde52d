#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts in place of their abstracts."""

import os
import sys

import klayout.db as db

SRAMS = [
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_4096x16_c3_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def main():
    def_file, gds_file = sys.argv[1:3]
    with open(def_file) as text:
        placed = text.read()
    srams = [sram for sram in SRAMS if f" {sram} " in placed]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    # Same views as the layout stages: the platform's, or the kit's where the platform has none
    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    for sram in srams:
        lef = os.path.join(platform, "lef", sram + ".lef")
        lefs.append(lef if os.path.exists(lef) else os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"))

    # Cell layouts: the SRAMs come from the PDK itself
    sources = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    sources += [os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds") for sram in srams]
    cell_layouts = []
    for path in sources:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.read_lef_with_def = False
    config.dbu = 0.001
    # Macros are taken from the cell layouts only, never drawn from their LEF
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    top = db.Layout()
    top.read(def_file, options)

    # Every instantiated cell must have come with a layout
    empty = [cell.name for cell in top.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
    empty = [name for name in empty if "BITKIT" not in name]
    if empty:
        sys.exit("cells without a layout: " + ", ".join(sorted(empty)[:10]))

    top.write(gds_file)
    print(f"wrote {gds_file}: {top.cells()} cells, top {top.top_cell().name}")


if __name__ == "__main__":
    main()
