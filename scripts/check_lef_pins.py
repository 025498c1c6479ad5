#!/usr/bin/env python3
"""Pin compatibility of rdo_ranker's abstract with a released one.

--write-reference LEF OUT writes the reference abstract of a released LEF: its macro,
outline (SIZE, ORIGIN and the L that the OVERLAP obstruction draws) and every pin with
its direction, use, and each port's layers and shapes, one line each.

--reference REF --lef LEF compares a LEF with that reference and prints a PASS or FAIL
line per item: the macro, the outline's SIZE, ORIGIN and L, the pin count, and each pin
that differs (missing, extra, moved, other layer, other direction, other use), then a
summary line. Obstructions other than the OVERLAP outline are read and not compared.

Exit status: 0 when every item is equal, 1 when an item differs, 2 when a file is
missing or a statement that matters cannot be read (a PIN without a PORT, a shape
before its LAYER, a VIA in a port, a second MACRO, and so on).
"""

import argparse
import hashlib
import os
import sys
from decimal import Decimal, InvalidOperation

SCRIPT = "scripts/check_lef_pins.py"
HEADER = f"# Pin reference written by {SCRIPT} --write-reference"

# Statements read and not compared, by where they stand
MACRO_IGNORED = {"SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"}
PIN_IGNORED = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
               "PROPERTY", "FOREIGN"}
TOP_IGNORED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK"}


class LefError(Exception):
    """A statement that matters could not be read."""


def number(text):
    """A LEF number as an exact decimal, written without trailing zeros."""
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError(f"'{text}' is not a number") from None
    if not value.is_finite():
        raise LefError(f"'{text}' is not a number")
    return value


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text in ("-0", "0") else text


# ---------------------------------------------------------------------------------------
# LEF reader


class Tokens:
    """The words of a LEF file with their line numbers, without comments."""

    def __init__(self, path):
        self.path = path
        self.words = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                self._split(line, line_number)
        self.index = 0

    def _split(self, line, line_number):
        word = ""
        quoted = False
        for char in line:
            if quoted:
                word += char
                if char == '"':
                    quoted = False
            elif char == '"':
                word += char
                quoted = True
            elif char == "#" and not word:
                break
            elif char.isspace():
                if word:
                    self._add(word, line_number)
                word = ""
            else:
                word += char
        if quoted:
            raise LefError(f"{self.path}:{line_number}: unclosed quote")
        if word:
            self._add(word, line_number)

    def _add(self, word, line_number):
        # A ';' written against the word before it still ends the statement
        if len(word) > 1 and word.endswith(";") and not word.startswith('"'):
            self.words.append((word[:-1], line_number))
            self.words.append((";", line_number))
        else:
            self.words.append((word, line_number))

    def where(self):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        return f"{self.path}:{line}"

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def next(self, what):
        if self.index >= len(self.words):
            raise LefError(f"{self.path}: the file ends inside {what}")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self, what):
        """The words up to the next ';', which is taken too."""
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            if word in ("END", "PIN", "PORT", "OBS", "MACRO") and words:
                raise LefError(f"{self.where()}: {what} {' '.join(words)} has no ';' before {word}")
            words.append(word)

    def skip_block(self, name, what):
        """Everything up to END name."""
        while True:
            word = self.next(what)
            if word == "END" and self.peek() == name:
                self.next(what)
                return


def read_lef(path):
    """The macro of a LEF file: outline, pins and what was read and not compared."""
    tokens = Tokens(path)
    macro = None
    ignored = {}
    while tokens.peek() is not None:
        where = tokens.where()
        word = tokens.next("the library")
        if word == "MACRO":
            if macro is not None:
                raise LefError(f"{where}: a second MACRO; the abstract must hold one")
            macro = read_macro(tokens, tokens.next("MACRO"), ignored)
        elif word == "UNITS":
            tokens.skip_block("UNITS", "UNITS")
        elif word == "PROPERTYDEFINITIONS":
            tokens.skip_block("PROPERTYDEFINITIONS", "PROPERTYDEFINITIONS")
            ignored["PROPERTYDEFINITIONS"] = ignored.get("PROPERTYDEFINITIONS", 0) + 1
        elif word in TOP_IGNORED:
            tokens.statement(word)
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next("END LIBRARY")
            if tokens.peek() is not None:
                raise LefError(f"{tokens.where()}: '{tokens.peek()}' after END LIBRARY")
        else:
            raise LefError(f"{where}: unparsed statement '{word}' outside the macro")
    if macro is None:
        raise LefError(f"{path}: no MACRO")
    macro["ignored"] = ignored
    return macro


