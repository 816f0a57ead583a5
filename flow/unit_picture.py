# Placement picture by unit

import argparse
import re
import sys
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the standard cells of a DEF coloured by the top instance "
                                             "that holds them.")
parser.add_argument("--def", dest="def_file", type=Path, required=True)
parser.add_argument("--lef", type=Path, action="append", required=True)
parser.add_argument("--netlist", type=Path, required=True,
                    help="synthesized netlist, which tells the cells that the flow added apart")
parser.add_argument("--title", default="cells by unit")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--spares", action="store_true",
                    help="draw the spare groups' cells (named spare_) in a class of their own, over every other")
parser.add_argument("image", type=Path)
args = parser.parse_args()


def fail(message):
    sys.exit(f"units: {message}")


# Split a LEF or DEF file into words, without comments
def words_of(path):
    try:
        with open(path) as text:
            for line in text:
                yield line.split("#", 1)[0].split()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Read the class and size of every master
masters = {}
for lef in args.lef:
    macro = None
    for words in words_of(lef):
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            masters[macro] = {"class": None, "size": None}
        elif macro and words[0] == "CLASS" and masters[macro]["class"] is None:
            masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
        elif macro and words[0] == "SIZE":
            masters[macro]["size"] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["END", macro]:
            macro = None
unsized = [macro for macro, master in masters.items() if master["class"] is None or master["size"] is None]
if not masters or unsized:
    fail(f"the LEF files define no masters, or {', '.join(unsized[:5])} without a class or size")

# Read the die and the components of the DEF, up to the end of the components
microns = None
die = None
components = []
unplaced = 0
statement = []
section = None
for words in words_of(args.def_file):
    if words[:1] == ["END"]:
        if words[1:2] == ["COMPONENTS"]:
            break
        statement = []
        continue
    for word in words:
        statement.append(word)
        if word != ";":
            continue
        if statement[0] == "UNITS":
            microns = float(statement[3])
        elif statement[0] == "DIEAREA":
            points = [float(word) for word in statement if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif statement[0] == "COMPONENTS":
            section = "components"
        elif section == "components" and statement[0] == "-":
            name = statement[1].replace("\\", "")
            master = statement[2]
            place = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
            if place:
                at = place[0]
                location = (float(statement[at + 2]), float(statement[at + 3]))
                components.append((name, master, location, statement[at + 5]))
            else:
                unplaced += 1
        statement = []
if microns is None or die is None or not components:
    fail(f"{args.def_file} gives no units, die or placed components")
print(f"units: read {len(components)} placed components of {args.def_file}"
      + (f", {unplaced} unplaced left out" if unplaced else ""))
missing = sorted({master for name, master, location, orient in components if master not in masters})
if missing:
    fail(f"no LEF defines {', '.join(missing[:5])}")

# Read the instance names of the synthesized netlist
instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
synthesized = set()
try:
    with open(args.netlist) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) in masters:
                synthesized.add(match.group(2).lstrip("\\"))
except OSError as error:
    fail(f"cannot read {args.netlist}: {error}")
if not synthesized:
    fail(f"{args.netlist} instantiates no master of the LEF files")
print(f"units: read {len(synthesized)} instances of {args.netlist}")


# Name the top instance that holds a cell
def top_instance(name):
    return name.split(".", 1)[0] if "." in name else None


# Sort the components into macros and classes
flow_class = "added by the flow"
fill_class = "fill and decap (flow)"
spare_class = "spare groups"
top_class = "top level"
wrapper_class = "SRAM wrappers"
macros = []
holders = {top_instance(name) for name, master, location, orient in components
           if masters[master]["class"].startswith("BLOCK")}
cells = []
for name, master, location, orient in components:
    kind = masters[master]["class"]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = location[0] / microns, location[1] / microns
    box = (x, y, x + width, y + height)
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        continue
    if args.spares and name.startswith("spare_"):
        group = spare_class
    elif name not in synthesized:
        group = fill_class if kind == "CORE SPACER" else flow_class
    elif top_instance(name) is None:
        group = top_class
    elif top_instance(name) in holders:
        group = wrapper_class
    else:
        group = top_instance(name)
    cells.append((group, box))

# Order the units by size, then the other classes
counts = {}
for group, box in cells:
    counts[group] = counts.get(group, 0) + 1
others = [spare_class, top_class, wrapper_class, flow_class, fill_class]
units = sorted((group for group in counts if group not in others), key=lambda group: -counts[group])
if not units:
    fail(f"no cell of {args.def_file} belongs to a unit of {args.netlist}")
groups = units + [group for group in others if group in counts]
for group in groups:
    print(f"units: {group:<24}{counts[group]:>8,} cells")

# Give each unit a colour of its own, and the cells of the flow grey
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0xbcbd22, 0x17becf,
           0xf2c12e, 0x393b79, 0x637939, 0x843c39, 0x7b4173]
colour = {group: palette[number % len(palette)] for number, group in enumerate(units)}
colour[top_class] = 0x000000
colour[wrapper_class] = 0x7fc9a9
colour[flow_class] = 0x8c8c8c
colour[fill_class] = 0xdedede
colour[spare_class] = 0xe6004c

# Lay out the canvas in pixels, with the die on the left and the legend on the right
margin = 20
legend_width = 360
title_height = 40
die_width = (die[2] - die[0]) / microns
die_height = (die[3] - die[1]) / microns
map_width = args.width - legend_width - 2 * margin
map_height = int(round(map_width * die_height / die_width))
canvas_height = title_height + map_height + margin
pixel = die_width / map_width
origin = (die[0] / microns, die[1] / microns)

