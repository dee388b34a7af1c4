#!/usr/bin/env python3
# Check of the eder_sre LEF abstract against the layout's DEF
#
# Run on the abstract of the global-routed database, which has the final
# outline and pins: PASS. Run on a copy whose M5 OBS covered the whole bounding
# box, notch included: FAIL on M5, exit 1. Copies with a pin moved into the
# notch, VSS or the M9 OBS deleted, or the file cut short failed as well. Not
# yet run on the final database.
import argparse
import os
import re
import sys
from fractions import Fraction

# The specification's notch, 45% of the width by 40% of the height
NOTCH_WIDTH = Fraction(45, 100)
NOTCH_HEIGHT = Fraction(40, 100)
ROUTING_LAYERS = [f"M{i}" for i in range(1, 10)]


class ParseError(Exception):
    pass


def tokens(path):
    with open(path) as source:
        for line in source:
            for token in re.findall(r'"[^"]*"|#.*|;|[^\s;"#]+', line):
                if not token.startswith("#"):
                    yield token


def number(token):
    try:
        return Fraction(token)
    except ValueError:
        raise ParseError(f"expected a number, found {token!r}") from None


class Reader:
    def __init__(self, path):
        self.items = list(tokens(path))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise ParseError("unexpected end of file")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return words[:-1]

    def expect(self, word):
        found = self.next()
        if found != word:
            raise ParseError(f"expected {word!r}, found {found!r}")


