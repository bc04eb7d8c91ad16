import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import find_master, clock_domain, driver, fail, open_design, settings

config = settings()
design, block = open_design(sys.argv[1])
output = sys.argv[2]
record = sys.argv[3]
chains = config["chains"]
lockup_master = find_master(block, config["lockup_latch"])
scan_family = config["scan_flop"].split("x")[0]

# DOMAINS
flops = {"core": [], "cfg": []}
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(scan_family):
        domain = clock_domain(inst, config["clock_roots"])
        if domain is None:
            fail(f"{inst.getName()} has a clock from neither root")
        flops[domain].append(inst)


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def snake(insts, parts):
    """Cuts the flops into equal parts by x, each walked in bands from north to south."""
    ordered = sorted(insts, key=lambda inst: location(inst)[0])
    band = int(2.0 * block.getDbUnitsPerMicron())
    groups = []
    for part in range(parts):
        group = ordered[part * len(ordered) // parts:(part + 1) * len(ordered) // parts]
        group.sort(key=lambda inst: (-(location(inst)[1] // band),
                                     location(inst)[0] * (1 if (location(inst)[1] // band) % 2 else -1)))
        groups.append(group)
    return groups


core_groups = snake(flops["core"], chains)
cfg_groups = snake(flops["cfg"], chains)


def output_net(inst, pin):
    term = inst.findITerm(pin)
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_{inst.getName()}_{pin}".replace("/", "_"))
        term.connect(net)
    return net


# STITCH
rows = []
for chain in range(chains):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if scan_in is None or scan_out is None or scan_in.getNet() is None:
        fail(f"scan_in[{chain}] or scan_out[{chain}] is missing")
    previous = scan_in.getNet()
    inversions = 0
    lockup = ""
    members = core_groups[chain] + cfg_groups[chain]
    for number, inst in enumerate(members):
        if number == len(core_groups[chain]) and core_groups[chain] and cfg_groups[chain]:
            # Lockup latch on the last core flop's clock, open in its low phase, so the
            # first cfg flop samples a stable value across the two branches of the tree
            last = core_groups[chain][-1]
            latch = odb.dbInst_create(block, lockup_master, f"scan_lockup_{chain}")
            x, y = location(last)
            latch.setLocation(x, y)
            latch.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(previous)
            latch.findITerm("CLK").connect(last.findITerm("CLK").getNet())
            previous = output_net(latch, "Q")
            lockup = latch.getName()
        si = inst.findITerm("SI")
        si.disconnect()
        si.connect(previous)
        previous = output_net(inst, "QN")
        inversions += 1

    # The RTL ties scan_out low until the chains exist
    tie = scan_out.getNet()
    scan_out.connect(previous)
    if tie is not None and not tie.getBTerms():
        source = driver(tie)
        if len(tie.getITerms()) == 1 and source is not None:
            odb.dbInst_destroy(source.getInst())
            odb.dbNet_destroy(tie)
        elif block.findBTerm(tie.getName()) is not None:
            # The tie cell still drives other constant loads: the net gives up the port's
            # name, or the written netlist would drive the port from two nets
            tie.rename(f"scan_tie_{chain}")
    rows.append({"chain": chain, "core": len(core_groups[chain]), "cfg": len(cfg_groups[chain]),
                 "lockup": lockup, "inverting": inversions % 2 == 1})

# SCAN ENABLE TREE
# Loads are cut in halves by location down to groups of at most `fanout`, each group gets
# a buffer at its centre, and the buffers are grouped again up to the port.
def centre(term):
    box = term.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def groups(terms, fanout):
    if len(terms) <= fanout:
        return [terms]
    xs = [centre(term)[0] for term in terms]
    ys = [centre(term)[1] for term in terms]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    terms = sorted(terms, key=lambda term: centre(term)[axis])
    half = len(terms) // 2
    return groups(terms[:half], fanout) + groups(terms[half:], fanout)


enable = block.findBTerm("scan_en").getNet()
loads = [term for term in enable.getITerms() if term.isInputSignal()]
level = 0
tree_cells = 0
while len(loads) > config["scan_enable_fanout"][-1]:
    fanout = config["scan_enable_fanout"][min(level, len(config["scan_enable_fanout"]) - 1)]
    master = find_master(block, config["scan_enable_buffers"][min(level, len(config["scan_enable_buffers"]) - 1)])
    drivers = []
    for number, group in enumerate(groups(loads, fanout)):
        name = f"scan_en_tree_{level}_{number}"
        buffer = odb.dbInst_create(block, master, name)
        points = [centre(term) for term in group]
        buffer.setLocation(sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
        buffer.setPlacementStatus("PLACED")
        # A net may not share its name with a cell in the written netlist
        net = odb.dbNet_create(block, f"{name}_out")
        for term in group:
            term.disconnect()
            term.connect(net)
        buffer.findITerm("Y").connect(net)
        buffer.findITerm("A").connect(enable)
        drivers.append(buffer.findITerm("A"))
        tree_cells += 1
    loads = drivers
    level += 1
print(f"scan_en tree: {tree_cells} buffers in {level} levels, {len(loads)} at the port")

for row in rows:
    print(f"chain {row['chain']:2d}: {row['core']} core + {row['cfg']} cfg flops, "
          f"lockup {row['lockup'] or 'none'}, {'inverting' if row['inverting'] else 'non-inverting'}")
with open(record, "w") as file:
    json.dump(rows, file, indent=1)
design.evalTclString("global_connect")
design.writeDb(output)