def block_statements(tokens, kind, name):
    """Where each statement of a MACRO or PIN block stands and its first word, up to
    its END, which must name the block."""
    while True:
        where = tokens.where()
        word = tokens.next(f"{kind} {name}")
        if word == "END":
            end = tokens.next(f"{kind} {name}")
            if end != name:
                raise LefError(f"{where}: END {end} closes {kind} {name}")
            return
        yield where, word


def read_macro(tokens, name, ignored):
    macro = {"name": name, "class": None, "foreign": None, "size": None, "origin": None, "pins": {},
             "obs": [], "overlap": []}
    for where, word in block_statements(tokens, "MACRO", name):
        if word == "PIN":
            pin_name = tokens.next("PIN")
            if pin_name in macro["pins"]:
                raise LefError(f"{where}: PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name, where, ignored)
        elif word == "OBS":
            read_obs(tokens, macro)
        elif word == "SIZE":
            words = tokens.statement("SIZE")
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"{where}: SIZE {' '.join(words)} is not 'SIZE w BY h'")
            macro["size"] = (number(words[0]), number(words[2]))
        elif word == "ORIGIN":
            words = tokens.statement("ORIGIN")
            if len(words) != 2:
                raise LefError(f"{where}: ORIGIN {' '.join(words)} is not 'ORIGIN x y'")
            macro["origin"] = (number(words[0]), number(words[1]))
        elif word == "CLASS":
            macro["class"] = " ".join(tokens.statement("CLASS"))
        elif word == "FOREIGN":
            words = tokens.statement("FOREIGN")
            macro["foreign"] = " ".join([words[0]] + [show(number(value)) if index < 2 else value
                                                      for index, value in enumerate(words[1:])])
        elif word == "DENSITY":
            tokens.skip_block("DENSITY", "DENSITY")
            ignored["DENSITY"] = ignored.get("DENSITY", 0) + 1
        elif word in MACRO_IGNORED:
            tokens.statement(word)
            ignored[word] = ignored.get(word, 0) + 1
        else:
            raise LefError(f"{where}: unparsed statement '{word}' in MACRO {name}")
    if macro["size"] is None:
        raise LefError(f"{tokens.path}: MACRO {name} has no SIZE")
    # LEF's default origin
    if macro["origin"] is None:
        macro["origin"] = (Decimal(0), Decimal(0))
    return macro


def read_pin(tokens, name, start, ignored):
    pin = {"direction": None, "use": None, "ports": []}
    for where, word in block_statements(tokens, "PIN", name):
        if word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement("DIRECTION"))
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement("USE"))
        elif word == "PORT":
            pin["ports"].append(read_port(tokens, name, where))
        elif word in PIN_IGNORED or word.startswith("ANTENNA"):
            tokens.statement(word)
            key = "ANTENNA*" if word.startswith("ANTENNA") else word
            ignored[f"PIN {key}"] = ignored.get(f"PIN {key}", 0) + 1
        else:
            raise LefError(f"{where}: unparsed statement '{word}' in PIN {name}")
    for item in ("direction", "use"):
        if pin[item] is None:
            raise LefError(f"{start}: PIN {name} has no {item.upper()}")
    if not pin["ports"]:
        raise LefError(f"{start}: PIN {name} has no PORT")
    return pin


