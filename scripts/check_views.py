#!/usr/bin/env python3
"""rdo_ranker hand-off view check."""

import argparse
import hashlib
import os
import re
import sys

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
CLOCK_PERIODS = {"clk_core": 1081.0, "clk_reg": 4000.0}
CORNER_CONDITIONS = {"ss": (0.63, 100.0), "ff": (0.77, 0.0)}

# Walking direction along each edge of the L, as the pin list writes them
EDGE_WALK = {"west": (1, 1), "north": (0, 1), "notch_west": (1, -1), "notch_south": (0, 1),
             "east": (1, -1), "south": (0, -1)}


class Checker:
    """Collects the verdict of each check."""

    def __init__(self):
        self.count = 0
        self.failed = 0

    def check(self, name, good, text):
        self.count += 1
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        if not good:
            self.failed += 1


def listing(names, limit=6):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


def read_ports(path):
    """The top module's ports by bit, with their direction."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+rdo_ranker\b.*?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"FAIL ports: no module rdo_ranker in {path}")
    header = re.sub(r"//[^\n]*", "", header.group(1))
    ports = {}
    pattern = r"(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)"
    for direction, high, low, name in re.findall(pattern, header):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        sys.exit(f"FAIL ports: no ports parsed from {path}")
    return ports


def exists(checker, name, path):
    good = os.path.isfile(path) and os.path.getsize(path) > 0
    checker.check(f"{name}_exists", good, path if good else f"{path} is missing or empty")
    return good


def covered_cells(rects):
    """The cells of the grid that the rectangles span, and which of them they cover."""
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    covered = set()
    for x0, y0, x1, y1 in rects:
        for i in range(len(xs) - 1):
            if xs[i] >= x0 and xs[i + 1] <= x1:
                for j in range(len(ys) - 1):
                    if ys[j] >= y0 and ys[j + 1] <= y1:
                        covered.add((i, j))
    return xs, ys, covered


def check_lef(checker, path, ports):
    if not exists(checker, "lef", path):
        return
    size = None
    pins = {}
    obs_layers = []
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and not in_obs:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "rects": []}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obs:
                    obs_layers.append((layer, []))
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    obs_layers[-1][1].append(rect)
                elif pin:
                    pins[pin]["rects"].append((layer, rect))
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False

    # Outline
    overlap = [rect for name, rects in obs_layers if name == "OVERLAP" for rect in rects]
    checker.check("lef_overlap_last", bool(obs_layers) and obs_layers[-1][0] == "OVERLAP",
                  "the OVERLAP rectangles close the OBS section" if obs_layers and obs_layers[-1][0] == "OVERLAP"
                  else "OVERLAP is not the last OBS layer, so a reader without that layer loses what follows")
    notch = None
    if not overlap or size is None:
        checker.check("lef_overlap", False, "no SIZE or no OVERLAP rectangles")
    else:
        xs, ys, covered = covered_cells(overlap)
        bounds = (xs[0], ys[0], xs[-1], ys[-1])
        free = [(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1) if (i, j) not in covered]
        if free:
            columns = [i for i, j in free]
            rows = [j for i, j in free]
            notch = (xs[min(columns)], ys[min(rows)], xs[max(columns) + 1], ys[max(rows) + 1])
        whole = len(free) == (max(columns) - min(columns) + 1) * (max(rows) - min(rows) + 1) if free else False
        corner = notch is not None and notch[2] == bounds[2] and notch[3] == bounds[3]
        good = whole and corner and notch[0] > bounds[0] and notch[1] > bounds[1]
        checker.check("lef_overlap", good,
                      f"L of {bounds[2]:g} x {bounds[3]:g} um with a north-east notch from ({notch[0]:g}, {notch[1]:g})"
                      if good else "the OVERLAP rectangles do not form an L with a north-east notch")
        good = bounds == (0.0, 0.0, size[0], size[1])
        checker.check("lef_size", good, f"SIZE {size[0]:g} BY {size[1]:g} is the outline's bounding box" if good
                      else f"SIZE {size[0]:g} BY {size[1]:g} differs from the outline's box {bounds}")

    # Obstructions clear of the notch and inside the box
    if notch and size:
        intruders = set()
        for name, rects in obs_layers:
            if name == "OVERLAP":
                continue
            for x0, y0, x1, y1 in rects:
                if (x1 > notch[0] and y1 > notch[1] and x0 < notch[2] and y0 < notch[3]) or \
                        x0 < 0 or y0 < 0 or x1 > size[0] or y1 > size[1]:
                    intruders.add(name)
        layers = [name for name, rects in obs_layers if name != "OVERLAP"]
        checker.check("lef_notch", not intruders and bool(layers),
                      f"obstructions on {len(layers)} layers, none in the notch" if not intruders and layers
                      else f"obstructions in the notch or outside the box on {listing(intruders)}" if intruders
                      else "no obstructions at all")

    # Pins against the top's ports
    expected = dict(ports)
    expected.update({name: "INOUT" for name in SUPPLY_PINS})
    missing = set(expected) - set(pins)
    extra = set(pins) - set(expected)
    checker.check("lef_pins", not missing and not extra,
                  f"{len(pins)} pins, every port and the supplies" if not missing and not extra
                  else f"missing {listing(missing)}; not ports {listing(extra)}")
    wrong = [name for name in set(pins) & set(expected) if pins[name]["direction"] != expected[name]]
    wrong += [name for name, use in SUPPLY_PINS.items() if name in pins and pins[name]["use"] != use]
    checker.check("lef_directions", not wrong,
                  "every pin has its port's direction" if not wrong else f"wrong direction or use on {listing(wrong)}")
    bare = [name for name, data in pins.items() if not data["rects"]]
    outside = []
    if notch and size:
        for name, data in pins.items():
            if name in SUPPLY_PINS or not data["rects"]:
                continue
            for layer, (x0, y0, x1, y1) in data["rects"]:
                in_notch = x1 > notch[0] and y1 > notch[1]
                on_edge = x0 <= 0 or y0 <= 0 or x1 >= size[0] or y1 >= size[1] or \
                    (x1 == notch[0] and y0 >= notch[1]) or (y1 == notch[1] and x0 >= notch[0])
                if in_notch or not on_edge:
                    outside.append(name)
    checker.check("lef_pin_shapes", not bare and not outside,
                  "every pin has a shape, and every signal pin sits on the outline" if not bare and not outside
                  else f"no shape on {listing(bare)}; off the outline {listing(outside)}")


def check_liberty(checker, path, ports, corner, view=""):
    name = f"liberty_{corner}{view}"
    if not exists(checker, name, path):
        return None
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r'\bcell\s*\(\s*"?rdo_ranker"?\s*\)', text)
    checker.check(f"{name}_cell", bool(cell), "cell rdo_ranker" if cell else "no cell rdo_ranker")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    conditions = (float(voltage.group(1)), float(temperature.group(1))) if voltage and temperature else None
    checker.check(f"{name}_conditions", conditions == CORNER_CONDITIONS[corner],
                  f"{conditions[0]:g} V {conditions[1]:g} C" if conditions else "no nominal voltage or temperature")

    # Pins and their blocks
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', text)]
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        pins[pin] = text[start:end]
    missing = set(ports) - set(pins)
    checker.check(f"{name}_pins", not missing,
                  f"{len(pins)} pins, every port among them" if not missing else f"missing {listing(missing)}")
    wrong = [pin for pin in set(ports) & set(pins)
             if not re.search(rf"direction\s*:\s*{ports[pin].lower()}\s*;", pins[pin])]
    checker.check(f"{name}_directions", not wrong,
                  "every port has its direction" if not wrong else f"wrong direction on {listing(wrong)}")
    clock = "clk_core" in pins and re.search(r"clock\s*:\s*true", pins["clk_core"])
    checker.check(f"{name}_clock", bool(clock), "clk_core is a clock pin" if clock else "clk_core is no clock pin")

    # Arcs of the core clock
    kinds = {}
    clock_to_output = []
    for pin, block in pins.items():
        for timing in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not related or related.group(1) != "clk_core" or not kind:
                continue
            kinds[kind.group(1)] = kinds.get(kind.group(1), 0) + 1
            if kind.group(1) == "rising_edge":
                values = re.search(r'cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]*)"', timing, re.S)
                if values:
                    clock_to_output.append(float(values.group(1).split(",")[0]))
    needed = ("setup_rising", "hold_rising", "rising_edge")
    good = all(kinds.get(kind) for kind in needed)
    checker.check(f"{name}_arcs", good, ", ".join(f"{kinds.get(kind, 0)} {kind}" for kind in needed) + " on clk_core")
    if not clock_to_output:
        return None
    return sum(clock_to_output) / len(clock_to_output)


def read_netlist(path):
    """Ports of the netlist's top module, and the nets that join two or more pins, by bit."""
    declared = {}
    widths = {}
    with open(path) as handle:
        text = handle.read()
    pattern = r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;"
    for kind, high, low, name in re.findall(pattern, text, re.M):
        name = name.lstrip("\\")
        if high:
            widths[name] = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
        if kind != "wire":
            for bit in ([f"{name}[{bit}]" for bit in widths[name]] if high else [name]):
                declared[bit] = kind.upper()
    joins = dict.fromkeys(declared, 1)
    connection = r"\.[\w$]+\(\s*(\{[^}]*\}|\\\S+\s*(?:\[\d+\])?|[^)\s]*)\s*\)"
    reference = r"\\(\S+)\s*(\[\d+\])?|([A-Za-z_][\w$]*)\s*(\[\d+\])?"
    for group in re.findall(connection, text):
        for escaped, escaped_bit, plain, plain_bit in re.findall(reference, group):
            name, bit = (escaped, escaped_bit) if escaped else (plain, plain_bit)
            bits = [name + bit] if bit or name not in widths else [f"{name}[{index}]" for index in widths[name]]
            for net in bits:
                joins[net] = joins.get(net, 0) + 1
    nets = {net for net, count in joins.items() if count >= 2}
    return declared, nets, text


