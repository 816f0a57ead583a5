# Global route congestion map

import argparse
import sys
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw usage against capacity of each gcell from a congestion dump.")
parser.add_argument("dump", type=Path)
parser.add_argument("image", type=Path)
parser.add_argument("--title", default="Global route congestion")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()


def fail(message):
    sys.exit(f"congestion: {message}")


# Read the dump
die = columns = rows = None
macros = []
layers = []
gcells = []
try:
    with open(args.dump) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").split(",")
            kind = fields[0]
            if kind == "die":
                die = [float(value) for value in fields[1:5]]
            elif kind == "columns":
                columns = np.array(fields[1:], dtype=float)
            elif kind == "rows":
                rows = np.array(fields[1:], dtype=float)
            elif kind == "macro":
                macros.append((fields[1], [float(value) for value in fields[2:6]]))
            elif kind == "layers":
                layers = [tuple(field.split(":")) for field in fields[1:]]
            elif kind == "gcell":
                gcells.append(fields[1:])
            else:
                fail(f"{args.dump}:{number}: unknown record '{kind}'")
except (OSError, ValueError) as error:
    fail(f"cannot read {args.dump}: {error}")

# Check that the grid is complete
if die is None or columns is None or rows is None or not layers:
    fail(f"{args.dump} lacks the die, the grid or the layers")
if len(gcells) != len(columns) * len(rows):
    fail(f"{args.dump} holds {len(gcells)} gcells, not {len(columns)} x {len(rows)}")
try:
    table = np.array(gcells, dtype=float)
except ValueError:
    fail(f"{args.dump} holds a gcell line that does not parse")
if table.shape[1] != 2 + 2 * len(layers):
    fail(f"{args.dump} holds gcell lines without a capacity and usage for each of {len(layers)} layers")
print(f"congestion: read {len(columns)} x {len(rows)} gcells on {len(layers)} layers and {len(macros)} macros")

# Arrange capacity and usage by layer, row and column
column_index = table[:, 0].astype(int)
row_index = table[:, 1].astype(int)
capacity = np.zeros((len(layers), len(rows), len(columns)))
usage = np.zeros_like(capacity)
for number in range(len(layers)):
    capacity[number, row_index, column_index] = table[:, 2 + 2 * number]
    usage[number, row_index, column_index] = table[:, 3 + 2 * number]
if usage.sum() == 0:
    fail(f"{args.dump} shows no usage, so it holds no global route")


# Divide usage by capacity where there is capacity
def ratio(used, available):
    result = np.full(used.shape, np.nan)
    np.divide(used, available, out=result, where=available > 0)
    result[(available == 0) & (used > 0)] = np.inf
    return result


# Take the fuller of the two directions, as the router counts each direction on its own
by_direction = []
for direction in ("horizontal", "vertical"):
    members = [number for number, (name, way) in enumerate(layers) if way == direction]
    if members:
        by_direction.append(ratio(usage[members].sum(axis=0), capacity[members].sum(axis=0)))
with np.errstate(invalid="ignore"):
    congestion = np.fmax.reduce(by_direction)

# Map 0 to 150% onto colours, with a step at 100%
scale_top = 1.5
stops = [
    (0.0, (49, 54, 149)),
    (0.4, (69, 117, 180)),
    (0.6, (171, 217, 233)),
    (0.75, (255, 255, 191)),
    (0.9, (253, 174, 97)),
    (1.0, (244, 109, 67)),
    (1.0001, (215, 48, 39)),
    (scale_top, (103, 0, 31)),
]
no_capacity = (200, 200, 200)


def colours(values):
    clipped = np.clip(np.nan_to_num(values, nan=0.0, posinf=scale_top), 0.0, scale_top)
    positions = [stop for stop, colour in stops]
    channels = []
    for channel in range(3):
        channel_values = np.interp(clipped, positions, [colour[channel] for stop, colour in stops])
        channel_values[np.isnan(values)] = no_capacity[channel]
        channels.append(channel_values / 255.0)
    return channels


# Sample the gcells at the pixels of a map, so that a narrower last gcell keeps its width
def sample(values, pixel_width, pixel_height):
    x = die[0] + (np.arange(pixel_width) + 0.5) * (die[2] - die[0]) / pixel_width
    y = die[1] + (np.arange(pixel_height) + 0.5) * (die[3] - die[1]) / pixel_height
    column = np.clip(np.searchsorted(columns, x, side="right") - 1, 0, len(columns) - 1)
    row = np.clip(np.searchsorted(rows, y, side="right") - 1, 0, len(rows) - 1)
    return values[np.ix_(row, column)]


# Lay out the canvas in pixels: the main map, a column for the scale and figures, a row of maps by layer
margin = 20
side = 390
die_width = die[2] - die[0]
die_height = die[3] - die[1]
map_width = args.width - side - 2 * margin
map_height = int(round(map_width * die_height / die_width))
panel_count = len(layers)
panel_width = (args.width - (panel_count + 1) * margin) // panel_count
panel_height = int(round(panel_width * die_height / die_width))
title_height = 50
panel_title = 26
canvas_height = title_height + map_height + margin + panel_title + panel_height + margin
map_origin = db.DVector(margin, canvas_height - title_height - map_height)
panel_top = map_origin.y - margin - panel_title

# Collect the maps, outlines and texts on one canvas
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("congestion")
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(2, 0)
tick_layer = layout.layer(3, 0)
macro_layer = layout.layer(4, 0)
images = []


