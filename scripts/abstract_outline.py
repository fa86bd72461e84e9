#!/usr/bin/env python3
# Abstract obstructions against the die outline

import re
import sys
from fractions import Fraction


class ParseError(Exception):
    pass


def say(message):
    print(f"abstract_outline: {message}", flush=True)


def microns(value):
    return f"{float(value):,.3f}".rstrip("0").rstrip(".")


def number(token, where):
    try:
        return Fraction(token)
    except ValueError:
        raise ParseError(f"{where}: '{token}' is not a number")


def tokens(text):
    return [word for word in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text) if not word.startswith("#")]


class Stream:
    def __init__(self, items, name):
        self.items = list(items)
        self.position = 0
        self.name = name

    def next(self):
        if self.position >= len(self.items):
            raise ParseError(f"{self.name}: unexpected end of file")
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def statement(self):
        """The tokens up to the next semicolon."""
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        return words

    def expect(self, *words):
        for word in words:
            found = self.next()
            if found != word:
                raise ParseError(f"{self.name}: '{word}' expected, found '{found}'")


# Read the die outline from the DEF header
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
DEF_SECTIONS = {"ROW", "TRACKS", "GCELLGRID", "VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "END"}


def read_def(path):
    text = []
    with open(path) as stream:
        for line in stream:
            text.append(line)
            if re.match(r"\s*DIEAREA\b", line) and ";" in line:
                break
            if re.match(r"\s*(ROW|TRACKS|GCELLGRID|VIAS|COMPONENTS|PINS|NETS|SPECIALNETS|END)\b", line):
                break
    words = Stream(tokens("".join(text)), path)
    design = None
    units = None
    while True:
        if words.peek() is None:
            raise ParseError(f"{path}: no DIEAREA in the header")
        keyword = words.next()
        if keyword == "DIEAREA":
            break
        if keyword == "PROPERTYDEFINITIONS":
            while words.next() != "PROPERTYDEFINITIONS":
                pass
        elif keyword == "UNITS":
            statement = words.statement()
            if statement[:2] != ["DISTANCE", "MICRONS"] or len(statement) != 3:
                raise ParseError(f"{path}: can't read UNITS {' '.join(statement)}")
            units = int(number(statement[2], path))
        elif keyword in DEF_SECTIONS:
            raise ParseError(f"{path}: no DIEAREA before {keyword}")
        elif keyword in DEF_HEADER:
            statement = words.statement()
            if keyword == "DESIGN":
                design = statement[0]
        else:
            raise ParseError(f"{path}: can't read '{keyword}' before DIEAREA")
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS before DIEAREA")

    statement = words.statement()
    if len(statement) % 4 or any(statement[i] != "(" or statement[i + 3] != ")" for i in range(0, len(statement), 4)):
        raise ParseError(f"{path}: can't read DIEAREA {' '.join(statement)}")
    points = []
    for i in range(0, len(statement), 4):
        x, y = statement[i + 1], statement[i + 2]
        if not re.fullmatch(r"-?\d+", x) or not re.fullmatch(r"-?\d+", y):
            raise ParseError(f"{path}: DIEAREA point ( {x} {y} ) is not in whole database units")
        points.append((Fraction(int(x), units), Fraction(int(y), units)))
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    if len(points) < 4:
        raise ParseError(f"{path}: DIEAREA has {len(points)} points")
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise ParseError(f"{path}: DIEAREA edge ({microns(x1)}, {microns(y1)}) to ({microns(x2)}, {microns(y2)}) is not rectilinear")
    return design, points


# Read the macro's SIZE, pin shapes and obstructions from the abstract
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "TAPERRULE", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK", "SOURCE"}
UNIT_STATEMENTS = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "DATABASE", "FREQUENCY"}


def read_shapes(words, where, allow_class):
    """LAYER and RECT statements up to END, as (layer, rectangle) pairs."""
    shapes = []
    layer = None
    while True:
        keyword = words.next()
        if keyword == "END":
            return shapes
        statement = words.statement()
        if keyword == "LAYER":
            layer = statement[0]
        elif keyword == "RECT":
            if len(statement) != 4:
                raise ParseError(f"{where}: can't read RECT {' '.join(statement)}")
            if layer is None:
                raise ParseError(f"{where}: RECT before any LAYER")
            x1, y1, x2, y2 = (number(value, where) for value in statement)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword == "CLASS" and allow_class:
            pass
        else:
            raise ParseError(f"{where}: can't read {keyword} {' '.join(statement)}")


