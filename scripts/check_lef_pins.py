#!/usr/bin/env python3
"""Hold a built LEF abstract's pins, and optionally its outline and pin shapes, to a released one."""

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN_DIFFERENCES = 10
SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "west", "north", "east")

LIBRARY_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                      "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK")
LIBRARY_SECTIONS = ("UNITS", "PROPERTYDEFINITIONS")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY")


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"#[^\n]*", "", source.read())
        self.words = text.replace(";", " ; ").split()
        self.position = 0
        self.path = path

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def statement(self, first):
        words = [first]
        while True:
            word = self.next()
            if word == ";":
                return tuple(words)
            words.append(word)

    def skip_section(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


def number(word, path):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{path}: '{word}' is not a number")


def geometry(tokens, where):
    """Shapes up to the END of a PORT or OBS, each as (layer, x1, y1, x2, y2, statement), polygons by their bounding
    box; the statement keeps the exact coordinates."""
    shapes = []
    layer = None
    while True:
        word = tokens.next()
        if word == "END":
            return shapes
        words = tokens.statement(word)
        if word == "LAYER":
            if len(words) < 2:
                raise LefError(f"{tokens.path}: {where}: LAYER without a name")
            layer = words[1]
            continue
        if word == "CLASS":
            continue
        if word not in ("RECT", "POLYGON"):
            raise LefError(f"{tokens.path}: {where}: {word} statements are not read")
        if layer is None:
            raise LefError(f"{tokens.path}: {where}: {word} before any LAYER")

        # MASK n may lead the coordinates
        values = list(words[1:])
        if values[:1] == ["MASK"]:
            values = values[2:]
        coordinates = [number(v, tokens.path) for v in values]
        if (word == "RECT" and len(coordinates) != 4) or len(coordinates) < 4 or len(coordinates) % 2:
            raise LefError(f"{tokens.path}: {where}: {word} with {len(coordinates)} coordinates")
        xs = coordinates[0::2]
        ys = coordinates[1::2]
        shapes.append((layer, min(xs), min(ys), max(xs), max(ys), (word, tuple(coordinates))))


def pin(tokens, name):
    record = {"DIRECTION": None, "USE": None, "shapes": []}
    while True:
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"{tokens.path}: pin {name} ends as {end_name}")
            return record
        if word == "PORT":
            record["shapes"].extend(geometry(tokens, f"pin {name}"))
            continue
        if word not in PIN_STATEMENTS and not word.startswith("ANTENNA"):
            raise LefError(f"{tokens.path}: pin {name}: {word} statements are not read")
        words = tokens.statement(word)
        if word in ("DIRECTION", "USE"):
            record[word] = " ".join(words[1:])


def macro(tokens, name):
    record = {"name": name, "SIZE": None, "ORIGIN": (Decimal(0), Decimal(0)), "pins": {}}
    while True:
        word = tokens.next()
        if word == "END":
            end_name = tokens.next()
            if end_name != name:
                raise LefError(f"{tokens.path}: macro {name} ends as {end_name}")
            if record["SIZE"] is None:
                raise LefError(f"{tokens.path}: macro {name} has no SIZE")
            return record
        if word == "PIN":
            pin_name = tokens.next()
            if pin_name in record["pins"]:
                raise LefError(f"{tokens.path}: pin {pin_name} is given twice")
            record["pins"][pin_name] = pin(tokens, pin_name)
        elif word == "OBS":
            geometry(tokens, f"macro {name} obstructions")
        elif word == "SIZE":
            words = tokens.statement(word)
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{tokens.path}: bad SIZE in macro {name}")
            record["SIZE"] = (number(words[1], tokens.path), number(words[3], tokens.path))
        elif word == "ORIGIN":
            words = tokens.statement(word)
            if len(words) != 3:
                raise LefError(f"{tokens.path}: bad ORIGIN in macro {name}")
            record["ORIGIN"] = (number(words[1], tokens.path), number(words[2], tokens.path))
        elif word in MACRO_STATEMENTS:
            tokens.statement(word)
        else:
            raise LefError(f"{tokens.path}: macro {name}: {word} statements are not read")


def read_lef(path):
    tokens = Tokens(path)
    macros = []
    while tokens.peek() is not None:
        word = tokens.next()
        if word == "MACRO":
            macros.append(macro(tokens, tokens.next()))
        elif word in LIBRARY_SECTIONS:
            tokens.skip_section(word)
        elif word in LIBRARY_STATEMENTS:
            tokens.statement(word)
        elif word == "END":
            if tokens.next() != "LIBRARY":
                raise LefError(f"{path}: END outside a section")
            break
        else:
            raise LefError(f"{path}: {word} statements are not read")
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros) or 'no'} MACRO statements, one is expected")
    return macros[0]


