#!/usr/bin/env python3
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

database_path = sys.argv[1] if len(sys.argv) > 1 else "build/pampero_ldc/3_place.odb"
misses = []

SLVT_LIMIT_PCT = 32.0
PASS_THROUGH_BITS = 384
PASS_THROUGH_STAGES = 2


def figure(name, value, good, target):
    print(f"{name:<44} {value:<20} {'ok' if good else 'MISS'} ({target})")
    if not good:
        misses.append(name)


if not os.path.exists(database_path):
    print(f"MISS: {database_path} does not exist")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()


def is_filler(master):
    name = master.getName()
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or name.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_flop(master):
    return re.match(r"(DFF|SDF)", master.getName()) is not None


def is_buffer(master):
    return re.match(r"(BUF|INV|HB)", master.getName()) is not None


# VT MIX
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_filler(inst.getMaster())]
if not cells:
    print("MISS: no standard cells in the database")
    sys.exit(1)
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
share = 100.0 * slvt / len(cells)
figure("SLVT share of cells", f"{share:.1f}% of {len(cells)}", share <= SLVT_LIMIT_PCT, f"at most {SLVT_LIMIT_PCT:.0f}%")


# CLOCK GATING
# A flop is gated when its clock pin traces back through clock buffers to an ICG output.
def clock_driver(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return "port"
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            return "gate"
        if not is_buffer(driver.getMaster()):
            return driver.getMaster().getName()
        inputs = [term for term in driver.getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


flops = [inst for inst in cells if is_flop(inst.getMaster())]
gated = 0
for flop in flops:
    clock_pin = flop.findITerm("CLK")
    if clock_pin is not None and clock_driver(clock_pin) == "gate":
        gated += 1
gated_share = 100.0 * gated / len(flops) if flops else 0.0
figure("flops behind clock gates", f"{gated_share:.1f}% of {len(flops)}", len(flops) > 0, "figure only")


# PASS-THROUGH STAGES
# From pt_in[i] the data path may pass buffers and inverters only, and must meet exactly two flops,
# through their D pins, before it reaches pt_out[i].
def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def trace(net, stages, bit, seen, result):
    if net is None:
        result["errors"].append(f"pt_in[{bit}]: open net")
        return
    for bterm in net.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            continue
        # A scan chain may end on a pass-through flop, whose output then also reaches scan_out.
        if stages == PASS_THROUGH_STAGES and bterm.getName().startswith("scan_out["):
            continue
        if bterm.getName() != f"pt_out[{bit}]":
            result["errors"].append(f"pt_in[{bit}] reaches {bterm.getName()}")
        elif stages != PASS_THROUGH_STAGES:
            result["errors"].append(f"pt_in[{bit}] reaches pt_out[{bit}] after {stages} register stages")
        else:
            result["reached"] += 1
    for term in loads(net):
        inst = term.getInst()
        if inst.getName() in seen:
            continue
        seen.add(inst.getName())
        master = inst.getMaster()
        outputs = [pin for pin in inst.getITerms() if pin.isOutputSignal()]
        if is_flop(master):
            if term.getMTerm().getName() != "D":
                continue
            for pin in outputs:
                trace(pin.getNet(), stages + 1, bit, seen, result)
        elif is_buffer(master):
            for pin in outputs:
                trace(pin.getNet(), stages, bit, seen, result)
        else:
            result["errors"].append(f"pt_in[{bit}] enters {master.getName()} {inst.getName()}")


good_bits = 0
for bit in range(PASS_THROUGH_BITS):
    port = block.findBTerm(f"pt_in[{bit}]")
    result = {"errors": [], "reached": 0}
    if port is None:
        result["errors"].append(f"pt_in[{bit}] missing")
    else:
        trace(port.getNet(), 0, bit, set(), result)
    if result["reached"] == 0 and not result["errors"]:
        result["errors"].append(f"pt_in[{bit}] never reaches pt_out[{bit}]")
    if result["errors"]:
        for error in result["errors"][:2]:
            print(f"  {error}")
    else:
        good_bits += 1
figure("pass-through bits with exactly two stages", f"{good_bits} of {PASS_THROUGH_BITS}",
       good_bits == PASS_THROUGH_BITS, "every bit, two stages, no other logic")

if misses:
    print(f"MISS: {', '.join(misses)}")
    sys.exit(1)
print("all targets met")
