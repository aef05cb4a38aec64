# GDS of a routed block for KLayout: klayout -zz -r flow/gds.py -rd design=NAME -rd platform=DIR -rd def_file=FILE -rd out=FILE
import os
import re
import sys

import pya

# The kit ships no layout for its fake memories, so their cells stay empty, as black boxes.
empty_allowed = re.compile(r"^fake(ram|regfile)_")

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder. A DEF streamed from elsewhere
# would lose its vias with a warning alone, so every LEF is given by its full path.
lef = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")]
    + [os.path.join(lef, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]
)

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    print("gds: no cell %s in %s" % (design, def_file))
    sys.exit(1)

# Cells keep only their name from the LEF and take their layout from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds = os.path.join(platform, "gds")
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(gds, "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# The block alone, with its cells as instances
block = pya.Layout()
block.dbu = layout.dbu
block.create_cell(design).copy_tree(top)

errors = 0
for cell in block.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print("gds: %s has no layout in the kit and stays an empty cell" % cell.name)
        else:
            print("gds: %s has no layout" % cell.name)
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print("gds: %s is placed nowhere" % cell.name)
        errors += 1

if errors:
    sys.exit(1)
# Header dates are written as zero, so that a rebuild of the same DEF gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
block.write(out, options)
print("gds: wrote %s with %d cells" % (out, block.cells()))
