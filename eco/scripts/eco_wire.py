# rdo_ranker metal ECO wiring helpers

import json
import re

import odb

Decoder = odb.dbWireDecoder
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


class EcoError(Exception):
    pass


# Layer sets
def metal_and_cut_names(tech):
    return [layer.getName() for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]


def held_layer_set(tech, names):
    known = set(metal_and_cut_names(tech))
    unknown = [name for name in names if name not in known]
    if unknown:
        raise EcoError(f"held layers not in the technology: {unknown}")
    return set(names)


# Names of pins as the change list writes them: instance/pin, or a port
def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


def find_term(block, name):
    for candidate in (name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name), name.replace("\\", "")):
        if "/" in candidate:
            inst_name, pin = candidate.rsplit("/", 1)
            inst = block.findInst(inst_name)
            if inst is not None and inst.findITerm(pin) is not None:
                return inst.findITerm(pin)
        bterm = block.findBTerm(candidate)
        if bterm is not None:
            return bterm
    raise EcoError(f"pin {name} is not in the database")


def net_terms(net):
    names = {term_name(iterm) for iterm in net.getITerms()
             if iterm.getSigType() not in ("POWER", "GROUND")}
    names.update(bterm.getName() for bterm in net.getBTerms())
    return names


# Decode a wire into replayable operations. The decoder gives no patch offsets in
# Python, so they are read from the raw opcode stream in the same order.
def decode(wire):
    patches = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            patches.append(tuple(wire.getData(index + offset) for offset in range(4)))
    decoder = Decoder()
    decoder.begin(wire)
    operations = []
    patch_index = 0
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            operations.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            kind = {Decoder.JUNCTION: "junction", Decoder.SHORT: "short", Decoder.VWIRE: "vwire"}[opcode]
            operations.append([kind, decoder.getJunctionValue(), decoder.getLayer().getName(),
                               decoder.getWireType()])
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            operations.append(["point", x, y, None, decoder.getJunctionId()])
        elif opcode == Decoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            operations.append(["point", x, y, ext, decoder.getJunctionId()])
        elif opcode == Decoder.TECH_VIA:
            operations.append(["via", decoder.getTechVia().getName(), True, decoder.getJunctionId()])
        elif opcode == Decoder.VIA:
            operations.append(["via", decoder.getVia().getName(), False, decoder.getJunctionId()])
        elif opcode == Decoder.RECT:
            operations.append(["rect", *patches[patch_index]])
            patch_index += 1
        elif opcode == Decoder.ITERM:
            operations.append(["iterm", term_name(decoder.getITerm())])
        elif opcode == Decoder.BTERM:
            operations.append(["bterm", decoder.getBTerm().getName()])
        elif opcode == Decoder.RULE:
            operations.append(["rule", decoder.getRule().getWidth()])
        else:
            raise EcoError(f"net {wire.getNet().getName()}: unknown wire opcode {opcode}")
    if patch_index != len(patches):
        raise EcoError(f"net {wire.getNet().getName()}: {len(patches)} patches in the stream, {patch_index} decoded")
    return operations


def find_via(block, name, is_tech):
    if is_tech:
        via = block.getDataBase().getTech().findVia(name)
    else:
        via = block.findVia(name)
    if via is None:
        raise EcoError(f"via {name} is not in the database")
    return via


def via_boxes(block, name, is_tech, x, y):
    boxes = []
    for box in find_via(block, name, is_tech).getBoxes():
        boxes.append((box.getTechLayer().getName(),
                      (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)))
    return boxes


def via_layers(block, name, is_tech):
    via = find_via(block, name, is_tech)
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def segment_rect(start, end, width, start_ext, end_ext):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2 and x1 != x2:
        if x1 > x2:
            (x1, start_ext), (x2, end_ext) = (x2, end_ext), (x1, start_ext)
        return (x1 - start_ext, y1 - half, x2 + end_ext, y1 + half)
    if x1 > x2 or y1 > y2:
        (y1, start_ext), (y2, end_ext) = (y2, end_ext), (y1, start_ext)
    return (x1 - half, min(y1, y2) - start_ext, x1 + half, max(y1, y2) + end_ext)


