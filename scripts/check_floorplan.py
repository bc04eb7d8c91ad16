import argparse
import fnmatch
import json
import os
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Holds a placed hob_slice database to its floorplan and scan targets.")
parser.add_argument("placed", help="placed database (.odb)")
parser.add_argument("--floorplan", required=True, help="database from the floorplan stage, after the scan swap")
parser.add_argument("--settings", default="flow/floorplan.json")
parser.add_argument("--chains", help="chain record written by the stitch step")
arguments = parser.parse_args(sys.argv[1:])

misses = []


def judge(name, value, limit, good):
    print(f"{'ok  ' if good else 'MISS'} {name}: {value} (limit {limit})")
    if not good:
        misses.append(name)


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} is missing")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        sys.exit(f"error: {path} holds no block")
    return tech, block


with open(arguments.settings) as file:
    config = json.load(file)
_tech_floorplan, floorplan = load(arguments.floorplan)
_tech_placed, block = load(arguments.placed)
unit = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / unit


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def physical(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


# UTILIZATION AND SHAPE
def utilization(one):
    cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in one.getInsts() if not physical(inst.getMaster()))
    return cells / area(one.getCoreArea())


target = config["utilization"]
value = utilization(floorplan)
judge("utilization at floorplan", f"{value:.3f}", f"{target} +- {config['utilization_tolerance']}",
      abs(value - target) <= config["utilization_tolerance"])
print(f"info utilization after placement: {utilization(block):.3f}")
aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
judge("core aspect", f"{aspect:.3f}", f"{config['aspect']} +- {config['aspect_tolerance']}",
      abs(aspect - config["aspect"]) <= config["aspect_tolerance"])
print(f"info core {um(core.xMax() - core.xMin()):.3f} x {um(core.yMax() - core.yMin()):.3f} um, "
      f"die {um(die.xMax()):.3f} x {um(die.yMax()):.3f} um")

# MACROS
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
buffer = sorted([inst for inst in macros if inst.getMaster().getName() == config["buffer_macro"]],
                key=lambda inst: inst.getBBox().xMin())
column = sorted([inst for inst in macros if inst.getMaster().getName() in config["column_macros"]],
                key=lambda inst: inst.getBBox().yMin())
judge("buffer macros", len(buffer), 8, len(buffer) == 8)
judge("column macros", len(column), len(config["column_macros"]), len(column) == len(config["column_macros"]))
if len(buffer) != 8 or not column:
    sys.exit("error: the macros are not all there, so the rest can't be judged")

grid = block.getDataBase().getTech().getManufacturingGrid()
tolerance = 10  # dbu
channel = int(round(config["channel_um"] * unit))
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    judge(f"macro {inst.getName()} legal", f"inside {inside}, on grid {on_grid}, {inst.getPlacementStatus()}",
          "inside the core, on grid, fixed", inside and on_grid and fixed)
for number, one in enumerate(macros):
    for other in macros[number + 1:]:
        a, b = one.getBBox(), other.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMin() + (b.yMax() - b.yMin()) and b.yMin() < a.yMax():
            judge(f"overlap {one.getName()} {other.getName()}", "overlap", "none", False)

row_y = {inst.getBBox().yMin() for inst in buffer}
judge("buffer row on the south core edge", sorted(um(y) for y in row_y), um(core.yMin()), row_y == {core.yMin()})
orients = [inst.getOrient() for inst in buffer]
judge("buffer row orientation", " ".join(orients), "MY R0 repeated", orients == ["MY", "R0"] * 4)
for pair in range(4):
    west, east = buffer[2 * pair].getBBox(), buffer[2 * pair + 1].getBBox()
    gap = east.xMin() - west.xMax()
    judge(f"pair {pair} channel", f"{um(gap):.3f} um", f"{config['channel_um']} um", abs(gap - channel) <= tolerance)
    if pair < 3:
        backs = buffer[2 * pair + 2].getBBox().xMin() - east.xMax()
        judge(f"pairs {pair} and {pair + 1} abut", f"{um(backs):.3f} um", "0", abs(backs) <= tolerance)
column_x = {inst.getBBox().xMin() for inst in column}
judge("column orientation", " ".join(inst.getOrient() for inst in column), "R0", all(inst.getOrient() == "R0" for inst in column))
judge("column aligned", len(column_x), 1, len(column_x) == 1)
column_gap = int(round(config["column_gap_um"] * unit))
stacked = column[0].getBBox().yMin() == core.yMin() and all(
    abs(column[k + 1].getBBox().yMin() - column[k].getBBox().yMax() - column_gap) <= tolerance for k in range(len(column) - 1))
judge("column stacked from the south edge", stacked, True, stacked)
# Macro pins stay on their M4 tracks only if the column moves by whole track pitches
m4_pitch = int(round(0.048 * unit))
on_tracks = all((inst.getBBox().yMin() - column[0].getBBox().yMin()) % m4_pitch == 0 for inst in column)
judge("column macros on the M4 track pitch", on_tracks, True, on_tracks)
gap = min(column_x) - buffer[-1].getBBox().xMax()
judge("column channel", f"{um(gap):.3f} um", f"{config['channel_um']} um", abs(gap - channel) <= tolerance)

# KEEP-OUTS
blockages = [one for one in block.getBlockages() if one.isSoft()]
edges = [(box.xMax(), "east") if inst.getOrient() == "MY" else (box.xMin(), "west")
         for inst in macros for box in [inst.getBBox()]]
keepout = int(round((config["halo_um"] + config["pin_keepout_um"]) * unit))
covered = 0
for x, side in set(edges):
    wanted = (x, x + keepout) if side == "east" else (x - keepout, x)
    covered += any(abs(one.getBBox().xMin() - wanted[0]) <= tolerance and abs(one.getBBox().xMax() - wanted[1]) <= tolerance
                   for one in blockages)
