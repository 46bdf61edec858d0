import re
import sys

source, target, names_file = sys.argv[1:4]
with open(names_file) as file:
    wanted = set(file.read().split())

with open(source) as file:
    lines = file.readlines()

# NAME MAP
indices = set()
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
        continue
    if in_map:
        if not line.strip():
            continue
        if not re.match(r"\*\d+ ", line):
            break
        index, name = line.split(maxsplit=1)
        if name.strip() in wanted:
            indices.add(index)

# NAMED NETS
kept = []
keep = True
found = 0
for line in lines:
    if line.startswith("*D_NET "):
        keep = line.split()[1] in indices or line.split()[1] in wanted
        found += keep
    if keep:
        kept.append(line)
    if line.startswith("*END"):
        keep = True
if found != len(wanted):
    sys.exit(f"SPEF ERROR: {found} of {len(wanted)} nets found in {source}")
with open(target, "w") as file:
    file.writelines(kept)
