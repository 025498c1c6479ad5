#!/usr/bin/env python3
"""Layout picture of the ECO's database with the patch's cells marked."""

import argparse
import os
import sys

import numpy as np
import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "scripts"))
from layout_picture import write_png  # noqa: E402

BACKGROUND = (40, 40, 40)
CORE = (235, 235, 235)
CELL = (175, 175, 185)
MACRO = (110, 110, 120)
PIN = (20, 20, 20)
NEW_FLOP = (220, 20, 20)
NEW_GATE = (20, 90, 230)
NEW_HOLD = (240, 150, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--flops", required=True, help="file with the new flops' names, one a line")
    parser.add_argument("--first-hold", type=int, required=True, help="number of the ECO's first hold buffer")
    parser.add_argument("--pixels", type=int, default=480)
    args = parser.parse_args()

    with open(args.flops) as handle:
        flops = {line.strip() for line in handle if line.strip()}
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = (args.pixels - 1) / max(die.xMax(), die.yMax())
    image = np.zeros((args.pixels, args.pixels, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND

    def fill(x_low, y_low, x_high, y_high, colour, grow=0):
        column_low = max(int(x_low * scale) - grow, 0)
        column_high = max(int(x_high * scale), column_low + 1) + grow
        row_low = max(args.pixels - 1 - int(y_high * scale) - grow, 0)
        row_high = max(args.pixels - 1 - int(y_low * scale), row_low + 1) + grow
        image[row_low:row_high, column_low:column_high] = colour

    # Draw rows, cells and macros in grey
    for row in block.getRows():
        box = row.getBBox()
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CORE)
    marked = []
    for inst in block.getInsts():
        box = inst.getBBox()
        master = inst.getMaster()
        if master.isBlock():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), MACRO)
            continue
        if master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), CELL)
        name = inst.getName().replace("\\", "")
        number = name.rsplit("_", 1)[-1]
        if name in flops:
            marked.append((box, NEW_FLOP))
        elif ".eco_cell_" in name:
            marked.append((box, NEW_GATE))
        elif name.startswith("hold_buffer_") and number.isdigit() and int(number) >= args.first_hold:
            marked.append((box, NEW_HOLD))
    missing = flops - {inst.getName().replace("\\", "") for inst in block.getInsts()}
    if missing:
        sys.exit(f"FAIL: {len(missing)} new flops are not in the database, among them {sorted(missing)[:3]}")

    # Mark the patch's cells two pixels larger each way, so that they show, the flops last
    order = {NEW_HOLD: 0, NEW_GATE: 1, NEW_FLOP: 2}
    for box, colour in sorted(marked, key=lambda item: order[item[1]]):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour, grow=2)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box.xMin() - 400, box.yMin() - 400, box.xMax() + 400, box.yMax() + 400, PIN)

    write_png(args.png, image)
    counts = {colour: sum(1 for _, marked_colour in marked if marked_colour == colour)
              for colour in (NEW_FLOP, NEW_GATE, NEW_HOLD)}
    print(f"Wrote {args.png}: {counts[NEW_FLOP]} new flops (red), {counts[NEW_GATE]} new gates (blue), "
          f"{counts[NEW_HOLD]} hold buffers of the ECO (orange)")


if __name__ == "__main__":
    main()
