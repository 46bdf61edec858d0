import bisect
import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Colour scale in %, blended between the points
SCALE = [(0, 0xe6ebf2), (50, 0xb4c3d6), (70, 0xfff08c), (80, 0xffb81c), (90, 0xf05a0a), (100, 0xb40000)]
OVERFLOW = 0xd000d0
# Bucket edges in %, finer towards 100%
STEPS = [0, 10, 20, 30, 40, 50, 55, 60, 65, 70, 72.5, 75, 77.5, 80, 82.5, 85, 87.5, 90, 92.5, 95, 97.5, 100]
LONG_SIDE = 1200


def read_map(path):
    with open(path) as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"{path}: no gcells")
    return [(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"]))
            for row in rows]


def outside(gcells, macros):
    kept = []
    for gcell in gcells:
        x, y = (gcell[0] + gcell[2]) / 2, (gcell[1] + gcell[3]) / 2
        if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in macros):
            kept.append(gcell)
    return kept


def summary(name, gcells):
    values = sorted(value for *_, value in gcells)
    count = len(values)
    over = [sum(value > limit for value in values) * 100.0 / count for limit in (80, 90, 100)]
    return (f"{name:4s} gcells {count}  median {values[count // 2]:5.1f}%  99th {values[int(count * 0.99)]:5.1f}%  "
            f"max {values[-1]:5.1f}%  over 80% {over[0]:4.1f}%  over 90% {over[1]:4.1f}%  over 100% {over[2]:4.2f}%")


def colour_at(value):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return sum(round(((low_colour >> shift) & 0xff) * (1 - share) + ((high_colour >> shift) & 0xff) * share)
                       << shift for shift in (16, 8, 0))
    return SCALE[-1][1]


def bucket_of(value):
    return max(bisect.bisect_left(STEPS, value) - 1, 0)


def um_box(x0, y0, x1, y1):
    return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))


# INPUTS
maps, png_file = sys.argv[1], sys.argv[2]
width, height = (float(value) for value in open(os.path.join(maps, "die.txt")).read().split())
with open(os.path.join(maps, "macros.csv")) as file:
    macros = [(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])) for row in csv.DictReader(file)]

# The SRAMs block M1 to M4, so the gcells over them are left out of the figures and drawn grey.
layers = ["all", "M2", "M3", "M4", "M5", "M6", "M7"]
gcells = {name: outside(read_map(os.path.join(maps, f"routing_{name}.csv")), macros) for name in layers}
print(f"gcells outside the {len(macros)} SRAMs, usage of capacity after the global route's reserves")
for name in layers:
    print(summary(name, gcells[name]))
hottest = sorted(gcells["all"], key=lambda gcell: -gcell[4])[:5]
for x0, y0, x1, y1, value in hottest:
    print(f"hot gcell ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um: {value:.1f}%")

# BUCKETS
# A bucket holds its upper edge, because the figures count a gcell at exactly 80% or 100% as not over.
buckets = [(low, high, colour_at((low + high) / 2)) for low, high in zip(STEPS, STEPS[1:])]
buckets.append((100, float("inf"), OVERFLOW))

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bucket_layers = [layout.layer(index + 1, 0) for index in range(len(buckets))]
regions = [db.Region() for _ in buckets]
for x0, y0, x1, y1, value in gcells["all"]:
    regions[bucket_of(value)].insert(um_box(x0, y0, x1, y1))
for region, layer in zip(regions, bucket_layers):
    top.shapes(layer).insert(region.merged())
macro_layer = layout.layer(100, 0)
for x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(um_box(x0, y0, x1, y1))
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(um_box(0, 0, width, height))

# LEGEND
text_layer = layout.layer(102, 0)
frame_layer = layout.layer(103, 0)
text_size = 2.1


def label(string, x, y, size=text_size):
    top.shapes(text_layer).insert(db.Text(string, db.Trans(round(x * 1000), round(y * 1000)), round(size * 1000), 2))


left = width + 8
y = height - 3
label("routing usage, M2 to M7", left, y, 1.2 * text_size)
values = sorted(value for *_, value in gcells["all"])
count = len(values)
over = sum(value > 80 for value in values) * 100.0 / count
for line in ("per gcell, after the reserves",
             f"median {values[count // 2]:.1f}%, 99th {values[int(count * 0.99)]:.1f}%",
             f"over 80%: {over:.1f}% of gcells"):
    y -= 5
    label(line, left, y)

y -= 11
top.shapes(bucket_layers[-1]).insert(um_box(left, y - 1.5, left + 10, y + 4.5))
top.shapes(frame_layer).insert(um_box(left, y - 1.5, left + 10, y + 4.5))
label("over 100%", left + 13, y)

# Below 50% a percent gets a quarter of the bar height it gets above, so that the hot end has room.
bar_top = y - 7
y = bar_top
for (low, high, _), layer in reversed(list(zip(buckets[:-1], bucket_layers))):
    if high == 100:
        label("100%", left + 13, y - 1)
    bottom = y - (high - low) * (0.4 if high <= 50 else 1.6)
    top.shapes(layer).insert(um_box(left, bottom, left + 10, y))
    if low in (0, 50, 70, 80, 90):
        label(f"{low:g}%", left + 13, bottom - 1)
    y = bottom
top.shapes(frame_layer).insert(um_box(left, y, left + 10, bar_top))

y -= 12
top.shapes(macro_layer).insert(um_box(left, y - 1.5, left + 10, y + 4.5))
label("SRAM, left out", left + 13, y)
right = left + 55

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(macro_layer, 0xb0b0b0, 0x000000, 0, 2)]
# Gcells over 80% are drawn with a wide frame of their own colour, so that a single hot gcell of about
# 3 pixels still shows.
styles += [(layer, colour, colour, 0, 3 if low >= 80 else 0) for layer, (low, _, colour) in zip(bucket_layers, buckets)]
styles += [(outline_layer, 0x000000, 0x000000, 1, 2), (frame_layer, 0x000000, 0x000000, 1, 1),
           (text_layer, 0x000000, 0x000000, 0, 0)]
for layer, fill, frame, pattern, line in styles:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = line
    view.insert_layer(view.end_layers(), props)
view.max_hier()
extent = db.DBox(-3, -3, right, height + 3)
scale = LONG_SIDE / max(extent.width(), extent.height())
view.zoom_box(extent)
view.save_image(png_file, round(extent.width() * scale), round(extent.height() * scale))
print(f"picture {png_file}: usage on M2 to M7 together, SRAMs grey, grey-blue below 50%, yellow to red "
      f"from 70% to 100%, magenta over 100%")
