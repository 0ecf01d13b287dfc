# ==============================================================================
# mask_compare.py : layer by layer comparison of two layouts
# ==============================================================================

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

start = time.time()
lines = [f"before: {args.before}", f"after:  {args.after}", f"top:    {args.top}", ""]


def finish(verdict, code):
    lines.append(f"masks: {verdict}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print(f"masks: {verdict}")
    sys.exit(code)


# ------------------------------------------------------------------------------
# Layer names and stack from the kit
# ------------------------------------------------------------------------------

technology_file = f"{args.platform}/KLayout/asap7.lyt"
technology = db.Technology()
try:
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    layer_map = lefdef.layer_map.to_string()
    properties_file = os.path.join(os.path.dirname(technology_file), technology.layer_properties_file)
    properties = ElementTree.parse(properties_file).getroot().findall("properties")
    flow_home = os.path.dirname(os.path.dirname(os.path.abspath(args.platform)))
    tech_lef = os.path.normpath(os.path.join(flow_home, lefdef.lef_files[0]))
    lef_text = open(tech_lef).read()
except (OSError, RuntimeError, IndexError, ElementTree.ParseError) as error:
    finish(f"FAIL, kit layer data unreadable: {error}", 2)

# Names come from the layer properties, in their order. The few pairs that
# these leave unnamed (the die area 235/0) take the name of the LEF/DEF layer
# map, which is what wrote them.
names = {}
order = {}
for properties_node in properties:
    source = re.match(r"\s*(\d+)/(\d+)", properties_node.findtext("source", ""))
    label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties_node.findtext("name", "")).strip()
    if source and label:
        pair = (int(source.group(1)), int(source.group(2)))
        names.setdefault(pair, label)
        order.setdefault(pair, len(order))
for name, layer, datatype in re.findall(r"^\s*(\S+)\s*:\s*(\d+)/(\d+)\s*$", layer_map, re.M):
    pair = (int(layer), int(datatype))
    if pair not in names:
        names[pair] = name
        order[pair] = len(properties) + len(order)

# The technology LEF lists its layers from the implants up to the pad, so that
# its order is the stack. Layers it does not name are placed by the layer
# properties, which list the front end ahead of M1. Of the layers listed
# after the top via, only the outline and text carry no mask. The implant and
# marker layers there (threshold voltage, SDT, SRAM) are drawn in the cells
# and are classed below M1, so that a change to them fails.
stack = [name.upper() for name in re.findall(r"^LAYER\s+(\S+)\s*$", lef_text, re.M)]
if "M1" not in stack or "V0" not in stack:
    finish(f"FAIL, no M1 or V0 in the stack of {tech_lef}", 2)
purposes = {"DRAWING", "PIN", "LABEL", "NET", "BLOCKAGE"}
outlines = {"BOUNDARY", "TEXT", "DIEAREA"}


def base_name(label):
    words = re.split(r"[\s.]+", label)
    if len(words) > 1 and words[-1].upper() in purposes:
        words = words[:-1]
    return "".join(words).upper()


first_metal = min(index for pair, index in order.items() if base_name(names[pair]) == "M1")
classes = {}
for pair, label in names.items():
    base = base_name(label)
    if base in stack:
        below = stack.index(base) < stack.index("M1")
    elif order[pair] < first_metal:
        below = True
    else:
        below = base not in outlines
    classes[pair] = "below M1" if below else "M1 and above"

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        finish(f"FAIL, {path} unreadable: {error}", 2)
    if not layout.has_cell(args.top):
        finish(f"FAIL, no cell {args.top} in {path}", 2)
    layouts.append(layout)

if layouts[0].dbu != layouts[1].dbu:
    finish(f"FAIL, database units differ ({layouts[0].dbu} and {layouts[1].dbu} um)", 2)
dbu = layouts[0].dbu

pairs = set()
for layout in layouts:
    pairs |= {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
unmapped = sorted(pair for pair in pairs if pair not in names)
if unmapped:
    finish("FAIL, layers not named by the kit: " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unmapped), 2)

# ------------------------------------------------------------------------------
# Comparison by layer
# ------------------------------------------------------------------------------

# Deep mode keeps the cells as cells, so that the library's shapes are
# compared once per cell and not once per instance
store = db.DeepShapeStore()
store.threads = args.threads


def shapes(layout, pair):
    index = layout.find_layer(*pair)
    top = layout.cell(args.top)
    if index is None:
        return db.Region(), set(), 0
    region = db.Region(top.begin_shapes_rec(index), store)
    positions = set()
    count = region.count()
    labelled = any(True for cell in layout.each_cell() for text in cell.shapes(index).each(db.Shapes.STexts))
    if labelled:
        texts = db.Texts(top.begin_shapes_rec(index))
        positions = {(text.string, text.x, text.y) for text in texts.each()}
        count += texts.count()
    return region, positions, count


lines.append(f"{'layer':<20} {'gds':<8} {'class':<13} {'before':>10} {'after':>10} {'xor um2':>14}  result")
changed = []
for pair in sorted(pairs, key=lambda pair: (classes[pair] != "below M1", order[pair])):
    region_before, texts_before, count_before = shapes(layouts[0], pair)
    region_after, texts_after, count_after = shapes(layouts[1], pair)
    difference = region_before ^ region_after
    area = 0.0
    result = "unchanged"
    if not difference.is_empty():
        area = difference.merged().area() * dbu * dbu
    if not difference.is_empty() or texts_before != texts_after:
        result = "changed"
        changed.append(pair)
    gds = f"{pair[0]}/{pair[1]}"
    lines.append(f"{names[pair]:<20} {gds:<8} {classes[pair]:<13} {count_before:>10} {count_after:>10} {area:>14.6f}  {result}")

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------


def listing(selected):
    return ", ".join(f"{names[pair]} {pair[0]}/{pair[1]}" for pair in selected) or "-"


lines.append("")
lines.append(f"compared {len(pairs)} layers in {time.time() - start:.0f} s")
below = [pair for pair in changed if classes[pair] == "below M1"]
count = f"{len(changed)} layer{'' if len(changed) == 1 else 's'} changed"
if below:
    finish(f"FAIL, {count}, {len(below)} below M1: {listing(below)}", 1)
finish(f"PASS, {count}, none below M1: {listing(changed)}", 0)