# Draw one map with its macro outlines, and cover the macros where the map takes the fuller direction
def draw_map(values, origin, width, height, labels):
    red, green, blue = colours(sample(values, width, height))
    transformation = db.DCplxTrans(1.0, 0, False, origin)
    images.append(lay.Image(width, height, transformation, red.ravel().tolist(), green.ravel().tolist(),
                            blue.ravel().tolist()))
    to_canvas = db.DCplxTrans(origin) * db.DCplxTrans(width / die_width)
    to_canvas *= db.DCplxTrans(db.DVector(-die[0], -die[1]))
    top.shapes(outline_layer).insert(to_canvas * db.DBox(*die))
    for name, box in macros:
        outline = to_canvas * db.DBox(*box)
        top.shapes(macro_layer if labels else outline_layer).insert(outline)
        if labels:
            text = db.DText(name, db.DTrans(outline.center()))
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(text_layer).insert(text)


def write_text(string, x, y):
    text = db.DText(string, db.DTrans(db.DVector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)


# Draw the main map, with the fuller direction of each gcell
draw_map(congestion, map_origin, map_width, map_height, True)
write_text(args.title, margin, canvas_height - 16)
write_text("Usage against capacity of each gcell, in its fuller direction. Capacity counts every track, "
           "and usage also counts blockages and the share that each layer keeps back.", margin, canvas_height - 34)

# Draw the colour scale with ticks every 25%
bar_left = margin + map_width + 30
bar_height = 300
bar_top = map_origin.y + map_height - 30
bar_values = np.linspace(0.0, scale_top, bar_height)[:, None] * np.ones((1, 24))
red, green, blue = colours(bar_values)
images.append(lay.Image(24, bar_height, db.DCplxTrans(db.DVector(bar_left, bar_top - bar_height)),
                        red.ravel().tolist(), green.ravel().tolist(), blue.ravel().tolist()))
top.shapes(outline_layer).insert(db.DBox(bar_left, bar_top - bar_height, bar_left + 24, bar_top))
write_text("usage / capacity", bar_left, bar_top + 24)
for percent in range(0, int(scale_top * 100) + 1, 25):
    y = bar_top - bar_height + percent / (scale_top * 100) * bar_height
    top.shapes(tick_layer).insert(db.DBox(bar_left + 24, y - 0.5, bar_left + 32, y + 0.5))
    label = f"{percent}%" + (" and over" if percent == int(scale_top * 100) else "")
    text = db.DText(label, db.DTrans(db.DVector(bar_left + 38, y)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)
line = bar_top - bar_height - 36
top.shapes(macro_layer).insert(db.DBox(bar_left, line - 8, bar_left + 24, line + 8))
write_text("macro, shown by layer below", bar_left + 38, line)
if np.isnan(congestion).any():
    line -= 26
    swatch = db.DBox(bar_left, line - 8, bar_left + 24, line + 8)
    top.shapes(outline_layer).insert(swatch)
    images.append(lay.Image(3, 2, db.DCplxTrans(8.0, 0, False, swatch.p1),
                            *[[value / 255.0] * 6 for value in no_capacity]))
    write_text("no tracks in either direction", bar_left + 38, line)

# List the figures by layer
overflow = np.maximum(usage - capacity, 0)
line -= 40
write_text(f"die {die_width:.1f} x {die_height:.1f} um", bar_left, line)
line -= 20
write_text(f"gcells {len(columns)} x {len(rows)}, {columns[1] - columns[0]:.1f} um", bar_left, line)
line -= 30
write_text("layer      used  over 100%", bar_left, line)
for number, (name, direction) in enumerate(layers):
    line -= 20
    used = usage[number].sum() / capacity[number].sum()
    edges = int((overflow[number] > 0).sum())
    write_text(f"{name:<9}{direction[0].upper()} {used:5.0%}  {edges:5d} gcells", bar_left, line)
line -= 20
write_text(f"total over capacity {int(overflow.sum())} tracks", bar_left, line)
worst = np.unravel_index(np.nanargmax(np.where(np.isinf(congestion), np.nan, congestion)), congestion.shape)
line -= 30
write_text(f"fullest gcell {congestion[worst]:.0%} at ({columns[worst[1]]:.1f}, {rows[worst[0]]:.1f}) um",
           bar_left, line)

# Draw a map of each layer
for number, (name, direction) in enumerate(layers):
    left = margin + number * (panel_width + margin)
    write_text(f"{name} ({direction})", left, panel_top + 8)
    origin = db.DVector(left, panel_top - panel_height)
    draw_map(ratio(usage[number], capacity[number]), origin, panel_width, panel_height, False)
print(f"congestion: fullest gcell {congestion[worst]:.0%} at ({columns[worst[1]]:.1f}, {rows[worst[0]]:.1f}) um")

# Draw in a view without a window
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
cellview = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(outline_layer, 0x000000, 1, 2), (macro_layer, 0xf4f4f4, 0, 2), (tick_layer, 0x000000, 0, 1),
          (text_layer, 0x000000, 1, 0)]
for layer, fill, pattern, width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = cellview
    properties.fill_color = fill
    properties.frame_color = 0x000000
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
for image in images:
    view.insert_image(image)
canvas = db.DBox(0, 0, args.width, canvas_height)
view.save_image_with_options(str(args.image), args.width, canvas_height, 0, 1, 0, canvas, False)
print(f"congestion: wrote {args.image}")
