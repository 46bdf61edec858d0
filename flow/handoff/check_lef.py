import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from geometry import overlap_area, union_area  # noqa: E402
from openroad import Design, Tech  # noqa: E402

FLOW_OUT = os.environ["FLOW_OUT"]
LEF = sys.argv[1]
DBU = 1000
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]

# Edges of "Pampero-LDC interface", Ports
EDGES = [
    ("clk", "north"), ("rst_n", "north"), ("map_*", "north"),
    ("m_axi_ar*", "north"), ("m_axi_r*", "north"),
    ("m_axi_aw*", "south"), ("m_axi_w*", "south"), ("m_axi_b*", "south"),
    ("scan_*", "south"), ("pt_in*", "west"), ("pt_out*", "east"),
]

failures = []


def fail(message):
    failures.append(message)


def expected_edge(name):
    return next((edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern)), None)


# LEF
macro = {"pins": {}, "obs": {}}
with open(LEF) as file:
    section = None
    name = None
    layer = None
    for number, line in enumerate(file, 1):
        words = line.split("#")[0].split()
        if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO",
                                     "FOREIGN", "CLASS", "PORT", "END", "ORIGIN", "SYMMETRY"):
            if words[:1] == ["END"] and len(words) == 1 and section == "obs":
                section = None
            continue
        if words[0] == "SIZE":
            macro["size"] = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            macro["pins"][name] = {"use": None, "direction": None, "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "DIRECTION" and section == "pin":
            macro["pins"][name]["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            macro["pins"][name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(round(float(value) * DBU) for value in words[1:5])
            if section == "pin":
                macro["pins"][name]["shapes"].append((layer, rect))
            elif section == "obs":
                macro["obs"].setdefault(layer, []).append(rect)
            else:
                fail(f"line {number}: RECT outside a pin or OBS")
        else:
            fail(f"line {number}: unread statement {words[0]}")
if "size" not in macro:
    sys.exit(f"LEF CHECK FAIL: no SIZE in {LEF}")

# DATABASE
tech = Tech()
design = Design(tech)
design.readDb(f"{FLOW_OUT}/6_final.odb")
block = design.getBlock()
die = block.getDieArea()
box = (0, 0, die.xMax(), die.yMax())
if (die.xMin(), die.yMin()) != (0, 0):
    fail("the die does not start at the origin")
if macro["size"] != (die.xMax(), die.yMax()):
    fail(f"SIZE {macro['size']} differs from the die {box[2:]}")

placed = {}
for bterm in block.getBTerms():
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    placed[bterm.getName()] = (bterm.getSigType(), sorted(shapes))

# PINS
missing = sorted(set(placed) - set(macro["pins"]))
extra = sorted(set(macro["pins"]) - set(placed))
if missing:
    fail(f"{len(missing)} ports have no LEF pin, for example {missing[0]}")
if extra:
    fail(f"{len(extra)} LEF pins are no port, for example {extra[0]}")

edges = {}
heights = {}
buses = {}
for name, pin in sorted(macro["pins"].items()):
    if name not in placed:
        continue
    signal_type, shapes = placed[name]
    if sorted(pin["shapes"]) != shapes:
        fail(f"{name}: LEF shapes differ from the placed pin")
    layers = {layer for layer, _ in pin["shapes"]}
    if signal_type in ("POWER", "GROUND"):
        if pin["use"] != signal_type or layers != set(SUPPLY_LAYERS):
            fail(f"{name}: USE {pin['use']} on {sorted(layers)}, not {signal_type} on M8 and M9")
        continue
    if len(pin["shapes"]) != 1 or not layers <= set(SIGNAL_LAYERS):
        fail(f"{name}: {len(pin['shapes'])} shapes on {sorted(layers)}, not one shape on M1 to M7")
        continue
    layer, (x_min, y_min, x_max, y_max) = pin["shapes"][0]
    touching = [edge for edge, hit in (("west", x_min == 0), ("east", x_max == box[2]),
                                       ("south", y_min == 0), ("north", y_max == box[3])) if hit]
    want = expected_edge(name)
    if want is None:
        fail(f"{name}: no edge in the interface table")
    elif touching != [want]:
        fail(f"{name}: on {touching or 'no edge'}, not {want}")
    edges.setdefault((want, layer), []).append(name)
    heights[name] = (y_min + y_max) / 2
    along = (y_min + y_max) / 2 if want in ("west", "east") else (x_min + x_max) / 2
    buses.setdefault((want, layer, re.sub(r"\[\d+\]$", "", name)), []).append(along / DBU)

for name, height in heights.items():
    match = re.fullmatch(r"pt_in\[(\d+)\]", name)
    if match and heights.get(f"pt_out[{match[1]}]") != height:
        fail(f"{name} and pt_out[{match[1]}] are not at one height")

# OBSTRUCTIONS
die_area = box[2] * box[3]
for layer in SIGNAL_LAYERS:
    covered = union_area(macro["obs"].get(layer, []), box)
    if covered != die_area:
        fail(f"OBS on {layer} covers {100 * covered / die_area:.1f}% of the outline")
for layer in SUPPLY_LAYERS:
    pins = [rect for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")
            for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    obstruction = macro["obs"].get(layer, [])
    if union_area(obstruction + pins, box) != die_area:
        fail(f"OBS and supply pins on {layer} leave part of the outline open")
    if overlap_area(obstruction, pins):
        fail(f"OBS on {layer} covers supply pins")

# REPORT
print(f"outline {box[2] / DBU:g} x {box[3] / DBU:g} um")
for (edge, layer), names in sorted(edges.items()):
    print(f"edge {edge} {layer}: {len(names)} pins")
for (edge, layer, bus), places in sorted(buses.items()):
    axis = "y" if edge in ("west", "east") else "x"
    print(f"bus {bus} {edge} {layer}: {len(places)} pins at {axis} {min(places):.3f} to {max(places):.3f} um")
for name, pin in sorted(macro["pins"].items()):
    if pin["use"] not in ("POWER", "GROUND"):
        continue
    for layer in SUPPLY_LAYERS:
        rects = [rect for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        if not rects:
            continue
        vertical = rects[0][3] - rects[0][1] > rects[0][2] - rects[0][0]
        centres = sorted(((rect[0] + rect[2]) if vertical else (rect[1] + rect[3])) / 2 / DBU for rect in rects)
        widths = sorted({((rect[2] - rect[0]) if vertical else (rect[3] - rect[1])) / DBU for rect in rects})
        print(f"supply {name} {layer}: {len(rects)} straps {'/'.join(f'{width:g}' for width in widths)} um wide, "
              f"centres at {'x' if vertical else 'y'} {centres[0]:g} to {centres[-1]:g} um")
print("obstructed: " + ", ".join(sorted(macro["obs"])))
for message in failures:
    print(f"fail: {message}")
if failures:
    print(f"LEF CHECK FAIL: {len(failures)} problems in {LEF}")
    sys.exit(1)
print(f"LEF CHECK PASS: {LEF}")
