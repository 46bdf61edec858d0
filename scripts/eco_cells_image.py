import collections
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb

# CELLS OF THE ROUTED ECO OVER THE ROUTED LAYOUT
# Compares the database before the routed ECO stage (5_3_eco.odb) with its result (5_4_eco_route.odb):
# every instance of the result that the first lacks was added by the stage. The picture shows the
# routed signal wires faintly, the SRAMs, the added cells as markers and the wires of their nets.
OUT = os.environ["FLOW_OUT"]
PICTURE = os.environ.get("ECO_IMAGE", f"{OUT}/reports/eco_cells.png")
BEFORE = os.environ.get("ECO_BEFORE", f"{OUT}/5_3_eco.odb")
AFTER = os.environ.get("ECO_AFTER", f"{OUT}/5_4_eco_route.odb")
LONG_SIDE = 1400
# Half side of an added cell's marker in um
MARKER = 0.7


def fail(message):
    print(f"ECO IMAGE ERROR: {message}")
    sys.exit(1)


def box(x0, y0, x1, y1):
    return kdb.Box(round(x0), round(y0), round(x1), round(y1))


def read(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None:
        fail(f"{path} holds no design")
    return database.getChip().getBlock()


before = read(BEFORE)
before_names = {inst.getName() for inst in before.getInsts()}
block = read(AFTER)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

added = [inst for inst in block.getInsts() if inst.getName() not in before_names]
removed = len(before_names - {inst.getName() for inst in block.getInsts()})
if not added:
    fail(f"{AFTER} has no instance that {BEFORE} lacks")
kinds = collections.Counter()
for inst in added:
    name = inst.getName()
    kinds["hold_pin" if name.startswith("hold_pin") else "hold" if name.startswith("hold") else "other"] += 1
masters = collections.Counter(inst.getMaster().getName() for inst in added)
added_nets = set()
for inst in added:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and not net.isSpecial():
            added_nets.add(net.getName())

# LAYOUT
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("eco_cells")
layers = {name: layout.layer(index + 1, 0) for index, name in
          enumerate(["cells", "macros", "outline", "text", "wires", "eco_wires", "added", "added_pin", "added_other"])}

cells = kdb.Region()
for inst in block.getInsts():
    master = inst.getMaster()
    bounds = inst.getBBox()
    if master.isBlock():
        top.shapes(layers["macros"]).insert(box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
    elif master.getType().startswith("CORE") and master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
        cells.insert(box(bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax()))
top.shapes(layers["cells"]).insert(cells.merged())
top.shapes(layers["outline"]).insert(box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

# ROUTED WIRES
wire_length = 0.0
eco_length = 0.0
unrouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        continue
    on_eco = net.getName() in added_nets
    shapes = top.shapes(layers["eco_wires" if on_eco else "wires"])
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        while iterator.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            shapes.insert(box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            length = max(shape.getDX(), shape.getDY()) / dbu
            wire_length += length
            if on_eco:
                eco_length += length
if unrouted:
    fail(f"{len(unrouted)} nets without wire, {unrouted[0]} the first")

# ADDED CELLS
size = MARKER * dbu
for inst in added:
    bounds = inst.getBBox()
    x, y = (bounds.xMin() + bounds.xMax()) / 2, (bounds.yMin() + bounds.yMax()) / 2
    name = inst.getName()
    layer = "added_pin" if name.startswith("hold_pin") else "added" if name.startswith("hold") else "added_other"
    top.shapes(layers[layer]).insert(box(x - size, y - size, x + size, y + size))

# LEGEND
text_size = 2.2 * dbu
step = 5.5 * dbu


def label(string, x, y, scale=1.0):
    top.shapes(layers["text"]).insert(kdb.Text(string, kdb.Trans(round(x), round(y)), round(text_size * scale), 2))


left = die.xMax() + 8 * dbu
y = die.yMax() - text_size
label(f"{block.getName()}: cells of the routed ECO", left, y, 1.25)
y -= step
label(f"{len(added)} cells added, {removed} removed", left, y)
y -= step
label(", ".join(f"{count} {name.replace('_ASAP7_75t', '')}" for name, count in masters.most_common(4)), left, y, 0.85)
y -= 1.5 * step
for layer, legend in (("added", f"delay cell, hold repair ({kinds['hold']})"),
                      ("added_pin", f"delay cell at one pin ({kinds['hold_pin']})"),
                      ("added_other", f"cell of the change list ({kinds['other']})")):
    half = MARKER
    top.shapes(layers[layer]).insert(box(left + (4 - half) * dbu, y + (1 - half) * dbu,
                                         left + (4 + half) * dbu, y + (1 + half) * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
for layer, legend in (("eco_wires", f"nets of added cells ({len(added_nets)}, {eco_length:.0f} um)"),
                      ("wires", f"other signal wires ({wire_length - eco_length:.0f} um)")):
    top.shapes(layers[layer]).insert(box(left, y + 0.8 * dbu, left + 8 * dbu, y + 1.2 * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
for layer, legend in (("macros", "SRAM macro"), ("cells", "standard cells")):
    top.shapes(layers[layer]).insert(box(left, y - 0.5 * dbu, left + 8 * dbu, y + 2.5 * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
right = left + 100 * dbu

# DRAWING
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [("cells", 0xececec, 0xececec, 0, 1), ("wires", 0xc8d4e6, 0xc8d4e6, 0, 1),
          ("macros", 0xa8a8a8, 0x808080, 0, 1), ("outline", 0, 0, 1, 2), ("eco_wires", 0xff8000, 0xff8000, 0, 2),
          ("added", 0xd00000, 0x600000, 0, 1), ("added_pin", 0x0040ff, 0x001060, 0, 1),
          ("added_other", 0x00a000, 0x004000, 0, 1), ("text", 0, 0, 0, 0)]
for name, fill, frame, pattern, width in styles:
    properties = klay.LayerPropertiesNode()
    properties.source_layer_index = layers[name]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

margin = 3 * dbu
extent = box(die.xMin() - margin, die.yMin() - margin, right, die.yMax() + margin).to_dtype(layout.dbu)
scale = LONG_SIDE / max(extent.width(), extent.height())
view.zoom_box(extent)
os.makedirs(os.path.dirname(PICTURE) or ".", exist_ok=True)
view.save_image(PICTURE, round(extent.width() * scale), round(extent.height() * scale))

# SUMMARY
print(f"added cells {len(added)} ({kinds['hold']} hold repair, {kinds['hold_pin']} at one pin, "
      f"{kinds['other']} of the change list), removed {removed}")
print("masters " + ", ".join(f"{count} {name}" for name, count in masters.most_common()))
print(f"nets of added cells {len(added_nets)}, {eco_length:.0f} um of {wire_length:.0f} um signal wire")
print(f"picture {PICTURE}")
