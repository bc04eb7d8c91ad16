# Scan chains ordered by clock leaf once the tree is built.
# The chains were stitched by location before the tree existed, so neighbours in a chain
# hang on different leaf drivers, and every direct QN-to-SI hop between two leaves needs a
# hold buffer (about 10,000 of them), since the clock paths' on-chip variation below their
# common point exceeds the flop's clock-to-output. Here each chain keeps its flops, its
# first flop, its lockup latch and its register port segment, and its core flops are
# walked leaf by leaf: the leaves in nearest-neighbour order from the first flop, and the
# flops of each leaf in nearest-neighbour order from where the walk enters it. A hop
# inside one leaf shares the whole clock path but the leaf wire.
# Usage: scan_reorder.py INPUT.odb OUTPUT.odb CHAINS.json
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import driver, fail, open_design, settings

config = settings()
design, block = open_design(sys.argv[1])
output = sys.argv[2]
record = sys.argv[3]
with open(record) as file:
    chains = json.load(file)
scan_family = config["scan_flop"].split("x")[0]
lockup_family = config["lockup_latch"].split("x")[0]


def is_flop(inst):
    return inst.getMaster().getName().startswith(scan_family)


def is_lockup(inst):
    return inst.getName().startswith("scan_lockup_")


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def scan_input(inst):
    return inst.findITerm("D" if is_lockup(inst) else "SI")


def scan_output(inst):
    return inst.findITerm("Q" if is_lockup(inst) else "QN")


def next_element(net, scan_out):
    """The chain element behind a net, through buffers: a scan flop's SI, a lockup
    latch's D, or the scan_out port."""
    waiting = [net]
    found = []
    while waiting:
        net = waiting.pop()
        if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
            found.append(None)
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            pin = term.getMTerm().getName()
            if (is_flop(inst) and pin == "SI") or (is_lockup(inst) and pin == "D"):
                found.append(inst)
            elif is_buffer(inst) and pin == "A":
                waiting.append(inst.findITerm("Y").getNet())
    return found


def trace(chain):
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = f"scan_out[{chain}]"
    elements = []
    net = scan_in.getNet()
    while True:
        found = next_element(net, scan_out)
        if len(found) != 1:
            fail(f"chain {chain}: {len(found)} scan loads after element {len(elements)}")
        if found[0] is None:
            return elements
        elements.append(found[0])
        net = scan_output(found[0]).getNet()
        if len(elements) > 100000:
            fail(f"chain {chain} does not end")


def leaf_of(inst):
    net = inst.findITerm("CLK").getNet()
    source = driver(net)
    return source.getInst().getName() if source is not None else net.getName()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def walk(start_point, insts):
    """Nearest-neighbour order of insts from a point."""
    left = list(insts)
    order = []
    point = start_point
    while left:
        best = min(range(len(left)), key=lambda i: distance(point, location(left[i])))
        inst = left.pop(best)
        order.append(inst)
        point = location(inst)
    return order


def hop_length(elements):
    return sum(distance(location(a), location(b)) for a, b in zip(elements, elements[1:])) / block.getDbUnitsPerMicron()


def leaf_hops(elements):
    return sum(1 for a, b in zip(elements, elements[1:]) if is_flop(a) and is_flop(b) and leaf_of(a) != leaf_of(b))


total_before = total_after = 0
left_nets = set()
hops_before = hops_after = 0
for row in chains:
    chain = row["chain"]
    elements = trace(chain)
    lockups = [inst for inst in elements if is_lockup(inst)]
    if len(lockups) > 1 or (lockups and lockups[0].getName() != row["lockup"]):
        fail(f"chain {chain}: lockup latches {[inst.getName() for inst in lockups]} against {row['lockup']!r}")
    split = elements.index(lockups[0]) if lockups else len(elements)
    core, tail = elements[:split], elements[split:]
    if len(core) != row["core"] or len(tail) - len(lockups) != row["cfg"]:
        fail(f"chain {chain}: {len(core)} core and {len(tail) - len(lockups)} cfg elements against {row['core']} and {row['cfg']}")
    before = hop_length(elements)
    hops_before += leaf_hops(elements)

    # The first flop stays behind scan_in; the leaves follow in nearest-neighbour order
    first = core[0]
    leaves = {}
    for inst in core[1:]:
        leaves.setdefault(leaf_of(inst), []).append(inst)
    centres = {}
    for key, members in leaves.items():
        points = [location(inst) for inst in members]
        centres[key] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    order = [first]
    point = location(first)
    current = leaf_of(first)
    while leaves:
        if current in leaves:
            name = current
        else:
            name = min(leaves, key=lambda key: distance(point, centres[key]))
        members = walk(point, leaves.pop(name))
        order.extend(members)
        point = location(members[-1])
        current = None
    new = order + tail

    # Each element's scan input moves to the scan output of the element now before it
    for previous, inst in zip(new, new[1:]):
        term = scan_input(inst)
        net = scan_output(previous).getNet()
        if term.getNet() is not None and term.getNet().getName() == net.getName():
            continue
        if term.getNet() is not None:
            left_nets.add(term.getNet().getName())
        term.disconnect()
        term.connect(net)
    # The register port segment, or scan_out, follows the new last core flop
    last = order[-1]
    if lockups:
        latch = lockups[0]
        # The lockup latch opens on the last core flop's clock, ahead of its leaf driver
        source = driver(last.findITerm("CLK").getNet())
        clock_net = last.findITerm("CLK").getNet()
        if source is not None:
            leaf = source.getInst()
            pin = "CLK" if leaf.getMaster().getName().startswith("ICG") else "A"
            if leaf.findITerm(pin) is not None and leaf.findITerm(pin).getNet() is not None:
                clock_net = leaf.findITerm(pin).getNet()
        latch.findITerm("CLK").disconnect()
        latch.findITerm("CLK").connect(clock_net)
        x, y = location(last)
        latch.setLocation(x, y)
    else:
        # scan_out hangs on the old last flop's output, perhaps behind a buffer
        old_last = core[-1]
        if old_last is not last:
            fail(f"chain {chain} has no register port segment; moving scan_out is not written")

    after = hop_length(new)
    hops_after += leaf_hops(new)
    check = trace(chain)
    if [inst.getName() for inst in check] != [inst.getName() for inst in new]:
        fail(f"chain {chain}: the traced chain differs from the written order")
    total_before += before
    total_after += after
    print(f"chain {chain:2d}: {len(core)} core flops in {len(set(leaf_of(i) for i in core))} leaves, "
          f"scan wire {before:.0f} -> {after:.0f} um")

# Buffers that only carried a scan connection are left without loads
removed = 0
waiting = sorted(left_nets)
while waiting:
    net = block.findNet(waiting.pop())
    if net is None or net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
        continue
    source = driver(net)
    if source is None or not is_buffer(source.getInst()):
        continue
    inst = source.getInst()
    above = inst.findITerm("A").getNet()
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(net)
    removed += 1
    if above is not None:
        waiting.append(above.getName())
print(f"scan reorder: leaf changes {hops_before} -> {hops_after}, scan wire {total_before:.0f} -> {total_after:.0f} um, "
      f"{removed} unloaded buffers removed")
design.evalTclString("global_connect")
design.writeDb(output)
