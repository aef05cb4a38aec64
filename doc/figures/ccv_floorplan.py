# Floorplan figure of the ccv level for the specification: klayout -zz -r doc/figures/ccv_floorplan.py -rd platform=DIR -rd def_file=FILE -rd outline=FILE -rd out=FILE
import os
import re
import sys

import pya

# Outline, macros and pins from the DEF, unit areas and cell density from the floorplan's report
config = pya.LEFDEFReaderConfiguration()
lef = os.path.join(platform, "lef")
config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    + [os.path.join(lef, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]
)
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    print("floorplan figure: missing LEF %s" % ", ".join(missing))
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
source = pya.Layout()
source.read(def_file, options)
top = source.cell("ccv")
if top is None:
    print("floorplan figure: no cell ccv in %s" % def_file)
    sys.exit(1)
die = pya.Region(top.shapes(source.find_layer(pya.LayerInfo(235, 0)))).bbox().to_dtype(source.dbu)

report = open(outline).read()
match = re.search(r"core ([\d.]+) x ([\d.]+) um", report)
density = re.search(r"cell density outside the macros ([\d.]+)%", report)
areas = dict((name, float(area)) for name, area in re.findall(r"^unit (\S+)\s+([\d.]+) um2", report, re.M))
if not match or not density or "vertex" not in areas:
    print("floorplan figure: %s lacks the core, the density or the vertex area" % outline)
    sys.exit(1)
margin = (die.width() - float(match.group(1))) / 2
core = die.enlarged(-margin, -margin)
fill = float(density.group(1)) / 100

macros = {"queue": [], "cull": [], "attribute": []}
for inst in top.each_inst():
    if not inst.cell.name.startswith("fake"):
        continue
    name = inst.property("name") or ""
    unit = "queue" if name.startswith("u_index_queue") else "cull" if name.startswith("g_lane") else "attribute"
    macros[unit].append(inst.dbbox())
if [len(boxes) for boxes in macros.values()] != [2, 3, 12]:
    print("floorplan figure: expected 2 queue, 3 cull-record and 12 attribute macros")
    sys.exit(1)

# Column edges as the floorplan sets them: the queue stack closes the west column, the cull
# records stand one pin room east of it, and the east column starts one pin room west of the
# outer attribute stack.
queue_left = min(box.left for box in macros["queue"])
middle_left = max(box.right for box in macros["queue"])
room = min(box.left for box in macros["cull"]) - middle_left
middle_right = min(box.left for box in macros["attribute"]) - room
north_y = core.top - areas["vertex"] / ((middle_right - middle_left) * fill)

layout = pya.Layout()
layout.dbu = 0.001
figure = layout.create_cell("floorplan")
um = 1000


def layer(name):
    return layout.layer(len(layout.layer_indexes()) + 1, 0, name)


def box(layer_index, x0, y0, x1, y1):
    figure.shapes(layer_index).insert(pya.DBox(x0, y0, x1, y1))


text_layer = layer("text")


def text(string, x, y, size=3.0, centred=True):
    item = pya.Text(string, pya.Trans(int(x * um), int(y * um)))
    item.size = int(size * um)
    item.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
    item.valign = pya.VAlign.VAlignCenter
    figure.shapes(text_layer).insert(item)


def arrow(layer_index, x0, y0, x1, y1, width=2.0, head=5.0):
    length = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5
    ux, uy = (x1 - x0) / length, (y1 - y0) / length
    nx, ny = -uy, ux
    bx, by = x1 - ux * head, y1 - uy * head
    points = [
        (x0 + nx * width / 2, y0 + ny * width / 2), (bx + nx * width / 2, by + ny * width / 2),
        (bx + nx * head / 2, by + ny * head / 2), (x1, y1), (bx - nx * head / 2, by - ny * head / 2),
        (bx - nx * width / 2, by - ny * width / 2), (x0 - nx * width / 2, y0 - ny * width / 2),
    ]
    figure.shapes(layer_index).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))


# Unit regions
die_layer = layer("die")
box(die_layer, die.left, die.bottom, die.right, die.top)
west_layer = layer("west")
box(west_layer, core.left, core.bottom, queue_left, core.top)
vertex_layer = layer("vertex")
box(vertex_layer, middle_left, north_y, middle_right, core.top)
lane_layer = layer("lane")
box(lane_layer, middle_left, core.bottom, middle_right, north_y)
east_layer = layer("east")
box(east_layer, middle_right, core.bottom, core.right, core.top)

# Macros over the regions
macro_layer = layer("macros")
for unit, boxes in macros.items():
    for item in boxes:
        box(macro_layer, item.left, item.bottom, item.right, item.top)

