import json
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech


def settings():
    with open(os.environ["FLOW_SETTINGS"]) as file:
        return json.load(file)


def open_design(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    # The Tech object owns the database: keep it alive for the whole script
    global _tech
    _tech = Tech()
    design = Design(_tech)
    design.readDb(path)
    return design, design.getBlock()


def find_master(block, name):
    master = block.getDataBase().findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def dbu(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def index_of(name):
    numbers = re.findall(r"\[(\d+)\]", name)
    return (int(numbers[-1]) if numbers else -1, name)


def macros(block, master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: index_of(inst.getName()))


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_domain(inst, roots, pin="CLK", memo={}):
    """The root ('core', 'cfg') behind a clock pin, through buffers, inverters and clock gates."""
    net = inst.findITerm(pin).getNet()
    seen = []
    while net is not None and net.getName() not in memo:
        seen.append(net.getName())
        term = driver(net)
        if term is None:
            domain = None
            break
        source = term.getInst()
        found = [name for name, root in roots.items() if source.getName() == root]
        if found:
            domain = found[0]
            break
        inputs = [each for each in source.getITerms() if each.isInputSignal() and each.getNet() is not None]
        clock_inputs = [each for each in inputs if each.getMTerm().getName() in ("CLK", "A")]
        if len(clock_inputs) != 1:
            domain = None
            break
        net = clock_inputs[0].getNet()
    else:
        domain = memo.get(net.getName()) if net is not None else None
    for name in seen:
        memo[name] = domain
    return domain