def read_lef(path):
    words = Stream(tokens(open(path).read()), path)
    database = 1000
    macros = []
    while words.peek() is not None:
        keyword = words.next()
        if keyword == "MACRO":
            macros.append(read_macro(words, words.next(), path))
        elif keyword == "UNITS":
            while (keyword := words.next()) != "END":
                statement = words.statement()
                if keyword not in UNIT_STATEMENTS:
                    raise ParseError(f"{path}: can't read UNITS {keyword} {' '.join(statement)}")
                if keyword == "DATABASE":
                    database = int(number(statement[1], path))
            words.expect("UNITS")
        elif keyword == "PROPERTYDEFINITIONS":
            while words.next() != "PROPERTYDEFINITIONS":
                pass
        elif keyword == "END":
            words.expect("LIBRARY")
            if words.peek() is not None:
                raise ParseError(f"{path}: text after END LIBRARY")
        elif keyword in {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}:
            words.statement()
        else:
            raise ParseError(f"{path}: can't read '{keyword}'")
    if len(macros) != 1:
        raise ParseError(f"{path}: {len(macros)} MACRO sections, expected one")
    return macros[0], Fraction(1, database)


def read_macro(words, name, path):
    macro = {"name": name, "size": None, "pins": {}, "obstructions": None}
    where = f"{path}, MACRO {name}"
    while True:
        keyword = words.next()
        if keyword == "END":
            words.expect(name)
            return macro
        if keyword == "PIN":
            pin = words.next()
            macro["pins"][pin] = read_pin(words, pin, f"{where}, PIN {pin}")
        elif keyword == "OBS":
            if macro["obstructions"] is not None:
                raise ParseError(f"{where}: a second OBS section")
            macro["obstructions"] = read_shapes(words, f"{where}, OBS", False)
        elif keyword == "SIZE":
            statement = words.statement()
            if len(statement) != 3 or statement[1] != "BY":
                raise ParseError(f"{where}: can't read SIZE {' '.join(statement)}")
            macro["size"] = (number(statement[0], where), number(statement[2], where))
        elif keyword == "ORIGIN":
            statement = words.statement()
            if [number(value, where) for value in statement] != [0, 0]:
                raise ParseError(f"{where}: ORIGIN {' '.join(statement)} is not handled, only 0 0")
        elif keyword in MACRO_STATEMENTS:
            words.statement()
        else:
            raise ParseError(f"{where}: can't read '{keyword}'")


def read_pin(words, name, where):
    shapes = []
    while True:
        keyword = words.next()
        if keyword == "END":
            words.expect(name)
            return shapes
        if keyword == "PORT":
            shapes += read_shapes(words, f"{where}, PORT", True)
        elif keyword in PIN_STATEMENTS or keyword.startswith("ANTENNA"):
            words.statement()
        else:
            raise ParseError(f"{where}: can't read '{keyword}'")


# Interval arithmetic on sorted, merged lists of (low, high)
def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        elif low < high:
            merged.append((low, high))
    return merged


def length(intervals):
    return sum(high - low for low, high in intervals)


def overlap(first, second):
    total = 0
    i = j = 0
    while i < len(first) and j < len(second):
        low = max(first[i][0], second[j][0])
        high = min(first[i][1], second[j][1])
        if high > low:
            total += high - low
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return total


def covers(intervals, low, high):
    return any(start <= low and high <= end for start, end in intervals)


def rectangle_span(rectangles, left, right):
    """Merged y intervals of the rectangles that span the slab left..right."""
    return merge((y1, y2) for x1, y1, x2, y2 in rectangles if x1 <= left and right <= x2)


def polygon_span(points, left, right):
    """Merged y intervals inside the rectilinear polygon over the slab."""
    crossings = sorted(y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1])
                       if y1 == y2 and min(x1, x2) <= left and right <= max(x1, x2))
    return merge(zip(crossings[0::2], crossings[1::2]))


def compare_layer(rectangles, outline, box):
    """Obstructed area outside the outline, inside and beyond its bounding
    box, and outline area left unobstructed."""
    xs = sorted({x for x, y in outline} | {x for rect in rectangles for x in (rect[0], rect[2])})
    in_notch = beyond = open_area = Fraction(0)
    box_left, box_bottom, box_right, box_top = box
    for left, right in zip(xs, xs[1:]):
        width = right - left
        obstructed = rectangle_span(rectangles, left, right)
        die = polygon_span(outline, left, right)
        inside_box = [(box_bottom, box_top)] if box_left <= left and right <= box_right else []
        outside_die = length(obstructed) - overlap(obstructed, die)
        in_box = overlap(obstructed, inside_box) - overlap(obstructed, die)
        in_notch += in_box * width
        beyond += (outside_die - in_box) * width
        open_area += (length(die) - overlap(die, obstructed)) * width
    return in_notch, beyond, open_area


