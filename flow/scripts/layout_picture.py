#!/usr/bin/env python3
"""Layout picture of a placed or routed rdo_ranker database."""

import argparse
import struct
import sys
import zlib

import numpy as np
import odb

BACKGROUND = (40, 40, 40)
CORE = (235, 235, 235)
MACRO = (120, 120, 130)
REGION = (220, 30, 30)
PIN = (20, 20, 20)
UNIT_COLOURS = {
    "u_lane0": (70, 110, 200),
    "u_lane1": (60, 160, 90),
    "u_row_dct": (230, 140, 40),
    "u_col_dct": (170, 90, 190),
    "u_residual": (60, 190, 200),
    "u_input": (60, 190, 200),
    "u_ranking": (210, 190, 40),
    "u_regs": (210, 190, 40),
    "u_control": (210, 190, 40),
}
OTHER = (160, 160, 160)
SPARE = (230, 40, 140)


def write_png(path, image):
    """Write an RGB image as an 8-bit PNG."""
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--pixels", type=int, default=480, help="width and height of the picture")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (args.pixels - 1) / max(die.xMax(), die.yMax())
    image = np.zeros((args.pixels, args.pixels, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def fill(x_low, y_low, x_high, y_high, colour):
        column_low = int(x_low * scale)
        column_high = max(int(x_high * scale), column_low + 1)
        row_low = args.pixels - 1 - int(y_high * scale)
        row_high = max(args.pixels - 1 - int(y_low * scale), row_low + 1)
        image[row_low:row_high, column_low:column_high] = colour

    def outline(x_low, y_low, x_high, y_high, colour):
        fill(x_low, y_low, x_high, y_low + 1 / scale, colour)
        fill(x_low, y_high - 1 / scale, x_high, y_high, colour)
        fill(x_low, y_low, x_low + 1 / scale, y_high, colour)
        fill(x_high - 1 / scale, y_low, x_high, y_high, colour)

    # Draw rows, which show the usable L
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CORE)

    # Draw cells by unit, then macros
    placed = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inst.getMaster().isBlock():
            continue
        # Leave out fill, decap and taps, which would cover the units
        if inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        unit = inst.getName().split(".")[0]
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), UNIT_COLOURS.get(unit, OTHER))
        placed += 1
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)

    # Mark the spare groups over the units, a pixel taller each way so that they show
    spares = 0
    for inst in block.getInsts():
        if inst.getName().startswith("spare_"):
            box = inst.getBBox()
            fill(box.xMin(), box.yMin() - 1 / scale, box.xMax(), box.yMax() + 1 / scale, SPARE)
            spares += 1

    # Outline lane regions and mark pins
    for region in block.getRegions():
        for box in region.getBoundaries():
            outline(box.xMin(), box.yMin(), box.xMax(), box.yMax(), REGION)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box.xMin() - 400, box.yMin() - 400, box.xMax() + 400, box.yMax() + 400, PIN)

    write_png(args.png, image)
    print(f"Wrote {args.png}: {placed} cells, {spares} of them spares, {args.pixels} x {args.pixels} pixels")

    # Print the legend, one colour a line
    legend = {}
    for unit, colour in UNIT_COLOURS.items():
        legend.setdefault(colour, []).append(unit)
    for colour, units in legend.items():
        print(f"legend #{bytes(colour).hex()} {', '.join(units)}")
    for name, colour in (("other cells (clock tree, repair and hold buffers, taps excluded)", OTHER),
                         ("spare groups", SPARE), ("SRAM macros", MACRO), ("lane regions (outline)", REGION), ("pins", PIN),
                         ("free rows", CORE)):
        print(f"legend #{bytes(colour).hex()} {name}")


if __name__ == "__main__":
    sys.exit(main())