def check_netlist(checker, path, power_path, ports):
    nets = None
    if exists(checker, "netlist", path):
        declared, nets, text = read_netlist(path)
        module = re.search(r"^module\s+rdo_ranker\b", text, re.M)
        good = module and declared == ports
        checker.check("netlist_ports", bool(good), f"module rdo_ranker with {len(declared)} ports, as the top"
                      if good else f"ports differ from the top: {listing(set(declared) ^ set(ports))}")
    if power_path and exists(checker, "power_netlist", power_path):
        declared = read_netlist(power_path)[0]
        supplies = [name for name in SUPPLY_PINS if declared.get(name) == "INOUT"]
        checker.check("power_netlist_supplies", len(supplies) == len(SUPPLY_PINS),
                      f"supply ports {', '.join(supplies)}" if supplies else "no supply ports")
    return nets


def check_spef(checker, path, nets):
    if not exists(checker, "spef", path):
        return
    names = {}
    spef_nets = set()
    design = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                else:
                    in_map = False
            if line.startswith("*D_NET "):
                net = line.split()[1]
                spef_nets.add(names.get(net, net).replace("\\", ""))
    checker.check("spef_design", design == "rdo_ranker", f"design {design}")
    if nets is None:
        checker.check("spef_nets", False, "no netlist to compare with")
        return
    missing = {net for net in nets if net not in SUPPLY_PINS} - spef_nets
    checker.check("spef_nets", not missing, f"{len(spef_nets)} nets, among them all {len(nets)} nets of the netlist "
                  "that join two or more pins"
                  if not missing else f"{len(missing)} netlist nets missing, such as {listing(missing)}")


