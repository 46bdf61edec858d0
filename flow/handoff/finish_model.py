import argparse
import math
import re
import sys


def fail(message):
    sys.exit(f"MODEL ERROR: {message}")


def number(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if match is None:
        fail(f"no {what} in the model SDC")
    return float(match[1])


def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    fail("unbalanced braces in the raw model")


def untimed(slacks):
    missing = [math.isinf(slack) or abs(slack) > 1e20 for slack in slacks]
    if any(missing) and not all(missing):
        fail(f"a port is timed on some edges only: {slacks}")
    return all(missing)


parser = argparse.ArgumentParser()
parser.add_argument("raw")
parser.add_argument("ports")
parser.add_argument("sdc")
parser.add_argument("late")
parser.add_argument("early")
parser.add_argument("--comment", required=True)
arguments = parser.parse_args()

with open(arguments.sdc) as file:
    sdc = file.read()
period = number(r"^create_clock .*-period\s+(\S+)", sdc, "clock period")
setup_uncertainty = number(r"^set_clock_uncertainty\s+-setup\s+(\S+)", sdc, "setup uncertainty")
hold_uncertainty = number(r"^set_clock_uncertainty\s+-hold\s+(\S+)", sdc, "hold uncertainty")
derate = {side: number(rf"^set_timing_derate\s+-{side}\s+(\S+)\s+-cell_delay\s*$", sdc, f"{side} cell derate")
          for side in ("early", "late")}
for side in derate:
    if number(rf"^set_timing_derate\s+-{side}\s+(\S+)\s+-net_delay\s*$", sdc, f"{side} net derate") != derate[side]:
        fail(f"{side} cell and net derates differ, so an output arc cannot be underated as a whole")
held = set(re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+(\S+)\]", sdc, re.M))

# BLOCK FIGURES
# Slacks with zero port delays, in the order max rise, max fall, min rise, min fall. An input's setup
# and hold keep the block's derates. An output's arrival is underated, so that the top's own derates
# on the model's arcs give back the block's late and early arrival.
area = None
constraints = {}
arrivals = {}
with open(arguments.ports) as file:
    for line in file:
        words = line.split()
        if words[0] == "area":
            area = float(words[1])
        elif words[0] == "input" and len(words) == 6:
            slacks = [float(word) for word in words[2:]]
            if words[1] in held or untimed(slacks):
                continue
            constraints[words[1]] = {
                ("setup_rising", "rise"): period - slacks[0] - setup_uncertainty,
                ("setup_rising", "fall"): period - slacks[1] - setup_uncertainty,
                ("hold_rising", "rise"): -slacks[2] - hold_uncertainty,
                ("hold_rising", "fall"): -slacks[3] - hold_uncertainty,
            }
        elif words[0] == "output" and len(words) == 7:
            slacks = [float(word) for word in words[3:]]
            if untimed(slacks):
                continue
            figures = arrivals.setdefault(words[1], {})
            figures.setdefault(("late", "rise"), []).append((period - setup_uncertainty - slacks[0]) / derate["late"])
            figures.setdefault(("late", "fall"), []).append((period - setup_uncertainty - slacks[1]) / derate["late"])
            figures.setdefault(("early", "rise"), []).append((slacks[2] + hold_uncertainty) / derate["early"])
            figures.setdefault(("early", "fall"), []).append((slacks[3] + hold_uncertainty) / derate["early"])
        else:
            fail(f"unread line in {arguments.ports}: {line.strip()}")
if area is None:
    fail(f"no area in {arguments.ports}")

with open(arguments.raw) as file:
    raw = file.read()


def rewrite(text, side):
    pieces = []
    position = 0
    done = set()
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if pin.start() < position:
            continue
        end = block_end(text, pin.end() - 1)
        name = pin[1]

        def timing(match):
            group = match[0]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if kind is None:
                return group
            if kind[1] in ("setup_rising", "hold_rising"):
                if name not in constraints:
                    fail(f"{name} has a {kind[1]} arc but no timed path")
                for edge in ("rise", "fall"):
                    value = constraints[name][(kind[1], edge)]
                    group, count = re.subn(rf'({edge}_constraint\(scalar\)\s*\{{\s*values\(")[^"]*("\))',
                                           lambda found: f"{found[1]}{value:.5f}{found[2]}", group)
                    if count != 1:
                        fail(f"{name}: {kind[1]} has no scalar {edge}_constraint")
            elif kind[1] == "rising_edge":
                if name not in arrivals:
                    fail(f"{name} has a clock to output arc but no timed path")
                for edge in ("rise", "fall"):
                    values = ", ".join(f"{value:.5f}" for value in arrivals[name][(side, edge)])
                    group, count = re.subn(rf'(cell_{edge}\(template_1\)\s*\{{\s*index_1\("[^"]*"\);\s*values\(")[^"]*("\))',
                                           lambda found: f"{found[1]}{values}{found[2]}", group)
                    if count != 1:
                        fail(f"{name}: no cell_{edge} table on the output load template")
            else:
                return group
            done.add(name)
            return group

        body = re.sub(r"timing\(\)\s*\{[^{}]*(?:\{[^{}]*\}[^{}]*)*\}", timing, text[pin.end():end])
        pieces.append(text[position:pin.end()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    missing = sorted((set(constraints) | set(arrivals)) - done)
    if missing:
        fail(f"{len(missing)} timed ports have no arc in the raw model, for example {missing[0]}")
    return "".join(pieces), len(done)


# LATE AND EARLY MODELS
for side, path in (("late", arguments.late), ("early", arguments.early)):
    text, ports = rewrite(raw, side)
    text, count = re.subn(r'comment\s*:\s*"[^"]*";', f'comment : "{arguments.comment} {side.capitalize()} '
                          f'clock to output.";', text, count=1)
    if count != 1:
        fail("no comment attribute in the raw model")
    if side == "early":
        text, count = re.subn(r"^library \((\w+)\)", r"library (\1_early)", text, count=1, flags=re.M)
        if count != 1:
            fail("no library name in the raw model")
    text, count = re.subn(r"(\n\s*area\s*:\s*)[0-9.]+", rf"\g<1>{area:.3f}", text, count=1)
    if count != 1:
        fail("no cell area in the raw model")
    with open(path, "w") as file:
        file.write(text)
    print(f"{path}: {ports} ports timed on the block, {side} clock to output, area {area:.3f} um2")
