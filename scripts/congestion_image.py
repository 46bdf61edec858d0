import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

BUCKETS = [(0, 50, 0xe8f0e8), (50, 70, 0xa8d8a0), (70, 80, 0xf0e070), (80, 90, 0xf0a040), (90, 100, 0xe05030),
           (100, 1e9, 0x800080)]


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

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bucket_layers = [layout.layer(index + 1, 0) for index in range(len(BUCKETS))]
regions = [db.Region() for _ in BUCKETS]
for x0, y0, x1, y1, value in gcells["all"]:
    for index, (low, high, _) in enumerate(BUCKETS):
        if low <= value < high or (index == len(BUCKETS) - 1 and value >= low):
            regions[index].insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
            break
for region, layer in zip(regions, bucket_layers):
    top.shapes(layer).insert(region.merged())
macro_layer = layout.layer(100, 0)
for x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
outline_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(db.Box(0, 0, round(width * 1000), round(height * 1000)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for layer, (_, _, colour) in zip(bucket_layers, BUCKETS):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
for layer, fill, pattern in ((macro_layer, 0xb0b0b0, 0), (outline_layer, 0x000000, 1)):
    props = lay.LayerPropertiesNode()
    props.source_layer_index = layer
    props.frame_color = 0x000000
    props.fill_color = fill
    props.dither_pattern = pattern
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 1190)
print(f"picture {png_file}: usage on M2 to M7 together, SRAMs grey, buckets "
      + ", ".join(f"{low}-{high if high < 1e9 else 'up'}%" for low, high, _ in BUCKETS))
