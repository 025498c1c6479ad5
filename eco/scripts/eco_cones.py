#!/usr/bin/env python3
"""rdo_ranker ECO cones."""

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
KIT_LIBRARIES = [
    "asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
]
MACRO_LIBRARIES = ["fakeram_256x128.lib", "fakeram7_128x64.lib", "fakeregfile_64x64.lib"]
SCAN_TWINS = {
    "DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L",
    "DFFHQNx3_ASAP7_75t_L": "SDFHx3_ASAP7_75t_L",
}

# Largest count of free inputs whose truth tables are compared exhaustively
EXHAUSTIVE_INPUTS = 20
RANDOM_PATTERNS = 4096


class ParseError(Exception):
    pass


def step(text):
    print(f"=== eco cones: {text}", flush=True)


# Liberty: pins, directions and functions of each cell

def parse_function(text, inputs):
    """Compile a Liberty function into a callable over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise ParseError(f"function '{text}' ends early")
        if token == "!":
            take()
            operand = primary()
            return lambda values, mask: ~operand(values, mask) & mask
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise ParseError(f"function '{text}' has an unbalanced bracket")
            node = inner
        elif token in ("0", "1"):
            take()
            node = (lambda values, mask: mask) if token == "1" else (lambda values, mask: 0)
        elif re.match(r"[A-Za-z_]", token):
            take()
            if token not in inputs:
                raise ParseError(f"function '{text}' reads {token}, which is no input pin")
            node = lambda values, mask, name=token: values[name]
        else:
            raise ParseError(f"function '{text}' has an unknown token {token}")
        while peek() == "'":
            take()
            operand = node
            node = lambda values, mask, operand=operand: ~operand(values, mask) & mask
        return node

    def conjunction():
        left = primary()
        while peek() in ("*", "&"):
            take()
            right = primary()
            left = lambda values, mask, a=left, b=right: a(values, mask) & b(values, mask)
        return left

    def exclusive():
        left = conjunction()
        while peek() == "^":
            take()
            right = conjunction()
            left = lambda values, mask, a=left, b=right: a(values, mask) ^ b(values, mask)
        return left

    def disjunction():
        left = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            left = lambda values, mask, a=left, b=right: a(values, mask) | b(values, mask)
        return left

    node = disjunction()
    if peek() is not None:
        raise ParseError(f"function '{text}' has trailing text at {peek()}")
    return node


def variable_patterns(count):
    """Truth-table columns of count variables, as integers of 2**count bits."""
    size = 1 << count
    mask = (1 << size) - 1
    columns = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        column = 0
        for start in range(0, size, 2 * block):
            column |= unit << start
        columns.append(column)
    return columns, mask


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.gate = False
        self.bus_types = {}
        self.key = None
        self.symmetric = []
        self.evaluate = {}

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")

    def finish(self):
        """Give a combinational cell its function key and its classes of symmetric inputs."""
        if self.sequential or not self.outputs():
            return
        inputs = self.inputs()
        if any(pin not in self.functions for pin in self.outputs()):
            return
        for pin, text in self.functions.items():
            self.evaluate[pin] = parse_function(text, inputs)
        columns, mask = variable_patterns(len(inputs))
        values = dict(zip(inputs, columns))
        tables = tuple((pin, self.evaluate[pin](values, mask)) for pin in self.outputs())
        self.key = (tuple(inputs), tables)

        # Group inputs that can be swapped without changing any output
        parent = list(range(len(inputs)))

        def root(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(len(inputs)):
            for second in range(first + 1, len(inputs)):
                swapped = dict(values)
                swapped[inputs[first]], swapped[inputs[second]] = values[inputs[second]], values[inputs[first]]
                if all(self.evaluate[pin](swapped, mask) == table for pin, table in tables):
                    parent[root(second)] = root(first)
        classes = defaultdict(list)
        for index, pin in enumerate(inputs):
            classes[root(index)].append(pin)
        self.symmetric = sorted(classes.values())
        self.gate = True

    def is_buffer(self):
        if not self.gate or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return False
        columns, mask = variable_patterns(1)
        return self.key[1][0][1] == columns[0]

    def constant(self):
        """Value of a tie cell, or None."""
        if not self.gate or self.inputs() or len(self.outputs()) != 1:
            return None
        return self.key[1][0][1] & 1


def read_liberty(paths):
    cells = {}
    cell_pattern = re.compile(r"^cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    pin_pattern = re.compile(r"^(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    type_pattern = re.compile(r"^type\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    attribute_pattern = re.compile(r"^(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        pin_depth = None
        depth = 0
        types = {}
        type_name = None
        with opener(path, "rt") as library:
            for line in library:
                text = line.strip()
                match = cell_pattern.match(text)
                if match:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell.depth = depth
                match = type_pattern.match(text)
                if match:
                    type_name = match.group(1)
                    types[type_name] = {}
                if cell is not None:
                    match = pin_pattern.match(text)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                        cell.pins.setdefault(pin, None)
                    if re.match(r"^(ff|latch|statetable|ff_bank|latch_bank)\s*\(", text):
                        cell.sequential = True
                    match = attribute_pattern.match(text)
                    if match and pin is not None and depth == pin_depth + 1:
                        key, value = match.groups()
                        if key == "direction":
                            cell.pins[pin] = value.strip()
                        elif key == "function":
                            cell.functions[pin] = value.strip()
                        elif key == "bus_type":
                            cell.bus_types[pin] = value.strip()
                elif type_name is not None:
                    match = attribute_pattern.match(text)
                    if match:
                        types[type_name][match.group(1)] = match.group(2).strip()
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell.depth:
                    cell.types = types
                    cell = None
                if type_name is not None and cell is None and depth <= 1:
                    type_name = None
    for cell in cells.values():
        for pin in [pin for pin, direction in cell.pins.items() if direction == "internal"]:
            del cell.pins[pin]
            cell.functions.pop(pin, None)
        for pin, direction in cell.pins.items():
            if direction not in ("input", "output", "inout"):
                raise ParseError(f"{cell.name} pin {pin} has direction {direction}")
        cell.finish()
    return cells


# Netlist: one flat Yosys module

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if "(*" in text:
        raise ParseError(f"{path} carries attributes; write it with -noattr")
    pattern = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bB][01xXzZ]+)|(\d+)|([()\[\]{}:;,.])|(\S)")
    for match in pattern.finditer(text):
        escaped, name, constant, number, symbol, other = match.groups()
        if other is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise ParseError(f"{path}:{line}: unexpected character {other!r}")
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


def read_netlist(path, library):
    netlist = Netlist(path)
    stream = list(tokens_of(path))
    position = 0

    def fail(message):
        context = " ".join(str(value) for kind, value in stream[max(0, position - 8):position + 4])
        raise ParseError(f"{path}: {message} near: {context}")

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            fail("the file ends early")
        token = stream[position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            fail(f"expected {value or kind}, found {token[1]}")
        position += 1
        return token[1]

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def range_of():
        if peek() != ("symbol", "["):
            return None
        take("symbol", "[")
        high = take("number")
        take("symbol", ":")
        low = take("number")
        take("symbol", "]")
        return high, low

    def expand(high, low):
        step_by = -1 if high >= low else 1
        return list(range(high, low + step_by, step_by))

    def bits_of_name(name):
        if name in netlist.vectors:
            return [f"{name}[{index}]" for index in expand(*netlist.vectors[name])]
        if name in netlist.scalars:
            return [name]
        fail(f"{name} is not declared")

    def expression():
        kind, value = peek()
        if (kind, value) == ("symbol", ")"):
            return []
        if (kind, value) == ("symbol", "{"):
            take()
            bits = []
            while True:
                bits += expression()
                if peek() == ("symbol", ","):
                    take()
                    continue
                take("symbol", "}")
                return bits
        if kind == "constant":
            take()
            width, digits = value.split("'")
            digits = digits[1:]
            if int(width) != len(digits) or re.search(r"[xXzZ]", digits):
                fail(f"constant {value} is not a plain binary constant")
            return [f"1'b{digit}" for digit in digits]
        if kind == "name":
            name = take()
            if peek() != ("symbol", "["):
                return bits_of_name(name)
            take("symbol", "[")
            high = low = take("number")
            if peek() == ("symbol", ":"):
                take()
                low = take("number")
            take("symbol", "]")
            if name not in netlist.vectors:
                fail(f"{name} is selected but is no vector")
            declared = netlist.vectors[name]
            for index in (high, low):
                if not min(declared) <= index <= max(declared):
                    fail(f"{name}[{index}] is outside the declared range")
            return [f"{name}[{index}]" for index in expand(high, low)]
        fail(f"unexpected {value}")

    take("name", "module")
    module = take("name")
    take("symbol", "(")
    while peek() != ("symbol", ")"):
        take("name")
        if peek() == ("symbol", ","):
            take()
    take("symbol", ")")
    take("symbol", ";")

    declared_ports = {}
    while True:
        kind, value = peek()
        if kind != "name":
            fail(f"unexpected {value}")
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "inout", "wire"):
            take()
            span = range_of()
            names = [take("name")]
            while peek() == ("symbol", ","):
                take()
                names.append(take("name"))
            take("symbol", ";")
            for name in names:
                if value == "wire":
                    if span is not None:
                        if name in netlist.vectors and netlist.vectors[name] != span:
                            fail(f"{name} is declared with two ranges")
                        netlist.vectors[name] = span
                    else:
                        netlist.scalars.add(name)
                else:
                    declared_ports[name] = (value, span)
                    if span is not None:
                        netlist.vectors[name] = span
                    else:
                        netlist.scalars.add(name)
            continue
        if value in ("assign", "reg", "always", "initial", "parameter", "localparam", "module"):
            fail(f"'{value}' is not handled; the netlist must hold cell instances only")

        # A cell instance
        cell_type = take("name")
        name = take("name")
        if name in netlist.cells:
            fail(f"cell {name} appears twice")
        if cell_type not in library:
            fail(f"cell type {cell_type} is in no Liberty view")
        take("symbol", "(")
        connections = {}
        while peek() != ("symbol", ")"):
            take("symbol", ".")
            pin = take("name")
            take("symbol", "(")
            connections[pin] = expression()
            take("symbol", ")")
            if peek() == ("symbol", ","):
                take()
        take("symbol", ")")
        take("symbol", ";")
        netlist.cells[name] = (cell_type, connections)
    if position != len(stream):
        fail("text after endmodule; the netlist must hold one module")

    # Bit names must not meet: an escaped scalar spelled like a vector's bit
    for vector, span in netlist.vectors.items():
        for index in expand(*span):
            if f"{vector}[{index}]" in netlist.scalars:
                raise ParseError(f"{path}: {vector}[{index}] is both a scalar and a vector bit")

    # Ports by bit
    for name, (direction, span) in declared_ports.items():
        for bit in (bits_of_name(name)):
            netlist.ports[bit] = direction
            if direction == "input":
                netlist.driver[bit] = ("port", bit)
            elif direction == "output":
                netlist.loads[bit].append(("port", bit))
            else:
                raise ParseError(f"{path}: inout port {name} is not handled")

    # Drivers and loads by bit
    for name, (cell_type, connections) in netlist.cells.items():
        cell = library[cell_type]
        for pin, bits in connections.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise ParseError(f"{path}: {name} ({cell_type}) has no pin {pin}")
            if pin not in cell.bus_types and len(bits) != 1:
                raise ParseError(f"{path}: {name}/{pin} has {len(bits)} bits")
            for position_in_pin, bit in enumerate(bits):
                if direction == "output":
                    if bit.startswith("1'b"):
                        raise ParseError(f"{path}: {name}/{pin} drives a constant")
                    if bit in netlist.driver:
                        raise ParseError(f"{path}: {bit} has two drivers, {netlist.driver[bit]} and {name}/{pin}")
                    netlist.driver[bit] = ("cell", name, pin, position_in_pin)
                elif direction == "input":
                    netlist.loads[bit].append(("cell", name, pin, position_in_pin))
                else:
                    raise ParseError(f"{path}: {name}/{pin} is an inout pin")
    return netlist


# Structural hashes

class Hasher:
    """Hash-consing of net functions, shared by both netlists so that equal ids mean equal structure."""

    def __init__(self, library):
        self.library = library
        self.ids = {}
        self.keys = []

    def intern(self, key):
        number = self.ids.get(key)
        if number is None:
            number = len(self.keys)
            self.ids[key] = number
            self.keys.append(key)
        return number


def cell_kind(cell_type, library):
    cell = library[cell_type]
    if cell_type.startswith("ICG"):
        return "clock_gate"
    if cell.sequential:
        return "flop"
    if cell.gate:
        return "gate"
    return "macro"


def bus_pin_name(cell, pin, position, width):
    """Name of one bit of a bus pin as the physical view spells it."""
    bus_type = cell.types.get(cell.bus_types[pin], {}) if hasattr(cell, "types") else {}
    high = int(bus_type.get("bit_from", width - 1))
    low = int(bus_type.get("bit_to", 0))
    index = high - position if high >= low else high + position
    return f"{pin}[{index}]"


def hash_netlist(netlist, hasher, library):
    """Give every bit its structural id; return the ids by bit."""
    ids = {}
    undriven = set()

    def leaf_key(bit):
        source = netlist.driver.get(bit)
        if bit.startswith("1'b"):
            return ("const", int(bit[-1]))
        if source is None:
            undriven.add(bit)
            return ("undriven", bit)
        if source[0] == "port":
            return ("port", bit)
        _, name, pin, position = source
        cell_type = netlist.cells[name][0]
        kind = cell_kind(cell_type, library)
        if kind != "gate":
            return ("leaf", kind, name, pin, position)
        constant = library[cell_type].constant()
        if constant is not None:
            return ("const", constant)
        return None

    def inputs_of(name):
        cell_type, connections = netlist.cells[name]
        cell = library[cell_type]
        bits = {}
        for pin in cell.inputs():
            if pin not in connections or not connections[pin]:
                raise ParseError(f"{netlist.path}: input {name}/{pin} is not connected")
            bits[pin] = connections[pin][0]
        return cell, bits

    for start in list(netlist.driver) + [bit for bit in netlist.loads if bit not in netlist.driver]:
        if start in ids:
            continue
        stack = [start]
        on_path = set()
        while stack:
            bit = stack[-1]
            if bit in ids:
                stack.pop()
                continue
            key = leaf_key(bit)
            if key is not None:
                ids[bit] = hasher.intern(key)
                stack.pop()
                continue
            _, name, pin, _ = netlist.driver[bit]
            cell, bits = inputs_of(name)
            pending = [value for value in bits.values() if value not in ids]
            if pending:
                if bit in on_path:
                    raise ParseError(f"{netlist.path}: combinational loop through {name}")
                on_path.add(bit)
                stack.extend(pending)
                continue
            on_path.discard(bit)
            stack.pop()
            if cell.is_buffer():
                ids[bit] = ids[bits[cell.inputs()[0]]]
                continue
            classes = tuple(tuple(sorted(ids[bits[member]] for member in members)) for members in cell.symmetric)
            ids[bit] = hasher.intern(("gate", cell.key, tuple(tuple(members) for members in cell.symmetric), classes, pin))
    return ids, undriven


def endpoints_of(netlist, library):
    """Sequential and port endpoints: (kind, instance or port, pin, position) to bit."""
    endpoints = {}
    for name, (cell_type, connections) in netlist.cells.items():
        kind = cell_kind(cell_type, library)
        if kind == "gate":
            continue
        cell = library[cell_type]
        for pin in cell.inputs():
            bits = connections.get(pin, [])
            if not bits:
                raise ParseError(f"{netlist.path}: input {name}/{pin} is not connected")
            for position, bit in enumerate(bits):
                endpoints[(kind, name, pin, position)] = bit
    for bit, direction in netlist.ports.items():
        if direction == "output":
            endpoints[("port", bit, "", 0)] = bit
    return endpoints


# Functional comparison of two cones over their common cut

def cone_region(netlist, ids, bit, stop, library):
    """Gates of a cone up to the bits whose ids are in stop, in topological order, and its free ids."""
    order = []
    free = set()
    seen = set()
    stack = [(bit, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        number = ids[current]
        source = netlist.driver.get(current)
        if number in stop or source is None or source[0] != "cell" or current.startswith("1'b"):
            free.add(number)
            continue
        cell_type, connections = netlist.cells[source[1]]
        cell = library[cell_type]
        if not cell.gate or cell.constant() is not None:
            free.add(number)
            continue
        stack.append((current, True))
        for pin in cell.inputs():
            stack.append((connections[pin][0], False))
    return order, free


def evaluate_cone(netlist, ids, order, inputs, mask, library):
    values = {}
    for current in order:
        _, name, pin, _ = netlist.driver[current]
        cell_type, connections = netlist.cells[name]
        cell = library[cell_type]
        operands = {}
        for input_pin in cell.inputs():
            source = connections[input_pin][0]
            operands[input_pin] = values[source] if source in values else inputs[ids[source]]
        values[current] = cell.evaluate[pin](operands, mask) & mask
    return values


def same_function(old, old_ids, old_bit, new, new_ids, new_bit, common, library):
    """Compare two bits over the ids that both netlists share. Returns (verdict, inputs):
    'equal' proven, 'different' at the cut, or 'unproven'."""
    if old_ids[old_bit] == new_ids[new_bit]:
        return "equal", 0
    old_order, old_free = cone_region(old, old_ids, old_bit, common, library)
    new_order, new_free = cone_region(new, new_ids, new_bit, common, library)
    free = sorted(old_free | new_free)
    if len(free) <= EXHAUSTIVE_INPUTS:
        columns, mask = variable_patterns(len(free))
    else:
        generator = random.Random(len(free))
        mask = (1 << RANDOM_PATTERNS) - 1
        columns = [generator.getrandbits(RANDOM_PATTERNS) for _ in free]
    inputs = dict(zip(free, columns))
    old_value = evaluate_cone(old, old_ids, old_order, inputs, mask, library).get(old_bit, inputs.get(old_ids[old_bit]))
    new_value = evaluate_cone(new, new_ids, new_order, inputs, mask, library).get(new_bit, inputs.get(new_ids[new_bit]))
    if old_value != new_value:
        return "different", len(free)
    return ("equal" if len(free) <= EXHAUSTIVE_INPUTS else "unproven"), len(free)


# Start database cells

def start_cells(database, work):
    """Name and master of every cell of the start database, written by OpenROAD."""
    listing = os.path.join(work, "start_cells.txt")
    script = os.path.join(work, "start_cells.tcl")
    with open(script, "w") as tcl:
        tcl.write("read_db $::env(ECO_START_DB)\n")
        tcl.write("set out [open $::env(ECO_START_CELLS) w]\n")
        tcl.write("foreach inst [[ord::get_db_block] getInsts] {\n")
        tcl.write("  puts $out \"[$inst getName]\\t[[$inst getMaster] getName]\"\n")
        tcl.write("}\n")
        tcl.write("close $out\n")
    environment = dict(os.environ, ECO_START_DB=os.path.abspath(database), ECO_START_CELLS=listing)
    log = os.path.join(work, "start_cells.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=environment)
    if result.returncode != 0 or not os.path.isfile(listing):
        sys.exit(f"FAIL: listing the cells of {database} stopped with code {result.returncode}, log in {log}")
    cells = {}
    with open(listing) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL: unparsed line in {listing}: {line.rstrip()}")
            cells[fields[0].replace("\\", "")] = fields[1]
    return cells


def library_name(master):
    """The LVT cell of a master, which the loaded views describe."""
    return re.sub(r"_ASAP7_75t_SL$", "_ASAP7_75t_L", master)


# Differences outside the changed module

def describe_difference(old, old_ids, new, new_ids, library, limit=20):
    """List the gates of each netlist whose output id the other lacks, by instance path."""
    old_set = set(old_ids.values())
    new_set = set(new_ids.values())
    rows = defaultdict(lambda: [0, 0])
    for netlist, ids, other, column in ((old, old_ids, new_set, 0), (new, new_ids, old_set, 1)):
        for bit, number in ids.items():
            source = netlist.driver.get(bit)
            if number in other or not source or source[0] != "cell":
                continue
            name = source[1]
            path = name.rsplit(".", 1)[0] if "." in name else "(top)"
            rows[path][column] += 1
    return sorted(rows.items(), key=lambda row: -sum(row[1]))[:limit]


def main():
    parser = argparse.ArgumentParser(description="rdo_ranker ECO cones from two netlists")
    parser.add_argument("--old", default=os.environ.get("ECO_OLD_NETLIST"), help="released netlist")
    parser.add_argument("--new", default=os.environ.get("ECO_NEW_NETLIST"), help="patched netlist")
    parser.add_argument("--start-db", default=os.environ.get("ECO_START_DB"), help="start database")
    parser.add_argument("--out", default=os.environ.get("ECO_PATCH_JSON"), help="patch description")
    parser.add_argument("--work", help="folder for the cell listing (default: beside the description)")
    args = parser.parse_args()
    for option in ("old", "new", "start_db", "out"):
        if not getattr(args, option):
            sys.exit(f"FAIL: no --{option.replace('_', '-')} given")
        if option != "out" and not os.path.isfile(getattr(args, option)):
            sys.exit(f"FAIL: {getattr(args, option)} does not exist")
    work = args.work or os.path.dirname(os.path.abspath(args.out))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Read the views and both netlists
    paths = [os.path.join(LIB_DIR, name) for name in KIT_LIBRARIES + MACRO_LIBRARIES]
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL: Liberty view {path} does not exist")
    library = read_liberty(paths)
    step(f"{len(library)} cells read from {len(paths)} Liberty views")
    try:
        old = read_netlist(args.old, library)
        new = read_netlist(args.new, library)
    except ParseError as error:
        sys.exit(f"FAIL: {error}")
    for netlist in (old, new):
        step(f"{netlist.path}: {len(netlist.cells)} cells, {len(netlist.ports)} port bits")

    # Hash every bit of both netlists
    hasher = Hasher(library)
    try:
        old_ids, old_undriven = hash_netlist(old, hasher, library)
        new_ids, new_undriven = hash_netlist(new, hasher, library)
    except ParseError as error:
        sys.exit(f"FAIL: {error}")
    step(f"{len(hasher.keys)} distinct structures in both netlists; undriven bits: released {len(old_undriven)}, "
         f"patched {len(new_undriven)}")
    if set(old.ports) != set(new.ports) or any(old.ports[bit] != new.ports[bit] for bit in old.ports):
        sys.exit("FAIL: the netlists have different ports")

    # Where the netlists differ structurally, by instance path
    step("gates whose structure the other netlist lacks, by instance path (released, patched):")
    for path, (old_count, new_count) in describe_difference(old, old_ids, new, new_ids, library):
        print(f"  {path:60s} {old_count:6d} {new_count:6d}")

    # Compare every endpoint
    old_endpoints = endpoints_of(old, library)
    new_endpoints = endpoints_of(new, library)
    missing = sorted(key for key in old_endpoints if key not in new_endpoints)
    if missing:
        names = sorted({f"{key[1]}/{key[2]}" for key in missing})
        sys.exit(f"FAIL: {len(names)} released endpoints are not in the patched netlist: {names[:10]}")
    old_id_set = set(old_ids.values())
    new_id_set = set(new_ids.values())
    common = old_id_set & new_id_set
    changed = []
    added = []
    proven_equal = []
    unproven = []
    for key in sorted(new_endpoints):
        new_bit = new_endpoints[key]
        if key not in old_endpoints:
            added.append(key)
            continue
        old_bit = old_endpoints[key]
        if new_ids[new_bit] == old_ids[old_bit] or new_ids[new_bit] in old_id_set and key[0] == "port":
            continue
        if new_ids[new_bit] in old_id_set:
            # The structure exists in the release, on another net: reuse it
            changed.append(key)
            continue
        verdict, inputs = same_function(old, old_ids, old_bit, new, new_ids, new_bit, common, library)
        if verdict == "equal":
            proven_equal.append((key, inputs))
        else:
            if verdict == "unproven":
                unproven.append((key, inputs))
            changed.append(key)

    new_cells = {name for name in new.cells if name not in old.cells}
    new_registers = sorted({key[1] for key in added if key[0] == "flop"})
    for key in added:
        if key[0] != "flop":
            sys.exit(f"FAIL: the patched netlist adds {key[0]} {key[1]}, which the ECO does not handle")
    for key in changed:
        if key[0] == "flop" and key[2] != "D":
            sys.exit(f"FAIL: {key[1]}/{key[2]} changed; only D inputs of registers are patched")
        if key[0] != "flop":
            sys.exit(f"FAIL: {key[0]} endpoint {key[1]}/{key[2]} changed, which the ECO does not handle")
    changed_registers = sorted({key[1] for key in changed})
    step(f"endpoints: released {len(old_endpoints)}, patched {len(new_endpoints)}")
    step(f"registers new: {len(new_registers)}; changed: {len(changed_registers)}; structurally different but "
         f"proven equal: {len(proven_equal)}; patched without proof of a difference: {len(unproven)}")
    for key, inputs in proven_equal:
        print(f"  equal function, not patched: {key[1]}/{key[2]} ({inputs} cut inputs compared exhaustively)")
    for key, inputs in unproven:
        print(f"  no difference found in {RANDOM_PATTERNS} patterns over {inputs} cut inputs, patched: {key[1]}/{key[2]}")

    # Each register's clock must keep its source
    new_clock_sources = {}
    for name in new_registers + changed_registers:
        clock_bit = new.cells[name][1]["CLK"][0]
        number = new_ids[clock_bit]
        key = hasher.keys[number]
        if name in old.cells:
            if old_ids[old.cells[name][1]["CLK"][0]] != number:
                sys.exit(f"FAIL: the clock of {name} changed")
        if key[0] == "port":
            new_clock_sources[name] = {"port": key[1]}
        elif key[0] == "leaf" and key[1] == "clock_gate":
            new_clock_sources[name] = {"clock_gate": key[2]}
        else:
            sys.exit(f"FAIL: {name} is clocked from {key}, neither a port nor a clock gate")

    # Read the start database's cells
    start = start_cells(args.start_db, work)
    step(f"start database: {len(start)} cells")
    for name in changed_registers:
        if name not in start:
            sys.exit(f"FAIL: changed register {name} is not in the start database")
    for name in new_registers:
        if name in start:
            sys.exit(f"FAIL: new register {name} is already in the start database")

    # Released bits by id, those driven straight by a cell before those behind buffers
    old_bits = defaultdict(list)
    for bit, number in old_ids.items():
        old_bits[number].append(bit)

    def buffered(bit):
        source = old.driver.get(bit)
        return source is not None and source[0] == "cell" and library[old.cells[source[1]][0]].is_buffer()

    for bits in old_bits.values():
        bits.sort(key=lambda bit: (buffered(bit), bit))

    def start_pin(bit):
        """The start database's pin that carries a released bit, or None."""
        source = old.driver.get(bit)
        if source is None or bit.startswith("1'b"):
            return None
        if source[0] == "port":
            return {"port": bit}
        _, name, pin, position = source
        cell_type = old.cells[name][0]
        cell = library[cell_type]
        if name not in start:
            return None
        master = library_name(start[name])
        kind = cell_kind(cell_type, library)
        if kind == "flop":
            if not start[name].startswith("SDFH") or pin != "QN":
                return None
            return {"inst": name, "pin": pin}
        if kind in ("macro", "clock_gate"):
            if start[name] != cell_type:
                return None
            if pin in cell.bus_types:
                pin = bus_pin_name(cell, pin, position, len(old.cells[name][1][pin]))
            return {"inst": name, "pin": pin}
        if cell.constant() is not None:
            return None
        if master not in library or library[master].key != cell.key:
            return None
        return {"inst": name, "pin": pin}

    def reuse(number):
        for bit in old_bits.get(number, []):
            pin = start_pin(bit)
            if pin is not None:
                pin["released_net"] = bit
                return pin
        return None

    # Walk the new cones from each patched register's D, reusing released nets where the
    # start database still drives them and copying the gates elsewhere
    source_of = {}
    gates = []
    nets = []
    reused = {}
    gate_names = {}
    counter = {"net": 0, "gate": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        nets.append(name)
        return name

    for name in new_registers:
        source_of[new.cells[name][1]["QN"][0]] = {"net": new_net()}

    def resolve(bit):
        order = []
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in source_of and not expanded:
                continue
            if expanded:
                _, name, pin, _ = new.driver[current]
                if name in gate_names:
                    continue
                cell_type, connections = new.cells[name]
                cell = library[cell_type]
                counter["gate"] += 1
                path = name.rsplit(".", 1)[0] if "." in name else ""
                gate_name = f"{path}.eco_cell_{counter['gate']}" if path else f"eco_cell_{counter['gate']}"
                gate_names[name] = gate_name
                pins = {}
                for input_pin in cell.inputs():
                    pins[input_pin] = source_of[connections[input_pin][0]]
                for output_pin in cell.outputs():
                    output_bit = connections.get(output_pin, [None])[0]
                    if output_bit is None:
                        continue
                    net = {"net": new_net()}
                    source_of[output_bit] = net
                    pins[output_pin] = net
                gates.append({"name": gate_name, "master": cell_type, "synthesized": name, "pins": pins})
                continue
            number = new_ids[current]
            pin = reuse(number)
            if pin is not None:
                source_of[current] = {key: value for key, value in pin.items() if key != "released_net"}
                reused[current] = pin
                continue
            source = new.driver.get(current)
            if source is None or source[0] != "cell":
                sys.exit(f"FAIL: {current} of the patched netlist has no source in the start database")
            cell_type = new.cells[source[1]][0]
            if cell_kind(cell_type, library) != "gate":
                sys.exit(f"FAIL: {current} comes from {source[1]} ({cell_type}), which the start database lacks")
            stack.append((current, True))
            for input_pin in library[cell_type].inputs():
                input_bit = new.cells[source[1]][1][input_pin][0]
                if input_bit not in source_of:
                    stack.append((input_bit, False))
        return source_of[bit]

    patched = []
    for name in changed_registers:
        patched.append({"name": name, "D": resolve(new.cells[name][1]["D"][0])})
    registers = []
    for name in new_registers:
        cell_type, connections = new.cells[name]
        if cell_type not in SCAN_TWINS:
            sys.exit(f"FAIL: new register {name} is a {cell_type}, which has no scan twin")
        registers.append({"name": name, "master": cell_type, "scan_master": SCAN_TWINS[cell_type],
                          "D": resolve(connections["D"][0]), "QN": source_of[connections["QN"][0]],
                          "clock": new_clock_sources[name]})
    for entry in patched:
        entry["clock"] = new_clock_sources[entry["name"]]

    # Count and write
    masters = defaultdict(int)
    for gate in gates:
        masters[gate["master"]] += 1
    reused_rows = [{"patched_net": bit, **pin} for bit, pin in sorted(reused.items())]
    description = {
        "released_netlist": os.path.abspath(args.old),
        "patched_netlist": os.path.abspath(args.new),
        "start_database": os.path.abspath(args.start_db),
        "counts": {
            "new_registers": len(registers),
            "changed_registers": len(patched),
            "proven_equal_registers": len(proven_equal),
            "unproven_registers": len(unproven),
            "gates": len(gates),
            "nets": len(nets),
            "reused_nets": len(reused_rows),
            "gates_by_master": dict(sorted(masters.items())),
        },
        "proven_equal": [f"{key[1]}/{key[2]}" for key, _ in proven_equal],
        "changed_registers": patched,
        "new_registers": registers,
        "gates": gates,
        "nets": nets,
        "reused": reused_rows,
    }
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    step(f"gates to copy: {len(gates)}; new nets: {len(nets)}; released nets reused: {len(reused_rows)}")
    for master, count in sorted(masters.items()):
        print(f"  {master:28s} {count:4d}")
    step(f"description written to {args.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
