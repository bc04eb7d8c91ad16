import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import dbu, fail, microns, open_design, settings

config = settings()
design, block = open_design(sys.argv[1])
output = sys.argv[2]
tech = block.getDataBase().getTech()

die = block.getDieArea()
core = block.getCoreArea()
macro_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match[1], int(match[2])) if match else (name, -1)


# EDGE ASSIGNMENT
edges = {"west": [], "east": [], "north": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    edge = next(edge for edge, patterns in config["pin_edges"].items()
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    edges[edge].append(bterm)


def track_grid(layer_name):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "HORIZONTAL":
        return layer, grid.getGridY()
    return layer, grid.getGridX()


def make_pin(bterm, layer, centre, edge):
    width = layer.getWidth()
    depth = dbu(block, 0.288)
    half = width // 2
    if edge == "west":
        box = (die.xMin(), centre - half, die.xMin() + depth, centre + half)
    elif edge == "east":
        box = (die.xMax() - depth, centre - half, die.xMax(), centre + half)
    else:
        box = (centre - half, die.yMax() - depth, centre + half, die.yMax())
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def spread(terms, layers, low, high, edge):
    """Places the terms in order from low to high, alternating layers, each on a free track."""
    grids = [track_grid(name) for name in layers]
    if not terms:
        return
    step = (high - low) / len(terms)
    for number, bterm in enumerate(terms):
        layer, tracks = grids[number % len(grids)]
        target = low + (number + 0.5) * step
        centre = min(tracks, key=lambda track: abs(track - target))
        if not low <= centre <= high:
            fail(f"{bterm.getName()} falls outside its span on the {edge} edge")
        make_pin(bterm, layer, centre, edge)


# WEST AND EAST
# Side pins stay clear of the macros, whose obstructions cover M1 to M4. Bit i of a bus
# sits at the same height on both edges, most significant bit to the north.
margin = dbu(block, 1.0)


def side_span(edge):
    covered = [box.yMax() for box in macro_boxes
               if (edge == "west" and box.xMin() - core.xMin() < dbu(block, 1.0))
               or (edge == "east" and core.xMax() - box.xMax() < dbu(block, 1.0))]
    return max(covered + [core.yMin()]) + margin, core.yMax() - margin


def side_order(terms):
    return sorted(terms, key=lambda bterm: (bit_key(bterm.getName())[0] == "in_data" or
                                            bit_key(bterm.getName())[0] == "out_data",
                                            bit_key(bterm.getName())))


for edge in ("west", "east"):
    low, high = side_span(edge)
    spread(side_order(edges[edge]), config["pin_layers"][edge], low, high, edge)

# NORTH
# Clocks in the middle, then the control pins around them, the register port to the
# west and scan to the east.
north = edges["north"]
clocks = [bterm for name in config["clock_pins"] for bterm in north if bterm.getName() == name]
rest = [bterm for bterm in north if bterm not in clocks]
register = sorted([bterm for bterm in rest if bterm.getName().startswith("reg_")], key=lambda b: bit_key(b.getName()))
scan = sorted([bterm for bterm in rest if bterm.getName().startswith("scan_")], key=lambda b: bit_key(b.getName()))
control = sorted([bterm for bterm in rest if bterm not in register + scan], key=lambda b: b.getName())
west_control, east_control = control[:len(control) // 2], control[len(control) // 2:]
ordered = register + west_control + clocks + east_control + scan
pitch = dbu(block, 0.96)
middle = (core.xMin() + core.xMax()) // 2
first_clock = len(register) + len(west_control)
low = middle - (first_clock + len(clocks) / 2) * pitch
if low < core.xMin() or low + len(ordered) * pitch > core.xMax():
    fail("north pins do not fit the edge")
spread(ordered, config["pin_layers"]["north"], low, low + len(ordered) * pitch, "north")

placed = sum(1 for bterm in block.getBTerms() if bterm.getBPins())
print(f"pins placed: west {len(edges['west'])}, east {len(edges['east'])}, north {len(north)}, total {placed}")
design.writeDb(output)
