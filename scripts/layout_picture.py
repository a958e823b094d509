#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed DEF
# ------------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Draws a DEF with its LEF views into a PNG.")
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the kit")
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

for path in [args.def_file, args.tech, args.layers] + args.lef:
    if not os.path.isfile(path):
        fail(f"{path} not found")

# ==============================================================================
# Layout
# ==============================================================================

# The kit's reader settings map LEF and DEF layers to its GDS numbers. The LEF
# list is replaced, because the technology names its LEF relative to the flow.
# Every macro is drawn from its LEF, since no GDS is read (mode 1).
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.dbu = 0.001
options.lefdef_config = config

layout = db.Layout()
try:
    layout.read(args.def_file, options)
except RuntimeError as error:
    fail(f"{args.def_file} cannot be read: {error}")

tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{args.def_file} gives {len(tops)} top cells")
top = tops[0]
if top.bbox().empty():
    fail(f"{args.def_file} draws nothing")

# A component whose macro is in no LEF is read as an empty cell, and would
# leave a hole in the picture without any message.
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
if empty:
    fail(f"no LEF view of {len(empty)} masters, first {empty[0]}")

# ==============================================================================
# Picture
# ==============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)

if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
    fail(f"{args.png} was not written")
print(f"layout_picture: {args.png} ({args.width} x {height} px)")
