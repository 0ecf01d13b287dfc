# ==============================================================================
# picture.py : plan picture of the routed macro
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
ram_lef = f"{platform}/lef/fakeram_256x128.lef"

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef, *cell_lefs, ram_lef]
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.top_cell()

# Cell sizes from the LEF, since the cells come in as empty abstracts
sizes = {}
for lef in cell_lefs:
    for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
        sizes[name] = db.DBox(0, 0, float(width_um), float(height_um)).to_itype(layout.dbu)

# The SRAM LEF holds one macro
width_um, height_um = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(ram_lef).read()).groups())
sizes["fakeram_256x128"] = db.DBox(0, 0, width_um, height_um).to_itype(layout.dbu)

logic, rams, pins = db.Region(), db.Region(), db.Region()
for inst in top.each_inst():
    name = inst.cell.name
    if re.match(r"(FILLER|DECAP|TAPCELL|VIA)", name):
        continue
    base = name.split("$")[0]
    if base in sizes:
        (rams if base == "fakeram_256x128" else logic).insert(sizes[base].transformed(inst.trans))
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251 and info.layer != 90:
        pins.insert(top.shapes(index))
# Pins are drawn larger than they are, so that they show at this scale
pins = pins.sized(int(0.6 / layout.dbu))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Logic cells, SRAMs and signal pins only, since fill and wires would hide the plan
picture = db.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell("picture")
cell.shapes(picture.layer(1, 0)).insert(top.bbox())
cell.shapes(picture.layer(2, 0)).insert(logic.merged())
cell.shapes(picture.layer(3, 0)).insert(rams)
cell.shapes(picture.layer(4, 0)).insert(pins)
path = out + ".gds"
picture.write(path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(path, False)
view.clear_layers()
for layer, frame, fill, pattern in ((1, "#404040", "#ffffff", 1), (2, "#3060c0", "#3060c0", 0),
                                     (3, "#508030", "#a0d080", 0), (4, "#d02020", "#d02020", 0)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.frame_color = int(frame[1:], 16)
    props.fill_color = int(fill[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width()) + 8
view.save_image(out, width, height)
os.remove(path)