def check_pins(checker, path, ports):
    if not exists(checker, "pins", path):
        return
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                checker.check("pins_format", False, f"line {number} is not edge, order, pin, layer, x, y")
                return
            rows.append((words[0], int(words[1]), words[2], words[3], float(words[4]), float(words[5])))
    signal = [row for row in rows if row[0] != "over"]
    names = [row[2] for row in signal]
    repeated = {name for name in names if names.count(name) > 1}
    missing = set(ports) - set(names)
    extra = set(names) - set(ports)
    supplies = {row[2] for row in rows if row[0] == "over"}
    good = not repeated and not missing and not extra and supplies == set(SUPPLY_PINS)
    checker.check("pins_ports", good, f"{len(names)} signal pins, each port once, and the supply straps" if good
                  else f"missing {listing(missing)}; repeated {listing(repeated)}; not ports {listing(extra)}; "
                  f"supplies {listing(supplies)}")
    disordered = []
    for edge, (axis, sign) in EDGE_WALK.items():
        along = [row for row in signal if row[0] == edge]
        for previous, current in zip(along, along[1:]):
            if current[1] != previous[1] + 1 or sign * (current[4 + axis] - previous[4 + axis]) <= 0:
                disordered.append(current[2])
        if along and along[0][1] != 1:
            disordered.append(along[0][2])
    unknown = {row[0] for row in signal} - set(EDGE_WALK)
    checker.check("pins_order", not disordered and not unknown,
                  "pins follow each edge in walking order" if not disordered and not unknown
                  else f"out of order {listing(disordered)}; unknown edges {listing(unknown)}")


