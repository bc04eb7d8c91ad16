import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import find_master, fail, open_design, settings

config = settings()
design, block = open_design(sys.argv[1])
netlist = sys.argv[2]
output = sys.argv[3]
scan_master = find_master(block, config["scan_flop"])

# EXCLUSIONS
# Wrapper instances by their module, read from the synthesized netlist
pattern = re.compile(r"^\s*\\?(\w+)\$\S+\s+\\?(\S+)\s*\(", re.M)
with open(netlist) as file:
    wrappers = [(module, name.replace("[", "\\[").replace("]", "\\]"))
                for module, name in pattern.findall(file.read()) if module in config["scan_exclude"]]
if not wrappers:
    fail(f"no wrapper instance of {', '.join(config['scan_exclude'])} found in {netlist}")


def excluded(name):
    for module, prefix in wrappers:
        if name.startswith(prefix + "/"):
            return fnmatch.fnmatchcase(name[len(prefix) + 1:], config["scan_exclude"][module])
    return False


scan_en = block.findBTerm("scan_en")
if scan_en is None or scan_en.getNet() is None:
    fail("scan_en has no net")
enable = scan_en.getNet()

# FLOP SWAP
# The scan twin has two more pins, so each flop is rebuilt under its own name with its
# connections carried over
swapped = kept = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getName() != config["plain_flop"]:
        continue
    if excluded(inst.getName()):
        kept += 1
        continue
    name = inst.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet() is not None}
    odb.dbInst_destroy(inst)
    flop = odb.dbInst_create(block, scan_master, name)
    for pin, net in nets.items():
        flop.findITerm(pin).connect(net)
    flop.findITerm("SE").connect(enable)
    swapped += 1

# CLOCK GATE TEST ENABLES
# Synthesis tied SE low on the gates it inferred
gates = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG"):
        se = inst.findITerm("SE")
        if se.getNet() != enable:
            se.disconnect()
            se.connect(enable)
            gates += 1

print(f"scan flops {swapped}, left as plain flops {kept} (synchronizers, resets, clock mux), clock gates joined to scan_en {gates}")
if swapped == 0:
    fail("no flop was swapped")
design.writeDb(output)