def read_port(tokens, name, start):
    """The shapes of one port, as a sorted tuple of (layer, kind, coordinates)."""
    shapes = []
    layer = None
    while True:
        where = tokens.where()
        word = tokens.next(f"a PORT of PIN {name}")
        if word == "END":
            break
        words = tokens.statement(word)
        if word == "LAYER":
            if len(words) != 1:
                raise LefError(f"{where}: LAYER {' '.join(words)} in PIN {name}: layer options are not read")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{where}: {word} before any LAYER in PIN {name}")
            if words and words[0] in ("MASK", "ITERATE") or "ITERATE" in words:
                raise LefError(f"{where}: {word} {' '.join(words[:2])} in PIN {name}: MASK and ITERATE are not read")
            values = [number(value) for value in words]
            if word == "RECT":
                if len(values) != 4:
                    raise LefError(f"{where}: RECT in PIN {name} has {len(values)} numbers, not 4")
                x0, y0, x1, y1 = values
                values = [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]
            elif len(values) < 6 or len(values) % 2:
                raise LefError(f"{where}: POLYGON in PIN {name} has {len(values)} numbers")
            shapes.append((layer, word, tuple(values)))
        elif word == "CLASS":
            pass
        else:
            raise LefError(f"{where}: unparsed statement '{word}' in a PORT of PIN {name}")
    if not shapes:
        raise LefError(f"{start}: a PORT of PIN {name} has no shape")
    return tuple(sorted(shapes))


def read_obs(tokens, macro):
    """Obstructions: counted, and the OVERLAP layer's rectangles kept as the outline."""
    layer = None
    while True:
        where = tokens.where()
        word = tokens.next("OBS")
        if word == "END":
            return
        words = tokens.statement(word)
        if word == "LAYER":
            layer = words[0] if words else None
        elif word in ("RECT", "POLYGON", "VIA"):
            macro["obs"].append((layer, word))
            if layer == "OVERLAP":
                if word == "VIA" or words[:1] in (["MASK"], ["ITERATE"]) or "ITERATE" in words:
                    raise LefError(f"{where}: {word} {' '.join(words[:2])} on OVERLAP is not read as the outline")
                values = [number(value) for value in words]
                if word == "RECT" and len(values) == 4:
                    macro["overlap"].append(polygon_of_rect(values))
                elif word == "POLYGON" and len(values) >= 6 and not len(values) % 2:
                    macro["overlap"].append(list(zip(values[0::2], values[1::2])))
                else:
                    raise LefError(f"{where}: {word} on OVERLAP has {len(values)} numbers")


# ---------------------------------------------------------------------------------------
# Outline


def polygon_of_rect(values):
    x0, y0, x1, y1 = values
    x0, x1 = min(x0, x1), max(x0, x1)
    y0, y1 = min(y0, y1), max(y0, y1)
    return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]


def inside(polygon, x, y):
    """Whether a point that lies on no edge is inside a rectilinear polygon."""
    count = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and ax > x and min(ay, by) < y < max(ay, by):
            count += 1
    return count % 2 == 1


def outline_of(shapes):
    """The union of the OVERLAP shapes as one polygon, corners counter-clockwise from the
    lowest of the leftmost. The same L gives the same corners however it is cut."""
    for shape in shapes:
        for (ax, ay), (bx, by) in zip(shape, shape[1:] + shape[:1]):
            if ax != bx and ay != by:
                raise LefError("an OVERLAP polygon has an edge that is not horizontal or vertical")
    xs = sorted({x for shape in shapes for x, y in shape})
    ys = sorted({y for shape in shapes for x, y in shape})
    cells = set()
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(inside(shape, cx, cy) for shape in shapes):
                cells.add((i, j))
    if not cells:
        raise LefError("the OVERLAP shapes cover no area")
    # Boundary edges of the covered cells, each directed with the area on its left. A
    # corner left by two edges is where the outline touches itself.
    edges = {}

    def edge(start, end):
        if start in edges:
            raise LefError("the OVERLAP outline touches itself at a corner")
        edges[start] = end

    for i, j in sorted(cells):
        if (i, j - 1) not in cells:
            edge((i, j), (i + 1, j))
        if (i + 1, j) not in cells:
            edge((i + 1, j), (i + 1, j + 1))
        if (i, j + 1) not in cells:
            edge((i + 1, j + 1), (i, j + 1))
        if (i - 1, j) not in cells:
            edge((i, j + 1), (i, j))
    start = min(edges)
    loop = [start]
    point = edges[start]
    while point != start:
        loop.append(point)
        point = edges[point]
    if len(loop) != len(edges):
        raise LefError("the OVERLAP shapes are not one polygon without holes")
    # Keep the corners only
    corners = []
    for index, point in enumerate(loop):
        before, after = loop[index - 1], loop[(index + 1) % len(loop)]
        if (before[0] == point[0] == after[0]) or (before[1] == point[1] == after[1]):
            continue
        corners.append((xs[point[0]], ys[point[1]]))
    return corners


