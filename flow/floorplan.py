import bisect
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

TOP = "pampero_ldc"
OUT = os.environ["FLOW_OUT"]
PLATFORM = os.environ["FLOW_HOME"] + "/platforms/asap7"


def fail(message):
    print(f"FLOORPLAN ERROR: {message}")
    sys.exit(1)


# LIBRARIES AND NETLIST
tech = Tech()
for lef in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]:
    tech.readLef(f"{PLATFORM}/lef/{lef}")
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('NUM_THREADS', '8')}")
design.readVerilog(f"{OUT}/1_synth.v")
design.link(TOP)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def area_um2(master):
    return um(master.getWidth()) * um(master.getHeight())


# OUTLINE
# The core is fixed at 145.692 x 174.960 um (Pampero-LDC plan, Floorplan). The netlist must fill it
# within 2 percentage points of the starting utilization.
utilization = 0.48
margin = 2.16
core_width = 145.692
core_height = 174.960
site = next(s for lib in tech.getDB().getLibs() for s in lib.getSites() if s.getName() == "asap7sc7p5t")
site_width = um(site.getWidth())

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(area_um2(inst.getMaster()) for inst in cells)
macro_area = sum(area_um2(inst.getMaster()) for inst in macros)
start = (cell_area + macro_area) / (core_width * core_height)
print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2, "
      f"core {core_width:.3f} x {core_height:.3f} um, utilization {100 * start:.1f}%")
if abs(start - utilization) > 0.02:
    fail(f"the netlist fills {100 * start:.1f}% of the frozen core, not {100 * utilization:.0f}%")

die = (0, 0, core_width + 2 * margin, core_height + 2 * margin)
core = (margin, margin, margin + core_width, margin + core_height)
design.evalTclString(f"initialize_floorplan -site {site.getName()} "
                     f"-die_area {{{' '.join(f'{v:.3f}' for v in die)}}} "
                     f"-core_area {{{' '.join(f'{v:.3f}' for v in core)}}}")
design.evalTclString(f"source {PLATFORM}/openRoad/make_tracks.tcl")


def track_grid(layer_name):
    return block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))


# BANDS
# From north to south: north band, north bank row, centre band, south bank row, south band. The bands
# share the height left by the bank rows in proportion to the synthesized area of their units.
band_of_unit = {
    "ldc_map_fetcher": "north", "ldc_tile_loader": "north",
    "ldc_bank_address": "centre", "ldc_read_crossbar": "centre",
    "ldc_pixel_select": "south", "ldc_interpolator": "south", "ldc_output_buffer": "south",
}
with open(f"{OUT}/reports/synth_units.json") as file:
    units = json.load(file)["modules"]
band_area = {"north": 0.0, "centre": 0.0, "south": 0.0}
for name, figures in units.items():
    unit = name.lstrip("\\").split("$")[0]
    if unit in band_of_unit:
        band_area[band_of_unit[unit]] += figures["area"]
for band, area in band_area.items():
    print(f"band {band}: {area:.1f} um2 of units")
    if area == 0:
        fail(f"no unit of the {band} band was found in the synthesis report")

bank_master = tech.getDB().findMaster("fakeregfile_128x64")
line_master = tech.getDB().findMaster("fakeregfile_64x64")
bank_width = um(bank_master.getWidth())
bank_height = um(bank_master.getHeight())
line_width = um(line_master.getWidth())
line_height = um(line_master.getHeight())

# The crossbar's wiring, not its cell area, sets the centre band, so its area counts 1.6 times.
band_weight = {"north": 1.0, "centre": 1.6, "south": 1.0}
free_height = core_height - 2 * bank_height
total_band_area = sum(band_area[band] * band_weight[band] for band in band_area)
band_height = {band: free_height * area * band_weight[band] / total_band_area for band, area in band_area.items()}
band_height["north"] = max(band_height["north"], 0.1 * free_height)
band_height["south"] = max(band_height["south"], line_height + 4.0)
band_height["centre"] = free_height - band_height["north"] - band_height["south"]
# The centre band keeps at least 29 um, because its wiring is set by the sixteen bank words, which do
# not shrink with the lane count (Pampero-LDC plan, Floorplan).
if band_height["centre"] < 29.0:
    band_height["north"] -= 29.0 - band_height["centre"]
    band_height["centre"] = 29.0
north_row_y = core[3] - band_height["north"] - bank_height
south_row_y = north_row_y - band_height["centre"] - bank_height
print("band heights: " + ", ".join(f"{band} {height:.2f} um" for band, height in band_height.items()))


# MACROS
# Pins of both SRAMs sit on M4 at the west edge of the master. The track grid decides the legal y.
m4_grid = track_grid("M4")
m4_pitch = um(m4_grid.getGridY()[1] - m4_grid.getGridY()[0])
m4_offset = um(m4_grid.getGridY()[0])


