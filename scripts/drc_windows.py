#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off's draws checked: reads the window GDS files that each
sign-off run left in OUT/drc/ and counts the windows of each draw and of all draws together. It
judges nothing; the sign-off's drc check does.

The sign-off cuts the die into COLUMNS x ROWS equal windows (17 x 21 for ccv, as its windows
show) and clips each with a small halo. A window is placed by the centre of the union of its
layers' extents, leaving out layers that reach over 1.3 windows (supply straps, the boundary,
parts of macros). Two files placed on one window stop the count with exit status 1, as does a
folder with no window. Run it with a Python that has the klayout module.

Usage: drc_windows.py --die-width UM --die-height UM --columns N --rows N OUT [OUT ...]
"""

import argparse
import glob
import sys

import klayout.db as db


def window_of(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
    boxes = [box for box in boxes if not box.empty() and box.width() < 1.3 * width and box.height() < 1.3 * height]
    if not boxes:
        sys.exit(f"drc_windows: {path} has no layer within 1.3 windows' extent")
    left = min(box.left for box in boxes)
    right = max(box.right for box in boxes)
    bottom = min(box.bottom for box in boxes)
    top_edge = max(box.top for box in boxes)
    return int((left + right) / 2 // width), int((bottom + top_edge) / 2 // height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die-width", type=float, required=True)
    parser.add_argument("--die-height", type=float, required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("outs", nargs="+")
    options = parser.parse_args()
    width = options.die_width / options.columns
    height = options.die_height / options.rows
    total = options.columns * options.rows
    union = set()
    status = 0
    for out in options.outs:
        files = sorted(glob.glob(f"{out}/drc/window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {out}/drc")
        windows = {window_of(path, width, height) for path in files}
        if len(windows) != len(files):
            print(f"{out}: {len(files)} window files placed on only {len(windows)} windows")
            status = 1
        union |= windows
        print(f"{out}: {len(files)} windows")
    print(f"all draws: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%)")
    sys.exit(status)


if __name__ == "__main__":
    main()
