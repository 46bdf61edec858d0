import json
import os
import re
import sys

import odb
from openroad import Design, Tech

OUT = os.environ["FLOW_OUT"]
CHAINS = 16


def fail(message):
    print(f"SCAN ERROR: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# DATABASE
tech = Tech()
design = Design(tech)
design.evalTclString(f"set_thread_count {os.environ['NUM_THREADS']}")
design.readDb(f"{OUT}/3_place.odb")
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def pin_net(inst, name):
    iterm = inst.findITerm(name)
    return iterm.getNet() if iterm else None


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


# FLIP-FLOP SWAP
# Each DFFHQNx1 is rebuilt as the SDFHx1 of its Vt under the same name, since swapMaster refuses masters
# with other pins. Both have only QN, so the function is kept.
flops = []
for inst in list(block.getInsts()):
    master = inst.getMaster().getName()
    if re.match(r"(DFF|SDF|DHL|DLL)", master) and not master.startswith("DFFHQNx1_"):
        fail(f"{inst.getName()} is a {master}, which has no scan twin in this flow")
    match = re.fullmatch(r"DFFHQNx1_ASAP7_75t_(L|R|SL)", master)
    if not match:
        continue
    scan_master = db.findMaster(f"SDFHx1_ASAP7_75t_{match[1]}")
    name = inst.getName()
    nets = {pin: pin_net(inst, pin) for pin in ("CLK", "D", "QN")}
    orient = inst.getOrient()
    x, y = inst.getLocation()
    if nets["CLK"] is None or nets["D"] is None:
        fail(f"{name} has an open clock or data pin")
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, scan_master, name)
    scan.setOrient(orient)
    scan.setLocation(x, y)
    scan.setPlacementStatus("PLACED")
    if nets["QN"] is None:
        nets["QN"] = odb.dbNet_create(block, f"{name}_scan_qn")
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    flops.append(scan)
print(f"swapped {len(flops)} flip-flops to SDFHx1")
if len(flops) < CHAINS:
    fail(f"only {len(flops)} flip-flops")

design.evalTclString("detailed_placement")

# The clock gates are split by location first, so that the chains below follow placed clusters.
design.evalTclString("source flow/gate_split.tcl")
design.evalTclString("detailed_placement")


# SCAN ENABLE
# The flops share the net behind the port buffer with the clock gates' test enables.
scan_en = block.findBTerm("scan_en")
if scan_en is None or scan_en.getNet() is None:
    fail("no scan_en port")
enable_net = scan_en.getNet()
loads = [iterm for iterm in enable_net.getITerms() if iterm.isInputSignal()]
if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
    enable_net = pin_net(loads[0].getInst(), "Y")
for flop in flops:
    flop.findITerm("SE").connect(enable_net)