def first_pin_centre(master):
    lowest = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = um(box.yMin() + box.yMax()) / 2
                lowest = centre if lowest is None else min(lowest, centre)
    return lowest


def on_track_y(master, orient, y):
    # Mirrored about the x axis, pin centres count from the top edge of the master.
    pin = first_pin_centre(master)
    if orient in ("MX", "R180"):
        pin = um(master.getHeight()) - pin
    steps = round((y + pin - m4_offset) / m4_pitch)
    return m4_offset + steps * m4_pitch - pin


def on_site_x(x):
    return core[0] + round((x - core[0]) / site_width) * site_width


def place_macro(inst, orient, x, y):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


def bank_number(inst):
    # Banks stand in the RTL as g_row[row].g_bank[bank] with eight banks a row, or as one flat index.
    numbers = [int(n) for n in re.findall(r"\[(\d+)\\?\]", inst.getName())]
    if len(numbers) == 2:
        return 8 * numbers[0] + numbers[1]
    if len(numbers) == 1:
        return numbers[0]
    fail(f"no bank number in the instance path {inst.getName()}")


# Bank b holds quads with (qx mod 4) + 4 (qy mod 4) = b. Banks 0 to 7 form the north row and 8 to 15
# the south row, west to east, so each facing pair holds two neighbouring quads.
banks = sorted((inst for inst in macros if inst.getMaster() == bank_master), key=bank_number)
if [bank_number(inst) for inst in banks] != list(range(16)):
    fail("expected banks 0 to 15, found " + ", ".join(inst.getName() for inst in banks))
# A channel takes the pins of two banks (424, of which 128 are tied write masks). Its escape runs on the
# vertical layers M3, M5 and M7, which at 16 um give about 480 tracks after the router's reserve.
channel = float(os.environ.get("BANK_CHANNEL", "16.0"))
pair_width = 2 * bank_width + channel
row_x = on_site_x(core[0] + (core_width - 4 * pair_width) / 2)
for index, inst in enumerate(banks):
    north = index < 8
    pair, right = divmod(index % 8, 2)
    x = row_x + pair * pair_width + right * (bank_width + channel)
    if north:
        orient = "R0" if right else "MY"
        y = on_track_y(bank_master, orient, north_row_y)
    else:
        orient = "MX" if right else "R180"
        y = on_track_y(bank_master, orient, south_row_y)
    place_macro(inst, orient, x, y)

# The two line buffers face each other at the south edge, with the drain logic between them. The one
# for even words (its path sorts first) goes west, next to the low half of the write data pins.
lines = sorted((inst for inst in macros if inst.getMaster() == line_master), key=lambda inst: inst.getName())
if len(lines) != 2:
    fail(f"expected two line buffers, found {len(lines)}")
line_gap = 2 * channel
line_x = on_site_x(core[0] + core_width / 2 - line_gap / 2 - line_width)
place_macro(lines[0], "MY", line_x, on_track_y(line_master, "MY", core[1]))
place_macro(lines[1], "R0", line_x + line_width + line_gap, on_track_y(line_master, "R0", core[1]))

for inst in macros:
    box = inst.getBBox()
    print(f"macro {inst.getName()} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f})")


# MACRO CHECKS
core_box = block.getCoreArea()
grid = tech.getDB().getTech().getManufacturingGrid()
for inst in macros:
    box = inst.getBBox()
    if not (core_box.xMin() <= box.xMin() and box.xMax() <= core_box.xMax()
            and core_box.yMin() <= box.yMin() and box.yMax() <= core_box.yMax()):
        fail(f"{inst.getName()} lies outside the core")
    if um(box.yMin()) != um(to_dbu(on_track_y(inst.getMaster(), inst.getOrient(), um(box.yMin())))):
        fail(f"{inst.getName()} has its pins off the M4 tracks")
    if box.xMin() % grid or box.yMin() % grid:
        fail(f"{inst.getName()} is off the manufacturing grid")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a = macros[first].getBBox()
        b = macros[second].getBBox()
        if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
            fail(f"{macros[first].getName()} overlaps {macros[second].getName()}")


# TAPS AND KEEP-OUTS
# Rows are cut 1.08 um around every macro. Taps go every 25 um, short rows in the channels included.
halo = 1.08
design.evalTclString(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R "
                     f"-halo_width_x {halo} -halo_width_y {halo}")


# POWER GRID
design.evalTclString("source flow/pdn.tcl")


# PINS
def supply_spans(layer_name, vertical):
    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != layer_name:
                    continue
                spans.append((box.xMin(), box.xMax()) if vertical else (box.yMin(), box.yMax()))
    return spans


