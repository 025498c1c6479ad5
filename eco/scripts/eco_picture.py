#!/usr/bin/env python3
"""Picture of the ECO's region with the used spares and the wiring that the ECO added."""

import argparse
import json
import os
import sys

import numpy as np
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from layout_picture import write_png  # noqa: E402

BACKGROUND = (40, 40, 40)
ROW = (235, 235, 235)
CELL = (185, 185, 195)
SPARE = (120, 190, 230)
USED = (220, 20, 20)
REGISTER = (240, 150, 0)
LAYER_COLOURS = {
    "M1": (90, 90, 90),
    "M2": (30, 110, 220),
    "M3": (40, 160, 60),
    "M4": (150, 60, 190),
    "M5": (200, 120, 0),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("base", help="the base's final database, which the ECO started from")
    parser.add_argument("nets", help="the mapping stage's eco_nets.json")
    parser.add_argument("png")
    parser.add_argument("--margin", type=float, default=6.0, help="um around the ECO's pins")
    parser.add_argument("--pixels", type=int, default=480)
    args = parser.parse_args()

    with open(args.nets) as handle:
        change = json.load(handle)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Find the used spares, the changed nets and the cells they join
    used = {spare["name"] for spare in change["spares"]}
    nets = []
    for entry in change["nets"]:
        net = block.findNet(entry["name"])
        if net is None:
            sys.exit(f"FAIL: changed net {entry['name']} is not in {args.database}")
        nets.append(net)
    touched = set()
    for entry in change["nets"]:
        if entry["kind"] == "tie":
            continue
        for pin in entry["pins_added"] + entry["pins_removed"]:
            touched.add(pin.rsplit("/", 1)[0])
    boxes = []
    for name in used | touched:
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"FAIL: cell {name} is not in {args.database}")
        boxes.append(inst.getBBox())

    # Frame the window around them, square
    margin = int(args.margin * dbu)
    x_low = min(box.xMin() for box in boxes) - margin
    y_low = min(box.yMin() for box in boxes) - margin
    x_high = max(box.xMax() for box in boxes) + margin
    y_high = max(box.yMax() for box in boxes) + margin
    side = max(x_high - x_low, y_high - y_low)
    x_low -= (side - (x_high - x_low)) // 2
    y_low -= (side - (y_high - y_low)) // 2
    scale = (args.pixels - 1) / side
    image = np.zeros((args.pixels, args.pixels, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def fill(left, bottom, right, top, colour):
        column_low = int((left - x_low) * scale)
        column_high = max(int((right - x_low) * scale), column_low + 1)
        row_low = args.pixels - 1 - int((top - y_low) * scale)
        row_high = max(args.pixels - 1 - int((bottom - y_low) * scale), row_low + 1)
        column_low, column_high = max(column_low, 0), min(column_high, args.pixels)
        row_low, row_high = max(row_low, 0), min(row_high, args.pixels)
        if column_low < column_high and row_low < row_high:
            image[row_low:row_high, column_low:column_high] = colour

    # Draw rows and cells, spares in blue, the used ones in red, the touched cells in orange
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), ROW)
    counts = {"spare": 0, "used": 0, "touched": 0}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = inst.getBBox()
        if box.xMax() < x_low or box.xMin() > x_low + side or box.yMax() < y_low or box.yMin() > y_low + side:
            continue
        name = inst.getName()
        colour = CELL
        if name in used:
            colour = USED
            counts["used"] += 1
        elif name in touched:
            colour = REGISTER
            counts["touched"] += 1
        elif name.startswith("spare_"):
            colour = SPARE
            counts["spare"] += 1
        inset = max(1, int(0.02 * dbu))
        fill(box.xMin() + inset, box.yMin() + inset, box.xMax() - inset, box.yMax() - inset, colour)

    # Draw the wiring that the ECO added to the changed nets on M1 to M5, upper layers last
    def wire_shapes(wire):
        found = set()
        if wire is None:
            return found
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia() and shape.getTechLayer().getName() in LAYER_COLOURS:
                    found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        return found

    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, args.base)
    base_block = base_db.getChip().getBlock()
    shapes = set()
    for net in nets:
        base_net = base_block.findNet(net.getName())
        old = wire_shapes(base_net.getWire()) if base_net is not None else set()
        shapes |= wire_shapes(net.getWire()) - old
    order = list(LAYER_COLOURS)
    for layer, left, bottom, right, top in sorted(shapes, key=lambda shape: order.index(shape[0])):
        fill(left, bottom, right, top, LAYER_COLOURS[layer])
    segments = len(shapes)

    # Mark the used spares again over the wiring
    for name in sorted(used):
        box = block.findInst(name).getBBox()
        fill(box.xMin(), box.yMax() - int(0.06 * dbu), box.xMax(), box.yMax(), USED)
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMin() + int(0.06 * dbu), USED)

    write_png(args.png, image)
    print(f"Wrote {args.png}: a {side / dbu:.1f} um window from ({x_low / dbu:.2f}, {y_low / dbu:.2f}), "
          f"{counts['used']} used spares (red), {counts['spare']} other spare cells (blue), "
          f"{counts['touched']} other cells on changed nets (orange), {segments} new wire segments on "
          f"{len(nets)} changed nets (M1 grey, M2 blue, M3 green, M4 purple, M5 amber)")


if __name__ == "__main__":
    main()