# Spread the area of each cell over the pixels that it covers
areas = np.zeros((len(groups), map_height, map_width), dtype=np.float32)
index = {group: number for number, group in enumerate(groups)}
group_of = np.array([index[group] for group, box in cells])
boxes = np.array([box for group, box in cells])
left = (boxes[:, 0] - origin[0]) / pixel
bottom = (boxes[:, 1] - origin[1]) / pixel
right = (boxes[:, 2] - origin[0]) / pixel
top_edge = (boxes[:, 3] - origin[1]) / pixel
span_x = int(np.ceil((right - left).max())) + 1
span_y = int(np.ceil((top_edge - bottom).max())) + 1
for step_x in range(span_x):
    column = np.floor(left).astype(int) + step_x
    overlap_x = np.minimum(right, column + 1) - np.maximum(left, column)
    for step_y in range(span_y):
        row = np.floor(bottom).astype(int) + step_y
        overlap_y = np.minimum(top_edge, row + 1) - np.maximum(bottom, row)
        inside = (overlap_x > 0) & (overlap_y > 0)
        inside &= (column >= 0) & (column < map_width) & (row >= 0) & (row < map_height)
        np.add.at(areas, (group_of[inside], row[inside], column[inside]), overlap_x[inside] * overlap_y[inside])

# Pool the areas over 3 x 3 pixels, so that the gaps between cells do not break a unit up
padded = np.pad(areas, ((0, 0), (1, 1), (1, 1)))
pooled = sum(padded[:, step_y:step_y + map_height, step_x:step_x + map_width]
             for step_y in range(3) for step_x in range(3))

# Give each pixel the class with most area, and fill only where no other cell lies
logic = pooled.copy()
if fill_class in index:
    logic[index[fill_class]] = 0
winner = logic.argmax(axis=0)
if spare_class in index:
    winner[pooled[index[spare_class]] > 0] = index[spare_class]
empty = logic.max(axis=0) == 0
if fill_class in index:
    winner[empty & (pooled[index[fill_class]] > 0)] = index[fill_class]
    empty &= pooled[index[fill_class]] == 0
table = np.array([colour[group] for group in groups])
rgb = table[winner]
channels = []
for shift in (16, 8, 0):
    channel = ((rgb >> shift) & 0xff) / 255.0
    channel[empty] = 1.0
    channels.append(channel.ravel().tolist())

# Place the picture, the outlines and the texts on one canvas
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("units")
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
swatch_layers = {group: layout.layer(10 + number, 0) for number, group in enumerate(groups)}
to_canvas = db.DCplxTrans(db.DVector(margin, margin)) * db.DCplxTrans(1.0 / pixel)
to_canvas *= db.DCplxTrans(db.DVector(-origin[0], -origin[1]))
top.shapes(outline_layer).insert(to_canvas * db.DBox(*[value / microns for value in die]))


def write_text(string, x, y, centre=False):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    if centre:
        text.halign = db.HAlign.HAlignCenter
    top.shapes(text_layer).insert(text)


# Draw the macros as outlined boxes with their names
for name, box in macros:
    outline = to_canvas * db.DBox(*box)
    top.shapes(macro_layer).insert(outline)
    write_text(name, outline.center().x, outline.center().y, centre=True)

# Write the title and the legend of colours, units and cell counts
write_text(args.title, margin, canvas_height - title_height / 2)
legend_left = margin + map_width + 24
line = canvas_height - title_height - 10
write_text(f"{'unit':<24}{'cells':>8}", legend_left + 22, line)
for group in groups:
    line -= 22
    top.shapes(swatch_layers[group]).insert(db.DBox(legend_left, line - 7, legend_left + 14, line + 7))
    write_text(f"{group:<24}{counts[group]:>8,}", legend_left + 22, line)
line -= 22
top.shapes(macro_layer).insert(db.DBox(legend_left, line - 7, legend_left + 14, line + 7))
write_text(f"{'SRAM macros':<24}{len(macros):>8,}", legend_left + 22, line)
line -= 34
standard = sum(counts[group] for group in groups if group != fill_class)
write_text(f"{standard:,} standard cells without fill", legend_left, line)
line -= 22
write_text(f"die {die_width:.1f} x {die_height:.1f} um", legend_left, line)

# Draw a scale bar
line -= 34
bar = 500.0
top.shapes(outline_layer).insert(db.DBox(legend_left, line - 2, legend_left + bar / pixel, line + 2))
write_text(f"{bar:.0f} um", legend_left + bar / pixel + 10, line)

# Draw in a view without a window
image = lay.Image(map_width, map_height, db.DCplxTrans(db.DVector(margin, margin)), *channels)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(outline_layer, 0x000000, 0x000000, 1, 1), (macro_layer, 0xf4f4f4, 0x202020, 0, 2)]
styles += [(swatch_layers[group], colour[group], 0x404040, 0, 1) for group in groups]
styles += [(text_layer, 0x000000, 0x000000, 1, 0)]
for layer, fill, frame, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = cellview
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.insert_image(image)
canvas = db.DBox(0, 0, args.width, canvas_height)
view.save_image_with_options(str(args.image), args.width, canvas_height, 0, 1, 0, canvas, False)
print(f"units: wrote {args.image}")