def read_shapes(reader, where):
    """LAYER and RECT statements up to END, as (layer, box) in microns."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = reader.statement(word)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise ParseError(f"{where}: bad RECT {' '.join(words)}")
            x1, y1, x2, y2 = (number(value) for value in values)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in ("POLYGON", "VIA"):
            raise ParseError(f"{where}: {words[0]} is not handled")


def read_lef(path, macro_name):
    reader = Reader(path)
    macro = None
    while reader.position < len(reader.items):
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            if name != macro_name:
                raise ParseError(f"MACRO {name}, expected {macro_name}")
            macro = read_macro(reader, name)
        elif word == "END":
            reader.next()
        else:
            reader.statement(word)
    if macro is None:
        raise ParseError(f"no MACRO {macro_name}")
    return macro


def read_macro(reader, name):
    macro = {"size": None, "pins": {}, "obs": None}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect(name)
            return macro
        if word == "PIN":
            pin = reader.next()
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            macro["obs"] = read_shapes(reader, "OBS")
        else:
            words = reader.statement(word)
            if words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"bad SIZE {' '.join(words)}")
                macro["size"] = (number(words[1]), number(words[3]))


def read_pin(reader, name):
    pin = {"use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.expect(name)
            return pin
        if word == "PORT":
            pin["shapes"] += read_shapes(reader, f"pin {name}")
        else:
            words = reader.statement(word)
            if words[0] == "USE":
                pin["use"] = words[1]


def read_def(path):
    """Design name, database units, die area in microns and pin names from a DEF."""
    design = None
    units = None
    die = None
    pins = None
    count = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if design is None or units is None or len(points) < 4:
                    raise ParseError(f"{path}: no DESIGN or UNITS before {line.strip()}")
                xs = [Fraction(value, units) for value in points[0::2]]
                ys = [Fraction(value, units) for value in points[1::2]]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["PINS"]:
                count = int(words[1])
                pins = set()
            elif words[:2] == ["END", "PINS"]:
                break
            elif pins is not None and words[:1] == ["-"]:
                pins.add(words[1].replace("\\", ""))
    if die is None or pins is None or len(pins) != count:
        raise ParseError(f"{path}: no DIEAREA, or a PINS section that does not hold its {count} pins")
    return design, units, die, pins


def overlap(a, b):
    return max(a[0], b[0]) < min(a[2], b[2]) and max(a[1], b[1]) < min(a[3], b[3])


def covered_area(boxes, region):
    """Area of region covered by the union of boxes."""
    clipped = [(max(b[0], region[0]), max(b[1], region[1]), min(b[2], region[2]), min(b[3], region[3]))
               for b in boxes if overlap(b, region)]
    xs = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        top = None
        for low, high in spans:
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", help="DEF of the same layout, by default the one beside the LEF")
    args = parser.parse_args()
    if args.def_file is None:
        args.def_file = os.path.splitext(args.lef)[0] + ".def"

    failures = 0

    def verdict(item, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures += 1

    try:
        design, units, die, def_pins = read_def(args.def_file)
        macro = read_lef(args.lef, design)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL abstract: cannot read it ({error})")
        return 1
    if macro["size"] is None or macro["obs"] is None:
        print(f"FAIL abstract: macro {design} has no {'SIZE' if macro['size'] is None else 'OBS'}")
        return 1

    # outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    notch_x = Fraction(round((1 - NOTCH_WIDTH) * width * units), units)
    notch_y = Fraction(round((1 - NOTCH_HEIGHT) * height * units), units)
    notch = (notch_x, notch_y, width, height)
    lower = (0, 0, width, notch_y)
    upper = (0, notch_y, notch_x, height)
    l_area = (lower[2] - lower[0]) * (lower[3] - lower[1]) + (upper[2] - upper[0]) * (upper[3] - upper[1])
    verdict("size", macro["size"] == (width, height) and die[:2] == (0, 0),
            f"SIZE {float(macro['size'][0])} BY {float(macro['size'][1])}, die {' '.join(str(float(value)) for value in die)} um, "
            f"notch from {float(notch_x)} {float(notch_y)}")

    # obstructions
    layers = {}
    for layer, box in macro["obs"]:
        layers.setdefault(layer, []).append(box)
    for layer in ROUTING_LAYERS + [name for name in layers if name not in ROUTING_LAYERS]:
        boxes = layers.get(layer, [])
        in_notch = [box for box in boxes if overlap(box, notch)]
        outside = [box for box in boxes if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height]
        detail = f"{len(boxes)} shapes, {len(in_notch)} in the notch, {len(outside)} outside the die"
        full = True
        if layer in ROUTING_LAYERS or re.fullmatch(r"V\d+", layer):
            area = covered_area(boxes, lower) + covered_area(boxes, upper)
            full = area == l_area
            detail = f"{100 * float(area / l_area):.2f}% of the L covered, " + detail
        verdict(f"obs {layer}", full and not in_notch and not outside, detail)

    # pins
    def on_edge(box):
        x1, y1, x2, y2 = box
        return (x1 == 0 or y1 == 0
                or (x2 == width and y2 <= notch_y) or (y2 == height and x2 <= notch_x)
                or (x2 == notch_x and y1 >= notch_y) or (y2 == notch_y and x1 >= notch_x))

    misplaced = []
    supplies = {}
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            misplaced.append(f"{name} (no shape)")
        supply = pin["use"] in ("POWER", "GROUND")
        if supply:
            supplies.setdefault(pin["use"], []).append(name)
        for layer, box in pin["shapes"]:
            inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
            if not inside or overlap(box, notch) or not (supply or on_edge(box)):
                misplaced.append(f"{name} {layer} {' '.join(str(float(value)) for value in box)}")
                break
    verdict("pins", not misplaced,
            " ".join([f"{len(macro['pins'])} pins, {len(misplaced)} off the edges or in the notch"] + misplaced[:5]))
    missing = sorted(def_pins - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - def_pins)
    verdict("pin names", not missing and not extra,
            " ".join([f"{len(missing)} DEF pins missing, {len(extra)} not in the DEF"] + (missing + extra)[:5]))
    verdict("supply pins", "POWER" in supplies and "GROUND" in supplies,
            f"power {' '.join(supplies.get('POWER', ['none']))}, ground {' '.join(supplies.get('GROUND', ['none']))}")

    print(f"{'FAIL' if failures else 'PASS'} abstract: {args.lef}, {failures} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
