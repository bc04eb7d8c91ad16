import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import find_master, dbu, fail, macros, microns, open_design, settings

config = settings()
design, block = open_design(sys.argv[1])
output = sys.argv[2]

# AREA
# Every plain flop is counted as its scan twin, which it becomes after the floorplan
scan_master = find_master(block, config["scan_flop"])


def area(master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


cell_area = macro_area = 0.0
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += area(master)
    else:
        cells += 1
        cell_area += area(scan_master if master.getName() == config["plain_flop"] else master)

row = config["row_height_um"]
site = config["site_width_um"]
core_area = (cell_area + macro_area) / config["utilization"]
width = math.sqrt(core_area * config["aspect"])
width = round(width / site) * site
height = round(width / config["aspect"] / row) * row
margin = config["core_margin_um"]
print(f"cells {cells}, cell area {cell_area:.1f} um2 with scan flops, macro area {macro_area:.1f} um2")
print(f"core {width:.3f} x {height:.3f} um, utilization {(cell_area + macro_area) / (width * height):.3f}")

design.evalTclString(
    f"initialize_floorplan -site asap7sc7p5t "
    f"-die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}} "
    f"-core_area {{{margin} {margin} {width + margin:.3f} {height + margin:.3f}}}")
design.evalTclString(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# MACRO ROW
# Four mirrored pairs along the south edge: pins of each pair face their shared channel,
# and the backs of neighbouring pairs abut.
buffer = macros(block, config["buffer_macro"])
column = [inst for name in dict.fromkeys(config["column_macros"]) for inst in macros(block, name)]
if len(buffer) != 8 or len(column) != 3:
    fail(f"expected 8 buffer macros and 3 column macros, found {len(buffer)} and {len(column)}")

channel = config["channel_um"]
buffer_width = microns(block, buffer[0].getMaster().getWidth())
buffer_height = microns(block, buffer[0].getMaster().getHeight())
column_width = max(microns(block, inst.getMaster().getWidth()) for inst in column)
# The column's macros stand a small gap apart: abutted, the lowest read-data pin of one met
# the obstruction of the one below it on M4 at less than the spacing rule. The gap keeps
# the pins on their M4 tracks (0.048 um) and the rows (0.27 um), so it is a multiple of
# 2.16 um: at 1.08 um the upper macros' pins fell between tracks and the router found no
# path to them (DRT-0255).
column_gap = config["column_gap_um"]
if abs(column_gap / 2.16 - round(column_gap / 2.16)) > 1e-6:
    fail(f"column gap {column_gap} um is not a multiple of 2.16 um (M4 track pitch and row height)")
column_height = sum(microns(block, inst.getMaster().getHeight()) for inst in column) + column_gap * (len(column) - 1)
core_east = margin + width
row_width = 8 * buffer_width + 5 * channel + column_width
if row_width > width or column_height > height - 2 * row:
    fail(f"macros ({row_width:.2f} x {column_height:.2f} um) do not fit the core")


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(block, x), dbu(block, y))
    inst.setPlacementStatus("FIRM")


column_x = core_east - column_width
pin_edges = []
for pair in range(4):
    east_x = column_x - channel - buffer_width - (3 - pair) * (2 * buffer_width + channel)
    west_x = east_x - channel - buffer_width
    # Even word of the slice on the west, odd word on the east
    place(buffer[pair], west_x, margin, "MY")
    place(buffer[pair + 4], east_x, margin, "R0")
    pin_edges += [(west_x + buffer_width, "east", buffer_height), (east_x, "west", buffer_height)]

# COLUMN
y = margin
for number, inst in enumerate(column):
    place(inst, column_x, y, "R0")
    y += microns(block, inst.getMaster().getHeight())
    if number < len(column) - 1:
        # No cell in the gap: its rows are too short for a tap and too narrow for access
        odb.dbBlockage_create(block, dbu(block, column_x), dbu(block, y), dbu(block, core_east), dbu(block, y + column_gap))
        y += column_gap
pin_edges.append((column_x, "west", column_height))

# PIN KEEP-OUTS
# Soft blockages along each SRAM pin edge, past the halo: global placement leaves the
# strip to the wires that leave the pins, and legalization may still put repair and
# hold buffers there. Partial blockages would keep the legalizer out of the channel.
keepout = config["halo_um"] + config["pin_keepout_um"]
for x, side, height in pin_edges:
    x1, x2 = (x, x + keepout) if side == "east" else (x - keepout, x)
    blockage = odb.dbBlockage_create(block, dbu(block, x1), dbu(block, margin), dbu(block, x2), dbu(block, margin + height))
    blockage.setSoft()

for inst in buffer + column:
    box = inst.getBBox()
    print(f"{inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
          f"({microns(block, box.xMin()):.3f} {microns(block, box.yMin()):.3f}) "
          f"({microns(block, box.xMax()):.3f} {microns(block, box.yMax()):.3f})")

design.writeDb(output)
