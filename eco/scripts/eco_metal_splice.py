# rdo_ranker metal ECO: the routed nets' wiring into the edited database

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import eco_wire as ew

started = time.time()


def report(message):
    print(f"[eco_metal_splice {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"ECO metal splice failed: {message}", flush=True)
    sys.exit(1)


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")
    return design.evalTclString("set ::eco_message")


edited_path = os.environ["ECO_EDITED_ODB"]
base_path = os.environ["ECO_BASE_ODB"]
work_dir = os.environ["ECO_WORK_DIR"]
output_dir = os.environ["ECO_OUTPUT_DIR"]
design_name = os.environ.get("ECO_DESIGN", "rdo_ranker")

tech = Tech()
design = Design(tech)
design.readDb(edited_path)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base_path)
base_block = base_db.getChip().getBlock()
report(f"read {edited_path} and the base {base_path}")

try:
    plan = ew.read_json(os.path.join(work_dir, "eco_metal_plan.json"))
    wiring = ew.read_json(os.path.join(work_dir, "eco_metal_wiring.json"))
    held = set(plan["held_layers"])
    top_level = int(plan["top_layer"][1:])
    allowed = {f"M{level}" for level in range(1, top_level + 1)} | {f"V{level}" for level in range(1, top_level)}
    report(f"held layers {' '.join(sorted(held))}; new wiring allowed on M1 to {plan['top_layer']}")
    if plan["released_for"]:
        report(f"M6 and V5 released for {plan['released_for']}")

    # Add vias that the router made in the scratch session
    for name, boxes in wiring["vias"].items():
        if block.findVia(name) is None:
            via = odb.dbVia_create(block, name)
            for layer, *rect in boxes:
                odb.dbBox_create(via, db_tech.findLayer(layer), *rect)
            report(f"via {name} added")

    # Replace or extend the wiring of each changed net
    for name, net_plan in plan["nets"].items():
        net = block.findNet(name)
        mode = net_plan["mode"]
        new_operations = wiring["nets"].get(name, [])
        if mode in ("whole", "anchor") and not new_operations:
            fail(f"net {name} has no routed wiring")
        if mode == "none":
            if net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
            continue
        wire = net.getWire()
        if wire is None:
            wire = odb.dbWire_create(net)
        if mode == "whole":
            ew.encode(block, wire, new_operations, append=False)
        elif "dropped" in net_plan:
            ew.encode(block, wire, net_plan["kept_operations"] + new_operations, append=False)
        elif mode == "anchor":
            ew.encode(block, wire, new_operations, append=True)
    report(f"wiring of {len(plan['nets'])} nets written")

    # Check each changed net: held layers as in the base, new wiring on free layers,
    # every pin joined and no wire left apart
    failures = []
    for name, net_plan in plan["nets"].items():
        net = block.findNet(name)
        items = ew.shape_items(block, ew.decode(net.getWire())) if net.getWire() is not None else []
        if net.getWire() is not None:
            ew.check_decoding(net.getWire(), items)
        base_net = base_block.findNet(name)
        base_items = []
        if base_net is not None and base_net.getWire() is not None:
            base_items = ew.shape_items(base_block, ew.decode(base_net.getWire()))
        if ew.held_boxes(items, held) != ew.held_boxes(base_items, held):
            failures.append(f"net {name}: its shapes on held layers differ from the base's")
        new_items = ew.shape_items(block, wiring["nets"].get(name, []))
        new_layers = ew.layers_of(new_items)
        if set(new_layers) - allowed:
            failures.append(f"net {name}: new wiring on {sorted(set(new_layers) - allowed)}")
        terms = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")] \
            + list(net.getBTerms())
        groups = ew.components(items, terms)
        joined = [group for group in groups if group[1]]
        loose = sum(len(wires) for wires, pins in groups if not pins)
        if len(terms) > 1 and len(joined) != 1:
            failures.append(f"net {name}: open, its pins fall into {len(joined)} groups")
        if loose:
            failures.append(f"net {name}: {loose} wiring items touch none of its pins")
        length = sum(max(rect[2] - rect[0], rect[3] - rect[1]) for item in new_items if item["kind"] == "segment"
                     for _, rect in item["boxes"]) / 1000
        vias = sum(item["kind"] == "via" for item in new_items)
        kept = len(net_plan.get("kept", []))
        report(f"net {name} ({net_plan['kind']}, {net_plan['mode']}):"
               f" new wiring {length:.2f} um and {vias} vias on {' '.join(new_layers) or 'no layer'};"
               f" {kept} kept items, {net_plan.get('dropped', 0)} dropped; {len(terms)} pins joined")
    if failures:
        for failure in failures:
            print(failure)
        fail(f"{len(failures)} checks of the changed nets failed")

    # Check the whole design's routing and antennas
    if tcl(design, "design_is_routed -verbose") != "1":
        fail("design_is_routed finds unrouted nets")
    report("design_is_routed: every net is routed")
    antenna_report = os.path.join(work_dir, "eco_metal_antennas.rpt")
    design.evalTclString("utl::teeStringBegin")
    tcl(design, f"check_antennas -report_file {antenna_report}")
    antenna_log = design.evalTclString("utl::teeStringEnd")
    if "ANT-0002" not in antenna_log:
        fail("check_antennas printed no count of violations")
    violating = [line for line in antenna_log.splitlines() if "ANT-0002" in line]
    if not any(" 0 net violations" in line for line in violating):
        fail(f"antenna violations: {violating}")
    report("check_antennas: 0 net violations")

    # Write the database and its DEF
    os.makedirs(output_dir, exist_ok=True)
    tcl(design, f"write_db {output_dir}/{design_name}.odb")
    tcl(design, f"write_def {output_dir}/{design_name}.def")
    report(f"wrote {output_dir}/{design_name}.odb and .def")
except ew.EcoError as error:
    fail(str(error))
