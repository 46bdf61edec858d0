import collections
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb
from openroad import Design, Tech

OUT = os.environ["FLOW_OUT"]
PICTURE = os.environ.get("CLOCK_IMAGE", f"{OUT}/reports/clock_tree.png")
LONG_SIDE = 1200
# Net classes in drawing order, the last on top: name, legend, colour, line width in pixels
CLASSES = [
    ("leaf", "leaf net to registers", 0x7fb2e0, 1),
    ("macro", "SRAM clock branch", 0xc020c0, 3),
    ("lower", "branch, under 300 sinks", 0x2e9e3e, 2),
    ("upper", "branch, 300 to 999 sinks", 0xff8000, 3),
    ("trunk", "trunk, 1000 sinks or more", 0xc00000, 4),
]
# Half sides of the tree cell markers in um
MARKERS = {"buffers": 0.6, "gates": 0.45}


def fail(message):
    print(f"CLOCK IMAGE ERROR: {message}")
    sys.exit(1)


def box(x0, y0, x1, y1):
    return kdb.Box(round(x0), round(y0), round(x1), round(y1))


# DATABASE
database = f"{OUT}/6_final.odb"
if not os.path.isfile(database):
    fail(f"no database {database}")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# CLOCK TREE
# A tree cell is any instance with its input and output on clock nets: the buffers and the clock gates.
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
if not clock_nets:
    fail("no net of signal type CLOCK")
children = collections.defaultdict(list)
registers = collections.Counter()
macro_pins = collections.Counter()
clocked_macros = set()
tree_cells = {}
for net in clock_nets:
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        outputs = [output.getNet() for output in inst.getITerms()
                   if output.isOutputSignal() and output.getNet() is not None
                   and output.getNet().getSigType() == "CLOCK"]
        if outputs:
            children[net.getName()].append(outputs[0].getName())
            tree_cells[inst.getName()] = inst
        elif inst.getMaster().isBlock():
            macro_pins[net.getName()] += 1
            clocked_macros.add(inst.getName())
        else:
            registers[net.getName()] += 1

sinks_below = {}


def count_sinks(name):
    if name not in sinks_below:
        sinks_below[name] = registers[name] + macro_pins[name] + sum(count_sinks(child) for child in children[name])
    return sinks_below[name]


net_class = {}
for net in clock_nets:
    name = net.getName()
    if macro_pins[name]:
        net_class[name] = "macro"
    elif not children[name]:
        net_class[name] = "leaf"
    elif count_sinks(name) >= 1000:
        net_class[name] = "trunk"
    elif count_sinks(name) >= 300:
        net_class[name] = "upper"
    else:
        net_class[name] = "lower"
ports = sorted(bterm.getName() for net in clock_nets for bterm in net.getBTerms())
if not ports:
    fail("no clock net reaches a port")

# LAYOUT
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("clock_tree")
layers = {name: layout.layer(index + 1, 0) for index, name in
          enumerate(["cells", "macros", "outline", "text", "buffers", "gates"] + [name for name, *_ in CLASSES])}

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

# Cells of the tree are about 1 um wide and one row high, so each gets a square marker at its centre.
for inst in tree_cells.values():
    bounds = inst.getBBox()
    x, y = (bounds.xMin() + bounds.xMax()) / 2, (bounds.yMin() + bounds.yMax()) / 2
    kind = "gates" if inst.getMaster().getName().startswith("ICG") else "buffers"
    size = MARKERS[kind] * dbu
    top.shapes(layers[kind]).insert(box(x - size, y - size, x + size, y + size))

# CLOCK WIRES
length = collections.Counter()
unrouted = []
for net in clock_nets:
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    shapes = top.shapes(layers[net_class[net.getName()]])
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
            length[net_class[net.getName()]] += max(shape.getDX(), shape.getDY()) / dbu
if len(unrouted) == len(clock_nets):
    fail(f"none of the {len(clock_nets)} clock nets has routed wire")

# LEGEND
text_size = 2.2 * dbu
step = 5.5 * dbu


def label(string, x, y, size=text_size):
    top.shapes(layers["text"]).insert(kdb.Text(string, kdb.Trans(round(x), round(y)), round(size), 2))


for net in clock_nets:
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            pin = bpin.getBBox()
            label(bterm.getName(), pin.xMax() + 1 * dbu, min(pin.yMin(), die.yMax() - 4 * dbu))

left = die.xMax() + 8 * dbu
y = die.yMax() - text_size
label(f"{block.getName()} clock tree", left, y, 1.25 * text_size)
y -= step
label(f"{len(clock_nets)} clock nets from port {', '.join(ports)}", left, y)
y -= step
label(f"{sum(registers.values())} registers, {len(clocked_macros)} SRAMs", left, y)
y -= 1.5 * step
for name, legend, *_ in reversed(CLASSES):
    top.shapes(layers[name]).insert(box(left, y + 1.0 * dbu, left + 8 * dbu, y + 1.02 * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
for name, legend in (("buffers", "clock buffer"), ("gates", "clock gate")):
    size = MARKERS[name]
    top.shapes(layers[name]).insert(box(left + (4 - size) * dbu, y + (1 - size) * dbu,
                                        left + (4 + size) * dbu, y + (1 + size) * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
for name, legend in (("macros", "SRAM macro"), ("cells", "standard cells")):
    top.shapes(layers[name]).insert(box(left, y - 0.5 * dbu, left + 8 * dbu, y + 2.5 * dbu))
    label(legend, left + 11 * dbu, y)
    y -= step
y -= 0.3 * step
for line in ("sinks: register and SRAM clock pins", "in the fan-out of the net"):
    label(line, left, y, 0.85 * text_size)
    y -= 1.3 * text_size
right = left + 60 * dbu

# DRAWING
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [("cells", 0xe4e4e4, 0xe4e4e4, 0, 1), ("macros", 0xa8a8a8, 0x808080, 0, 1), ("outline", 0, 0, 1, 2)]
styles += [(name, colour, colour, 0, width) for name, _, colour, width in CLASSES]
styles += [("gates", 0xffffff, 0x202020, 0, 1), ("buffers", 0x000000, 0x000000, 0, 1), ("text", 0, 0, 0, 0)]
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
gates = sum(1 for inst in tree_cells.values() if inst.getMaster().getName().startswith("ICG"))
print(f"clock nets {len(clock_nets)} from port {', '.join(ports)}: {len(tree_cells) - gates} buffers, "
      f"{gates} clock gates, {sum(registers.values())} registers, {len(clocked_macros)} SRAMs, "
      f"{len(unrouted)} nets without wire")
for name, legend, *_ in reversed(CLASSES):
    count = sum(1 for value in net_class.values() if value == name)
    print(f"  {name:5s} {count:5d} nets {length[name]:8.0f} um  {legend}")
print(f"picture {PICTURE}")
