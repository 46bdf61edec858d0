#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

placed_path = sys.argv[1] if len(sys.argv) > 1 else "build/pampero_ldc/3_place.odb"
start_path = os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
misses = []


def figure(name, value, good, target):
    print(f"{name:<40} {value:<24} {'ok' if good else 'MISS'} ({target})")
    if not good:
        misses.append(name)


def load(path):
    if not os.path.exists(path):
        print(f"MISS: {path} does not exist")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


block = load(placed_path)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


# UTILIZATION AND OUTLINE
start = load(start_path)
start_cells = sum(area(inst.getBBox()) for inst in start.getInsts()
                  if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP")
macro_area = sum(area(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock())
utilization = 100 * (start_cells + macro_area) / area(start.getCoreArea())
figure("utilization at the start", f"{utilization:.1f}%", abs(utilization - 48) <= 2, "48% +- 2")
placed_cells = sum(area(inst.getBBox()) for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
figure("utilization of this database", f"{100 * (placed_cells + macro_area) / area(core):.1f}%", True,
       "figure only, fill left out")
aspect = die.dy() / die.dx()
figure("die width x height", f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um", True, "figure only")
figure("height over width", f"{aspect:.3f}", 1.0 <= aspect <= 1.3, "1.0 to 1.3")


# MACROS
# Banks are g_row[row].g_bank[bank]. The north row holds banks 0 to 7 west to east and the south row
# 8 to 15, as facing pairs. The even bank of a pair has its pins east, the odd one west.
def bank_number(inst):
    numbers = [int(n) for n in re.findall(r"\[(\d+)\\?\]", inst.getName())]
    return 8 * numbers[0] + numbers[1] if len(numbers) == 2 else numbers[0]


banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_128x64"), key=bank_number)
lines = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"),
               key=lambda inst: inst.getName())
figure("banks", len(banks), [bank_number(inst) for inst in banks] == list(range(16)), "banks 0 to 15")
figure("line buffers", len(lines), len(lines) == 2, "2")
expected = {(True, 0): "MY", (True, 1): "R0", (False, 0): "R180", (False, 1): "MX"}
wrong = [inst.getName() for number, inst in enumerate(banks)
         if inst.getOrient() != expected[(number < 8, number % 2)]]
figure("bank orientations", f"{len(wrong)} wrong", not wrong, "north MY/R0, south R180/MX")
rows_ordered = all(banks[n].getBBox().yMin() > banks[n + 8].getBBox().yMax() for n in range(8)) and all(
    banks[n].getBBox().xMax() <= banks[n + 1].getBBox().xMin() for n in list(range(7)) + list(range(8, 15)))
figure("bank order", "north over south, west to east" if rows_ordered else "out of order", rows_ordered,
       "index order west to east")
channels = sorted({round(um(banks[n + 1].getBBox().xMin() - banks[n].getBBox().xMax()), 3) for n in range(0, 16, 2)})
figure("pin channels", f"{channels} um", channels == [16.0], "16 um")
line_ok = (len(lines) == 2 and [inst.getOrient() for inst in lines] == ["MY", "R0"]
           and all(inst.getBBox().yMin() == core.yMin() for inst in lines))
figure("line buffers at the south edge", "facing, on the edge" if line_ok else "misplaced", line_ok,
       "MY and R0 on the core's south edge")

halo = 1.0
macros = banks + lines
crowded = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for macro in macros:
        keep_out = macro.getBBox()
        if (box.xMax() > keep_out.xMin() - halo * dbu and box.xMin() < keep_out.xMax() + halo * dbu
                and box.yMax() > keep_out.yMin() - halo * dbu and box.yMin() < keep_out.yMax() + halo * dbu):
            crowded += 1
            break
figure("cells inside a macro keep-out", crowded, crowded == 0, f"none within {halo} um")


# PINS
def pin_box(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    return bterm.getBPins()[0].getBoxes()[0]


def side(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


edge_of = [(r"clk|rst_n|map_.*|m_axi_(ar|r).*", "north"), (r"m_axi_(aw|w|b).*|scan_.*", "south"),
           (r"pt_in.*", "west"), (r"pt_out.*", "east")]
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    wanted = next(edge for pattern, edge in edge_of if re.fullmatch(pattern, bterm.getName()))
    box = pin_box(bterm.getName())
    if box is None or side(box) != wanted:
        misplaced.append(bterm.getName())
figure("pins off their edge", len(misplaced), not misplaced, "map and AXI read north, AXI write and scan south")
clock = pin_box("clk")
offset = abs(um((clock.xMin() + clock.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)) if clock else 1e9
figure("clk from the north centre", f"{offset:.2f} um", offset <= 1.0, "within 1 um")

width = len([b for b in block.getBTerms() if b.getName().startswith("pt_in[")])
unequal = []
wrong_half = []
# The low half of the bus crosses the south bank row and the high half the north row.
south_span = (banks[8].getBBox().yMin(), banks[8].getBBox().yMax())
north_span = (banks[0].getBBox().yMin(), banks[0].getBBox().yMax())
for bit in range(width):
    inside = pin_box(f"pt_in[{bit}]")
    outside = pin_box(f"pt_out[{bit}]")
    if inside is None or outside is None or inside.yMin() != outside.yMin() or inside.yMax() != outside.yMax():
        unequal.append(bit)
        continue
    low, high = south_span if bit < width // 2 else north_span
    if not (low <= inside.yMin() and inside.yMax() <= high):
        wrong_half.append(bit)
figure("pass-through bits", width, width == 384, "384")
figure("pt_out[i] not at the height of pt_in[i]", len(unequal), not unequal, "none")
figure("pass-through bits off their bank row", len(wrong_half), not wrong_half, "0 to 191 over the south row, 192 to 383 over the north")


# LAYERS
tech = block.getDataBase().getTech()
top_signal = tech.findLayer("M7").getRoutingLevel()
high = set()
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            level = box.getTechLayer().getRoutingLevel()
            if bterm.getSigType() not in ("POWER", "GROUND") and level > top_signal:
                high.add(bterm.getName())
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_signal:
            high.add(net.getName())
figure("signal pins or wires above M7", len(high), not high, "none")
supply_layers = sorted({box.getTechLayer().getName() for bterm in block.getBTerms()
                        if bterm.getSigType() in ("POWER", "GROUND")
                        for pin in bterm.getBPins() for box in pin.getBoxes()})
figure("supply pin layers", " ".join(supply_layers), set(supply_layers) <= {"M8", "M9"} and bool(supply_layers),
       "M8 and M9")
# Signal layers of each routing stage, none above M7
flow_dir = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")
tops = {}
for stage in ("place.tcl", "cts.tcl", "global_route.tcl", "detail_route.tcl"):
    with open(os.path.join(flow_dir, stage)) as file:
        settings = re.findall(r"set_routing_layers -signal M\d+-M(\d+) -clock M\d+-M(\d+)", file.read())
    tops[stage] = max((int(level) for setting in settings for level in setting), default=None)
unset = [stage for stage, top in tops.items() if top is None]
highest = max((top for top in tops.values() if top is not None), default=0)
figure("flow routing layers", f"up to M{highest}, unset in {len(unset)} stages", not unset and highest <= 7,
       "up to M7 in place, cts, global and detailed route")

if misses:
    print(f"FLOORPLAN CHECK FAILED: {', '.join(misses)}")
    sys.exit(1)
print("FLOORPLAN CHECK PASSED")