def free_tracks(layer_name, vertical, low, high):
    layer = tech.getDB().getTech().findLayer(layer_name)
    grid = track_grid(layer_name)
    positions = grid.getGridX() if vertical else grid.getGridY()
    clearance = layer.getWidth() // 2 + layer.getSpacing()
    blocked = sorted(set(supply_spans(layer_name, vertical)))
    starts = [lo for lo, hi in blocked]
    free = []
    for position in positions:
        if not to_dbu(low) <= position <= to_dbu(high):
            continue
        # Straps are narrow against the track span, so only the nearest few can reach this track.
        nearest = bisect.bisect_right(starts, position + clearance)
        if all(position - clearance >= hi or position + clearance <= lo
               for lo, hi in blocked[max(0, nearest - 8):nearest]):
            free.append(position)
    return free


def spread(names, tracks):
    if len(tracks) < len(names):
        fail(f"{len(names)} pins but only {len(tracks)} free tracks")
    step = len(tracks) / len(names)
    return {name: tracks[int((k + 0.5) * step)] for k, name in enumerate(names)}


def place_pin(name, layer_name, edge, position):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    layer = tech.getDB().getTech().findLayer(layer_name)
    half = layer.getWidth() // 2
    length = to_dbu(0.2)
    die_box = block.getDieArea()
    pin = odb.dbBPin_create(bterm)
    if edge == "north":
        odb.dbBox_create(pin, layer, position - half, die_box.yMax() - length, position + half, die_box.yMax())
    elif edge == "south":
        odb.dbBox_create(pin, layer, position - half, die_box.yMin(), position + half, die_box.yMin() + length)
    elif edge == "west":
        odb.dbBox_create(pin, layer, die_box.xMin(), position - half, die_box.xMin() + length, position + half)
    else:
        odb.dbBox_create(pin, layer, die_box.xMax() - length, position - half, die_box.xMax(), position + half)
    pin.setPlacementStatus("FIRM")


def bits(base):
    found = [bterm.getName() for bterm in block.getBTerms() if re.fullmatch(rf"{base}(\[\d+\])?", bterm.getName())]
    if not found:
        fail(f"no port {base}")
    return sorted(found, key=lambda name: int(re.search(r"\d+", name[len(base):]).group()) if "[" in name else 0)


def group(*bases):
    return [name for base in bases for name in bits(base)]


die_width = um(block.getDieArea().xMax())
die_height = um(block.getDieArea().yMax())
centre_x = die_width / 2

# North: map stream west of the clock, AXI4 read east of it, the clock at the centre.
north_tracks = free_tracks("M5", True, core[0], core[2])
clock_track = min(north_tracks, key=lambda p: abs(p - to_dbu(centre_x)))
place_pin("clk", "M5", "north", clock_track)
west_tracks = [p for p in north_tracks if p < clock_track - to_dbu(1.0)]
east_tracks = [p for p in north_tracks if p > clock_track + to_dbu(1.0)]
north_west = group("map_data", "map_valid", "map_ready", "map_done", "map_error", "rst_n")
north_east = group("m_axi_arvalid", "m_axi_arready", "m_axi_araddr", "m_axi_arlen",
                   "m_axi_rvalid", "m_axi_rready", "m_axi_rlast", "m_axi_rresp", "m_axi_rdata")
for name, position in {**spread(north_west, west_tracks), **spread(north_east, east_tracks)}.items():
    place_pin(name, "M5", "north", position)

# South: AXI4 write, then scan.
south = group("m_axi_awvalid", "m_axi_awready", "m_axi_awaddr", "m_axi_awlen",
              "m_axi_wvalid", "m_axi_wready", "m_axi_wlast", "m_axi_wdata",
              "m_axi_bvalid", "m_axi_bready", "m_axi_bresp", "scan_en", "scan_in", "scan_out")
for name, position in spread(south, free_tracks("M5", True, core[0], core[2])).items():
    place_pin(name, "M5", "south", position)

# West and east: the pass-through bus on M6, over the bank rows, bit i of both sides on one track.
# Bits 0 to 191 cross the south row and 192 to 383 the north row, so the bus keeps out of the centre band.
pt_in = bits("pt_in")
pt_out = bits("pt_out")
half_bus = len(pt_in) // 2
south_row = spread(pt_in[:half_bus], free_tracks("M6", False, south_row_y, south_row_y + bank_height))
north_row = spread(pt_in[half_bus:], free_tracks("M6", False, north_row_y, north_row_y + bank_height))
for bit, (name, position) in enumerate({**south_row, **north_row}.items()):
    place_pin(name, "M6", "west", position)
    place_pin(pt_out[bit], "M6", "east", position)

unplaced = [bterm.getName() for bterm in block.getBTerms() if not bterm.getBPins()]
if unplaced:
    fail("ports without a pin: " + " ".join(unplaced))


# SUPPLY CHECKS
design.evalTclString("global_connect")
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if unconnected:
    fail(f"{len(unconnected)} supply pins unconnected, for example {unconnected[0]}")
for net in ("VDD", "VSS"):
    if design.evalTclString(f"check_power_grid -net {net} -floorplanning") != "1":
        fail(f"the {net} grid has unconnected shapes")

odb.write_db(tech.getDB(), f"{OUT}/2_floorplan.odb")