def buried(rectangles, shape, margin):
    """A shape whose every edge lies inside the obstruction, with no edge
    on the obstruction's border, which no wire from outside can reach."""
    x1, y1, x2, y2 = shape[0] - margin, shape[1] - margin, shape[2] + margin, shape[3] + margin
    xs = sorted({x1, x2} | {x for rect in rectangles for x in (rect[0], rect[2]) if x1 < x < x2})
    return all(covers(rectangle_span(rectangles, left, right), y1, y2) for left, right in zip(xs, xs[1:]))


def main():
    if len(sys.argv) != 3:
        say("usage: abstract_outline.py ABSTRACT.lef LAYOUT.def")
        return 2
    lef_path, def_path = sys.argv[1:]

    try:
        say(f"reading the die outline from {def_path}")
        design, outline = read_def(def_path)
        say(f"reading the abstract {lef_path}")
        macro, margin = read_lef(lef_path)
    except (ParseError, OSError, UnicodeDecodeError) as error:
        say(f"FAILED, {error}")
        return 1
    except (IndexError, ValueError) as error:
        say(f"FAILED, can't read a statement of the abstract or the DEF header ({error})")
        return 1

    failures = []

    # Shift the outline to the macro origin
    box_left = min(x for x, y in outline)
    box_bottom = min(y for x, y in outline)
    outline = [(x - box_left, y - box_bottom) for x, y in outline]
    box = (0, 0, max(x for x, y in outline), max(y for x, y in outline))
    die_area = sum(length(polygon_span(outline, left, right)) * (right - left)
                   for xs in [sorted({x for x, y in outline})] for left, right in zip(xs, xs[1:]))
    notch_area = box[2] * box[3] - die_area
    say(f"die {microns(box[2])} x {microns(box[3])} um, {len(outline)} corners, "
        f"area {microns(die_area)} um2, notch {microns(notch_area)} um2")

    # Check the block name and SIZE against the layout
    if design != macro["name"]:
        failures.append(f"macro {macro['name']} is not the layout's design {design}")
        say(f"macro {macro['name']}, layout design {design}: DIFFERENT")
    if macro["size"] is None:
        failures.append("no SIZE")
        say("SIZE: MISSING")
    else:
        width, height = macro["size"]
        same = (width, height) == box[2:]
        say(f"SIZE {microns(width)} BY {microns(height)}, die bounding box "
            f"{microns(box[2])} x {microns(box[3])}: {'same' if same else 'DIFFERENT'}")
        if not same:
            failures.append("SIZE differs from the die's bounding box")

    # Hold each obstructed layer to the outline
    if not macro["obstructions"]:
        failures.append("no obstruction in the abstract")
        say("OBS: none, nothing to hold to the outline")
    layers = {}
    for layer, rectangle in macro["obstructions"] or []:
        layers.setdefault(layer, []).append(rectangle)
    different = []
    for layer, rectangles in layers.items():
        in_notch, beyond, open_area = compare_layer(rectangles, outline, box)
        exact = in_notch == beyond == open_area == 0
        say(f"OBS {layer:<6} {len(rectangles)} RECT, notch obstructed {microns(in_notch)} um2, "
            f"beyond the die {microns(beyond)} um2, die left open {microns(open_area)} um2: "
            f"{'outline exactly' if exact else 'DIFFERENT'}")
        if not exact:
            different.append(layer)
    if different:
        failures.append(f"obstruction not the outline on {', '.join(different)}")

    # Find pin shapes buried in their own layer's obstruction
    shape_count = 0
    buried_pins = {}
    for pin, shapes in macro["pins"].items():
        for layer, shape in shapes:
            if layer not in layers:
                continue
            shape_count += 1
            if buried(layers[layer], shape, margin):
                buried_pins.setdefault(layer, []).append((pin, shape))
    say(f"pins: {len(macro['pins'])}, {shape_count} shapes on obstructed layers, "
        f"{sum(len(found) for found in buried_pins.values())} buried")
    if not macro["pins"]:
        failures.append("no pins")
    for layer, found in sorted(buried_pins.items()):
        low = min(shape[1] for pin, shape in found)
        high = max(shape[3] for pin, shape in found)
        names = ", ".join(pin for pin, shape in found[:4]) + (", ..." if len(found) > 4 else "")
        say(f"  {layer}: {len(found)} shapes inside the obstruction at y = {microns(low)} to {microns(high)} ({names})")
        failures.append(f"pin shapes buried on {layer}: {len(found)}")

    if failures:
        say(f"FAILED, {'; '.join(failures)}")
        return 1
    say(f"PASSED, SIZE is the die's bounding box, {len(layers)} obstructed layers are the outline exactly, "
        f"no pin buried")
    return 0


if __name__ == "__main__":
    sys.exit(main())
