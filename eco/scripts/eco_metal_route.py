# rdo_ranker metal ECO: routing of the changed nets in a scratch copy

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

import eco_wire as ew

started = time.time()


def report(message):
    print(f"[eco_metal_route {time.time() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"ECO metal route failed: {message}", flush=True)
    sys.exit(1)


def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::eco_message") != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::eco_message')}")
    return design.evalTclString("set ::eco_message")


edited_path = os.environ["ECO_EDITED_ODB"]
base_path = os.environ["ECO_BASE_ODB"]
work_dir = os.environ["ECO_WORK_DIR"]
top_layer = os.environ.get("ECO_TOP_LAYER", "M5")
threads = int(os.environ.get("ROUTE_THREADS", "4"))
end_iteration = int(os.environ.get("ECO_END_ITERATION", "20"))
guide_margin = int(os.environ.get("ECO_GUIDE_MARGIN_GCELLS", "3"))
os.makedirs(work_dir, exist_ok=True)

# Read the edited database for the scratch session, and the base beside it
tech = Tech()
design = Design(tech)
design.readDb(edited_path)
block = design.getBlock()
base_db = odb.dbDatabase.create()
odb.read_db(base_db, base_path)
base_block = base_db.getChip().getBlock()
report(f"read {edited_path} and the base {base_path}")