# Shapes of decoded operations: one item per segment, via or patch, each with its
# boxes (layer, rect) and the operations that draw it alone
def shape_items(block, operations, wire_type="ROUTED"):
    tech = block.getDataBase().getTech()
    widths = {}
    junctions = {}
    items = []
    layer = None
    previous = None
    rule_width = None
    for operation in operations:
        kind = operation[0]
        if kind == "rule":
            rule_width = operation[1]
        elif kind == "path":
            layer = operation[1]
            previous = None
            rule_width = None
        elif kind in ("junction", "short", "vwire"):
            layer = operation[2]
            x, y = junctions[operation[1]]
            previous = (x, y, None)
            rule_width = None
        elif kind == "point":
            _, x, y, ext, junction = operation
            junctions[junction] = (x, y)
            if previous is not None and (previous[0], previous[1]) != (x, y):
                if layer not in widths:
                    widths[layer] = tech.findLayer(layer).getWidth()
                width = widths[layer] if rule_width is None else rule_width
                start_ext = width // 2 if previous[2] is None else previous[2]
                end_ext = width // 2 if ext is None else ext
                rect = segment_rect(previous[:2], (x, y), width, start_ext, end_ext)
                items.append({"kind": "segment", "boxes": [(layer, rect)], "operations": [
                    ["path", layer, wire_type], ["point", previous[0], previous[1], previous[2], 0],
                    ["point", x, y, ext, 0]]})
            elif previous is not None and ext is not None:
                raise EcoError(f"a zero-length extended point at ({x} {y}) on {layer}")
            previous = (x, y, ext)
        elif kind == "via":
            _, name, is_tech, junction = operation
            x, y = previous[:2]
            junctions[junction] = (x, y)
            bottom, top = via_layers(block, name, is_tech)
            items.append({"kind": "via", "boxes": via_boxes(block, name, is_tech, x, y), "operations": [
                ["path", bottom, wire_type], ["point", x, y, None, 0], ["via", name, is_tech, 0]]})
            layer = top if layer == bottom else bottom
            previous = (x, y, None)
        elif kind == "rect":
            _, dx1, dy1, dx2, dy2 = operation
            x, y = previous[:2]
            items.append({"kind": "patch", "boxes": [(layer, (x + dx1, y + dy1, x + dx2, y + dy2))],
                          "operations": [["path", layer, wire_type], ["point", x, y, None, 0],
                                         ["rect", dx1, dy1, dx2, dy2]]})
    return items