west_x = (core.left + queue_left) / 2
text("command input", west_x, core.top - 30)
text("tag lookup", west_x, core.top - 60)
text("miss queue", west_x, core.top - 90)
text("assembler", west_x, core.bottom + 50)
queue_box = macros["queue"]
text("index", (queue_left + middle_left) / 2, queue_box[0].center().y + 4, size=2.6)
text("queue", (queue_left + middle_left) / 2, queue_box[0].center().y - 4, size=2.6)
text("vertex input, units", (middle_left + middle_right) / 2, (north_y + core.top) / 2 + 4)
text("and write", (middle_left + middle_right) / 2, (north_y + core.top) / 2 - 4)
text("lane 0", (middle_left + middle_right) / 2 + 8, (core.bottom + north_y) / 2 + 10)
text("cull unit", (middle_left + middle_right) / 2 + 8, (core.bottom + north_y) / 2 + 2)
cull_top = max(item.top for item in macros["cull"])
text("cull records", min(item.left for item in macros["cull"]) + 12, cull_top + 4, size=2.6)
attribute_left = min(item.left for item in macros["attribute"])
text("attribute", (attribute_left + core.right) / 2, core.top - 6, size=2.6)
text("stacks, 2 x 6", (attribute_left + core.right) / 2, core.top - 11, size=2.6)
text("retire", (attribute_left + core.right) / 2, core.bottom + 6, size=2.6)

# Pins by edge and the data flow
pin_layer = layer("pins")
flow_layer = layer("flow")
edges = {"west": [], "north": [], "east": [], "south": []}
for metal in ("M4", "M5", "M6"):
    index = source.find_layer(pya.LayerInfo(metal + ".PIN"))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        pin = shape.dbbox()
        if pin.left <= die.left + 0.1:
            edges["west"].append(pin)
            box(pin_layer, die.left - 2.5, pin.bottom - 0.15, die.left, pin.top + 0.15)
        elif pin.right >= die.right - 0.1:
            edges["east"].append(pin)
            box(pin_layer, die.right, pin.bottom - 0.15, die.right + 2.5, pin.top + 0.15)
        elif pin.top >= die.top - 0.1:
            edges["north"].append(pin)
            box(pin_layer, pin.left - 0.15, die.top, pin.right + 0.15, die.top + 2.5)
        else:
            edges["south"].append(pin)
            box(pin_layer, pin.left - 0.15, die.bottom - 2.5, pin.right + 0.15, die.bottom)
if not all(edges.values()):
    print("floorplan figure: an edge has no pins")
    sys.exit(1)

west_pins = sorted(pin.center().y for pin in edges["west"])
command_y = west_pins[len(west_pins) * 3 // 4]
miss_y = west_pins[len(west_pins) // 8]
arrow(flow_layer, die.left - 30, command_y, die.left + 18, command_y)
text("commands", die.left - 18, command_y + 6, size=2.6)
arrow(flow_layer, die.left + 18, miss_y, die.left - 30, miss_y)
text("misses", die.left - 18, miss_y + 6, size=2.6)
north_x = sorted(pin.center().x for pin in edges["north"])[len(edges["north"]) // 2]
arrow(flow_layer, north_x, die.top + 28, north_x, die.top - 20)
text("vertices", north_x + 14, die.top + 18, size=2.6)
arrow(flow_layer, west_x + 14, core.bottom + 50, middle_left + 30, core.bottom + 50)
arrow(flow_layer, middle_left + 40, north_y + 14, middle_left + 40, north_y - 12)
arrow(flow_layer, middle_right - 18, core.bottom + 22, attribute_left + 2, core.bottom + 22)
east_y = sorted(pin.center().y for pin in edges["east"])[len(edges["east"]) // 2]
arrow(flow_layer, die.right - 4, east_y, die.right + 34, east_y)
text("triangles", die.right + 17, east_y + 6, size=2.6)
text("clock, reset, JTAG, scan", die.center().x, die.bottom - 8, size=2.6)
for edge, pins in edges.items():
    print("floorplan figure: %d pins on the %s edge" % (len(pins), edge))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "3")
view.set_config("text-color", "#000000")
view.set_config("inst-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


# Layers are drawn in the order given, the last on top
def show(index, fill, frame):
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#ffffff", "#404040")
show(west_layer, "#f6d7d2", "#c0392b")
show(vertex_layer, "#e6d8ee", "#8e44ad")
show(lane_layer, "#d9ecd7", "#2e7d32")
show(east_layer, "#d3e3f3", "#1f5f9f")
show(macro_layer, "#9a9a9a", "#303030")
show(pin_layer, "#303030", "#303030")
show(flow_layer, "#e67e22", "#a04000")
show(text_layer, "#000000", "#000000")

area = pya.DBox(die.left - 36, die.bottom - 14, die.right + 40, die.top + 32)
width = 900
view.save_image_with_options(out, width, int(width * area.height() / area.width()), 0, 1, 0, area, False)
print("floorplan figure: wrote %s" % out)