def check_sdc(checker, path):
    if not exists(checker, "sdc", path):
        return
    with open(path) as handle:
        text = handle.read()
    found = {}
    for line in text.splitlines():
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            if name and period:
                found[name.group(1)] = float(period.group(1))
    checker.check("sdc_clocks", found == CLOCK_PERIODS,
                  ", ".join(f"{name} {period:g} ps" for name, period in sorted(found.items())) or "no clocks")
    held = [port for port in ("scan_en", "test_mode")
            if re.search(rf"set_case_analysis\s+0\s+.*\b{port}\b", text)]
    checker.check("sdc_mode", len(held) == 2, f"function mode, {' and '.join(held)} held at 0" if len(held) == 2
                  else "scan_en and test_mode are not both held at 0")


def check_sums(checker, path, views, gds):
    if not exists(checker, "checksums", path):
        return
    listed = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                listed[words[1].lstrip("*")] = words[0]
    wrong = []
    for name, digest in listed.items():
        if not os.path.isfile(name):
            wrong.append(name)
            continue
        sha = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            wrong.append(name)
    unlisted = [name for name in views + ([gds] if gds else []) if name not in listed]
    checker.check("checksums", not wrong and not unlisted, f"{len(listed)} files match their checksums"
                  + (", the GDS among them" if gds else ", no GDS at this stage")
                  if not wrong and not unlisted else f"differ {listing(wrong)}; unlisted {listing(unlisted)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, help="the top module, whose ports every view must have")
    parser.add_argument("--lef")
    parser.add_argument("--liberty-ss")
    parser.add_argument("--liberty-ff")
    parser.add_argument("--liberty-ss-min", help="the slow view for hold, with the earliest clock-to-output")
    parser.add_argument("--liberty-ff-min", help="the fast view for hold, with the earliest clock-to-output")
    parser.add_argument("--netlist")
    parser.add_argument("--power-netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--sdc")
    parser.add_argument("--pins")
    parser.add_argument("--sums")
    parser.add_argument("--gds", help="the GDS that the checksums must list")
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    print(f"Top ports: {len(ports)} from {args.rtl}", flush=True)
    checker = Checker()
    if args.lef:
        check_lef(checker, args.lef, ports)
    slow = check_liberty(checker, args.liberty_ss, ports, "ss") if args.liberty_ss else None
    fast = check_liberty(checker, args.liberty_ff, ports, "ff") if args.liberty_ff else None
    if args.liberty_ss and args.liberty_ff:
        good = slow is not None and fast is not None and fast < slow
        checker.check("liberty_corners", good, f"mean clock-to-output at the lightest load {slow:.1f} ps slow, "
                      f"{fast:.1f} ps fast" if slow is not None and fast is not None
                      else "no clock-to-output arcs to compare")
    for corner, late, path in (("ss", slow, args.liberty_ss_min), ("ff", fast, args.liberty_ff_min)):
        if not path:
            continue
        early = check_liberty(checker, path, ports, corner, "_min")
        good = early is not None and late is not None and early < late
        checker.check(f"liberty_{corner}_min_early", good, f"mean clock-to-output at the lightest load {early:.1f} ps, "
                      f"{late - early:.1f} ps before the late view" if early is not None and late is not None
                      else "no clock-to-output arcs in the min view or the late view")
    nets = check_netlist(checker, args.netlist, args.power_netlist, ports) if args.netlist else None
    for spef in args.spef:
        check_spef(checker, spef, nets)
    if args.pins:
        check_pins(checker, args.pins, ports)
    if args.sdc:
        check_sdc(checker, args.sdc)
    if args.sums:
        views = [path for path in (args.lef, args.liberty_ss, args.liberty_ff, args.liberty_ss_min, args.liberty_ff_min,
                                   args.netlist, args.power_netlist, args.sdc, args.pins, *args.spef) if path]
        check_sums(checker, args.sums, views, args.gds)

    print(f"check_views: {checker.count} checks, {checker.failed} failed", flush=True)
    if checker.count == 0:
        print("FAIL nothing was checked")
        return 1
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