def is_supply(record):
    return record["USE"] in SUPPLY_USES


def layers(record):
    return sorted({shape[0] for shape in record["shapes"]})


def edges(record, size):
    """Edges of the die that the pin's shapes touch."""
    width, height = size
    touched = set()
    for _, x1, y1, x2, y2, _ in record["shapes"]:
        if x1 <= 0:
            touched.add("west")
        if y1 <= 0:
            touched.add("south")
        if x2 >= width:
            touched.add("east")
        if y2 >= height:
            touched.add("north")
    return [edge for edge in EDGES if edge in touched]


def position(record, edge):
    if edge in ("south", "north"):
        return min(shape[1] for shape in record["shapes"])
    return min(shape[2] for shape in record["shapes"])


def edge_text(touched):
    if not touched:
        return "touches no edge"
    return f"touches the {' and '.join(touched)} edges"


def pin_edges(record, which, differences):
    """Edge of each signal pin; a pin on no edge or on two is a difference."""
    found = {}
    for name, pin_record in record["pins"].items():
        if is_supply(pin_record):
            continue
        touched = edges(pin_record, record["SIZE"])
        if len(touched) == 1:
            found[name] = touched[0]
        else:
            differences.append(f"{which} pin {name} {edge_text(touched)}")
    return found


def edge_order(record, edge_of, edge, names):
    on_edge = [n for n in names if edge_of.get(n) == edge]
    return sorted(on_edge, key=lambda n: (position(record["pins"][n], edge), n))


def compare(reference, built):
    differences = []
    if built["name"] != reference["name"]:
        differences.append(f"macro {built['name']}, the reference is {reference['name']}")

    # Pin names
    reference_pins = reference["pins"]
    built_pins = built["pins"]
    for name in reference_pins:
        if name not in built_pins:
            differences.append(f"pin {name} is missing")
    for name in built_pins:
        if name not in reference_pins:
            differences.append(f"pin {name} is not in the reference")
    common = [name for name in reference_pins if name in built_pins]

    # Direction, use and layers
    for name in common:
        reference_pin = reference_pins[name]
        built_pin = built_pins[name]
        for field in ("DIRECTION", "USE"):
            if built_pin[field] != reference_pin[field]:
                differences.append(f"pin {name}: {field} {built_pin[field]}, the reference has {reference_pin[field]}")
        if layers(built_pin) != layers(reference_pin):
            differences.append(f"pin {name} on {', '.join(layers(built_pin)) or 'no layer'}, "
                               f"the reference has {', '.join(layers(reference_pin)) or 'no layer'}")

    # Edges
    reference_edges = pin_edges(reference, "reference", differences)
    built_edges = pin_edges(built, "built", differences)
    for name in common:
        if name in reference_edges and name in built_edges and built_edges[name] != reference_edges[name]:
            differences.append(f"pin {name} is on the {built_edges[name]} edge, "
                               f"the reference has it on the {reference_edges[name]} edge")

    # Order along each edge, of the pins that both abstracts put on it
    kept = [n for n in common if n in reference_edges and reference_edges[n] == built_edges.get(n)]
    for edge in EDGES:
        reference_order = edge_order(reference, reference_edges, edge, kept)
        built_order = edge_order(built, built_edges, edge, kept)
        mismatches = [i for i, (b, r) in enumerate(zip(built_order, reference_order)) if b != r]
        if mismatches:
            first = mismatches[0]
            differences.append(f"{edge} edge order differs at position {first + 1}: built {built_order[first]}, "
                               f"reference {reference_order[first]} "
                               f"({len(mismatches)} of {len(reference_order)} positions differ)")
    return differences, reference_edges


def shape_text(shape):
    word, coordinates = shape[5]
    return f"{word} {' '.join(str(c) for c in coordinates)} on {shape[0]}"


def exact_shapes(record):
    return sorted((shape[0], shape[5]) for shape in record["shapes"])


