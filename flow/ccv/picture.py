# Layout picture of the routed ccv level: klayout -zz -r flow/ccv/picture.py -rd design=NAME -rd platform=DIR -rd def_file=FILE -rd out=FILE
import os
import re
import sys

import pya

# Abstracts only: each cell is its LEF outline. Routing and the supply grid are not read, because
# at this scale the wires cover the macros and the cells.
config = pya.LEFDEFReaderConfiguration()
lef = os.path.join(platform, "lef")
config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    + [os.path.join(lef, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]
)
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    print("picture: missing LEF %s" % ", ".join(missing))
    sys.exit(1)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.instance_property_name = "name"
config.pin_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_labels = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print("picture: no cell %s in %s" % (design, def_file))
    sys.exit(1)
um = 1.0 / layout.dbu
outline = layout.find_layer(pya.LayerInfo(235, 0))
die = pya.Region(top.shapes(outline)).bbox().to_dtype(layout.dbu)

# Standard cells as one merged area, without fill and taps, which draws far faster than 100,000
# instances and compresses to a small picture
cells_iterator = top.begin_shapes_rec(outline)
cells_iterator.min_depth = 1
cells_iterator.unselect_cells("FILLER*")
cells_iterator.unselect_cells("TAPCELL*")
cells_iterator.unselect_cells("fake*")
cells = pya.Region(cells_iterator).merged()
cell_layer = layout.layer(300, 0, "cells")
top.shapes(cell_layer).insert(cells)
die_layer = layout.layer(309, 0, "die")
top.shapes(die_layer).insert(die)

# Units of the macros, by instance name
units = [
    ("queue", re.compile(r"^u_index_queue\.g_sram\[(\d+)\]\."), "queue %s", "#e3a33b", "index queue"),
    ("cull", re.compile(r"^g_lane\[(\d+)\]\.u_lane\.corner\[(\d+)\]\."), "l%s c%s", "#5fa35b",
     "cull records (lane, corner)"),
    ("attribute", re.compile(r"^g_corner\[(\d+)\]\.g_word\[(\d+)\]\."), "c%s w%s", "#4f86c6",
     "attribute stacks (corner, word)"),
]
macro_layers = {unit: layout.layer(301 + index, 0, unit) for index, (unit, _, _, _, _) in enumerate(units)}
label_layer = layout.layer(310, 0, "labels")
text_size = 1.8


def label(string, x, y):
    text = pya.Text(string, pya.Trans(int(x * um), int(y * um)))
    text.size = int(text_size * um)
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)


macros = {unit: 0 for unit, _, _, _, _ in units}
for inst in top.each_inst():
    if not inst.cell.name.startswith("fake"):
        continue
    name = inst.property("name") or ""
    for unit, pattern, string, _, _ in units:
        match = pattern.match(name)
        if match:
            break
    else:
        print("picture: macro %s belongs to no unit" % name)
        sys.exit(1)
    box = inst.dbbox()
    top.shapes(macro_layers[unit]).insert(box)
    label(string % match.groups(), box.center().x, box.center().y)
    macros[unit] += 1

for unit, count in macros.items():
    print("picture: %d %s macros" % (count, unit))
if not all(macros.values()):
    print("picture: a unit has no macro")
    sys.exit(1)

# Spare-cell clusters, each as the box around its cells with a margin of 1 um, so that it shows
# at this scale
spare_layer = layout.layer(330, 0, "spares")
clusters = {}
for inst in top.each_inst():
    name = inst.property("name") or ""
    match = re.match(r"^spare_(c\d+)_", name)
    if match:
        box = inst.dbbox()
        clusters[match.group(1)] = clusters[match.group(1)] + box if match.group(1) in clusters else box
for box in clusters.values():
    top.shapes(spare_layer).insert(box.enlarged(1.0, 1.0))
print("picture: %d spare-cell clusters" % len(clusters))
if not clusters:
    print("picture: no spare cells")
    sys.exit(1)

# Pins by interface, each drawn as a mark 1.5 um deep into the die so that it shows at this scale
interfaces = [
    ("commands and misses, west", ("cmd_", "miss_"), "#c0392b"),
    ("vertex return, north", ("vtx_",), "#8e44ad"),
    ("triangles, east", ("tri_",), "#16a085"),
    ("clock, reset, JTAG and scan, south", ("",), "#d35400"),
]
pin_layers = [layout.layer(320 + index, 0, "pins%d" % index) for index in range(len(interfaces))]
pins = 0
for metal in ("M4", "M5", "M6"):
    index = layout.find_layer(pya.LayerInfo(metal + ".PIN"))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        name = shape.property("name") or ""
        box = shape.dbbox()
        if box.width() > box.height():
            mark = pya.DBox(min(box.left, die.right - 1.5), box.bottom - 0.15,
                            max(box.right, die.left + 1.5), box.top + 0.15)
        else:
            mark = pya.DBox(box.left - 0.15, min(box.bottom, die.top - 1.5),
                            box.right + 0.15, max(box.top, die.bottom + 1.5))
        for interface, (_, prefixes, _) in enumerate(interfaces):
            if name.startswith(prefixes):
                top.shapes(pin_layers[interface]).insert(mark)
                pins += 1
                break
print("picture: %d pins" % pins)
if pins == 0:
    print("picture: no pins")
    sys.exit(1)

# Legend under the die
legend_y = die.bottom - 5.0
columns = [
    [(macro_layers[unit], title) for unit, _, _, _, title in units] + [(spare_layer, "spare-cell clusters")],
    [(layer, title) for layer, (title, _, _) in zip(pin_layers, interfaces)],
]
entries = [(column, row, layer, title) for column, items in enumerate(columns) for row, (layer, title) in enumerate(items)]
for column, row, layer, title in entries:
    y = legend_y - row * 3.5
    x = die.left + 2 + column * die.width() / 2
    top.shapes(layer).insert(pya.DBox(x, y - 1.0, x + 2.0, y + 1.0))
    text = pya.Text(title, pya.Trans(int((x + 3.0) * um), int(y * um)))
    text.size = int(text_size * um)
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


# Layers are drawn in the order given, the last on top
def show(index, fill, frame=None, width=0):
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#ffffff", frame="#606060", width=1)
show(cell_layer, "#c4c4c4")
for unit, _, _, colour, _ in units:
    show(macro_layers[unit], colour, frame="#202020", width=1)
show(spare_layer, "#e0218a", frame="#202020", width=1)
for layer, (_, _, colour) in zip(pin_layers, interfaces):
    show(layer, colour)
show(label_layer, "#000000")

picture = pya.DBox(die.left - 3, legend_y - 3.5 * max(len(items) for items in columns), die.right + 3, die.top + 3)
width = 1000
height = int(width * picture.height() / picture.width())
view.save_image_with_options(out, width, height, 0, 1, 0, picture, False)
print("picture: wrote %s, %d x %d pixels" % (out, width, height))