try:
    changes = ew.read_json(os.environ["ECO_NETS"])
    always_held = {"M7", "M8", "M9", "V6", "V7", "V8"}
    db_tech = block.getDataBase().getTech()
    held = ew.held_layer_set(db_tech,
                             set(changes.get("held_layers", [])) | always_held | {"M6", "V5"})
    routing_names = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
    if top_layer not in routing_names or top_layer in held:
        fail(f"top routing layer {top_layer} is not a free routing layer")

    # Compare the connections of every net with the base's
    listed = {entry["name"]: entry for entry in changes["nets"]}
    if len(listed) != len(changes["nets"]):
        fail("the change list names a net twice")
    for entry in changes["nets"]:
        if entry["kind"] not in ("new", "branch", "moved", "tie"):
            fail(f"net {entry['name']} has an unknown kind {entry['kind']}")
        if block.findNet(entry["name"]) is None:
            fail(f"net {entry['name']} of the change list is not in the edited database")
    changed = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        base_net = base_block.findNet(net.getName())
        terms = ew.net_terms(net)
        base_terms = ew.net_terms(base_net) if base_net is not None else set()
        if terms != base_terms:
            changed[net.getName()] = (terms - base_terms, base_terms - terms)
    for base_net in base_block.getNets():
        if base_net.getSigType() not in ("POWER", "GROUND") and block.findNet(base_net.getName()) is None \
                and base_net.getTermCount() > 0:
            changed[base_net.getName()] = (set(), ew.net_terms(base_net))
    unexpected = sorted(set(changed) - set(listed))
    if unexpected:
        fail(f"{len(unexpected)} nets changed their pins but are not in the change list: {unexpected[:10]}")
    for name, entry in listed.items():
        added, removed = changed.get(name, (set(), set()))
        listed_added = {ew.term_name(ew.find_term(block, pin)) for pin in entry.get("pins_added", [])}
        listed_removed = {ew.term_name(ew.find_term(base_block, pin)) for pin in entry.get("pins_removed", [])}
        if entry["kind"] == "new":
            if base_block.findNet(name) is not None:
                fail(f"net {name} is listed as new but is in the base")
            if listed_added and listed_added != added:
                fail(f"new net {name}: listed pins {sorted(listed_added)}, database {sorted(added)}")
        elif (listed_added, listed_removed) != (added, removed):
            fail(f"net {name}: listed +{sorted(listed_added)} -{sorted(listed_removed)},"
                 f" database +{sorted(added)} -{sorted(removed)}")
        if entry["kind"] == "branch" and removed:
            fail(f"branch net {name} loses pins {sorted(removed)}")
        if entry["kind"] in ("moved", "tie") and not removed:
            fail(f"{entry['kind']} net {name} loses no pin")
        if entry["kind"] == "tie" and added:
            fail(f"tie net {name} gains pins {sorted(added)}")
    report(f"change list matches the database: {len(listed)} nets, "
           + ", ".join(f"{sum(e['kind'] == k for e in changes['nets'])} {k}" for k in ("new", "branch", "moved", "tie")))

    # Plan each net: routed whole, or its kept wiring held and the new pins reached from it
    plans = {}
    released = []
    for name, entry in listed.items():
        net = block.findNet(name)
        added, removed = changed.get(name, (set(), set()))
        wire = net.getWire()
        items = ew.shape_items(block, ew.decode(wire)) if wire is not None else []
        if wire is not None:
            ew.check_decoding(wire, items)
        terms = [iterm for iterm in net.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")] \
            + list(net.getBTerms())
        kept_terms = [term for term in terms if ew.term_name(term) not in added]
        wiring_layers = set(ew.layers_of(items))
        plan = {"kind": entry["kind"], "added": sorted(added), "removed": sorted(removed),
                "base_layers": sorted(wiring_layers & held)}
        if entry["kind"] == "new" or not items:
            plan["mode"] = "whole" if len(terms) > 1 else "none"
        elif entry["kind"] == "branch":
            plan["mode"] = "anchor"
            plan["kept"] = list(range(len(items)))
        else:
            removed_terms = [ew.find_term(block, pin) for pin in removed]
            if len(terms) < 2:
                dropped = set(range(len(items)))
            else:
                dropped = ew.prune(items, kept_terms, removed_terms)
            if not wiring_layers & held:
                plan["mode"] = "whole" if len(terms) > 1 else "none"
                plan["note"] = "wiring on free layers only, routed again whole" if len(terms) > 1 \
                    else "a single pin left, wiring removed"
            else:
                dropped_held = {layer for index in dropped for layer, _ in items[index]["boxes"]} & held
                if dropped_held - {"M6", "V5"}:
                    fail(f"net {name}: its wiring to the removed pins uses {sorted(dropped_held)}")
                if dropped_held:
                    released.append(name)
                kept = [index for index in range(len(items)) if index not in dropped]
                groups = ew.components([items[index] for index in kept], kept_terms)
                if len(kept_terms) > 1 and not any(len(pins) == len(kept_terms) for _, pins in groups):
                    fail(f"net {name}: the wiring left after pruning does not join its pins")
                plan["mode"] = "anchor" if added else "pruned"
                plan["kept"] = kept
                plan["dropped"] = len(dropped)
        if plan["mode"] in ("anchor", "pruned"):
            plan["kept_operations"] = [operation for index in plan["kept"] for operation in items[index]["operations"]]
        plan["items"] = items
        plans[name] = plan

    if released:
        held -= {"M6", "V5"}
        report(f"M6 and V5 are released: the wiring to removed pins of {released} uses them")
    for name, plan in plans.items():
        plan["held_before"] = ew.held_boxes(plan["items"], held)
        kept_count = len(plan.get("kept", []))
        report(f"net {name}: {plan['kind']}, {plan['mode']}{' (' + plan['note'] + ')' if 'note' in plan else ''},"
               f" {len(plan['items'])} wiring items, {kept_count} kept, pins +{len(plan['added'])}"
               f" -{len(plan['removed'])}, held layers in its base wiring {plan['base_layers'] or 'none'}")

    # Index the pins and obstructions of every cell on a changed net, to find wires of
    # other nets on them: a short there involves no routed shape, and the router
    # passes it
    cells = set()
    for name, plan in plans.items():
        cells.update(iterm.getInst().getName() for iterm in block.findNet(name).getITerms())
        cells.update(pin.rsplit("/", 1)[0] for pin in plan["removed"] if "/" in pin)
    cell_index = ew.BoxIndex()
    for cell in cells:
        for layer, rect, owner in ew.cell_boxes(block.findInst(cell)):
            cell_index.add(layer, rect, (cell, owner))
    shorts = []

    def check_cells(net_name, items):
        for item in items:
            for layer, rect in item["boxes"]:
                for cell, owner in cell_index.hits(layer, rect):
                    if owner != net_name:
                        what = "an obstruction" if owner is None else f"a pin of {owner or 'no net'}"
                        shorts.append(f"{net_name} on {layer} at ({rect[0]} {rect[1]}) meets {what} of {cell}")

    for name, plan in plans.items():
        check_cells(name, [plan["items"][index] for index in plan.get("kept", [])])

    # Hold the kept wiring of anchored nets: its metal becomes one pin of a port on the
    # net, its cuts obstructions, and its old pins leave it, so that the router reaches
    # each new pin from the nearest kept wire. Kept vias as wiring of another net drew
    # shorts from the router where the new wire met them.
    routed = [name for name, plan in plans.items() if plan["mode"] in ("whole", "anchor")]
    anchors = {}
    for name, plan in plans.items():
        net = block.findNet(name)
        if plan["mode"] == "pruned":
            ew.encode(block, net.getWire(), plan["kept_operations"], append=False)
        elif plan["mode"] == "none" and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if name not in routed:
            continue
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        if plan["mode"] != "anchor":
            continue
        bterm = odb.dbBTerm_create(net, f"{name}__kept")
        bterm.setSigType("SIGNAL")
        bterm.setIoType("INOUT")
        bpin = odb.dbBPin_create(bterm)
        boxes = []
        for index in plan["kept"]:
            for layer, rect in plan["items"][index]["boxes"]:
                tech_layer = db_tech.findLayer(layer)
                if tech_layer.getType() == "CUT":
                    odb.dbObstruction_create(block, tech_layer, *rect)
                else:
                    odb.dbBox_create(bpin, tech_layer, *rect)
                    boxes.append((layer, rect))
        bpin.setPlacementStatus("FIRM")
        for iterm in list(net.getITerms()):
            if ew.term_name(iterm) not in plan["added"]:
                iterm.getInst().setDoNotTouch(False)
                iterm.disconnect()
        for port in list(net.getBTerms()):
            if port != bterm and port.getName() not in plan["added"]:
                port.disconnect()
        anchors[name] = boxes

    # Clear the stored pin access. The router computes it again for the scratch nets,
    # and with the stored one left in place it crashed writing its own back
    # (dbITerm::setAccessPoint).
    slots = max(inst.getPinAccessIdx() for inst in block.getInsts()) + 1
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for inst in block.getInsts():
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for slot in range(slots):
                    mpin.clearPinAccess(slot)
    for access_point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(access_point)

    # Make every other net special, its wiring special wires of the same shapes, so
    # that the router keeps it. Truncated ends keep each wire's box exact.
    converted = 0
    routed_set = set(routed)
    for net in block.getNets():
        net.clearGuides()
        if net.getName() in routed_set or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire_create(net, "ROUTED")
            items = ew.shape_items(block, ew.decode(wire))
            check_cells(net.getName(), items)
            for item in items:
                if item["kind"] == "via":
                    operation = item["operations"][2]
                    x, y = item["operations"][1][1:3]
                    odb.dbSBox_create(swire, ew.find_via(block, operation[1], operation[2]), x, y, "COREWIRE")
                else:
                    layer, rect = item["boxes"][0]
                    direction = odb.dbSBox.HORIZONTAL if rect[2] - rect[0] >= rect[3] - rect[1] else odb.dbSBox.VERTICAL
                    odb.dbSBox_create(swire, db_tech.findLayer(layer), *rect, "COREWIRE", direction)
            odb.dbWire_destroy(wire)
        net.setSpecial()
        converted += 1
    report(f"{converted} nets held as special wiring; {len(routed)} nets to route")
    if shorts:
        for short in shorts[:20]:
            print(short)
        fail(f"{len(shorts)} wires of the base meet pins or obstructions of the cells on changed nets")
    report(f"no wire meets a pin or obstruction of the {len(cells)} cells on changed nets")

    # Guides: each new pin's box joined to the nearest kept wire below the top layer, or
    # the box of all pins of a net routed whole, grown by a few global routing cells
    grid = block.getGCellGrid()
    grid_x, grid_y = grid.getGridX(), grid.getGridY()
    step_x, step_y = grid_x[1] - grid_x[0], grid_y[1] - grid_y[0]
    die = block.getDieArea()
    free_layers = routing_names[routing_names.index("M1"):routing_names.index(top_layer) + 1]
    anchor_layers = set(free_layers) - {"M1"}

    def grown(rect):
        x1 = max(die.xMin(), (rect[0] - grid_x[0]) // step_x * step_x + grid_x[0] - guide_margin * step_x)
        y1 = max(die.yMin(), (rect[1] - grid_y[0]) // step_y * step_y + grid_y[0] - guide_margin * step_y)
        x2 = min(die.xMax(), -(-(rect[2] - grid_x[0]) // step_x) * step_x + grid_x[0] + guide_margin * step_x)
        y2 = min(die.yMax(), -(-(rect[3] - grid_y[0]) // step_y) * step_y + grid_y[0] + guide_margin * step_y)
        return (x1, y1, x2, y2)

    def bounding(rects):
        return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))

    guide_boxes = {}
    for name in routed:
        net = block.findNet(name)
        terms = [iterm for iterm in net.getITerms()] + [port for port in net.getBTerms()
                                                         if not port.getName().endswith("__kept")]
        pin_rects = {ew.term_name(term): bounding([rect for _, rect in ew.term_boxes(term)]) for term in terms}
        if name in anchors:
            targets = [rect for layer, rect in anchors[name] if layer in anchor_layers]
            if not targets:
                fail(f"net {name}: no kept wire on {sorted(anchor_layers)} to reach its new pins from")
            boxes = []
            for pin, rect in pin_rects.items():
                center = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)

                def gap(target):
                    return max(target[0] - center[0], 0, center[0] - target[2]) \
                        + max(target[1] - center[1], 0, center[1] - target[3])
                target = min(targets, key=gap)
                nearest = (min(max(center[0], target[0]), target[2]), min(max(center[1], target[1]), target[3]))
                boxes.append(grown(bounding([rect, nearest + nearest])))
                report(f"net {name}: new pin {pin} reached from the kept wire at ({nearest[0]} {nearest[1]}),"
                       f" {gap(target) / 1000:.2f} um away")
        else:
            boxes = [grown(bounding(list(pin_rects.values())))]
        guide_boxes[name] = boxes
        for box in boxes:
            for layer in free_layers:
                odb.dbGuide_create(net, db_tech.findLayer(layer), db_tech.findLayer(layer), odb.Rect(*box), False)

    # Route in detail on the free layers
    drc_report = os.path.join(work_dir, "eco_metal_drc.rpt")
    if os.path.exists(drc_report):
        os.remove(drc_report)
    tcl(design, f"set_thread_count {threads}")
    tcl(design, f"set_routing_layers -signal M2-{top_layer}")
    tcl(design, f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
    report("detailed routing done")
    if not os.path.exists(drc_report):
        fail("the router wrote no violation report")
    with open(drc_report) as file:
        violations = file.read().count("violation type:")
    if violations:
        fail(f"the router left {violations} violations, listed in {drc_report}")

    # Keep the new wiring of each routed net
    wiring = {}
    vias = {}
    allowed = set(free_layers) | {f"V{level}" for level in range(1, int(top_layer[1:]))}
    for name in routed:
        net = block.findNet(name)
        if net.getWire() is None:
            fail(f"net {name} has no wiring after routing")
        operations = ew.decode(net.getWire())
        operations = [operation for operation in operations if operation[0] != "bterm"]
        items = ew.shape_items(block, operations)
        layers = set(ew.layers_of(items))
        if layers - allowed:
            fail(f"net {name}: new wiring on {sorted(layers - allowed)}")
        for operation in operations:
            if operation[0] == "via" and not operation[2]:
                via = block.findVia(operation[1])
                vias[operation[1]] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                      for box in via.getBoxes()]
        wiring[name] = operations
        report(f"net {name}: new wiring of {len(items)} items on {' '.join(ew.layers_of(items))}")

    for plan in plans.values():
        del plan["items"]
    ew.write_json(os.path.join(work_dir, "eco_metal_plan.json"),
                  {"held_layers": sorted(held), "released_for": released, "top_layer": top_layer,
                   "nets": plans, "guides": guide_boxes})
    ew.write_json(os.path.join(work_dir, "eco_metal_wiring.json"), {"nets": wiring, "vias": vias})
    report(f"routed {len(routed)} nets with 0 violations; plan and wiring written to {work_dir}")
except ew.EcoError as error:
    fail(str(error))
