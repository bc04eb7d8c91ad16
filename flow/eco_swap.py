"""Threshold swaps on the routed database for the setup paths that flow/eco_swap_plan.tcl lists.

The full ECO routes the whole block again, which moves setup by up to 15 ps either way. On
its extracted wires every combinational cell of a path below the margin that is not yet
SLVT takes its SLVT twin, which has the same layout but for the implants, so no wire
changes and the extracted parasitics stay valid. Flops, latches, clock gates and hold
buffers keep their flavour. Usage: eco_swap.py IN.odb PATHS OUT.odb
"""
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# A data path line of the full format: edge, instance/pin, (cell)
line_pattern = re.compile(r"\s[\^v]\s(\S+)/(\w+)\s\((\w+)\)\s*$")
keep = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|TIE|DECAP|FILLER|TAP)")

paths = 0
names = {}
in_data = False
with open(sys.argv[2]) as report:
    for line in report:
        if line.startswith("Startpoint:"):
            paths += 1
            in_data = True
            continue
        if "data arrival time" in line:
            in_data = False
            continue
        if not in_data:
            continue
        match = line_pattern.search(line)
        if match:
            inst, _, cell = match.groups()
            names[inst] = cell

swaps = 0
for name, cell in names.items():
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if flavour is None or flavour.group(1) == "SL" or keep.match(cell):
        continue
    if name.startswith("hold") or name.startswith("eco_hold"):
        continue
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    inst = block.findInst(escaped) or block.findInst(name)
    if inst is None:
        sys.exit(f"eco_swap: instance {name} of the plan is not in the database")
    master = database.findMaster(cell[: flavour.start(1)] + "SL")
    if master is None:
        continue
    if not inst.swapMaster(master):
        sys.exit(f"eco_swap: {name} does not take {master.getName()}")
    swaps += 1
print(f"eco_swap: {paths} paths, {len(names)} cells on them, {swaps} threshold swaps")
odb.write_db(database, sys.argv[3])
