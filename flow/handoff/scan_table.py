import csv
import json
import os
import re
import sys

from openroad import Design, Tech

FLOW_OUT = os.environ["FLOW_OUT"]
OUT = os.environ["HANDOFF_OUT"]
MODES = ("func", "shift")


def fail(message):
    print(f"SCAN TABLE ERROR: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


tech = Tech()
design = Design(tech)
design.readDb(f"{FLOW_OUT}/6_final.odb")
block = design.getBlock()


# CHAIN TRACE
# From a net, the walk passes buffers, hold cells and inverters, and stops at scan inputs and scan_out
# ports. A flop's QN also feeds its functional loads, output port buffers among them.
def transparent(inst):
    return re.match(r"(BUF|HB|INV)", inst.getMaster().getName()) is not None


def next_stops(net):
    stops = []
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                stops.append((bterm.getName(), None, parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDFH"):
                if pin == "SI":
                    stops.append((plain(inst.getName()), inst, parity))
            elif transparent(inst):
                output = next((item for item in inst.getITerms() if item.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    flip = 1 if inst.getMaster().getName().startswith("INV") else 0
                    pending.append((output.getNet(), parity ^ flip))
    return stops


with open(f"{FLOW_OUT}/scan_chains.json") as file:
    record = json.load(file)

chains = []
for index, expected in enumerate(record["chains"]):
    scan_in = block.findBTerm(expected["scan_in"])
    if scan_in is None or scan_in.getNet() is None:
        fail(f"no net on {expected['scan_in']}")
    net = scan_in.getNet()
    flops = []
    inverters = 0
    while True:
        stops = next_stops(net)
        if len(stops) != 1:
            fail(f"chain {index} splits or ends after {len(flops)} flops: {[stop[0] for stop in stops]}")
        name, inst, parity = stops[0]
        inverters += parity
        if inst is None:
            if name != expected["scan_out"]:
                fail(f"chain {index} ends on {name}, not {expected['scan_out']}")
            break
        flops.append(name)
        if len(flops) > 100000:
            fail(f"chain {index} loops")
        net = inst.findITerm("QN").getNet()
    if flops != expected["flops"]:
        fail(f"chain {index} in the database differs from scan_chains.json")
    chains.append({"index": index, "scan_in": expected["scan_in"], "scan_out": expected["scan_out"],
                   "flops": flops, "inversion": (len(flops) + inverters) % 2})


# SCAN ENABLE BY MODE
# Case analysis of scan_en in each mode SDC, or "free" where the mode times it as an input
modes = []
for mode in MODES:
    with open(f"constraints/pampero_ldc.{mode}.sdc") as file:
        text = file.read()
    value = re.search(r"^set_case_analysis\s+(\d)\s+\[get_ports scan_en\]", text, re.M)
    delay = re.search(r"^set_input_delay .*\[(all_inputs -no_clocks|get_ports \{[^}]*scan_en[^}]*\})\]", text, re.M)
    period = re.search(r"^create_clock .*-period\s+(\S+)", text, re.M)
    if period is None:
        fail(f"no clock period in the {mode} constraints")
    if value is None and delay is None:
        fail(f"scan_en is neither held nor given an input delay in the {mode} constraints")
    modes.append((mode, value[1] if value else "free", period[1]))


# TABLES
with open(f"{OUT}/pampero_ldc.scan.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["chain", "scan_in", "scan_out", "length", "inversion", "first_flop", "last_flop"])
    for chain in chains:
        writer.writerow([chain["index"], chain["scan_in"], chain["scan_out"], len(chain["flops"]),
                         chain["inversion"], chain["flops"][0], chain["flops"][-1]])

with open(f"{OUT}/pampero_ldc.scan_order.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["chain", "position", "flop"])
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            writer.writerow([chain["index"], position, flop])

with open(f"{OUT}/pampero_ldc.scan_modes.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["mode", "scan_en", "period_ps"])
    writer.writerows(modes)

total = sum(len(chain["flops"]) for chain in chains)
print(f"chains {len(chains)}, flops {total}, lengths {min(len(c['flops']) for c in chains)} to "
      f"{max(len(c['flops']) for c in chains)}, inverting {sum(c['inversion'] for c in chains)}")