# CHAIN ORDER
# Flops are cut into sixteen strips of equal count from west to east. A chain climbs the west half of its
# strip and comes back down the east half, so both its ends lie near the south edge, next to the scan pins.
# Flops behind one clock gate stay together along that path, since every step between two gates
# would need hold buffers in shift.
def along(strip):
    middle = sorted(centre(inst)[0] for inst in strip)[len(strip) // 2]
    top = max(centre(inst)[1] for inst in strip)

    def position(x, y):
        return y if x < middle else 2 * top - y
    return position


# Flops without a clock gate sit on the port's net all over the block, so each is a group of its own.
clock_port_net = block.findBTerm("clk").getNet().getName()
by_x = sorted(flops, key=lambda inst: (centre(inst)[0], centre(inst)[1]))
base, extra = divmod(len(by_x), CHAINS)
chains = []
start = 0
for index in range(CHAINS):
    strip = by_x[start:start + base + (1 if index < extra else 0)]
    start += len(strip)
    position = along(strip)
    groups = {}
    for inst in strip:
        clock = pin_net(inst, "CLK").getName()
        groups.setdefault(inst.getName() if clock == clock_port_net else clock, []).append(inst)
    order = []
    for members in groups.values():
        mean_x = sum(centre(inst)[0] for inst in members) / len(members)
        mean_y = sum(centre(inst)[1] for inst in members) / len(members)
        members.sort(key=lambda inst: position(*centre(inst)))
        order.append((position(mean_x, mean_y), members))
    chains.append([inst for _, members in sorted(order, key=lambda item: item[0]) for inst in members])


# STITCHING
buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
core = block.getCoreArea()


def port(name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        fail(f"no placed port {name}")
    return bterm


def remove_tie(net):
    tie = driver(net)
    if tie is None or not tie.getInst().getMaster().getName().startswith("TIELO"):
        return False
    odb.dbInst_destroy(tie.getInst())
    return True


for index, chain in enumerate(chains):
    scan_in = port(f"scan_in[{index}]")
    scan_out = port(f"scan_out[{index}]")

    # Input buffer next to the pin
    in_net = scan_in.getNet() or odb.dbNet_create(block, f"scan_in[{index}]")
    if scan_in.getNet() is None:
        scan_in.connect(in_net)
    if [iterm for iterm in in_net.getITerms()]:
        fail(f"scan_in[{index}] already has loads")
    pin_box = scan_in.getBPins()[0].getBBox()
    in_buffer = odb.dbInst_create(block, buffer_master, f"scan_in_buffer_{index}")
    in_buffer.setLocation(max(core.xMin(), min(pin_box.xMin(), core.xMax() - buffer_master.getWidth())), core.yMin())
    in_buffer.setPlacementStatus("PLACED")
    in_buffer.findITerm("A").connect(in_net)
    serial = odb.dbNet_create(block, f"scan_in_buffered_{index}")
    in_buffer.findITerm("Y").connect(serial)

    for flop in chain:
        flop.findITerm("SI").connect(serial)
        serial = pin_net(flop, "QN")

    # The RTL ties scan_out low behind a buffer. The tie goes and the buffer takes the last QN.
    out_net = scan_out.getNet()
    out_driver = driver(out_net) if out_net else None
    if out_driver is None:
        fail(f"scan_out[{index}] has no driver")
    if out_driver.getInst().getMaster().getName().startswith("TIELO"):
        odb.dbInst_destroy(out_driver.getInst())
        out_buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
        pin_box = scan_out.getBPins()[0].getBBox()
        out_buffer.setLocation(max(core.xMin(), min(pin_box.xMin(), core.xMax() - buffer_master.getWidth())), core.yMin())
        out_buffer.setPlacementStatus("PLACED")
        out_buffer.findITerm("Y").connect(out_net)
        out_buffer.findITerm("A").connect(serial)
    elif out_driver.getInst().getMaster().getName().startswith("BUF"):
        buffer_input = out_driver.getInst().findITerm("A")
        tied = buffer_input.getNet()
        if tied is None or not remove_tie(tied):
            fail(f"scan_out[{index}] is not tied low behind its buffer")
        buffer_input.disconnect()
        if not tied.getITerms() and not tied.getBTerms():
            odb.dbNet_destroy(tied)
        buffer_input.connect(serial)
    else:
        fail(f"scan_out[{index}] is driven by {out_driver.getInst().getMaster().getName()}, not a tie")

design.evalTclString("detailed_placement")
design.evalTclString("check_placement -verbose")
design.evalTclString("global_connect")


# CHECKS
lengths = [len(chain) for chain in chains]
if max(lengths) - min(lengths) > 1:
    fail(f"chain lengths {min(lengths)} to {max(lengths)}")
for flop in flops:
    for pin in ("CLK", "D", "SE", "SI", "QN"):
        if pin_net(flop, pin) is None:
            fail(f"{flop.getName()}/{pin} is open")
for index in range(CHAINS):
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    source = driver(net)
    feed = pin_net(source.getInst(), "A")
    if driver(feed).getInst() != chains[index][-1]:
        fail(f"scan_out[{index}] is not driven by the end of chain {index}")
unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
               for iterm in inst.getITerms()
               if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
if unconnected:
    fail(f"{len(unconnected)} supply pins unconnected, for example {unconnected[0]}")


# OUTPUTS
# Every stage inverts (QN to SI), so a chain of odd length inverts from scan_in to scan_out.
record = {
    "design": block.getName(),
    "scan_enable": "scan_en",
    "shift_value": 1,
    "cell": "SDFHx1: QN is the inverse of SI while SE is 1",
    "chains": [
        {
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(chain),
            "inversion_parity": len(chain) % 2,
            "flops": [plain(flop.getName()) for flop in chain],
        }
        for index, chain in enumerate(chains)
    ],
}
with open(f"{OUT}/scan_chains.json", "w") as file:
    json.dump(record, file, indent=1)

for index, chain in enumerate(chains):
    first_x, first_y = centre(chain[0])
    last_x, last_y = centre(chain[-1])
    print(f"chain {index:2d}: {len(chain)} flops, parity {len(chain) % 2}, "
          f"from ({first_x / dbu:.1f}, {first_y / dbu:.1f}) to ({last_x / dbu:.1f}, {last_y / dbu:.1f}) um")

odb.write_db(db, f"{OUT}/3_scan.odb")
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL*}} {OUT}/3_scan.v")
