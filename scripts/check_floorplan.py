#!/usr/bin/env python3
"""rdo_ranker floorplan and scan check."""

import argparse
import os
import re
import sys

import odb

# Targets of the floorplan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
PLACED_UTILIZATION_MAX = 0.70
FROZEN_DIE_UM = (0.0, 0.0, 224.64, 224.64)
FROZEN_NOTCH_UM = (135.00, 123.12)
OUTLINE_TOLERANCE_UM = 0.001
MACRO_HALO_UM = 2.0
LANE_BOX_MAX_UM2 = 4800.0
SLVT_SHARE_MAX = 0.25
SIGNAL_LAYERS = {f"M{number}" for number in range(1, 8)}
SUPPLY_STRAP_LAYERS = {"M1", "M2", "M8", "M9"}
SUPPLY_PIN_LAYERS = {"M9"}
PAD_LENGTH_MAX_UM = 2.0

# Spare groups and the farthest a register may stand from the nearest one, as the
# specification's section "Spare cells" gives it: the grid's pitch, which is the farthest
# rectilinear distance to a node, plus the 7.5 um by which a group may stand off its node.
# The dense grid binds the register and control units and the input unit's framing
# registers, the regular grid the input unit's data registers and their index fields.
SPARE_ROLES = {
    "flop_0": "SDFHx1", "flop_1": "SDFHx1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1", "nor2_1": "NOR2x1", "inv_0": "INVx1", "inv_1": "INVx1", "ao22": "AO22x1",
    "ao21": "AO21x1", "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x1", "buf_0": "BUFx2",
    "buf_1": "BUFx2", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
SPARE_DISTANCE_MAX_UM = {"dense": 15.0 + 7.5, "regular": 30.0 + 7.5}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+?)$")

LANE_GROUP = re.compile(r"^(u_lane\d+)\.(u_state_file|u_rate_file|u_acs\d+)\.")
MACRO_ORIENTATIONS = {"R0", "MY"}
FACING = {"u_pred_l0": "MY", "u_pred_l1": "R0", "u_coef_b": "MY"}


def wire_in(wire, area, box_um):
    """Whether any segment or via of a routed wire overlaps an area in um."""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if overlaps(box_um(shape.shape.getBox()), area):
                return True
    return False


def unit_of(name):
    """Unit of an instance, as the unit slack table names it"""
    parts = name.split(".")
    if name.startswith("clk"):
        return "(clock tree)"
    if len(parts) < 2:
        return "(flow)"
    unit = parts[0]
    if unit.startswith("u_lane"):
        if parts[1].startswith(("u_quant_candidates", "u_rate_lookup")):
            return f"{unit} front end"
        if parts[1].startswith(("u_state_file", "u_rate_file", "u_acs")):
            return f"{unit} group"
        return f"{unit} rest"
    return unit


class Checker:
    """Collects the verdict of each check."""

    def __init__(self):
        self.failed = 0

    def report(self, verdict, name, text):
        print(f"{verdict} {name}: {text}", flush=True)
        if verdict == "FAIL":
            self.failed += 1

    def check(self, name, good, text):
        self.report("PASS" if good else "FAIL", name, text)


def load_database(args):
    path = args.odb or args.def_file
    if not os.path.isfile(path):
        sys.exit(f"FAIL load: {path} does not exist")
    db = odb.dbDatabase.create()
    if args.odb:
        odb.read_db(db, args.odb)
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_256x128.lef", "fakeram7_128x64.lef", "fakeregfile_64x64.lef"]
        for lef in lefs:
            odb.read_lef(db, os.path.join(platform, lef))
        odb.read_def(db.getTech(), args.def_file)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit("FAIL load: no design in the database")
    return db, chip.getBlock()


def expand_pins(path):
    """The pin order file's names, with ranges such as in_data[0:127] written out."""
    names = []
    with open(path) as handle:
        for line in handle:
            entry = line.strip()
            if not entry or entry.startswith("#"):
                continue
            match = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", entry)
            if match:
                base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(entry)
    return names