def outline_text(corners):
    return " ".join(f"{show(x)} {show(y)}" for x, y in corners)


# ---------------------------------------------------------------------------------------
# Reference


def port_text(port):
    words = ["port"]
    layer = None
    for shape_layer, kind, values in port:
        if shape_layer != layer:
            words += ["LAYER", shape_layer]
            layer = shape_layer
        words += [kind] + [show(value) for value in values]
    return " ".join(words)


def pin_line(name, pin):
    ports = " ".join(port_text(port) for port in sorted(pin["ports"]))
    return f"pin {name} direction {pin['direction'].replace(' ', '_')} use {pin['use'].replace(' ', '_')} {ports}"


def summary_of(macro):
    """The items the reference holds, as text, from a LEF's macro. An outline that is
    not one polygon is told in outline_error, for the comparison to fail on."""
    corners = []
    error = None
    if not macro["overlap"]:
        error = "no outline: the OBS section has no RECT or POLYGON on OVERLAP"
    else:
        try:
            corners = outline_of(macro["overlap"])
        except LefError as problem:
            error = str(problem)
    return {
        "outline_error": error,
        "macro": macro["name"],
        "class": macro["class"] or "none",
        "foreign": macro["foreign"] or "none",
        "size": f"{show(macro['size'][0])} BY {show(macro['size'][1])}",
        "origin": f"{show(macro['origin'][0])} {show(macro['origin'][1])}",
        "outline": outline_text(corners),
        "corners": len(corners),
        "pins": {name: pin_line(name, pin) for name, pin in macro["pins"].items()},
    }


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def write_reference(lef, out, release, run, commit):
    macro = read_lef(lef)
    summary = summary_of(macro)
    if summary["outline_error"]:
        raise LefError(f"{lef}: {summary['outline_error']}")
    if summary["corners"] != 6:
        raise LefError(f"{lef}: the outline has {summary['corners']} corners, not the L's 6")
    xs = [Decimal(value) for value in summary["outline"].split()[0::2]]
    ys = [Decimal(value) for value in summary["outline"].split()[1::2]]
    box = (min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys))
    if box != (-macro["origin"][0], -macro["origin"][1], macro["size"][0], macro["size"][1]):
        raise LefError(f"{lef}: the L's box {[show(value) for value in box]} differs from ORIGIN and SIZE")
    lines = [
        f"{HEADER} from release {release}'s LEF as built in run {run}"
        + (f" at commit {commit}" if commit else "") + f": {lef} "
        f"(sha256 {sha256(lef)}). Generated: do not edit, write it anew.",
        "# Compared by --reference: macro, class, foreign, size, origin, the outline's corners (the union of",
        "# the OVERLAP obstruction, counter-clockwise), the pin count and each pin line. Other OBS is not kept.",
        f"macro {summary['macro']}",
        f"class {summary['class']}",
        f"foreign {summary['foreign']}",
        f"size {summary['size']}",
        f"origin {summary['origin']}",
        f"outline {summary['outline']}",
        f"pins {len(summary['pins'])}",
    ]
    lines += [summary["pins"][name] for name in sorted(summary["pins"])]
    directory = os.path.dirname(out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".new", out)
    print(f"wrote {out}: release {release}, run {run}, {len(summary['pins'])} pins, {len(lines)} lines, "
          f"outline {summary['outline']}")


