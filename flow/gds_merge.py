#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_merge.py   Routed DEF and cell layouts into one GDS
# ------------------------------------------------------------------------------
# Usage: gds_merge.py DEF OUT.gds LYT TECH_LEF "CELL_LEFS" "CELL_GDS" "MACRO_LEFS"

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 8:
        sys.exit("usage: gds_merge.py DEF OUT.gds LYT TECH_LEF CELL_LEFS CELL_GDS MACRO_LEFS")
    def_file, out_file, lyt_file, tech_lef, cell_lefs, cell_gds, macro_lefs = sys.argv[1:]

    # Layer map and reader options of the kit, with absolute LEF paths
    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef] + cell_lefs.split() + macro_lefs.split()
    config.read_lef_with_def = False
    config.dbu = 0.001

    # Standard cells come from their own layouts. The macros have only an
    # abstract, so their LEF geometry stands in for them.
    cell_layouts = []
    for path in cell_gds.split():
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config.macro_layouts = cell_layouts
    config.macro_resolution_mode = 0

    merged = db.Layout()
    merged.read(def_file, options)

    # Every standard cell must have found its layout.
    names = set()
    for layout in cell_layouts:
        for cell in layout.each_cell():
            names.add(cell.name)
    placed = set()
    top = merged.top_cell()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = sorted(name for name in placed
                     if name not in names and not name.startswith(("fake", "VIA_")))
    if missing:
        sys.exit("gds_merge: no layout for " + " ".join(missing[:10]))

    # No write time in the records, so that a rebuild gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(out_file, save)
    print("gds_merge: %s, %d cell masters, top %s" % (out_file, len(placed), top.name))


if __name__ == "__main__":
    main()
