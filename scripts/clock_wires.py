"""Routed length of the clock nets per layer, from a DEF: tree nets apart from nets into registers."""
import re
import sys
from collections import defaultdict


def statements(handle, section):
    inside = False
    lines = []
    for line in handle:
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            return
        if not inside:
            continue
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(lines)
            lines = []


def layer_lengths(text, units):
    lengths = defaultdict(float)
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths
    body = re.split(r"\+ (?!ROUTED)[A-Z]+", routing[1])[0]
    for segment in re.split(r"\bNEW\b", body):
        tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                break
            if tokens[index] == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1:index + 3]
                previous = points[-1] if points else (0, 0)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                index = close + 1
            else:
                index += 1
        for first, second in zip(points, points[1:]):
            lengths[tokens[0]] += (abs(first[0] - second[0]) + abs(first[1] - second[1])) / units
    return lengths


def main():
    path = sys.argv[1]
    with open(path) as handle:
        units = next(int(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    masters = {}
    with open(path) as handle:
        for text in statements(handle, "COMPONENTS"):
            fields = text.split()
            masters[fields[1]] = fields[2]
    kinds = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    with open(path) as handle:
        for text in statements(handle, "NETS"):
            if "+ USE CLOCK" not in text:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0])
            into_registers = any(re.match(r"(S?DFF|SDF|DHL|DLL)", masters.get(inst.replace("\\", ""), masters.get(inst, "")))
                                 for inst, _ in connections)
            kind = "registers" if into_registers else "tree"
            counts[kind] += 1
            for layer, length in layer_lengths(text, units).items():
                kinds[kind][layer] += length
    if not counts:
        sys.exit("no clock net in " + path)
    for kind in ("tree", "registers"):
        lengths = kinds[kind]
        total = sum(lengths.values())
        if not total:
            sys.exit(f"no routed {kind} clock net in {path}")
        shares = " ".join(f"{layer} {100 * lengths[layer] / total:.0f}%" for layer in sorted(lengths))
        print(f"{kind:9s} {counts[kind]:5d} nets {total:8.0f} um: {shares}")


main()
