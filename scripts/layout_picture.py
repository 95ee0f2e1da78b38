# ===========================================================================
# layout_picture.py : PNG of a layout and its clock trunks
# ===========================================================================

# Run with the Python that has the klayout module:
#   $PYTHON_EXE scripts/layout_picture.py LAYOUT.def OUT.png [WIDTH_PX]

import glob
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file = sys.argv[1]
png_file = sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# ---------------------------------------------------------------------------
# Read the placed DEF with its LEF views
# ---------------------------------------------------------------------------

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
sram_lefs = sorted(glob.glob(os.path.join(
    os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
    "sky130_sram_*kbyte_1rw1r_*.lef")))

options = kdb.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
                    os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sram_lefs
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE"
lefdef.produce_obstructions = False
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = True
lefdef.net_property_name = "NET"

placed = kdb.Layout()
placed.read(def_file, options)
top = placed.top_cell()

with open(def_file) as handle:
    text = handle.read(200000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# Clock trunk nets carry the trunk routing rule
trunk_nets = set()
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s+- (\S+) .*NONDEFAULTRULE clock_trunk", line)
        if match:
            trunk_nets.add(match.group(1))

# ---------------------------------------------------------------------------
# Picture layers: die, cells, macros, blockages, pins
# ---------------------------------------------------------------------------

picture = kdb.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("shp")
die_layer = picture.layer(1, 0)
cell_layer = picture.layer(2, 0)
macro_layer = picture.layer(3, 0)
blockage_layer = picture.layer(4, 0)
pin_layer = picture.layer(5, 0)
wire_layer = picture.layer(6, 0)

cell.shapes(die_layer).insert(kdb.Box(*die))
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("sky130_sram"):
        cell.shapes(macro_layer).insert(box)
    elif not re.search(r"tapvpwrvgnd|fill|decap", name):
        cell.shapes(cell_layer).insert(box)

for index in placed.layer_indexes():
    info = placed.get_info(index)
    if info.name == "BLOCKAGE":
        cell.shapes(blockage_layer).insert(top.shapes(index))
    elif re.fullmatch(r"met[34]", info.name) and trunk_nets:
        # Only the clock trunks of a routed DEF, since the signal wires
        # would cover the whole picture
        for shape in top.shapes(index).each():
            if shape.properties().get("NET") in trunk_nets:
                cell.shapes(wire_layer).insert(shape)
    elif info.name.endswith(".PIN") and not info.name.startswith("met5"):
        for shape in top.shapes(index).each():
            # Pins are a fraction of a pixel: draw them 12 um long
            cell.shapes(pin_layer).insert(shape.bbox().enlarged(int(6 * units), int(6 * units)))

# ---------------------------------------------------------------------------
# Render
# ---------------------------------------------------------------------------

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()

for source, fill, frame, pattern in (
        ("1/0", 0xffffff, 0x404040, 1),
        ("4/0", 0xd0d0ff, 0x8080c0, 5),
        ("2/0", 0x3070c0, 0x3070c0, 0),
        ("6/0", 0xc02020, 0xc02020, 0),
        ("3/0", 0xc8a060, 0x805020, 0),
        ("5/0", 0xd02020, 0xd02020, 0)):
    layer = klay.LayerPropertiesNode()
    layer.source = source
    layer.fill_color = fill
    layer.frame_color = frame
    layer.dither_pattern = pattern
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
height_px = int(round(width_px * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png_file, width_px, height_px)
