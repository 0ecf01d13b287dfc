# ==============================================================================
# alter.py : layout copy with one deliberate change
# ==============================================================================

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--change", required=True, choices=("metal", "active", "unmapped"))
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# A routed M2 segment of the top cell, moved by 0.5 um along x
if args.change == "metal":
    shapes = top.shapes(layout.find_layer(20, 0))
    shape = next(iter(shapes.each()))
    before = shape.dbbox()
    shapes.transform(shape, db.Trans(int(0.5 / layout.dbu), 0))
    print(f"alter: M2 20/0 shape at {before} moved 0.5 um in x in {args.top}")

# An active shape inside the first standard cell placed by the top, moved by
# one gate pitch, so that every instance of that cell changes
if args.change == "active":
    active = layout.find_layer(11, 0)
    cell = next(instance.cell for instance in top.each_inst() if not instance.cell.shapes(active).is_empty())
    shapes = cell.shapes(active)
    shape = next(iter(shapes.each()))
    before = shape.dbbox()
    shapes.transform(shape, db.Trans(int(0.054 / layout.dbu), 0))
    print(f"alter: Active 11/0 shape at {before} moved 0.054 um in x in {cell.name}")

# A box on a layer that the kit does not name
if args.change == "unmapped":
    box = db.DBox(1.0, 1.0, 2.0, 2.0)
    top.shapes(layout.layer(255, 0)).insert(box)
    print(f"alter: box {box} added on 255/0 in {args.top}")

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(args.out, save)