def polygon_area(points):
    area = 0
    for index, (x, y) in enumerate(points):
        next_x, next_y = points[(index + 1) % len(points)]
        area += x * next_y - next_x * y
    return abs(area) / 2


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description="rdo_ranker floorplan and scan check")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with the kit's LEFs")
    parser.add_argument("--pin-order", required=True, help="prediction port order on the notch edge")
    parser.add_argument("--settings", required=True, help="the flow's session settings (Tcl)")
    parser.add_argument("--stitched", action="store_true", help="the scan chains are stitched")
    args = parser.parse_args()

    checker = Checker()
    db, block = load_database(args)
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def box_um(box):
        return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))

    # Check the L outline
    points = [(um(point.getX()), um(point.getY())) for point in block.getDieAreaPolygon().getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    die = box_um(block.getDieArea())
    inner = [point for point in points if die[0] < point[0] < die[2] and die[1] < point[1] < die[3]]
    if len(points) != 6 or len(inner) != 1:
        checker.report("FAIL", "outline", f"the die is not an L with one notch ({len(points)} corners)")
        notch = None
    else:
        notch_x, notch_y = inner[0]
        notch = (notch_x, notch_y, die[2], die[3])
        width_share = (die[2] - notch_x) / (die[2] - die[0])
        height_share = (die[3] - notch_y) / (die[3] - die[1])
        frozen = all(abs(value - target) <= OUTLINE_TOLERANCE_UM
                     for value, target in zip(die + (notch_x, notch_y), FROZEN_DIE_UM + FROZEN_NOTCH_UM))
        checker.check("outline", frozen,
                      f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, notch from ({notch_x:.2f}, {notch_y:.2f}),"
                      f" {100 * width_share:.1f}% of the width and {100 * height_share:.1f}% of the height"
                      f" (frozen: {FROZEN_DIE_UM[2]:.2f} x {FROZEN_DIE_UM[3]:.2f} um,"
                      f" notch from ({FROZEN_NOTCH_UM[0]:.2f}, {FROZEN_NOTCH_UM[1]:.2f}))")

    # Check utilization over the core L
    core_points = [(um(point.getX()), um(point.getY())) for point in block.getCoreAreaPolygon().getPoints()]
    if len(core_points) > 1 and core_points[0] == core_points[-1]:
        core_points = core_points[:-1]
    core_area = polygon_area(core_points)
    cell_area = 0.0
    macro_area = 0.0
    cell_count = 0
    logic_count = 0
    slvt_count = 0
    slvt_units = {}
    insts = list(block.getInsts())
    for inst in insts:
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getName().startswith(("FILLER", "DECAP")):
            continue
        else:
            cell_area += area
            cell_count += 1
            if not master.getName().startswith("TAPCELL"):
                logic_count += 1
            if master.getName().endswith("_ASAP7_75t_SL"):
                slvt_count += 1
                unit = unit_of(inst.getName())
                slvt_units[unit] = slvt_units.get(unit, 0) + 1
    synth_property = odb.dbDoubleProperty.find(block, "synth_cell_area")
    if synth_property is None or core_area == 0:
        checker.report("FAIL", "utilization", "the database does not record the synthesized cell area")
    else:
        planned = (synth_property.getValue() + macro_area) / core_area
        checker.check("utilization", planned <= UTILIZATION + UTILIZATION_TOLERANCE,
                      f"{100 * planned:.1f}% of the {core_area:.0f} um2 core L from synthesis"
                      f" (the outline was derived at {100 * UTILIZATION:.0f}%, at most"
                      f" {100 * (UTILIZATION + UTILIZATION_TOLERANCE):.0f}%)")
    if core_area:
        placed = (cell_area + macro_area) / core_area
        checker.check("placed_utilization", placed <= PLACED_UTILIZATION_MAX,
                      f"{100 * placed:.1f}% with taps and buffers, {cell_count} cells"
                      f" (at most {100 * PLACED_UTILIZATION_MAX:.0f}%)")

    # Check the notch keep-out
    if notch:
        in_notch = [inst.getName() for inst in insts if inst.isPlaced() and overlaps(box_um(inst.getBBox()), notch)]
        checker.check("notch_cells", not in_notch,
                      f"{len(in_notch)} cells in the notch" + (f", first {in_notch[0]}" if in_notch else ""))
        rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox()), notch)]
        checker.check("notch_rows", not rows, f"{len(rows)} rows reach into the notch")
        supply_shapes = 0
        signal_shapes = 0
        for net in block.getNets():
            if net.isSpecial():
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if overlaps(box_um(box), notch):
                            supply_shapes += 1
            wire = net.getWire()
            if wire is not None and wire_in(wire, notch, box_um):
                signal_shapes += 1
        checker.check("notch_power", supply_shapes == 0, f"{supply_shapes} supply shapes in the notch")
        checker.check("notch_wires", signal_shapes == 0, f"{signal_shapes} routed signal nets reach the notch")

    # Check pin sides, order and layers
    sides = {}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x_low, y_low, x_high, y_high = box_um(box)
                layers[bterm.getName()] = box.getTechLayer().getName()
                if notch and abs(x_high - notch[0]) < 1e-3 and notch[1] <= y_low and y_high <= die[3]:
                    sides[bterm.getName()] = ("notch", (y_low + y_high) / 2)
                elif abs(y_low - die[1]) < 1e-3:
                    sides[bterm.getName()] = ("south", (x_low + x_high) / 2)
                elif abs(x_low - die[0]) < 1e-3:
                    sides[bterm.getName()] = ("west", (y_low + y_high) / 2)
                else:
                    sides[bterm.getName()] = ("elsewhere", 0.0)
    wrong_side = []
    for name in sorted(set(sides) | {bterm.getName() for bterm in block.getBTerms()
                                     if bterm.getSigType() not in ("POWER", "GROUND")}):
        side = sides.get(name, ("unplaced", 0.0))[0]
        if name.startswith("in_"):
            expected = "notch"
        elif name.startswith(("out_", "reg_")):
            expected = "south"
        else:
            expected = "west"
        if side != expected:
            wrong_side.append(f"{name} ({side})")
    checker.check("pin_sides", not wrong_side,
                  f"{len(wrong_side)} pins off their edge" + (f", first {wrong_side[0]}" if wrong_side else ""))
    order = expand_pins(args.pin_order)
    placed_order = [name for name, _ in sorted(((name, place[1]) for name, place in sides.items()
                                                if place[0] == "notch"), key=lambda item: -item[1])]
    mismatch = next((index for index, (want, got) in enumerate(zip(order, placed_order)) if want != got), None)
    good_order = len(order) == len(placed_order) and mismatch is None
    checker.check("pin_order", good_order,
                  f"{len(placed_order)} pins on the notch edge against {len(order)} in the order file"
                  + ("" if mismatch is None else f", first difference at position {mismatch}:"
                     f" {placed_order[mismatch]} where {order[mismatch]} belongs"))
    off_layer = sorted(name for name, layer in layers.items() if layer not in SIGNAL_LAYERS)
    checker.check("pin_layers", not off_layer,
                  f"{len(off_layer)} signal pins above M7" + (f", first {off_layer[0]}" if off_layer else ""))

    # Check macro places, columns and halos
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    macro_boxes = {inst.getName(): box_um(inst.getBBox()) for inst in macros}
    problems = []
    for inst in macros:
        unit = inst.getName().split(".")[0]
        orientation = inst.getOrient()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if orientation not in MACRO_ORIENTATIONS:
            problems.append(f"{inst.getName()} turned to {orientation}")
        if unit in FACING and orientation != FACING[unit]:
            problems.append(f"{inst.getName()} is {orientation}, not {FACING[unit]}")
        box = macro_boxes[inst.getName()]
        if notch and overlaps(box, notch) or box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{inst.getName()} lies outside the L")
    pred = {inst.getName().split(".")[0]: macro_boxes[inst.getName()] for inst in macros}
    if "u_pred_l0" in pred and "u_pred_l1" in pred and pred["u_pred_l0"][2] > pred["u_pred_l1"][0]:
        problems.append("u_pred_l0 does not stand west of u_pred_l1, so their pin edges do not face")
    checker.check("macro_placement", len(macros) == 6 and not problems,
                  f"{len(macros)} macros" + (f", {problems[0]}" if problems else ", fixed, pin edges as planned"))
    stacked = []
    too_close = []
    names = sorted(macro_boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macro_boxes[first], macro_boxes[second]
            if a[0] < b[2] and b[0] < a[2]:
                stacked.append(f"{first} and {second}")
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < 2 * MACRO_HALO_UM:
                too_close.append(f"{first} and {second}")
    checker.check("macro_columns", not stacked,
                  f"{len(stacked)} pairs of macros share a column" + (f", first {stacked[0]}" if stacked else ""))
    in_halo = []
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox())
        for name, macro in macro_boxes.items():
            halo = (macro[0] - MACRO_HALO_UM, macro[1] - MACRO_HALO_UM, macro[2] + MACRO_HALO_UM, macro[3] + MACRO_HALO_UM)
            if overlaps(box, halo):
                in_halo.append(f"{inst.getName()} by {name}")
    checker.check("macro_halos", not in_halo and not too_close,
                  f"{len(in_halo)} cells within {MACRO_HALO_UM} um of a macro, {len(too_close)} macro pairs closer than"
                  f" two halos" + (f", first {(in_halo + too_close)[0]}" if in_halo or too_close else ""))

    # Check routing and supply layers
    with open(args.settings) as handle:
        settings = handle.read()
    routing = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)\s+-clock\s+(M\d+)-(M\d+)", settings)
    if not routing:
        checker.report("FAIL", "routing_layers", f"no set_routing_layers -signal and -clock line in {args.settings}")
    else:
        used = set()
        for low, high in ((routing.group(1), routing.group(2)), (routing.group(3), routing.group(4))):
            used |= {f"M{number}" for number in range(int(low[1:]), int(high[1:]) + 1)}
        checker.check("routing_layers", used <= SIGNAL_LAYERS,
                      f"signals {routing.group(1)}-{routing.group(2)}, clocks {routing.group(3)}-{routing.group(4)}"
                      f" (allowed M1-M7)")
    straps = {}
    supply_pin_layers = set()
    supply_nets = [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]
    for net in supply_nets:
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layer = box.getTechLayer().getName()
                if max(um(box.getDX()), um(box.getDY())) > PAD_LENGTH_MAX_UM:
                    straps[layer] = straps.get(layer, 0) + 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    supply_pin_layers.add(box.getTechLayer().getName())
    off_straps = {layer: count for layer, count in straps.items() if layer not in SUPPLY_STRAP_LAYERS}
    checker.check("supply_layers", bool(straps) and not off_straps and "M8" in straps and "M9" in straps,
                  "straps on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(straps.items()))
                  + (f"; not allowed on {', '.join(sorted(off_straps))}" if off_straps else ""))
    checker.check("supply_pins", bool(supply_pin_layers) and supply_pin_layers <= SUPPLY_PIN_LAYERS,
                  f"supply pins on {', '.join(sorted(supply_pin_layers)) or 'no layer'} (M9 straps wanted)")

    # Check the lane group boxes
    boxes = {}
    for inst in insts:
        match = LANE_GROUP.match(inst.getName())
        if match and inst.isPlaced():
            box = box_um(inst.getBBox())
            current = boxes.get(match.group(1))
            boxes[match.group(1)] = box if current is None else (
                min(current[0], box[0]), min(current[1], box[1]), max(current[2], box[2]), max(current[3], box[3]))
    areas = {lane: (box[2] - box[0]) * (box[3] - box[1]) for lane, box in boxes.items()}
    apart = len(boxes) == 2 and not overlaps(*boxes.values())
    checker.check("lane_boxes",
                  len(boxes) == 2 and apart and all(area < LANE_BOX_MAX_UM2 for area in areas.values()),
                  (", ".join(f"{lane} {areas[lane]:.0f} um2" for lane in sorted(boxes)) or "no lane group cells")
                  + ("" if apart else "; the boxes overlap or a lane is missing")
                  + f" (each under {LANE_BOX_MAX_UM2:.0f} um2, apart)")

    # Check the SLVT share of the placed cells, taps left out, and list it by unit
    share = slvt_count / logic_count if logic_count else 1.0
    checker.check("slvt_share", share <= SLVT_SHARE_MAX,
                  f"{slvt_count} of {logic_count} placed cells without taps SLVT"
                  f" ({100 * share:.2f}%, at most {100 * SLVT_SHARE_MAX:.0f}%)")
    checker.report("INFO", "slvt_units",
                   ", ".join(f"{unit} {count}" for unit, count in sorted(slvt_units.items())) or "none")

    # Check scan flops and their enable, which may pass through buffers only. The kit's
    # hold buffers (HB1xp67 to HB4xp67) count as buffers, since the hold fix puts them
    # on scan inputs.
    def is_buffer(master):
        return master.startswith("BUF") or re.match(r"HB\dxp67_", master) is not None

    reaches_enable = {}

    def from_scan_enable(net):
        seen = []
        while net is not None and net.getName() not in reaches_enable:
            seen.append(net.getName())
            if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
                result = True
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not is_buffer(drivers[0].getInst().getMaster().getName()):
                result = False
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        else:
            result = reaches_enable.get(net.getName(), False) if net is not None else False
        for name in seen:
            reaches_enable[name] = result
        return result

    # A stitched SI pin is driven, through buffers only, by a scan flop or a scan_in pin
    def from_chain(net):
        for _ in range(64):
            if net is None:
                return False
            if any(bterm.getName().startswith("scan_in") for bterm in net.getBTerms()):
                return True
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return False
            master = drivers[0].getInst().getMaster().getName()
            if master.startswith("SDF"):
                return True
            if not is_buffer(master):
                return False
            net = drivers[0].getInst().findITerm("A").getNet()
        return False

    plain = []
    enable_off = []
    unstitched = []
    scan_count = 0
    for inst in insts:
        master = inst.getMaster().getName()
        if re.match(r"(DFF|DHL|DLL)", master):
            plain.append(f"{inst.getName()} ({master})")
        elif master.startswith("SDF"):
            scan_count += 1
            if not from_scan_enable(inst.findITerm("SE").getNet()):
                enable_off.append(inst.getName())
            if args.stitched and not from_chain(inst.findITerm("SI").getNet()):
                unstitched.append(inst.getName())
    checker.check("scan_flops", scan_count > 0 and not plain,
                  f"{scan_count} scan flops, {len(plain)} plain" + (f", first {plain[0]}" if plain else ""))
    checker.check("scan_enable", scan_count > 0 and not enable_off,
                  f"{len(enable_off)} scan flops whose SE does not come from scan_en through buffers"
                  + (f", first {enable_off[0]}" if enable_off else ""))
    if not args.stitched:
        checker.report("SKIP", "scan_chains",
                       "chains are stitched by a later stage of the flow; until then each SI pin joins its own D")
    else:
        checker.check("scan_chains", scan_count > 0 and not unstitched,
                      f"{len(unstitched)} of {scan_count} scan flops whose SI does not come from a flop or scan_in"
                      + (f", first {unstitched[0]}" if unstitched else "")
                      + "; the chains' order is checked by the shift simulation")

    # Check that every signal port meets a buffer and nothing else once the chains are in
    if not args.stitched:
        checker.report("SKIP", "port_buffers", "ports are buffered again after the chains are stitched")
    else:
        unbuffered = []
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is None or bterm.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getSigType() == "CLOCK":
                continue
            others = [iterm for iterm in net.getITerms()
                      if not iterm.getInst().getMaster().getName().startswith("BUF")]
            if others or len(net.getITerms()) > 1 and bterm.getIoType() == "OUTPUT":
                unbuffered.append(bterm.getName())
        checker.check("port_buffers", not unbuffered,
                      f"{len(unbuffered)} signal ports that meet logic other than one buffer"
                      + (f", first {unbuffered[0]}" if unbuffered else ""))

    # Check the spare groups: each complete and fixed, and near every register of the units
    # where control fixes land
    spare_cells = {}
    for inst in insts:
        match = SPARE_NAME.match(inst.getName())
        if match:
            spare_cells.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    spare_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                     for cells in spare_cells.values() for inst in cells.values())
    spare_problems = []
    spare_centres = []
    for group, cells in sorted(spare_cells.items()):
        masters = {role: inst.getMaster().getName() for role, inst in cells.items()}
        wanted = {role: f"{cell}_ASAP7_75t_L" for role, cell in SPARE_ROLES.items()}
        if masters != wanted:
            wrong = sorted(set(wanted.items()) ^ set(masters.items()))
            spare_problems.append(f"group {group} differs from the planned cells at {wrong[0][0]}")
        loose = sorted(role for role, inst in cells.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED"))
        if loose:
            spare_problems.append(f"group {group} has {loose[0]} not fixed")
        boxes = [box_um(inst.getBBox()) for inst in cells.values() if inst.isPlaced()]
        if boxes:
            spare_centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                  (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    spare_count = sum(len(cells) for cells in spare_cells.values())
    checker.check("spares", bool(spare_cells) and not spare_problems,
                  f"{len(spare_cells)} groups, {spare_count} cells, {spare_area:.1f} um2"
                  + (f"; {len(spare_problems)} problems, first: {spare_problems[0]}" if spare_problems else
                     ", every group complete and fixed" if spare_cells else ", no spare group found"))

    # Registers of each unit by the grid that binds them. The input unit's data registers
    # are its 128-bit buses and the index fields beside them.
    def register_base(name):
        return re.sub(r"\\?\[\d+\\?\]$", "", name.replace("\\", ""))

    def is_register(inst):
        return re.match(r"(SDF|DFF|DHL|DLL)", inst.getMaster().getName()) is not None

    widths = {}
    for inst in insts:
        if inst.getName().startswith("u_input.") and is_register(inst):
            base = register_base(inst.getName())
            widths[base] = widths.get(base, 0) + 1
    bound = {}
    for inst in insts:
        name = inst.getName()
        unit = name.split(".")[0]
        if unit not in ("u_regs", "u_control", "u_input") or not is_register(inst):
            continue
        if unit == "u_input":
            base = register_base(name)
            data = widths[base] >= 128 or base.endswith("_index")
            unit = "u_input data" if data else "u_input framing"
        bound.setdefault(unit, []).append(inst)
    distances = []
    far = []
    for unit in ("u_regs", "u_control", "u_input framing", "u_input data"):
        registers = bound.get(unit, [])
        limit = SPARE_DISTANCE_MAX_UM["regular" if unit == "u_input data" else "dense"]
        worst = 0.0
        worst_name = ""
        for inst in registers:
            box = box_um(inst.getBBox())
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((abs(x - centre[0]) + abs(y - centre[1]) for centre in spare_centres), default=float("inf"))
            if nearest >= worst:
                worst, worst_name = nearest, inst.getName()
        distances.append(f"{unit} {worst:.1f} um over {len(registers)} registers (at most {limit:.1f})" if registers
                         else f"{unit} no registers found")
        if not registers or worst > limit:
            far.append(f"{unit} at {worst_name or 'no register'}")
    checker.check("spare_distance", not far,
                  "farthest register from a spare group: " + ", ".join(distances)
                  + (f"; over the limit: {', '.join(far)}" if far else ""))

    print(f"{'FAIL' if checker.failed else 'PASS'} floorplan check: {checker.failed} failed", flush=True)
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
