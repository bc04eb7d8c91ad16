import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# THRESHOLD SWAPS
swaps = 0
with open(sys.argv[2]) as plan:
    for line in plan:
        name, master_name = line.split()
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco: {name} or {master_name} is missing")
        if not inst.swapMaster(master):
            sys.exit(f"eco: {name} does not take {master_name}")
        swaps += 1
print(f"eco: {swaps} threshold swaps applied")
odb.write_db(database, sys.argv[3])