def read_reference(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise LefError(f"{path}: the first line is not '{HEADER} ...', so {SCRIPT} did not write it")
    reference = {"header": lines[0][2:], "pin_lines": {}}
    for line_number, line in enumerate(lines[1:], 2):
        if not line or line.startswith("#"):
            continue
        key, _, value = line.partition(" ")
        if key == "pin":
            words = line.split()
            if len(words) < 10 or words[2] != "direction" or words[4] != "use" or words[6] != "port":
                raise LefError(f"{path}:{line_number}: unreadable pin line '{line[:60]}'")
            if words[1] in reference["pin_lines"]:
                raise LefError(f"{path}:{line_number}: pin {words[1]} appears twice")
            reference["pin_lines"][words[1]] = line
        elif key in ("macro", "class", "foreign", "size", "origin", "outline", "pins") and key not in reference:
            reference[key] = value
        else:
            raise LefError(f"{path}:{line_number}: unreadable line '{line[:60]}'")
    for key in ("macro", "class", "foreign", "size", "origin", "outline", "pins"):
        if key not in reference:
            raise LefError(f"{path}: no '{key}' line")
    if not reference["pins"].isdigit() or int(reference["pins"]) != len(reference["pin_lines"]):
        raise LefError(f"{path}: 'pins {reference['pins']}' differs from its {len(reference['pin_lines'])} pin lines")
    return reference


# ---------------------------------------------------------------------------------------
# Comparison


def parse_pin_line(line):
    """direction, use and ports of a pin line: each port a sorted tuple of shapes."""
    words = line.split()
    name, direction, use = words[1], words[3], words[5]
    ports = []
    layer = None
    index = 6
    while index < len(words):
        word = words[index]
        if word == "port":
            ports.append([])
        elif word == "LAYER":
            index += 1
            layer = words[index]
        elif word in ("RECT", "POLYGON"):
            values = []
            while index + 1 < len(words) and words[index + 1] not in ("port", "LAYER", "RECT", "POLYGON"):
                index += 1
                values.append(words[index])
            ports[-1].append((layer, word, tuple(values)))
        index += 1
    return name, direction, use, sorted(tuple(sorted(port)) for port in ports)


def listing(items, limit=4):
    items = list(items)
    shown = "; ".join(items[:limit])
    return shown + (f"; and {len(items) - limit} more" if len(items) > limit else "")


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(values)}" if layer else f"{kind} {' '.join(values)}"


def pin_differences(reference_line, lef_line):
    """The ways a pin differs from its reference: direction, use, layer, place."""
    _, ref_direction, ref_use, ref_ports = parse_pin_line(reference_line)
    _, direction, use, ports = parse_pin_line(lef_line)
    found = []
    if direction != ref_direction:
        found.append(f"other direction: {direction} against the reference's {ref_direction}")
    if use != ref_use:
        found.append(f"other use: {use} against the reference's {ref_use}")
    if ports == ref_ports:
        return found
    ref_shapes = sorted(shape for port in ref_ports for shape in port)
    shapes = sorted(shape for port in ports for shape in port)
    ref_layers = sorted(shape[0] for shape in ref_shapes)
    layers = sorted(shape[0] for shape in shapes)
    ref_places = sorted(shape[1:] for shape in ref_shapes)
    places = sorted(shape[1:] for shape in shapes)
    if layers != ref_layers:
        found.append(f"other layer: {' '.join(sorted(set(layers)))} against the reference's "
                     f"{' '.join(sorted(set(ref_layers)))}")
    if places != ref_places:
        gone = [shape_text((None,) + place) for place in ref_places if place not in places]
        new = [shape_text((None,) + place) for place in places if place not in ref_places]
        found.append(f"moved: {listing(new) or 'no new shape'} against the reference's {listing(gone) or 'none'}"
                     + (f" ({len(places)} shapes against {len(ref_places)})" if len(places) != len(ref_places) else ""))
    if layers == ref_layers and places == ref_places:
        if shapes != ref_shapes:
            found.append("other layer: the same layers and places, paired otherwise")
        else:
            found.append(f"other ports: {len(ports)} ports grouped otherwise than the reference's {len(ref_ports)}")
    return found


