# Picture of release 1.1's ECO cells among the 1.0 cells around them:
# klayout -zz -r flow/ccv/eco1_picture.py -rd design=NAME -rd platform=DIR -rd def_file=FILE -rd out=FILE
import os
import re
import sys

import pya

config = pya.LEFDEFReaderConfiguration()
lef = os.path.join(platform, "lef")
config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    + [os.path.join(lef, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]
)
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    print("eco1_picture: missing LEF %s" % ", ".join(missing))
    sys.exit(1)
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.instance_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_labels = False
config.produce_pins = False
options = pya.LoadLayoutOptions()
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print("eco1_picture: no cell %s in %s" % (design, def_file))
    sys.exit(1)
um = 1.0 / layout.dbu
outline = layout.find_layer(pya.LayerInfo(235, 0))

# The ECO's cells by name: its gates and hold buffers, and the four new registers
groups = [
    ("registers", re.compile(r"(u_cull_mode_delay\.stage\[\d\]\.value\[6\]|u_cull\.discard)\$"), "#c0392b",
     "new registers (cull-mode copies)"),
    ("hold", re.compile(r"^eco1_hold_"), "#e67e22", "hold buffers"),
    ("gates", re.compile(r"^eco1_"), "#2471a3", "new gates (discard term, IDCODE capture)"),
]
layers = {name: layout.layer(400 + index, 0, name) for index, (name, _, _, _) in enumerate(groups)}
old_layer = layout.layer(410, 0, "old")
label_layer = layout.layer(411, 0, "labels")
found = {name: [] for name, _, _, _ in groups}
for inst in top.each_inst():
    name = (inst.property("name") or "").replace("\\", "")
    cell = inst.cell.name
    if cell.startswith(("FILLER", "TAPCELL", "fake")):
        continue
    box = pya.Region(inst.cell.begin_shapes_rec(outline)).bbox().transformed(inst.trans)
    for group, pattern, _, _ in groups:
        if pattern.search(name):
            found[group].append(box)
            top.shapes(layers[group]).insert(box)
            break
    else:
        top.shapes(old_layer).insert(box)

for group, boxes in found.items():
    print("eco1_picture: %d cells in %s" % (len(boxes), group))
if not found["registers"] or not found["gates"]:
    print("eco1_picture: no ECO cells in %s" % def_file)
    sys.exit(1)

# A window round every new cell, 3 um wider on each side
window = pya.Box()
for boxes in found.values():
    for box in boxes:
        window += box
window = window.to_dtype(layout.dbu).enlarged(3.0, 3.0)

# Legend under the window, on a blank band
text_size = 0.5
legend_y = window.bottom - 1.2
blank_layer = layout.layer(412, 0, "blank")
top.shapes(blank_layer).insert(pya.DBox(window.left, legend_y - 1.0 * len(groups), window.right,
                                        window.bottom).to_itype(layout.dbu))
for row, (group, _, _, title) in enumerate(groups):
    y = legend_y - row * 1.0
    top.shapes(layers[group]).insert(pya.DBox(window.left + 0.5, y - 0.3, window.left + 1.1, y + 0.3).to_itype(layout.dbu))
    text = pya.Text(title, pya.Trans(int((window.left + 1.5) * um), int(y * um)))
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


def show(index, fill, frame, width):
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int(frame.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(old_layer, "#e6e6e6", "#9a9a9a", 1)
show(blank_layer, "#ffffff", "#ffffff", 0)
for group, _, colour, _ in groups:
    show(layers[group], colour, "#202020", 1)
show(label_layer, "#000000", "#000000", 0)

picture = pya.DBox(window.left, legend_y - 1.0 * len(groups), window.right, window.top)
width = 1000
height = int(width * picture.height() / picture.width())
view.save_image_with_options(out, width, height, 0, 1, 0, picture, False)
print("eco1_picture: wrote %s, %d x %d pixels, window %.1f,%.1f to %.1f,%.1f um" % (
    out, width, height, window.left, window.bottom, window.right, window.top))
