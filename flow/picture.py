import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from odb_common import open_design

design, block = open_design(sys.argv[1])
output = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

die = block.getDieArea()
scale = width / (die.xMax() - die.xMin())
height = int((die.yMax() - die.yMin()) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]
density = [[0.0] * width for _ in range(height)]


def span(box):
    x1 = max(0, int((box.xMin() - die.xMin()) * scale))
    x2 = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    y1 = max(0, int((die.yMax() - box.yMax()) * scale))
    y2 = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    return x1, x2, y1, y2


def fill(box, colour):
    x1, x2, y1, y2 = span(box)
    for y in range(y1, y2 + 1):
        for x in range(x1, x2 + 1):
            pixels[y][x] = colour


def frame(box, colour):
    x1, x2, y1, y2 = span(box)
    for x in range(x1, x2 + 1):
        pixels[y1][x] = pixels[y2][x] = colour
    for y in range(y1, y2 + 1):
        pixels[y][x1] = pixels[y][x2] = colour


# CELLS AS DENSITY, COLOURED BY UNIT
# Ingress red, alignment buffer blue, justification and slot map green, egress
# orange, everything else grey
UNITS = [(("u_ing_frame", "u_ing_rotate"), (200, 40, 40)), (("u_abuf",), (40, 80, 220)),
         (("u_just_unit", "u_slot_map"), (30, 150, 60)), (("u_egr_oh",), (230, 140, 0))]
pixel_area = (1 / scale) ** 2


def named_unit(name):
    return next((k for k, (prefixes, _) in enumerate(UNITS) if name.startswith(prefixes)), None)


# Synthesized gates carry no unit in their names, so each takes the unit of a
# neighbour on its nets, over a few rounds from the named flops outwards
unit_of = {inst.getName(): named_unit(inst.getName()) for inst in block.getInsts()}
for _ in range(4):
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) > 64:
            continue
        names = [iterm.getInst().getName() for iterm in net.getITerms()]
        known = next((unit_of[name] for name in names if unit_of[name] is not None), None)
        if known is None:
            continue
        for name in names:
            if unit_of[name] is None and name.startswith("_"):
                unit_of[name] = known
unit_area = [[{} for _ in range(width)] for _ in range(height)]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    x = min(width - 1, int(((box.xMin() + box.xMax()) / 2 - die.xMin()) * scale))
    y = min(height - 1, int((die.yMax() - (box.yMin() + box.yMax()) / 2) * scale))
    area = master.getWidth() * master.getHeight() / pixel_area
    density[y][x] += area
    unit = unit_of[inst.getName()]
    unit_area[y][x][unit] = unit_area[y][x].get(unit, 0) + area
bin_size = 4
for y0 in range(0, height, bin_size):
    for x0 in range(0, width, bin_size):
        cells = [(y, x) for y in range(y0, min(height, y0 + bin_size)) for x in range(x0, min(width, x0 + bin_size))]
        value = sum(density[y][x] for y, x in cells) / len(cells)
        if value > 0:
            share = {}
            for y, x in cells:
                for unit, area in unit_area[y][x].items():
                    share[unit] = share.get(unit, 0) + area
            unit = max(share, key=share.get)
            base = (120, 120, 120) if unit is None else UNITS[unit][1]
            weight = 0.25 + 0.75 * min(1.0, value)
            colour = tuple(int(255 - (255 - c) * weight) for c in base)
            for y, x in cells:
                pixels[y][x] = colour

# MACROS, BLOCKAGES, CORE AND PINS
for blockage in block.getBlockages():
    frame(blockage.getBBox(), (220, 60, 160))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (200, 205, 225))
        frame(inst.getBBox(), (20, 40, 120))
        # Pin edge in orange
        box = inst.getBBox()
        x1, x2, y1, y2 = span(box)
        edge = x2 if inst.getOrient() == "MY" else x1
        for y in range(y1, y2 + 1):
            pixels[y][edge] = (255, 140, 0)
frame(block.getCoreArea(), (0, 160, 0))
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x1, x2, y1, y2 = span(box)
            pixels[y1][x1] = (200, 0, 0)

# PNG
rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(output, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
print(f"wrote {output} ({width} x {height})")
