# ==============================================================================
# picture_spares.py : plan picture with the spare islands marked
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_def, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
used = set(sys.argv[4].split()) if len(sys.argv) > 4 else set()
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
ram_lef = f"{platform}/lef/fakeram_256x128.lef"
skipped = re.compile(r"(FILLER|DECAP|TAPCELL)")

# ------------------------------------------------------------------------------
# Components
# ------------------------------------------------------------------------------

component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def components(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in component.findall(section):
        found[name] = (master, int(x) / units, int(y) / units)
    return found, [value / units for value in die]


cells, die = components(layout_def)
spares = {name: place for name, place in cells.items() if name.startswith("spare_") and name not in used}
taken = {name: place for name, place in cells.items() if name in used}
kept = {name: place for name, place in cells.items()
        if not name.startswith("spare_") and not skipped.match(place[0])}
print(f"picture: {len(spares) + len(taken)} spare cells, {len(taken)} of them used, {len(kept)} other cells, "
      "fill and taps aside")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Cells as small dots, SRAMs by their outline, spares as marks large enough
# to show at this scale, the used ones in a colour of their own
width_um, height_um = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(ram_lef).read()).groups())
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
cell.shapes(picture.layer(1, 0)).insert(db.DBox(*die))
old_cells, rams, marks, used_marks = db.Region(), db.Region(), db.Region(), db.Region()
for master, x, y in kept.values():
    if master == "fakeram_256x128":
        rams.insert(db.DBox(x, y, x + width_um, y + height_um).to_itype(picture.dbu))
    else:
        old_cells.insert(db.DBox(x, y, x + 0.5, y + 0.27).to_itype(picture.dbu))
for master, x, y in spares.values():
    marks.insert(db.DBox(x - 0.8, y - 0.8, x + 1.2, y + 1.1).to_itype(picture.dbu))
for master, x, y in taken.values():
    used_marks.insert(db.DBox(x - 1.2, y - 1.2, x + 1.6, y + 1.5).to_itype(picture.dbu))
cell.shapes(picture.layer(2, 0)).insert(old_cells.merged())
cell.shapes(picture.layer(3, 0)).insert(rams)
cell.shapes(picture.layer(4, 0)).insert(marks.merged())
cell.shapes(picture.layer(5, 0)).insert(used_marks.merged())
path = out + ".gds"
picture.write(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(path, False)
view.clear_layers()
for layer, frame, fill, pattern in ((1, "#404040", "#ffffff", 1), (2, "#a0b8e0", "#a0b8e0", 0),
                                     (3, "#508030", "#a0d080", 0), (4, "#d02020", "#d02020", 0),
                                     (5, "#1010c0", "#1010c0", 0)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0])) + 8
view.save_image(out, width, height)
os.remove(path)
