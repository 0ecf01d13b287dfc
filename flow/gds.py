# ==============================================================================
# gds.py : final layout streamed with the kit's cell layouts
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args()

platform = args.platform
tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
ram_lef = f"{platform}/lef/fakeram_256x128.lef"
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL", "R")]
ram_master = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Design from the DEF
# ------------------------------------------------------------------------------

# The platform's technology file holds the layer map. Its LEF paths count from
# the DEF's folder, so they are replaced by full paths, or the vias are lost.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef, *cell_lefs, ram_lef]
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(args.def_file, options)
top = layout.cell(args.top)

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The cells come in as their LEF views and are emptied for the kit's layouts.
# The SRAM has no layout and is drawn as its LEF outline alone, so that it
# stays a black box whose pins are those of its LEF.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(ram_lef).read()).groups())
ram = layout.cell(ram_master)
ram.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, width, height))

for path in cell_gds:
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone
# ------------------------------------------------------------------------------

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

missing = [cell.name for cell in final.each_cell() if cell.is_empty()]
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, first {', '.join(sorted(missing)[:5])}")
orphans = [cell.name for cell in final.top_cells() if cell.name != args.top]
if orphans:
    sys.exit(f"gds: cells outside {args.top}: {', '.join(orphans[:5])}")

# No time stamps, so that the same DEF always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(args.out, save)
print(f"gds: {args.out}, {final.cells()} cells, {top.child_instances()} instances in {args.top}")
