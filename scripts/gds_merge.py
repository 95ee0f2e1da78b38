#!/usr/bin/env python3
# ===========================================================================
# gds_merge.py : routed DEF to GDS with cell and macro layouts
# ===========================================================================
"""Stream the routed DEF to GDS through KLayout, put the layouts of the
standard cells and macros in place of their LEF abstracts, and copy the top
cell's pin shapes to the drawing datatype."""

import argparse
import os
import sys

import klayout.db as db

# Routing layers of sky130 (li1, met1 to met5): pins on datatype 16 are also
# drawn on 20, or the sign-off decks see the wires stop short of them.
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="LEF files, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of the cells and macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the DEF with absolute LEF paths, since the technology's own paths
    # count from the DEF's folder.
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Empty the abstracts and read the real layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    used = set(top.called_cells())
    missing = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if missing:
        sys.exit("gds_merge: no layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))

    for other in list(layout.top_cells()):
        if other.cell_index() != top.cell_index():
            layout.prune_cell(other.cell_index(), -1)

    copied = 0
    for number in METAL_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(source)
        copied += shapes.size()
        top.shapes(target).insert(shapes)

    layout.write(arguments.out)
    print("gds_merge: %s, top %s, %d cells, %d pin shapes copied to datatype %d"
          % (arguments.out, top.name, len(used) + 1, copied, DRAWING_DATATYPE))


if __name__ == "__main__":
    main()