def compare(reference_path, lef_path):
    reference = read_reference(reference_path)
    macro = read_lef(lef_path)
    summary = summary_of(macro)
    print(f"reference: {reference_path}: {reference['header']}")
    print(f"lef: {lef_path} (sha256 {sha256(lef_path)})")
    items = 0
    failed = 0

    def check(item, good, text):
        nonlocal items, failed
        items += 1
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {item}: {text}", flush=True)

    for key, label in (("macro", "MACRO"), ("class", "CLASS"), ("foreign", "FOREIGN")):
        check("macro name" if key == "macro" else f"macro {key}", summary[key] == reference[key],
              f"{label} {summary[key]}" + ("" if summary[key] == reference[key]
                                           else f" against the reference's {reference[key]}"))
    for key, label in (("size", "SIZE"), ("origin", "ORIGIN")):
        check(f"outline {key}", summary[key] == reference[key],
              f"{label} {summary[key]}" + ("" if summary[key] == reference[key]
                                           else f" against the reference's {reference[key]}"))
    good = summary["outline"] == reference["outline"] and not summary["outline_error"]
    if summary["outline_error"]:
        text = f"{summary['outline_error']}; the reference's L is ({reference['outline']})"
    else:
        text = f"OVERLAP draws {summary['corners']} corners ({summary['outline']})" + \
            ("" if good else f" against the reference's ({reference['outline']})")
    check("outline shape", good, text)

    ref_pins = reference["pin_lines"]
    pins = summary["pins"]
    count = len(ref_pins)
    check("pin count", len(pins) == count, f"{len(pins)} pins" + ("" if len(pins) == count
                                                                  else f" against the reference's {count}"))
    differing = 0
    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            check(f"pin {name}", False, "missing: in the reference, not in the LEF")
        elif name not in ref_pins:
            check(f"pin {name}", False, "extra: in the LEF, not in the reference")
        else:
            found = pin_differences(ref_pins[name], pins[name])
            if not found:
                continue
            check(f"pin {name}", False, "; ".join(found))
        differing += 1
    if not differing:
        check("pins", True, f"all {len(pins)} pins equal the reference in name, direction, use, layer and shapes")

    layers = sorted({layer for layer, kind in macro["obs"] if layer != "OVERLAP"})
    print(f"NOTE obstructions: read and not compared: {sum(layer != 'OVERLAP' for layer, kind in macro['obs'])} "
          f"shapes on {len(layers)} layers ({' '.join(layers)}); OVERLAP: "
          f"{sum(layer == 'OVERLAP' for layer, kind in macro['obs'])} shapes read as the outline")
    if macro["ignored"]:
        print("NOTE not compared: " + ", ".join(f"{key} x{value}" for key, value in sorted(macro["ignored"].items())))
    if failed:
        print(f"SUMMARY: FAIL: {failed} of {items} items differ, {differing} of them pins; "
              f"{lef_path} is not pin-compatible with the reference")
        return 1
    print(f"SUMMARY: PASS: all {items} items equal; {lef_path} is pin-compatible with the reference "
          f"({len(pins)} pins, outline and pins as in {reference_path})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--write-reference", nargs=2, metavar=("LEF", "OUT"),
                        help="write the reference abstract of LEF to OUT")
    parser.add_argument("--release", help="with --write-reference: the release the LEF is of, e.g. 2.0")
    parser.add_argument("--run", help="with --write-reference: the run that built the LEF, e.g. release-6")
    parser.add_argument("--commit", help="with --write-reference: the commit the run built the LEF from, if known")
    parser.add_argument("--reference", help="reference abstract to compare with")
    parser.add_argument("--lef", help="LEF to compare")
    args = parser.parse_args()
    if bool(args.write_reference) == bool(args.reference or args.lef):
        parser.error("give either --write-reference LEF OUT, or --reference REF and --lef LEF")
    if args.write_reference and not (args.release and args.run):
        parser.error("--write-reference needs --release and --run, which the reference's header names")
    if not args.write_reference and not (args.reference and args.lef):
        parser.error("--reference and --lef go together")
    inputs = [args.write_reference[0]] if args.write_reference else [args.reference, args.lef]
    for path in inputs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"FAIL file: {path} is missing or empty")
            print("SUMMARY: FAIL: an input is missing")
            return 2
    try:
        if args.write_reference:
            write_reference(args.write_reference[0], args.write_reference[1], args.release, args.run, args.commit)
            return 0
        return compare(args.reference, args.lef)
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL parse: {error}")
        print("SUMMARY: FAIL: an input could not be read, so nothing was compared")
        return 2


if __name__ == "__main__":
    sys.exit(main())
