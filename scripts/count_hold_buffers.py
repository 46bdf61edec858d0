import os
import sys

import odb

# HOLD BUFFERS PER DATABASE
# The resizer names every hold buffer hold<N>, at the tree stage and at global route alike.
for path in sys.argv[1:]:
    if not os.path.exists(path):
        print(f"HOLD COUNT ERROR: no database {path}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    masters = {}
    for inst in block.getInsts():
        if inst.getName().startswith("hold"):
            name = inst.getMaster().getName()
            masters[name] = masters.get(name, 0) + 1
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getName().startswith("hold")) / block.getDbUnitsPerMicron() ** 2
    listing = ", ".join(f"{count} {name}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))
    print(f"{path}: {sum(masters.values())} hold buffers, {area:.1f} um2 ({listing})")