# Boxes of a wire as odb's own path iterator gives them, to check the decoding
def iterator_boxes(wire):
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    boxes = []
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if not shape.isVia():
                boxes.append((shape.getTechLayer().getName(),
                              (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return sorted(boxes)


def check_decoding(wire, items):
    decoded = sorted(box for item in items if item["kind"] == "segment" for box in item["boxes"])
    if decoded != iterator_boxes(wire):
        raise EcoError(f"net {wire.getNet().getName()}: decoded segments differ from odb's own")


# Replay operations into a wire, appending when asked
def encode(block, wire, operations, append):
    tech = block.getDataBase().getTech()
    encoder = odb.dbWireEncoder()
    if append:
        encoder.append(wire)
    else:
        encoder.begin(wire)
    junctions = {}
    for operation in operations:
        kind = operation[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(operation[1]), operation[2])
        elif kind == "junction":
            encoder.newPath(junctions[operation[1]], operation[3])
        elif kind in ("short", "vwire", "rule"):
            raise EcoError(f"net {wire.getNet().getName()}: {kind} paths are not replayed")
        elif kind == "point":
            _, x, y, ext, junction = operation
            if ext is None:
                junctions[junction] = encoder.addPoint(x, y)
            else:
                junctions[junction] = encoder.addPoint(x, y, ext, 0)
        elif kind == "via":
            _, name, is_tech, junction = operation
            via = find_via(block, name, is_tech)
            junctions[junction] = encoder.addTechVia(via) if is_tech else encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*operation[1:])
        elif kind == "iterm":
            encoder.addITerm(find_term(block, operation[1]))
        elif kind == "bterm":
            continue
    encoder.end()


# Boxes of a pin in the die's coordinates
def term_boxes(term):
    boxes = []
    if isinstance(term, odb.dbITerm):
        for layer, rect in term.getGeometries():
            boxes.append((layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    else:
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def boxes_touch(first_boxes, second_boxes):
    for layer, rect in first_boxes:
        for other_layer, other in second_boxes:
            if layer == other_layer and touches(rect, other):
                return True
    return False


class UnionFind:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, index):
        while self.parent[index] != index:
            self.parent[index] = self.parent[self.parent[index]]
            index = self.parent[index]
        return index

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def neighbours(items):
    """Index pairs of items that touch on a common layer, by a sweep in x"""
    entries = []
    for index, item in enumerate(items):
        for layer, rect in item["boxes"]:
            entries.append((rect[0], rect[2], layer, rect, index))
    entries.sort()
    pairs = set()
    active = []
    for x_min, x_max, layer, rect, index in entries:
        active = [entry for entry in active if entry[1] >= x_min]
        for other in active:
            if other[4] != index and other[2] == layer and touches(rect, other[3]):
                pairs.add((min(index, other[4]), max(index, other[4])))
        active.append((x_min, x_max, layer, rect, index))
    return pairs


def components(items, terms):
    """Connected groups of wiring items and pins: a list of (item indices, pin names)"""
    nodes = list(items) + [{"boxes": term_boxes(term), "name": term_name(term)} for term in terms]
    union = UnionFind(len(nodes))
    for first, second in neighbours(nodes):
        union.union(first, second)
    groups = {}
    for index in range(len(nodes)):
        root = union.find(index)
        wiring, pins = groups.setdefault(root, ([], []))
        if index < len(items):
            wiring.append(index)
        else:
            pins.append(nodes[index]["name"])
    return list(groups.values())


# Wiring that only served removed pins: every item on such a pin, then each item left
# with at most one neighbour and no remaining pin, working back from those
def prune(items, kept_terms, removed_terms):
    kept_boxes = [term_boxes(term) for term in kept_terms]
    removed_boxes = [term_boxes(term) for term in removed_terms]
    on_kept_pin = [any(boxes_touch(item["boxes"], boxes) for boxes in kept_boxes) for item in items]
    adjacency = {index: set() for index in range(len(items))}
    for first, second in neighbours(items):
        adjacency[first].add(second)
        adjacency[second].add(first)
    removed = set()
    queue = [index for index, item in enumerate(items)
             if any(boxes_touch(item["boxes"], boxes) for boxes in removed_boxes)]
    for index in queue:
        if on_kept_pin[index]:
            raise EcoError("an item of the wiring touches both a removed and a kept pin")
    removed.update(queue)
    queue = [neighbour for index in queue for neighbour in adjacency[index]]
    while queue:
        index = queue.pop()
        if index in removed or on_kept_pin[index] or items[index]["kind"] == "patch":
            continue
        live = [neighbour for neighbour in adjacency[index]
                if neighbour not in removed and items[neighbour]["kind"] != "patch"]
        if len(live) <= 1:
            removed.add(index)
            queue.extend(adjacency[index])
    for index, item in enumerate(items):
        if item["kind"] == "patch" and index not in removed:
            hosts = [neighbour for neighbour in adjacency[index] if items[neighbour]["kind"] != "patch"]
            if hosts and all(host in removed for host in hosts):
                removed.add(index)
    return removed


def layers_of(items):
    return sorted({layer for item in items for layer, _ in item["boxes"]},
                  key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0]))


def held_boxes(items, held):
    return sorted((layer, rect) for item in items for layer, rect in item["boxes"] if layer in held)


def write_json(path, value):
    with open(path, "w") as file:
        json.dump(value, file, indent=1)
        file.write("\n")


def read_json(path):
    with open(path) as file:
        return json.load(file)


# Pin and obstruction boxes of a cell in the die's coordinates, each with the net that
# may touch it (None for an obstruction)
def cell_boxes(inst):
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        owner = iterm.getNet().getName() if iterm.getNet() is not None else None
        boxes += [(layer, rect, owner or "") for layer, rect in term_boxes(iterm)]
    master = inst.getMaster()
    x, y = inst.getLocation()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        left, bottom, right, top = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient == "R0":
            rect = (x + left, y + bottom, x + right, y + top)
        elif orient == "MX":
            rect = (x + left, y + height - top, x + right, y + height - bottom)
        elif orient == "MY":
            rect = (x + width - right, y + bottom, x + width - left, y + top)
        elif orient == "R180":
            rect = (x + width - right, y + height - top, x + width - left, y + height - bottom)
        else:
            raise EcoError(f"cell {inst.getName()} has orientation {orient}")
        boxes.append((layer.getName(), rect, None))
    return boxes


class BoxIndex:
    """Boxes in buckets of a square grid, per layer"""

    def __init__(self, step=2000):
        self.step = step
        self.buckets = {}

    def keys(self, layer, rect):
        for gx in range(rect[0] // self.step, rect[2] // self.step + 1):
            for gy in range(rect[1] // self.step, rect[3] // self.step + 1):
                yield (layer, gx, gy)

    def add(self, layer, rect, value):
        for key in self.keys(layer, rect):
            self.buckets.setdefault(key, []).append((rect, value))

    def hits(self, layer, rect):
        found = []
        for key in self.keys(layer, rect):
            for other, value in self.buckets.get(key, []):
                if touches(rect, other):
                    found.append(value)
        return found