judge("SRAM pin edges with a keep-out", f"{covered} of {len(set(edges))}", "every one", covered == len(set(edges)))
halo = int(round(config["halo_um"] * unit))
row_pitch = int(round(config["row_height_um"] * unit))
cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()]
legal = all((inst.getBBox().yMin() - core.yMin()) % row_pitch == 0 for inst in cells)
crowding = 0
for inst in cells:
    box = inst.getBBox()
    for macro in macros:
        ring = macro.getBBox()
        if box.xMin() < ring.xMax() + halo and ring.xMin() - halo < box.xMax() \
                and box.yMin() < ring.yMax() + halo and ring.yMin() - halo < box.yMax():
            crowding += 1
            break
if legal:
    judge("cells inside a macro halo", crowding, 0, crowding == 0)
else:
    print(f"info cells inside a macro halo: {crowding}, not judged before legalization")

# PINS
tech = block.getDataBase().getTech()
edges = {"west": die.xMin(), "east": die.xMax(), "north": die.yMax()}
wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = next(edge for edge, patterns in config["pin_edges"].items()
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    pins = list(bterm.getBPins())
    if len(pins) != 1:
        wrong.append(f"{name} has {len(pins)} pins")
        continue
    boxes = list(pins[0].getBoxes())
    box = boxes[0]
    layer = box.getTechLayer().getName()
    on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(), "north": box.yMax() == die.yMax()}[edge]
    if not on_edge or layer not in config["pin_layers"][edge]:
        wrong.append(f"{name} on {layer} at ({um(box.xMin()):.3f} {um(box.yMin()):.3f})")
    if name in config["clock_pins"]:
        middle = (core.xMin() + core.xMax()) / 2
        if abs((box.xMin() + box.xMax()) / 2 - middle) > 0.05 * (core.xMax() - core.xMin()):
            wrong.append(f"clock {name} is not at the centre of the north edge")
judge("pins off their edge or layer", len(wrong), 0, not wrong)
for line in wrong[:10]:
    print(f"     {line}")

# SUPPLIES
loose = 0
for inst in insts:
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
            loose += 1
judge("unconnected supply pins", loose, 0, loose == 0)
power_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
judge("supply pin layers", sorted(power_pins), "M7", power_pins == {"M7"})

# ROUTING LAYERS
low, high = config["routing_layers"]
levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
wanted = (tech.findLayer(low).getRoutingLevel(), tech.findLayer(high).getRoutingLevel())
judge("routing layers", f"{levels[0]}..{levels[1]}", f"{low}..{high} ({wanted[0]}..{wanted[1]})", levels == wanted)

# SCAN CHAINS
# Each chain is walked back from scan_out through buffers and inverters
roots = config["clock_roots"]
memo = {}


def domain_of(inst):
    net = inst.findITerm("CLK").getNet()
    trail = []
    found = None
    while net is not None:
        if net.getName() in memo:
            found = memo[net.getName()]
            break
        trail.append(net.getName())
        source = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if source is None:
            break
        driver = source.getInst()
        named = [domain for domain, root in roots.items() if driver.getName() == root]
        if named:
            found = named[0]
            break
        inputs = [term for term in driver.getITerms() if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    for name in trail:
        memo[name] = found
    return found


scan_family = config["scan_flop"].split("x")[0]
scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith(scan_family)}
seen = set()
parities = []
for chain in range(config["chains"]):
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if scan_out is None or scan_in is None or scan_out.getNet() is None:
        judge(f"chain {chain}", "missing port or net", "stitched", False)
        continue
    net = scan_out.getNet()
    order = []
    inversions = 0
    problem = ""
    while True:
        if scan_in in net.getBTerms():
            break
        source = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if source is None:
            problem = f"net {net.getName()} has no driver"
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(scan_family):
            order.append(("flop", inst))
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif master.startswith(config["lockup_latch"].split("_")[0]):
            order.append(("lockup", inst))
            net = inst.findITerm("D").getNet()
        elif master.startswith(("BUF", "INV", "HB")):
            inversions += master.startswith("INV")
            net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
        else:
            problem = f"reaches {inst.getName()} ({master})"
            break
        if net is None:
            problem = f"{inst.getName()} has an open scan input"
            break
    order.reverse()
    domains = [domain_of(inst) if kind == "flop" else "lockup" for kind, inst in order]
    text = "".join({"core": "a", "cfg": "b", "lockup": "L"}.get(domain, "?") for domain in domains)
    core_count, cfg_count = text.count("a"), text.count("b")
    expected = "a" * core_count + ("L" if core_count and cfg_count else "") + "b" * cfg_count
    seen.update(inst.getName() for kind, inst in order if kind == "flop")
    parities.append(inversions % 2)
    judge(f"chain {chain}", f"{core_count} core + {cfg_count} cfg flops, "
          f"{'inverting' if inversions % 2 else 'non-inverting'}{', ' + problem if problem else ''}",
          "core flops, a lockup latch, then cfg flops", not problem and text == expected and core_count + cfg_count > 0)
judge("scan flops in chains", f"{len(seen)} of {len(scan_flops)}", "every one", seen == scan_flops)
if arguments.chains:
    with open(arguments.chains) as file:
        record = [int(row["inverting"]) for row in json.load(file)]
    judge("inversion parity as recorded", parities, record, parities == record)

if misses:
    print(f"FAIL: {len(misses)} of the floorplan and scan targets missed")
    sys.exit(1)
print("PASS: floorplan and scan targets met")
