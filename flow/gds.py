#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the ASAP7 cells' own layout.

usage: gds.py DEF GDS
"""
import glob
import os
import sys

import klayout.db as db

# The kit ships no layout for its SRAM macros. Their cells stay empty in the GDS, placed under their
# own names, so that the SRAMs' layout can be put in at the chip level.
EMPTY_ALLOWED = ("fakeram", "fakeregfile")

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    def_file, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tags = [VT_TAGS[vt] for vt in os.environ.get("FLOW_VT", "LVT").split()]

    # The technology file names its LEF relative to the DEF's folder, so every LEF is given here
    # with its full path.
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefdef.lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
    lefdef.lef_files += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
    lefdef.produce_regions = False
    lefdef.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # cells from their own layout
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for tag in tags:
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    missing = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    for name in empty:
        print(f"empty cell, no layout in the kit: {name}")

    # only the top and what it places
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top.name).copy_tree(top)
    result.write(gds_file)
    print(f"wrote {gds_file}: {len(used)} cells under {top.name}, {len(empty)} empty")


if __name__ == "__main__":
    main()