def shape_difference(name, built_pin, reference_pin):
    """The first shape that differs between two pins, or None."""
    built_shapes = exact_shapes(built_pin)
    reference_shapes = exact_shapes(reference_pin)
    if built_shapes == reference_shapes:
        return None
    extra = [s for s in built_pin["shapes"] if (s[0], s[5]) not in reference_shapes]
    missing = [s for s in reference_pin["shapes"] if (s[0], s[5]) not in built_shapes]
    if extra and missing:
        count = max(len(extra), len(missing))
        more = f" ({count} of {len(reference_shapes)} shapes differ)" if count > 1 else ""
        return f"pin {name} moved: built {shape_text(extra[0])}, reference {shape_text(missing[0])}{more}"
    if extra:
        return f"pin {name} has {len(built_shapes)} shapes, the reference {len(reference_shapes)}: " \
               f"built {shape_text(extra[0])} is not in the reference"
    if missing:
        return f"pin {name} has {len(built_shapes)} shapes, the reference {len(reference_shapes)}: " \
               f"reference {shape_text(missing[0])} is not built"
    return f"pin {name} repeats shapes that the reference has once"


def compare_positions(reference, built):
    differences = []
    for field, joint in (("SIZE", " BY "), ("ORIGIN", " ")):
        if built[field] != reference[field]:
            built_text = joint.join(str(v) for v in built[field])
            reference_text = joint.join(str(v) for v in reference[field])
            differences.append(f"outline differs: built {field} {built_text}, reference {field} {reference_text}")
    for name, reference_pin in reference["pins"].items():
        built_pin = built["pins"].get(name)
        if built_pin is None:
            continue
        difference = shape_difference(name, built_pin, reference_pin)
        if difference:
            differences.append(difference)
    return differences


def summary(reference, reference_edges):
    lines = []
    for edge in EDGES:
        names = [n for n, e in reference_edges.items() if e == edge]
        if not names:
            lines.append(f"{edge} edge has no signal pins, as in the reference")
            continue
        counts = {}
        for name in names:
            for layer in layers(reference["pins"][name]):
                counts[layer] = counts.get(layer, 0) + 1
        per_layer = ", ".join(f"{counts[layer]} on {layer}" for layer in sorted(counts))
        lines.append(f"{edge} edge has {len(names)} signal pins in the reference's order ({per_layer})")
    supplies = [n for n, p in reference["pins"].items() if is_supply(p)]
    supply_layers = sorted({layer for n in supplies for layer in layers(reference["pins"][n])})
    lines.append(f"{len(supplies)} supply pins ({', '.join(supplies)}) on the reference's layers "
                 f"({', '.join(supply_layers)})")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("built", help="LEF abstract just built")
    parser.add_argument("reference", help="released LEF abstract whose pins the built one keeps")
    parser.add_argument("--positions", action="store_true",
                        help="also hold the macro's SIZE and ORIGIN and every pin's shapes, supply pins included, "
                             "exactly, as a drop-in replacement must")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        built = read_lef(args.built)
    except (OSError, ValueError, LefError) as error:
        print(f"FAIL: cannot compare: {error}")
        return 1

    if args.positions:
        print("compared: the macro name, SIZE and ORIGIN, every pin's name, direction and use, each signal pin's "
              "layers, edge and order along its edge, and every pin's shapes (layer and coordinates, supply pins "
              "included) exactly; not compared: the macro's class and foreign, obstructions, and the pins' SHAPE "
              "and antenna statements")
    else:
        print("compared: the macro name, every pin's name, direction and use, each signal pin's layers, edge and "
              "order along its edge, and each supply pin's layers; not compared: positions, the macro's size, class, "
              "foreign and origin, obstructions, the supply pins' shapes, and the pins' SHAPE and antenna statements")
    differences, reference_edges = compare(reference, built)
    if args.positions:
        differences.extend(compare_positions(reference, built))
    if differences:
        for difference in differences[:SHOWN_DIFFERENCES]:
            print(f"FAIL: {difference}")
        count = len(differences)
        if count > SHOWN_DIFFERENCES:
            print(f"FAIL: and {count - SHOWN_DIFFERENCES} more")
        print(f"FAIL: {args.built} does not keep the pins of {args.reference}, "
              f"{count} difference{'s' * (count > 1)}")
        return 1

    pins = reference["pins"]
    supply = sum(1 for p in pins.values() if is_supply(p))
    print(f"ok: macro {reference['name']}: {len(pins)} pins ({len(pins) - supply} signal, {supply} supply) with "
          f"their direction and use")
    for line in summary(reference, reference_edges):
        print(f"ok: {line}")
    if args.positions:
        width, height = reference["SIZE"]
        shapes = sum(len(p["shapes"]) for p in pins.values())
        print(f"ok: SIZE {width} BY {height}, ORIGIN {' '.join(str(v) for v in reference['ORIGIN'])}, and all "
              f"{shapes} pin shapes in place")
        print(f"PASS: {args.built} is a drop-in for {args.reference}")
    else:
        print(f"PASS: {args.built} keeps the pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
